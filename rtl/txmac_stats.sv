module txmac_stats #(
  parameter int CAL_SLOTS = 40
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        stat_valid,
  input  logic [5:0]  stat_channel,
  input  logic [1:0]  stat_kind,
  input  logic [13:0] stat_octets,

  input  logic        counter_read_request,
  input  logic [5:0]  counter_read_channel,
  input  logic [1:0]  counter_read_kind,
  output logic        counter_read_done,
  output logic [63:0] counter_read_data,

  output logic        stats_sweep_done
);

  // lanes: 0 good frames, 1 good octets, 2 aborted frames, 3 underruns
  localparam int LANES = 4;
  localparam int AGE_BITS = $clog2(CAL_SLOTS + 1);

  // init sweep
  logic [6:0]                   sweep_address_q;
  logic                         sweeping;

  // event register
  logic [LANES-1:0]             event_update_q;
  logic [5:0]                   event_channel_q;
  logic [13:0]                  event_octets_q;

  // pending counter read
  logic                         read_pending_q;
  logic [5:0]                   read_channel_q;
  logic [1:0]                   read_kind_q;
  logic [3:0]                   read_wait_q;
  logic                         read_forced;
  logic [LANES-1:0]             read_issue;

  // update displaced by a read
  logic [LANES-1:0]             held_valid_q;
  logic [LANES-1:0][5:0]        held_channel_q;
  logic [LANES-1:0][AGE_BITS-1:0] held_age_q;
  logic [13:0]                  held_octets_q;
  logic [LANES-1:0]             held_stale;
  logic [LANES-1:0]             held_use;
  logic [LANES-1:0]             held_merge;
  logic [LANES-1:0]             held_load;

  // address stage
  logic [LANES-1:0]             address_update;
  logic [LANES-1:0]             address_read;
  logic [LANES-1:0][5:0]        address_channel;
  logic [LANES-1:0][1:0]        address_count;
  logic [14:0]                  address_octets;
  logic [LANES-1:0]             address_match2;
  logic [LANES-1:0]             address_match3;
  logic [LANES-1:0]             address_match4;

  // lookup stage
  logic [LANES-1:0]             lookup_update_q;
  logic [LANES-1:0]             lookup_read_q;
  logic [LANES-1:0][5:0]        lookup_channel_q;
  logic [LANES-1:0][1:0]        lookup_count_q;
  logic [14:0]                  lookup_octets_q;
  logic [LANES-1:0]             lookup_match2_q;
  logic [LANES-1:0]             lookup_match3_q;
  logic [LANES-1:0]             lookup_match4_q;
  logic [LANES-1:0]             lookup_match1;
  logic [LANES-1:0][63:0]       macro_data;
  logic [LANES-1:0][63:0]       lookup_value;

  // low add stage
  logic [LANES-1:0]             low_update_q;
  logic [LANES-1:0]             low_read_q;
  logic [LANES-1:0][5:0]        low_channel_q;
  logic [LANES-1:0][1:0]        low_count_q;
  logic [14:0]                  low_octets_q;
  logic [LANES-1:0]             low_match1_q;
  logic [LANES-1:0]             low_match2_q;
  logic [LANES-1:0][63:0]       low_value_q;
  logic [LANES-1:0][31:0]       low_old;
  logic [LANES-1:0][14:0]       low_increment;
  logic [LANES-1:0][31:0]       low_result;
  logic [LANES-1:0]             low_carry;
  logic [LANES-1:0][31:0]       high_select;

  // high add stage
  logic [LANES-1:0]             high_update_q;
  logic [LANES-1:0]             high_read_q;
  logic [LANES-1:0][5:0]        high_channel_q;
  logic [LANES-1:0]             high_match1_q;
  logic [LANES-1:0]             high_carry_q;
  logic [LANES-1:0][31:0]       high_low_q;
  logic [LANES-1:0][31:0]       high_old_q;
  logic [LANES-1:0][31:0]       high_old;
  logic [LANES-1:0][31:0]       high_sum;
  logic [LANES-1:0][63:0]       write_next;

  // write stage
  logic [LANES-1:0]             write_update_q;
  logic [LANES-1:0]             write_read_q;
  logic [LANES-1:0][5:0]        write_channel_q;
  logic [LANES-1:0][63:0]       write_value_q;

  // last write, for a read on the write edge
  logic [LANES-1:0][63:0]       history_value_q;

  // gated clocks of the data registers
  logic                         lookup_active;
  logic                         low_active;
  logic                         high_active;
  logic                         write_active;
  logic                         low_clk;
  logic                         high_clk;
  logic                         write_clk;
  logic                         history_clk;

  // init sweep
  assign sweeping = !sweep_address_q[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_address_q <= '0;
    end else if (sweeping) begin
      sweep_address_q <= sweep_address_q + 1'b1;
    end
  end

  assign stats_sweep_done = !sweeping;

  // event register
  always_ff @(posedge clk) begin
    if (rst || sweeping || !stat_valid) begin
      event_update_q <= '0;
    end else begin
      event_update_q[0] <= stat_kind == 2'd0;
      event_update_q[1] <= stat_kind == 2'd0;
      event_update_q[2] <= stat_kind == 2'd2;
      event_update_q[3] <= stat_kind == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    event_channel_q <= stat_channel;
    event_octets_q <= stat_octets;
  end

  // A read takes the first cycle in which its lane has no update, or after
  // 15 cycles the port itself, and the update it displaces is held. The held
  // update goes in the next free cycle or merges with the next update of its
  // channel, which its slot brings one round later. One that a page swap
  // left is then exchanged for the next update, which drains a round later.
  assign read_forced = &read_wait_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_issue[lane] = read_pending_q && read_kind_q == 2'(lane) && !held_valid_q[lane] &&
                         (!event_update_q[lane] || read_forced);
      held_stale[lane] = held_age_q[lane] == AGE_BITS'(CAL_SLOTS);
      held_use[lane] = held_valid_q[lane] && (!event_update_q[lane] || held_stale[lane]);
      held_merge[lane] = held_valid_q[lane] && event_update_q[lane] && !held_stale[lane] &&
                         held_channel_q[lane] == event_channel_q;
      held_load[lane] = event_update_q[lane] && (read_issue[lane] || held_use[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (held_load[lane]) begin
          held_valid_q[lane] <= 1'b1;
        end else if (held_use[lane] || held_merge[lane]) begin
          held_valid_q[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (held_load[lane]) begin
        held_channel_q[lane] <= event_channel_q;
        held_age_q[lane] <= '0;
      end else if (!held_stale[lane]) begin
        held_age_q[lane] <= held_age_q[lane] + 1'b1;
      end
    end
    if (held_load[1]) begin
      held_octets_q <= event_octets_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
    end else if (counter_read_request) begin
      read_pending_q <= 1'b1;
    end else if (|read_issue) begin
      read_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_read_request) begin
      read_channel_q <= counter_read_channel;
      read_kind_q <= counter_read_kind;
      read_wait_q <= '0;
    end else if (!read_forced) begin
      read_wait_q <= read_wait_q + 1'b1;
    end
  end

  // address stage
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      address_update[lane] = (event_update_q[lane] && !read_issue[lane]) || held_valid_q[lane];
      address_read[lane] = address_update[lane] || read_issue[lane];
      address_channel[lane] = read_issue[lane] ? read_channel_q :
                              held_use[lane] ? held_channel_q[lane] : event_channel_q;
      address_count[lane] = held_merge[lane] ? 2'd2 : 2'd1;
      address_match2[lane] = low_update_q[lane] && low_channel_q[lane] == address_channel[lane];
      address_match3[lane] = high_update_q[lane] && high_channel_q[lane] == address_channel[lane];
      address_match4[lane] = write_update_q[lane] && write_channel_q[lane] == address_channel[lane];
    end
  end

  always_comb begin
    address_octets = {1'b0, event_octets_q};
    if (held_use[1]) begin
      address_octets = {1'b0, held_octets_q};
    end else if (held_merge[1]) begin
      address_octets = {1'b0, event_octets_q} + {1'b0, held_octets_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_update_q <= '0;
      lookup_read_q <= '0;
    end else begin
      lookup_update_q <= address_update;
      lookup_read_q <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    lookup_channel_q <= address_channel;
    lookup_count_q <= address_count;
    lookup_octets_q <= address_octets;
    lookup_match2_q <= address_match2;
    lookup_match3_q <= address_match3;
    lookup_match4_q <= address_match4;
  end

  // counter macros
  txmac_regfile u_good_frames (
    .clk           (clk),
    .read_enable   (address_read[0]),
    .read_address  (address_channel[0]),
    .read_data     (macro_data[0]),
    .write_enable  (write_update_q[0] || sweeping),
    .write_address (sweeping ? sweep_address_q[5:0] : write_channel_q[0]),
    .write_data    (sweeping ? 64'd0 : write_value_q[0])
  );

  txmac_regfile u_good_octets (
    .clk           (clk),
    .read_enable   (address_read[1]),
    .read_address  (address_channel[1]),
    .read_data     (macro_data[1]),
    .write_enable  (write_update_q[1] || sweeping),
    .write_address (sweeping ? sweep_address_q[5:0] : write_channel_q[1]),
    .write_data    (sweeping ? 64'd0 : write_value_q[1])
  );

  txmac_regfile u_aborted_frames (
    .clk           (clk),
    .read_enable   (address_read[2]),
    .read_address  (address_channel[2]),
    .read_data     (macro_data[2]),
    .write_enable  (write_update_q[2] || sweeping),
    .write_address (sweeping ? sweep_address_q[5:0] : write_channel_q[2]),
    .write_data    (sweeping ? 64'd0 : write_value_q[2])
  );

  txmac_regfile u_underruns (
    .clk           (clk),
    .read_enable   (address_read[3]),
    .read_address  (address_channel[3]),
    .read_data     (macro_data[3]),
    .write_enable  (write_update_q[3] || sweeping),
    .write_address (sweeping ? sweep_address_q[5:0] : write_channel_q[3]),
    .write_data    (sweeping ? 64'd0 : write_value_q[3])
  );

  // lookup stage: forward updates the macro read missed, distances 2 to 4
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lookup
    logic [31:0] low;
    logic [31:0] high;

    always_comb begin
      low = macro_data[lane][31:0];
      high = macro_data[lane][63:32];
      if (lookup_match4_q[lane]) begin
        low = history_value_q[lane][31:0];
        high = history_value_q[lane][63:32];
      end
      if (lookup_match3_q[lane]) begin
        low = write_value_q[lane][31:0];
        high = write_value_q[lane][63:32];
      end
      if (lookup_match2_q[lane]) begin
        low = high_low_q[lane];
      end
    end

    assign lookup_value[lane] = {high, low};
    assign lookup_match1[lane] = low_update_q[lane] && low_channel_q[lane] == lookup_channel_q[lane];
  end

  assign lookup_active = |lookup_update_q || |lookup_read_q;

  txmac_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (lookup_active),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_value_q <= lookup_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_update_q <= '0;
      low_read_q <= '0;
    end else begin
      low_update_q <= lookup_update_q;
      low_read_q <= lookup_read_q;
    end
  end

  always_ff @(posedge clk) begin
    low_channel_q <= lookup_channel_q;
    low_count_q <= lookup_count_q;
    low_octets_q <= lookup_octets_q;
    low_match1_q <= lookup_match1;
    low_match2_q <= lookup_match2_q;
  end

  // low add stage: distance 1 loops on the low half, distance 2 on the high half
  for (genvar lane = 0; lane < LANES; lane++) begin : g_low
    logic [14:0] increment;
    logic [32:0] sum;

    assign low_old[lane] = low_match1_q[lane] ? high_low_q[lane] : low_value_q[lane][31:0];
    assign increment = lane == 1 ? low_octets_q : {13'd0, low_count_q[lane]};
    assign low_increment[lane] = low_update_q[lane] ? increment : 15'd0;
    assign sum = {1'b0, low_old[lane]} + {18'd0, low_increment[lane]};
    assign low_result[lane] = sum[31:0];
    assign low_carry[lane] = sum[32];
    assign high_select[lane] = low_match2_q[lane] ? write_value_q[lane][63:32] : low_value_q[lane][63:32];
  end

  assign low_active = |low_update_q || |low_read_q;

  txmac_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (low_active),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_low_q <= low_result;
    high_old_q <= high_select;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      high_update_q <= '0;
      high_read_q <= '0;
    end else begin
      high_update_q <= low_update_q;
      high_read_q <= low_read_q;
    end
  end

  always_ff @(posedge clk) begin
    high_channel_q <= low_channel_q;
    high_carry_q <= low_carry;
    high_match1_q <= low_match1_q;
  end

  // high add stage: distance 1 loops on the high half
  for (genvar lane = 0; lane < LANES; lane++) begin : g_high
    assign high_old[lane] = high_match1_q[lane] ? write_value_q[lane][63:32] : high_old_q[lane];
    assign high_sum[lane] = high_old[lane] + {31'd0, high_carry_q[lane]};
    assign write_next[lane] = {high_sum[lane], high_low_q[lane]};
  end

  assign high_active = |high_update_q || |high_read_q;

  txmac_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (high_active),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_value_q <= write_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_update_q <= '0;
      write_read_q <= '0;
    end else begin
      write_update_q <= high_update_q;
      write_read_q <= high_read_q;
    end
  end

  always_ff @(posedge clk) begin
    write_channel_q <= high_channel_q;
  end

  // history stage
  assign write_active = |write_update_q;

  txmac_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (write_active),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_value_q <= write_value_q;
  end

  // read result
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_read_done <= 1'b0;
    end else begin
      counter_read_done <= |write_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (|write_read_q) begin
      counter_read_data <= write_value_q[read_kind_q];
    end
  end

endmodule
