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

  // count field 509:504 holds bytes in B0 and 8-byte units on 509:507 in the
  // grade, whose bits 506:504 are never read
  function automatic logic word_related(input logic [575:0] b0_word, input logic [575:0] grade_word);
    return grade_word[575:507] == b0_word[575:507]
        && grade_word[503:0] == b0_word[503:0]
        && b0_word[506:504] == 3'd0;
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

  (* keep *)
  logic relate_swept;
  (* keep *)
  logic relate_swept_next;
  (* keep *)
  logic relate_read;
  (* keep *)
  logic relate_read_next;
  logic [5:0] tracked;

  // every bank tracks the same channel
  assign tracked = u_b0_context.u_bank0.u_macro.tracked_address;

  always_comb begin
    assume (u_b0_context.u_bank1.u_macro.tracked_address == tracked);
    assume (u_b0_context.u_bank2.u_macro.tracked_address == tracked);
    assume (u_b0_context.u_bank3.u_macro.tracked_address == tracked);
    assume (u_b0_context.u_bank4.u_macro.tracked_address == tracked);
    assume (u_b0_context.u_bank5.u_macro.tracked_address == tracked);
    assume (u_b0_context.u_bank6.u_macro.tracked_address == tracked);
    assume (u_b0_context.u_bank7.u_macro.tracked_address == tracked);
    assume (u_b0_context.u_bank8.u_macro.tracked_address == tracked);
  end

  // the tracked word is related once the sweep has written it, and the read
  // register once a read has loaded it
  assign relate_swept = u_b0_context.sweep_done_q || (tracked < u_b0_context.sweep_address_q);
  assign relate_swept_next = !rst && (u_b0_context.sweep_done_q || (tracked <= u_b0_context.sweep_address_q));
  assign relate_read = u_b0_merge.r0_valid_q;
  assign relate_read_next = !rst && u_b0_merge.delay_valid_q[3];

  // environment
  always_comb begin
    assume (!scan_en);
    if (slot_valid) begin
      assume (b0_sweep_done);
    end
    if (pb_rsp_valid && !pb_rsp_eop) begin
      assume (pb_rsp_bytes[2:0] == 3'd0);
    end
  end

  // B0 invariant, proved by the invariant run
  always_comb begin
    assume (`LEMMA_READ_AFTER_SWEEP(u_b0_merge, u_b0_context));
    assume (`LEMMA_WHOLE_GROUPS(u_b0_merge));
  end

  // every port of the two merge units and context stores
  always_comb begin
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

endmodule
