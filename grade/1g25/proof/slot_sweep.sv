module slot_sweep_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stats_sweep_done,
  input  logic         skip_set_valid,
  input  logic [5:0]   skip_set_channel,
  input  logic         context_read_enable,
  input  logic [5:0]   context_read_channel,
  input  logic         context_write_enable,
  input  logic [5:0]   context_write_channel,
  input  logic [575:0] context_write_data,
  input  logic         access_request,
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [31:0]  access_write_data,
  input  logic         counter_read_done,
  input  logic [63:0]  counter_read_data,
  input  logic         tag_mismatch,
  input  logic [63:0]  channel_open,
  input  logic         underrun_strobe,
  input  logic [5:0]   underrun_channel
);

  localparam int CAL_SLOTS = 40;

  logic         core_ready;
  logic         context_sweep_done;
  logic         slot_valid;

  // calendar programming
  logic         slot_write_valid;
  logic [7:0]   slot_write_index;
  logic [6:0]   slot_write_entry;
  logic         swap_request;
  logic         swap_pending;
  logic         active_page;
  logic [7:0]   slot_read_index;
  logic [6:0]   inactive_entry;
  logic [6:0]   active_entry;

  txmac_calendar #(
    .CAL_SLOTS (CAL_SLOTS)
  ) u_calendar (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .pb_req_valid     (),
    .pb_req_channel   (),
    .slot_valid       (slot_valid),
    .slot_channel     (),
    .slot_fetch       (),
    .skip_set_valid   (skip_set_valid),
    .skip_set_channel (skip_set_channel),
    .slot_write_valid (slot_write_valid),
    .slot_write_index (slot_write_index),
    .slot_write_entry (slot_write_entry),
    .swap_request     (swap_request),
    .swap_pending     (swap_pending),
    .active_page      (active_page),
    .slot_read_index  (slot_read_index),
    .inactive_entry   (inactive_entry),
    .active_entry     (active_entry)
  );

  txmac_context u_context (
    .clk                   (clk),
    .rst                   (rst),
    .context_read_enable   (context_read_enable),
    .context_read_channel  (context_read_channel),
    .context_read_data     (),
    .context_write_enable  (context_write_enable),
    .context_write_channel (context_write_channel),
    .context_write_data    (context_write_data),
    .context_sweep_done    (context_sweep_done)
  );

  txmac_regs #(
    .CAL_SLOTS (CAL_SLOTS)
  ) u_regs (
    .clk                  (clk),
    .rst                  (rst),
    .context_sweep_done   (context_sweep_done),
    .stats_sweep_done     (stats_sweep_done),
    .core_ready           (core_ready),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_acknowledge   (),
    .access_status        (),
    .access_read_data     (),
    .slot_write_valid     (slot_write_valid),
    .slot_write_index     (slot_write_index),
    .slot_write_entry     (slot_write_entry),
    .swap_request         (swap_request),
    .swap_pending         (swap_pending),
    .active_page          (active_page),
    .slot_read_index      (slot_read_index),
    .inactive_entry       (inactive_entry),
    .active_entry         (active_entry),
    .counter_read_request (),
    .counter_read_channel (),
    .counter_read_kind    (),
    .counter_read_done    (counter_read_done),
    .counter_read_data    (counter_read_data),
    .tag_mismatch         (tag_mismatch),
    .channel_open         (channel_open),
    .underrun_strobe      (underrun_strobe),
    .underrun_channel     (underrun_channel)
  );

  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  // environment
  always_comb begin
    if (!started_q) begin
      assume (rst);
    end
    assume (!scan_en);
  end

  // the merge unit's slot assumption
  always_comb begin
    if (started_q && slot_valid) begin
      assert (context_sweep_done);
    end
  end

  // a slot is reachable at all
  always_comb begin
    if (started_q) begin
      cover (slot_valid);
    end
  end

endmodule
