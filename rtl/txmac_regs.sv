module txmac_regs #(
  parameter int CAL_SLOTS = 40
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        context_sweep_done,
  input  logic        stats_sweep_done,
  output logic        core_ready,

  input  logic        access_request,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_acknowledge,
  output logic [1:0]  access_status,
  output logic [63:0] access_read_data,

  output logic        slot_write_valid,
  output logic [7:0]  slot_write_index,
  output logic [6:0]  slot_write_entry,
  output logic        swap_request,
  input  logic        swap_pending,
  input  logic        active_page,
  output logic [7:0]  slot_read_index,
  input  logic [6:0]  inactive_entry,
  input  logic [6:0]  active_entry,

  output logic        counter_read_request,
  output logic [5:0]  counter_read_channel,
  output logic [1:0]  counter_read_kind,
  input  logic        counter_read_done,
  input  logic [63:0] counter_read_data,

  input  logic        tag_mismatch,
  input  logic [63:0] channel_open,
  (* keep *)
  input  logic        underrun_strobe,
  (* keep *)
  input  logic [5:0]  underrun_channel
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    COUNTER,
    ACKNOWLEDGE
  } state_t;

  state_t      state_q;
  logic        request_seen;
  logic        armed_q;
  logic        take;

  logic        write_q;
  logic [15:0] address_q;
  logic [6:0]  write_data_q;

  logic        select_cal_slots_q;
  logic        select_swap_q;
  logic        select_status_q;
  logic        select_open_low_q;
  logic        select_open_high_q;
  logic        select_inactive_q;
  logic        select_active_q;
  logic        select_counter_q;
  logic        select_control;
  logic        select_reserved_open;
  logic        select_table;
  logic        select_none;

  logic        execute;
  logic        refuse;
  logic        clear_refused;
  logic        clear_tag;
  logic        refused_q;
  logic        tag_q;
  logic [31:0] register_data;

  // reserved address for the sticky underrun register of B0 (bit 6 flag,
  // bits 5:0 channel); its decode and read leg are kept for the metal change
  (* keep *)
  logic        select_reserved_q;
  (* keep *)
  logic [6:0]  reserved_value;
  (* keep *)
  logic [6:0]  reserved_leg;

  // core ready
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= context_sweep_done && stats_sweep_done;
    end
  end

  // request crossing
  txmac_sync u_request_sync (
    .clk      (clk),
    .data_in  (access_request),
    .data_out (request_seen)
  );

  // a request still high from before the reset is never taken
  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
    end else if (!request_seen) begin
      armed_q <= 1'b1;
    end
  end

  assign take = state_q == IDLE && armed_q && request_seen && core_ready;
  assign execute = state_q == EXECUTE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      access_acknowledge <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (take) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          state_q <= EXECUTE;
        end
        EXECUTE: begin
          if (select_counter_q && !write_q) begin
            state_q <= COUNTER;
          end else begin
            state_q <= ACKNOWLEDGE;
            access_acknowledge <= 1'b1;
          end
        end
        COUNTER: begin
          if (counter_read_done) begin
            state_q <= ACKNOWLEDGE;
            access_acknowledge <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_seen) begin
            state_q <= IDLE;
            access_acknowledge <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
          access_acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // held request fields
  always_ff @(posedge clk) begin
    if (take) begin
      write_q <= access_write;
      address_q <= access_address;
      write_data_q <= access_write_data[6:0];
    end
  end

  // address decode
  always_ff @(posedge clk) begin
    select_cal_slots_q <= address_q == 16'h0000;
    select_swap_q <= address_q == 16'h0001;
    select_status_q <= address_q == 16'h0002;
    select_reserved_q <= address_q == 16'h0003;
    select_open_low_q <= address_q == 16'h0004;
    select_open_high_q <= address_q == 16'h0005;
    select_inactive_q <= address_q[15:8] == 8'h01 && address_q[7:0] < 8'(CAL_SLOTS);
    select_active_q <= address_q[15:8] == 8'h02 && address_q[7:0] < 8'(CAL_SLOTS);
    select_counter_q <= address_q[15:8] == 8'h10;
  end

  assign select_control = select_cal_slots_q || select_swap_q || select_status_q;
  assign select_reserved_open = select_reserved_q || select_open_low_q || select_open_high_q;
  assign select_table = select_inactive_q || select_active_q || select_counter_q;
  assign select_none = !(select_control || select_reserved_open || select_table);

  // calendar
  assign slot_write_valid = execute && write_q && select_inactive_q && !swap_pending;
  assign slot_write_index = address_q[7:0];
  assign slot_write_entry = write_data_q[6:0];
  assign slot_read_index = address_q[7:0];
  assign refuse = execute && write_q && select_inactive_q && swap_pending;
  assign swap_request = execute && write_q && select_swap_q && write_data_q[0];

  // status bits
  assign clear_refused = execute && write_q && select_status_q && write_data_q[1];
  assign clear_tag = execute && write_q && select_status_q && write_data_q[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      refused_q <= 1'b0;
    end else if (refuse) begin
      refused_q <= 1'b1;
    end else if (clear_refused) begin
      refused_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_q <= 1'b0;
    end else if (tag_mismatch) begin
      tag_q <= 1'b1;
    end else if (clear_tag) begin
      tag_q <= 1'b0;
    end
  end

  // counters
  assign counter_read_request = execute && !write_q && select_counter_q;
  assign counter_read_channel = address_q[7:2];
  assign counter_read_kind = address_q[1:0];

  // read data
  // tie cells, so that synthesis keeps one leg a bit for the metal change
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_reserved_tie
    (* keep *)
    txmac_tie_low u_tie (
      .low (reserved_value[bit_index])
    );
  end
  assign reserved_leg = reserved_value & {7{select_reserved_q}};

  always_comb begin
    register_data = {25'd0, reserved_leg};
    if (select_cal_slots_q) begin
      register_data = 32'(CAL_SLOTS);
    end
    if (select_status_q) begin
      register_data = {28'd0, active_page, tag_q, refused_q, swap_pending};
    end
    if (select_open_low_q) begin
      register_data = channel_open[31:0];
    end
    if (select_open_high_q) begin
      register_data = channel_open[63:32];
    end
    if (select_inactive_q) begin
      register_data = {25'd0, inactive_entry};
    end
    if (select_active_q) begin
      register_data = {25'd0, active_entry};
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      access_status <= select_none ? 2'd2 : 2'd0;
      access_read_data <= (write_q || select_none) ? 64'd0 : {32'd0, register_data};
    end else if (state_q == COUNTER && counter_read_done) begin
      access_read_data <= counter_read_data;
    end
  end

endmodule
