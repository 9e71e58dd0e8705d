module equivalence_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         slot_valid,
  input  logic [5:0]   slot_channel,
  input  logic         slot_fetch,
  input  logic         pb_rsp_valid,
  input  logic [5:0]   pb_rsp_channel,
  input  logic         pb_rsp_sop,
  input  logic         pb_rsp_eop,
  input  logic [6:0]   pb_rsp_bytes,
  input  logic         pb_rsp_error,
  input  logic [511:0] pb_rsp_data
);

  // count field of the context word: bytes in B0, 8-byte units in the grade
  localparam int UNITS_MSB = `GRADE_UNITS_MSB;
  localparam int UNITS_LSB = `GRADE_UNITS_LSB;
  localparam int UNITS_WIDTH = UNITS_MSB - UNITS_LSB + 1;

  function automatic logic [5:0] units_of(input logic [5:0] bytes);
    return {3'd0, bytes[5:3]};
  endfunction

  // freed bits of the count field are left out of the relation
  function automatic logic word_related(input logic [575:0] b0_word, input logic [575:0] grade_word);
    return grade_word[575:510] == b0_word[575:510]
        && grade_word[503:0] == b0_word[503:0]
        && grade_word[UNITS_MSB:UNITS_LSB] == UNITS_WIDTH'(units_of(b0_word[509:504]));
  endfunction

  // bank 7 holds word bits 511:448
  function automatic logic bank_related(input logic [63:0] b0_bank, input logic [63:0] grade_bank);
    logic [575:0] b0_word;
    logic [575:0] grade_word;
    b0_word = '0;
    grade_word = '0;
    b0_word[511:448] = b0_bank;
    grade_word[511:448] = grade_bank;
    return word_related(b0_word, grade_word);
  endfunction

  logic         b0_read_enable;
  logic [5:0]   b0_read_channel;
  logic [575:0] b0_read_data;
  logic         b0_write_enable;
  logic [5:0]   b0_write_channel;
  logic [575:0] b0_write_data;
  logic         b0_sweep_done;
  logic         grade_read_enable;
  logic [5:0]   grade_read_channel;
  logic [575:0] grade_read_data;
  logic         grade_write_enable;
  logic [5:0]   grade_write_channel;
  logic [575:0] grade_write_data;
  logic         grade_sweep_done;

  logic         b0_skip_set_valid;
  logic [5:0]   b0_skip_set_channel;
  logic         b0_stat_valid;
  logic [5:0]   b0_stat_channel;
  logic [1:0]   b0_stat_kind;
  logic [13:0]  b0_stat_octets;
  logic         b0_tag_mismatch;
  logic [63:0]  b0_channel_open;
  logic         b0_underrun_strobe;
  logic [5:0]   b0_underrun_channel;
  logic         b0_pcs_valid;
  logic [5:0]   b0_pcs_channel;
  logic [63:0]  b0_pcs_ctrl;
  logic [511:0] b0_pcs_data;
  logic         grade_skip_set_valid;
  logic [5:0]   grade_skip_set_channel;
  logic         grade_stat_valid;
  logic [5:0]   grade_stat_channel;
  logic [1:0]   grade_stat_kind;
  logic [13:0]  grade_stat_octets;
  logic         grade_tag_mismatch;
  logic [63:0]  grade_channel_open;
  logic         grade_underrun_strobe;
  logic [5:0]   grade_underrun_channel;
  logic         grade_pcs_valid;
  logic [5:0]   grade_pcs_channel;
  logic [63:0]  grade_pcs_ctrl;
  logic [511:0] grade_pcs_data;

  b0_txmac_merge u_b0_merge (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .slot_valid            (slot_valid),
    .slot_channel          (slot_channel),
    .slot_fetch            (slot_fetch),
    .pb_rsp_valid          (pb_rsp_valid),
    .pb_rsp_channel        (pb_rsp_channel),
    .pb_rsp_sop            (pb_rsp_sop),
    .pb_rsp_eop            (pb_rsp_eop),
    .pb_rsp_bytes          (pb_rsp_bytes),
    .pb_rsp_error          (pb_rsp_error),
    .pb_rsp_data           (pb_rsp_data),
    .context_read_enable   (b0_read_enable),
    .context_read_channel  (b0_read_channel),
    .context_read_data     (b0_read_data),
    .context_write_enable  (b0_write_enable),
    .context_write_channel (b0_write_channel),
    .context_write_data    (b0_write_data),
    .skip_set_valid        (b0_skip_set_valid),
    .skip_set_channel      (b0_skip_set_channel),
    .stat_valid            (b0_stat_valid),
    .stat_channel          (b0_stat_channel),
    .stat_kind             (b0_stat_kind),
    .stat_octets           (b0_stat_octets),
    .tag_mismatch          (b0_tag_mismatch),
    .channel_open          (b0_channel_open),
    .underrun_strobe       (b0_underrun_strobe),
    .underrun_channel      (b0_underrun_channel),
    .pcs_valid             (b0_pcs_valid),
    .pcs_channel           (b0_pcs_channel),
    .pcs_ctrl              (b0_pcs_ctrl),
    .pcs_data              (b0_pcs_data)
  );

  b0_txmac_context u_b0_context (
    .clk                   (clk),
    .rst                   (rst),
    .context_read_enable   (b0_read_enable),
    .context_read_channel  (b0_read_channel),
    .context_read_data     (b0_read_data),
    .context_write_enable  (b0_write_enable),
    .context_write_channel (b0_write_channel),
    .context_write_data    (b0_write_data),
    .context_sweep_done    (b0_sweep_done)
  );

  grade_txmac_merge u_grade_merge (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .slot_valid            (slot_valid),
    .slot_channel          (slot_channel),
    .slot_fetch            (slot_fetch),
    .pb_rsp_valid          (pb_rsp_valid),
    .pb_rsp_channel        (pb_rsp_channel),
    .pb_rsp_sop            (pb_rsp_sop),
    .pb_rsp_eop            (pb_rsp_eop),
    .pb_rsp_bytes          (pb_rsp_bytes),
    .pb_rsp_error          (pb_rsp_error),
    .pb_rsp_data           (pb_rsp_data),
    .context_read_enable   (grade_read_enable),
    .context_read_channel  (grade_read_channel),
    .context_read_data     (grade_read_data),
    .context_write_enable  (grade_write_enable),
    .context_write_channel (grade_write_channel),
    .context_write_data    (grade_write_data),
    .skip_set_valid        (grade_skip_set_valid),
    .skip_set_channel      (grade_skip_set_channel),
    .stat_valid            (grade_stat_valid),
    .stat_channel          (grade_stat_channel),
    .stat_kind             (grade_stat_kind),
    .stat_octets           (grade_stat_octets),
    .tag_mismatch          (grade_tag_mismatch),
    .channel_open          (grade_channel_open),
    .underrun_strobe       (grade_underrun_strobe),
    .underrun_channel      (grade_underrun_channel),
    .pcs_valid             (grade_pcs_valid),
    .pcs_channel           (grade_pcs_channel),
    .pcs_ctrl              (grade_pcs_ctrl),
    .pcs_data              (grade_pcs_data)
  );

  grade_txmac_context u_grade_context (
    .clk                   (clk),
    .rst                   (rst),
    .context_read_enable   (grade_read_enable),
    .context_read_channel  (grade_read_channel),
    .context_read_data     (grade_read_data),
    .context_write_enable  (grade_write_enable),
    .context_write_channel (grade_write_channel),
    .context_write_data    (grade_write_data),
    .context_sweep_done    (grade_sweep_done)
  );

  defparam u_b0_context.u_bank7.u_macro.HELD_ZERO = 64'h0700_0000_0000_0000;

  logic started_q = 1'b0;
  (* keep *)
  logic relate_started;
  (* keep *)
  logic relate_initial;
  logic r6_valid_q;
  logic tracked_swept;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  assign relate_started = started_q;
  assign relate_initial = !started_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      r6_valid_q <= 1'b0;
    end else begin
      r6_valid_q <= u_b0_merge.r5_valid_q;
    end
  end

  assign tracked_swept = u_b0_context.sweep_done_q
                      || (u_b0_context.u_bank7.u_macro.tracked_address < u_b0_context.sweep_address_q);

  // environment
  always_comb begin
    if (!started_q) begin
      assume (rst);
    end
    assume (!scan_en);
    if (slot_valid) begin
      assume (b0_sweep_done);
    end
    if (pb_rsp_valid && !pb_rsp_eop) begin
      assume (pb_rsp_bytes[2:0] == 3'd0);
    end
  end

  // one tracked address per bank for both copies, untracked reads related
  always_comb begin
    assume (u_grade_context.u_bank0.u_macro.tracked_address == u_b0_context.u_bank0.u_macro.tracked_address);
    assume (u_grade_context.u_bank1.u_macro.tracked_address == u_b0_context.u_bank1.u_macro.tracked_address);
    assume (u_grade_context.u_bank2.u_macro.tracked_address == u_b0_context.u_bank2.u_macro.tracked_address);
    assume (u_grade_context.u_bank3.u_macro.tracked_address == u_b0_context.u_bank3.u_macro.tracked_address);
    assume (u_grade_context.u_bank4.u_macro.tracked_address == u_b0_context.u_bank4.u_macro.tracked_address);
    assume (u_grade_context.u_bank5.u_macro.tracked_address == u_b0_context.u_bank5.u_macro.tracked_address);
    assume (u_grade_context.u_bank6.u_macro.tracked_address == u_b0_context.u_bank6.u_macro.tracked_address);
    assume (u_grade_context.u_bank7.u_macro.tracked_address == u_b0_context.u_bank7.u_macro.tracked_address);
    assume (u_grade_context.u_bank8.u_macro.tracked_address == u_b0_context.u_bank8.u_macro.tracked_address);
    assume (u_grade_context.u_bank0.u_macro.other_word == u_b0_context.u_bank0.u_macro.other_word);
    assume (u_grade_context.u_bank1.u_macro.other_word == u_b0_context.u_bank1.u_macro.other_word);
    assume (u_grade_context.u_bank2.u_macro.other_word == u_b0_context.u_bank2.u_macro.other_word);
    assume (u_grade_context.u_bank3.u_macro.other_word == u_b0_context.u_bank3.u_macro.other_word);
    assume (u_grade_context.u_bank4.u_macro.other_word == u_b0_context.u_bank4.u_macro.other_word);
    assume (u_grade_context.u_bank5.u_macro.other_word == u_b0_context.u_bank5.u_macro.other_word);
    assume (u_grade_context.u_bank6.u_macro.other_word == u_b0_context.u_bank6.u_macro.other_word);
    assume (bank_related(u_b0_context.u_bank7.u_macro.other_word, u_grade_context.u_bank7.u_macro.other_word));
    assume (u_grade_context.u_bank8.u_macro.other_word == u_b0_context.u_bank8.u_macro.other_word);
  end

  // state relation of the count carriers, assumed at power-up. The grade
  // cannot hold a byte count with low bits set, so B0's power-up values of
  // the carriers are taken with those bits 0 as well.
  logic carriers_related;
  logic b0_power_up_clean;

  assign b0_power_up_clean = u_b0_context.u_bank7.u_macro.tracked_word[58:56] == 3'd0
                          && u_b0_context.u_bank7.u_macro.rdata_out[58:56] == 3'd0
                          && u_b0_merge.write_data_q[506:504] == 3'd0
                          && u_b0_merge.history_q[506:504] == 3'd0
                          && u_b0_merge.r1_fields_q.count[2:0] == 3'd0
                          && u_b0_merge.r2_fields_q.count[2:0] == 3'd0
                          && u_b0_merge.r3_fields_q.count[2:0] == 3'd0
                          && u_b0_merge.r4_fields_q.count[2:0] == 3'd0
                          && u_b0_merge.r2_count_q[2:0] == 3'd0
                          && u_b0_merge.r2_shift_q[2:0] == 3'd0;

  always_comb begin
    carriers_related = bank_related(u_b0_context.u_bank7.u_macro.tracked_word,
                                    u_grade_context.u_bank7.u_macro.tracked_word)
                    && bank_related(u_b0_context.u_bank7.u_macro.rdata_out,
                                    u_grade_context.u_bank7.u_macro.rdata_out)
                    && word_related(u_b0_merge.write_data_q, u_grade_merge.write_data_q)
                    && word_related(u_b0_merge.history_q, u_grade_merge.history_q)
                    && `FIELDS_RELATED(r1_fields_q)
                    && `FIELDS_RELATED(r2_fields_q)
                    && `FIELDS_RELATED(r3_fields_q)
                    && `FIELDS_RELATED(r4_fields_q)
                    && `COUNT_RELATED;
    if (!started_q) begin
      assume (carriers_related);
      assume (b0_power_up_clean);
    end else begin
      assert (carriers_related);
    end
  end

  // residue count of B0 a multiple of 8
  always_comb begin
    if (started_q) begin
      if (tracked_swept) begin
        assert (u_b0_context.u_bank7.u_macro.tracked_word[58:56] == 3'd0);
      end
      if (u_b0_merge.r0_valid_q) begin
        assert (b0_read_data[506:504] == 3'd0);
      end
      if (u_b0_merge.r1_valid_q) begin
        assert (u_b0_merge.r1_fields_q.count[2:0] == 3'd0);
      end
      if (u_b0_merge.r2_valid_q) begin
        assert (u_b0_merge.r2_fields_q.count[2:0] == 3'd0);
        assert (u_b0_merge.r2_count_q[2:0] == 3'd0);
        assert (u_b0_merge.r2_shift_q[2:0] == 3'd0);
      end
      if (u_b0_merge.r3_valid_q) begin
        assert (u_b0_merge.r3_fields_q.count[2:0] == 3'd0);
      end
      if (u_b0_merge.r4_valid_q) begin
        assert (u_b0_merge.r4_fields_q.count[2:0] == 3'd0);
      end
      if (u_b0_merge.r5_valid_q) begin
        assert (u_b0_merge.write_data_q[506:504] == 3'd0);
      end
      if (r6_valid_q) begin
        assert (u_b0_merge.history_q[506:504] == 3'd0);
      end
    end
  end

  // every port of the two merge units
  always_comb begin
    if (started_q) begin
      assert (grade_read_enable == b0_read_enable);
      assert (grade_read_channel == b0_read_channel);
      assert (grade_write_enable == b0_write_enable);
      assert (grade_write_channel == b0_write_channel);
      assert (word_related(b0_write_data, grade_write_data));
      assert (grade_skip_set_valid == b0_skip_set_valid);
      assert (grade_skip_set_channel == b0_skip_set_channel);
      assert (grade_stat_valid == b0_stat_valid);
      assert (grade_stat_channel == b0_stat_channel);
      assert (grade_stat_kind == b0_stat_kind);
      assert (grade_stat_octets == b0_stat_octets);
      assert (grade_tag_mismatch == b0_tag_mismatch);
      assert (grade_channel_open == b0_channel_open);
      assert (grade_underrun_strobe == b0_underrun_strobe);
      assert (grade_underrun_channel == b0_underrun_channel);
      assert (grade_pcs_valid == b0_pcs_valid);
      assert (grade_pcs_channel == b0_pcs_channel);
      assert (grade_pcs_ctrl == b0_pcs_ctrl);
      assert (grade_pcs_data == b0_pcs_data);
      assert (grade_sweep_done == b0_sweep_done);
    end
  end

endmodule
