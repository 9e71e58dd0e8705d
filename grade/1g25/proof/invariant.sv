module invariant_check (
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

  logic         context_read_enable;
  logic [5:0]   context_read_channel;
  logic [575:0] context_read_data;
  logic         context_write_enable;
  logic [5:0]   context_write_channel;
  logic [575:0] context_write_data;
  logic         context_sweep_done;

  txmac_merge u_merge (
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
    .context_read_enable   (context_read_enable),
    .context_read_channel  (context_read_channel),
    .context_read_data     (context_read_data),
    .context_write_enable  (context_write_enable),
    .context_write_channel (context_write_channel),
    .context_write_data    (context_write_data),
    .skip_set_valid        (),
    .skip_set_channel      (),
    .stat_valid            (),
    .stat_channel          (),
    .stat_kind             (),
    .stat_octets           (),
    .tag_mismatch          (),
    .channel_open          (),
    .underrun_strobe       (),
    .underrun_channel      (),
    .pcs_valid             (),
    .pcs_channel           (),
    .pcs_ctrl              (),
    .pcs_data              ()
  );

  txmac_context u_context (
    .clk                   (clk),
    .rst                   (rst),
    .context_read_enable   (context_read_enable),
    .context_read_channel  (context_read_channel),
    .context_read_data     (context_read_data),
    .context_write_enable  (context_write_enable),
    .context_write_channel (context_write_channel),
    .context_write_data    (context_write_data),
    .context_sweep_done    (context_sweep_done)
  );

  // the count field, bits 509:504 of the word, is bits 61:56 of bank 7
  defparam u_context.u_bank7.u_macro.HELD_ZERO = 64'h0700_0000_0000_0000;

  logic started_q = 1'b0;
  logic r6_valid_q;
  logic tracked_swept;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  // history_q has no valid bit of its own
  always_ff @(posedge clk) begin
    if (rst) begin
      r6_valid_q <= 1'b0;
    end else begin
      r6_valid_q <= u_merge.r5_valid_q;
    end
  end

  assign tracked_swept = u_context.sweep_done_q
                      || (u_context.u_bank7.u_macro.tracked_address < u_context.sweep_address_q);

  // environment
  always_comb begin
    if (!started_q) begin
      assume (rst);
    end
    assume (!scan_en);
    if (slot_valid) begin
      assume (context_sweep_done);
    end
    if (pb_rsp_valid && !pb_rsp_eop) begin
      assume (pb_rsp_bytes[2:0] == 3'd0);
    end
  end

  // residue count a multiple of 8
  always_comb begin
    if (started_q) begin
      if (tracked_swept) begin
        assert (u_context.u_bank7.u_macro.tracked_word[58:56] == 3'd0);
      end
      if (u_merge.r0_valid_q) begin
        assert (context_read_data[506:504] == 3'd0);
      end
      if (u_merge.r1_valid_q) begin
        assert (u_merge.r1_fields_q.count[2:0] == 3'd0);
      end
      if (u_merge.r2_valid_q) begin
        assert (u_merge.r2_fields_q.count[2:0] == 3'd0);
        assert (u_merge.r2_count_q[2:0] == 3'd0);
        assert (u_merge.r2_shift_q[2:0] == 3'd0);
      end
      if (u_merge.r3_valid_q) begin
        assert (u_merge.r3_fields_q.count[2:0] == 3'd0);
      end
      if (u_merge.r4_valid_q) begin
        assert (u_merge.r4_fields_q.count[2:0] == 3'd0);
      end
      if (u_merge.r5_valid_q) begin
        assert (u_merge.write_data_q[506:504] == 3'd0);
      end
      if (r6_valid_q) begin
        assert (u_merge.history_q[506:504] == 3'd0);
      end
    end
  end

  // lemmas that the equivalence step assumes
  always_comb begin
    if (started_q) begin
      assert (`LEMMA_READ_AFTER_SWEEP(u_merge, u_context));
      assert (`LEMMA_WHOLE_GROUPS(u_merge));
    end
  end

endmodule
