// B0's RTL and the grade's side by side under the bench's instance name; the
// grade's copy drives the ports
module txmac #(
  parameter int CAL_SLOTS = 40,
  parameter int SCAN_CHAINS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  output logic                   pb_req_valid,
  output logic [5:0]             pb_req_channel,
  input  logic                   pb_rsp_valid,
  input  logic [5:0]             pb_rsp_channel,
  input  logic                   pb_rsp_sop,
  input  logic                   pb_rsp_eop,
  input  logic [6:0]             pb_rsp_bytes,
  input  logic                   pb_rsp_error,
  input  logic [511:0]           pb_rsp_data,

  output logic                   pcs_valid,
  output logic [5:0]             pcs_channel,
  output logic [63:0]            pcs_ctrl,
  output logic [511:0]           pcs_data,

  input  logic                   ring_in_valid,
  input  logic                   ring_in_first,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_first,
  output logic [31:0]            ring_out_data
);

  logic [SCAN_CHAINS-1:0] b0_scan_out;
  logic                   b0_pb_req_valid;
  logic [5:0]             b0_pb_req_channel;
  logic                   b0_pcs_valid;
  logic [5:0]             b0_pcs_channel;
  logic [63:0]            b0_pcs_ctrl;
  logic [511:0]           b0_pcs_data;
  logic                   b0_ring_out_valid;
  logic                   b0_ring_out_first;
  logic [31:0]            b0_ring_out_data;

  grade_txmac #(
    .CAL_SLOTS   (CAL_SLOTS),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_grade (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pb_req_valid   (pb_req_valid),
    .pb_req_channel (pb_req_channel),
    .pb_rsp_valid   (pb_rsp_valid),
    .pb_rsp_channel (pb_rsp_channel),
    .pb_rsp_sop     (pb_rsp_sop),
    .pb_rsp_eop     (pb_rsp_eop),
    .pb_rsp_bytes   (pb_rsp_bytes),
    .pb_rsp_error   (pb_rsp_error),
    .pb_rsp_data    (pb_rsp_data),
    .pcs_valid      (pcs_valid),
    .pcs_channel    (pcs_channel),
    .pcs_ctrl       (pcs_ctrl),
    .pcs_data       (pcs_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data)
  );

  b0_txmac #(
    .CAL_SLOTS   (CAL_SLOTS),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_b0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (b0_scan_out),
    .pb_req_valid   (b0_pb_req_valid),
    .pb_req_channel (b0_pb_req_channel),
    .pb_rsp_valid   (pb_rsp_valid),
    .pb_rsp_channel (pb_rsp_channel),
    .pb_rsp_sop     (pb_rsp_sop),
    .pb_rsp_eop     (pb_rsp_eop),
    .pb_rsp_bytes   (pb_rsp_bytes),
    .pb_rsp_error   (pb_rsp_error),
    .pb_rsp_data    (pb_rsp_data),
    .pcs_valid      (b0_pcs_valid),
    .pcs_channel    (b0_pcs_channel),
    .pcs_ctrl       (b0_pcs_ctrl),
    .pcs_data       (b0_pcs_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (b0_ring_out_valid),
    .ring_out_first (b0_ring_out_first),
    .ring_out_data  (b0_ring_out_data)
  );

  longint unsigned core_cycles = 0;
  longint unsigned ring_cycles = 0;
  longint unsigned mismatches = 0;
  longint unsigned invariant_misses = 0;

  function automatic void mismatch(string text);
    mismatches++;
    $display("LOCKSTEP MISMATCH at %0.3f ns: %s", $realtime, text);
    $error("grade and B0 differ");
    $display("BENCH FAIL (lockstep)");
    $finish(0);
  endfunction

  function automatic void invariant_miss(string text);
    invariant_misses++;
    $display("LOCKSTEP INVARIANT at %0.3f ns: %s", $realtime, text);
    $error("residue count of B0 not a multiple of 8");
    $display("BENCH FAIL (invariant)");
    $finish(0);
  endfunction

  // core ports, sampled away from the edge
  always @(negedge clk) begin
    core_cycles++;
    if (pb_req_valid !== b0_pb_req_valid || pb_req_channel !== b0_pb_req_channel) begin
      mismatch($sformatf("pb_req grade %b/%0d, B0 %b/%0d", pb_req_valid, pb_req_channel,
                         b0_pb_req_valid, b0_pb_req_channel));
    end
    if (pcs_valid !== b0_pcs_valid || pcs_channel !== b0_pcs_channel) begin
      mismatch($sformatf("pcs_valid/channel grade %b/%0d, B0 %b/%0d", pcs_valid, pcs_channel,
                         b0_pcs_valid, b0_pcs_channel));
    end
    if (pcs_ctrl !== b0_pcs_ctrl) begin
      mismatch($sformatf("pcs_ctrl grade %h, B0 %h", pcs_ctrl, b0_pcs_ctrl));
    end
    if (pcs_data !== b0_pcs_data) begin
      mismatch($sformatf("pcs_data grade %h, B0 %h", pcs_data, b0_pcs_data));
    end
    if (scan_out !== b0_scan_out) begin
      mismatch($sformatf("scan_out grade %h, B0 %h", scan_out, b0_scan_out));
    end
  end

  // ring ports
  always @(negedge ring_clk) begin
    ring_cycles++;
    if (ring_out_valid !== b0_ring_out_valid || ring_out_first !== b0_ring_out_first
        || ring_out_data !== b0_ring_out_data) begin
      mismatch($sformatf("ring_out grade %b/%b/%h, B0 %b/%b/%h", ring_out_valid, ring_out_first,
                         ring_out_data, b0_ring_out_valid, b0_ring_out_first, b0_ring_out_data));
    end
  end

  // residue count of B0's copy, in every stage that holds a slot and in every
  // context word once the sweep has cleared the store
  logic r6_valid_q;

  always @(posedge clk) begin
    r6_valid_q <= u_b0.u_merge.rst ? 1'b0 : u_b0.u_merge.r5_valid_q;
  end

  always @(negedge clk) begin
    if (u_b0.u_merge.r0_valid_q && u_b0.u_merge.context_read_data[506:504] != 3'd0) begin
      invariant_miss($sformatf("context read data count %0d", u_b0.u_merge.context_read_data[509:504]));
    end
    if (u_b0.u_merge.r1_valid_q && u_b0.u_merge.r1_fields_q.count[2:0] != 3'd0) begin
      invariant_miss($sformatf("r1 count %0d", u_b0.u_merge.r1_fields_q.count));
    end
    if (u_b0.u_merge.r2_valid_q && (u_b0.u_merge.r2_fields_q.count[2:0] != 3'd0
        || u_b0.u_merge.r2_count_q[2:0] != 3'd0 || u_b0.u_merge.r2_shift_q[2:0] != 3'd0)) begin
      invariant_miss($sformatf("r2 count %0d, r2_count_q %0d, r2_shift_q %0d", u_b0.u_merge.r2_fields_q.count,
                               u_b0.u_merge.r2_count_q, u_b0.u_merge.r2_shift_q));
    end
    if (u_b0.u_merge.r3_valid_q && u_b0.u_merge.r3_fields_q.count[2:0] != 3'd0) begin
      invariant_miss($sformatf("r3 count %0d", u_b0.u_merge.r3_fields_q.count));
    end
    if (u_b0.u_merge.r4_valid_q && u_b0.u_merge.r4_fields_q.count[2:0] != 3'd0) begin
      invariant_miss($sformatf("r4 count %0d", u_b0.u_merge.r4_fields_q.count));
    end
    if (u_b0.u_merge.r5_valid_q && u_b0.u_merge.write_data_q[506:504] != 3'd0) begin
      invariant_miss($sformatf("write data count %0d", u_b0.u_merge.write_data_q[509:504]));
    end
    if (r6_valid_q && u_b0.u_merge.history_q[506:504] != 3'd0) begin
      invariant_miss($sformatf("history count %0d", u_b0.u_merge.history_q[509:504]));
    end
    if (u_b0.u_context.sweep_done_q) begin
      for (int channel = 0; channel < 64; channel++) begin
        if (u_b0.u_context.u_bank7.u_macro.memory[channel][58:56] != 3'd0) begin
          invariant_miss($sformatf("context count of channel %0d is %0d", channel,
                                   u_b0.u_context.u_bank7.u_macro.memory[channel][61:56]));
        end
      end
    end
  end

  final begin
    $display("LOCKSTEP %0d core cycles and %0d ring cycles compared, %0d mismatches, %0d invariant misses",
             core_cycles, ring_cycles, mismatches, invariant_misses);
  end

endmodule
