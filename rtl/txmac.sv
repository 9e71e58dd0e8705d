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

  logic         rst;
  logic         ring_rst;
  logic         core_ready;

  // slot descriptor and skip flags
  logic         slot_valid;
  logic [5:0]   slot_channel;
  logic         slot_fetch;
  logic         skip_set_valid;
  logic [5:0]   skip_set_channel;

  // context store
  logic         context_read_enable;
  logic [5:0]   context_read_channel;
  logic [575:0] context_read_data;
  logic         context_write_enable;
  logic [5:0]   context_write_channel;
  logic [575:0] context_write_data;
  logic         context_sweep_done;

  // statistics
  logic         stat_valid;
  logic [5:0]   stat_channel;
  logic [1:0]   stat_kind;
  logic [13:0]  stat_octets;
  logic         counter_read_request;
  logic [5:0]   counter_read_channel;
  logic [1:0]   counter_read_kind;
  logic         counter_read_done;
  logic [63:0]  counter_read_data;
  logic         stats_sweep_done;

  // status
  logic         tag_mismatch;
  logic [63:0]  channel_open;
  logic         underrun_strobe;
  logic [5:0]   underrun_channel;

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

  // ring crossing
  logic         access_request;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_write_data;
  logic         access_acknowledge;
  logic [1:0]   access_status;
  logic [63:0]  access_read_data;

  // chains are stitched by the flow
  assign scan_out = '0;

  txmac_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (rst)
  );

  txmac_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset      (ring_rst)
  );

  txmac_calendar #(
    .CAL_SLOTS (CAL_SLOTS)
  ) u_calendar (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .pb_req_valid     (pb_req_valid),
    .pb_req_channel   (pb_req_channel),
    .slot_valid       (slot_valid),
    .slot_channel     (slot_channel),
    .slot_fetch       (slot_fetch),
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
    .skip_set_valid        (skip_set_valid),
    .skip_set_channel      (skip_set_channel),
    .stat_valid            (stat_valid),
    .stat_channel          (stat_channel),
    .stat_kind             (stat_kind),
    .stat_octets           (stat_octets),
    .tag_mismatch          (tag_mismatch),
    .channel_open          (channel_open),
    .underrun_strobe       (underrun_strobe),
    .underrun_channel      (underrun_channel),
    .pcs_valid             (pcs_valid),
    .pcs_channel           (pcs_channel),
    .pcs_ctrl              (pcs_ctrl),
    .pcs_data              (pcs_data)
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

  txmac_stats #(
    .CAL_SLOTS (CAL_SLOTS)
  ) u_stats (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .stat_valid           (stat_valid),
    .stat_channel         (stat_channel),
    .stat_kind            (stat_kind),
    .stat_octets          (stat_octets),
    .counter_read_request (counter_read_request),
    .counter_read_channel (counter_read_channel),
    .counter_read_kind    (counter_read_kind),
    .counter_read_done    (counter_read_done),
    .counter_read_data    (counter_read_data),
    .stats_sweep_done     (stats_sweep_done)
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
    .access_acknowledge   (access_acknowledge),
    .access_status        (access_status),
    .access_read_data     (access_read_data),
    .slot_write_valid     (slot_write_valid),
    .slot_write_index     (slot_write_index),
    .slot_write_entry     (slot_write_entry),
    .swap_request         (swap_request),
    .swap_pending         (swap_pending),
    .active_page          (active_page),
    .slot_read_index      (slot_read_index),
    .inactive_entry       (inactive_entry),
    .active_entry         (active_entry),
    .counter_read_request (counter_read_request),
    .counter_read_channel (counter_read_channel),
    .counter_read_kind    (counter_read_kind),
    .counter_read_done    (counter_read_done),
    .counter_read_data    (counter_read_data),
    .tag_mismatch         (tag_mismatch),
    .channel_open         (channel_open),
    .underrun_strobe      (underrun_strobe),
    .underrun_channel     (underrun_channel)
  );

  txmac_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_in_valid      (ring_in_valid),
    .ring_in_first      (ring_in_first),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_first     (ring_out_first),
    .ring_out_data      (ring_out_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_status      (access_status),
    .access_read_data   (access_read_data),
    .core_ready         (core_ready)
  );

endmodule
