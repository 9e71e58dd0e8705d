module txmac_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [31:0] ring_out_data,

  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [1:0]  access_status,
  input  logic [63:0] access_read_data,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    WAIT_ACKNOWLEDGE,
    CHECK,
    DRAIN,
    RESPOND
  } state_t;

  localparam logic [1:0] TYPE_READ = 2'd0;
  localparam logic [1:0] TYPE_WRITE = 2'd1;
  localparam logic [1:0] TYPE_RESPONSE = 2'd2;

  // crossing
  logic        acknowledge_seen;
  logic        ready_seen;
  logic        request_q;
  logic        handshake_idle;

  // beat decode
  logic        beat;
  logic        first_beat;
  logic [1:0]  beat_type;
  logic [5:0]  beat_hops;
  logic        beat_request;
  logic        beat_ours;
  logic        node_free;
  logic        take_read;
  logic        take_write;
  logic        take_data;
  logic        start;
  logic        defer;
  logic        forward;
  logic [31:0] forward_data;

  // packet tracking
  logic        packet_open_q;
  logic [1:0]  packet_left_q;
  logic        collect_q;
  logic        defer_q;

  // request held while an earlier handshake completes
  logic        stage_write_q;
  logic [15:0] stage_address_q;
  logic [31:0] stage_data_q;

  // access
  state_t      state_q;
  logic [1:0]  check_count_q;
  logic        lost_q;
  logic [1:0]  answer_status_q;
  logic [63:0] answer_data_q;
  logic [1:0]  respond_beat_q;
  logic [31:0] respond_data;

  txmac_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_seen)
  );

  txmac_sync u_ready_sync (
    .clk      (ring_clk),
    .data_in  (core_ready),
    .data_out (ready_seen)
  );

  // beat decode
  assign beat = !ring_rst && ring_in_valid && state_q != RESPOND;
  assign first_beat = beat && ring_in_first;
  assign beat_type = ring_in_data[31:30];
  assign beat_hops = ring_in_data[29:24];
  assign beat_request = beat_type == TYPE_READ || beat_type == TYPE_WRITE;
  assign beat_ours = first_beat && beat_request && beat_hops == 6'd0;
  assign node_free = state_q == IDLE;
  assign take_read = beat_ours && node_free && beat_type == TYPE_READ;
  assign take_write = beat_ours && node_free && beat_type == TYPE_WRITE;
  assign take_data = beat && !ring_in_first && collect_q;
  assign start = take_read || take_data;

  // after a ring reset the handshake of the access it cut may still be busy,
  // so the request waits in HOLD and the core keeps seeing the old fields
  assign defer = take_read ? !handshake_idle : defer_q;

  assign forward = (first_beat && !beat_ours) || (beat && !ring_in_first && !collect_q && packet_open_q && packet_left_q != 2'd0);

  always_comb begin
    forward_data = ring_in_data;
    if (ring_in_first && beat_request) begin
      forward_data[29:24] = beat_hops - 1'b1;
    end
  end

  // packet tracking, a first beat or a response ends the packet before it
  always_ff @(posedge ring_clk) begin
    if (ring_rst || state_q == RESPOND) begin
      packet_open_q <= 1'b0;
      packet_left_q <= '0;
      collect_q <= 1'b0;
      defer_q <= 1'b0;
    end else if (first_beat) begin
      packet_open_q <= !beat_ours;
      collect_q <= take_write;
      defer_q <= !handshake_idle;
      case (beat_type)
        TYPE_READ: packet_left_q <= 2'd0;
        TYPE_WRITE: packet_left_q <= 2'd1;
        default: packet_left_q <= 2'd2;
      endcase
    end else if (beat) begin
      collect_q <= 1'b0;
      if (packet_left_q != 2'd0) begin
        packet_left_q <= packet_left_q - 1'b1;
      end else begin
        packet_open_q <= 1'b0;
      end
    end
  end

  // held request
  always_ff @(posedge ring_clk) begin
    if (take_read || take_write) begin
      stage_write_q <= beat_type == TYPE_WRITE;
      stage_address_q <= ring_in_data[15:0];
      stage_data_q <= '0;
    end else if (take_data) begin
      stage_data_q <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((take_read || take_write) && handshake_idle) begin
      access_write <= beat_type == TYPE_WRITE;
      access_address <= ring_in_data[15:0];
      access_write_data <= '0;
    end else if (take_data && !defer_q) begin
      access_write_data <= ring_in_data;
    end else if (state_q == HOLD && handshake_idle) begin
      access_write <= stage_write_q;
      access_address <= stage_address_q;
      access_write_data <= stage_data_q;
    end
  end

  // the handshake has no ring reset, so that an access cut by one still
  // completes in the core before the next is taken
  always_ff @(posedge ring_clk) begin
    if (!ready_seen || acknowledge_seen) begin
      request_q <= 1'b0;
    end else if (start && state_q == IDLE && !defer) begin
      request_q <= 1'b1;
    end else if (state_q == HOLD && handshake_idle && !lost_q) begin
      request_q <= 1'b1;
    end
  end

  assign access_request = request_q;
  assign handshake_idle = !request_q && !acknowledge_seen;

  // access sequence
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state_q <= IDLE;
      lost_q <= 1'b0;
      check_count_q <= '0;
      respond_beat_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          lost_q <= !ready_seen;
          respond_beat_q <= '0;
          if (start && defer) begin
            state_q <= HOLD;
          end else if (start && ready_seen) begin
            state_q <= WAIT_ACKNOWLEDGE;
          end else if (start) begin
            state_q <= RESPOND;
          end
        end
        HOLD: begin
          if (!ready_seen) begin
            lost_q <= 1'b1;
          end
          if (handshake_idle && (lost_q || !ready_seen)) begin
            state_q <= RESPOND;
          end else if (handshake_idle) begin
            state_q <= WAIT_ACKNOWLEDGE;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          check_count_q <= '0;
          if (!ready_seen) begin
            lost_q <= 1'b1;
            state_q <= DRAIN;
          end else if (acknowledge_seen) begin
            state_q <= CHECK;
          end
        end
        CHECK: begin
          check_count_q <= check_count_q + 1'b1;
          if (!ready_seen) begin
            lost_q <= 1'b1;
          end
          if (check_count_q == 2'd2) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (!ready_seen) begin
            lost_q <= 1'b1;
          end
          if (handshake_idle) begin
            state_q <= RESPOND;
          end
        end
        RESPOND: begin
          respond_beat_q <= respond_beat_q + 1'b1;
          if (respond_beat_q == 2'd2) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // answer captured with the acknowledge
  always_ff @(posedge ring_clk) begin
    if (state_q == WAIT_ACKNOWLEDGE && acknowledge_seen) begin
      answer_status_q <= access_status;
      answer_data_q <= access_read_data;
    end
  end

  always_comb begin
    case (respond_beat_q)
      2'd0: respond_data = {TYPE_RESPONSE, 6'd0, 6'd0, lost_q ? 2'd1 : answer_status_q, access_address};
      2'd1: respond_data = lost_q ? 32'd0 : answer_data_q[31:0];
      default: respond_data = lost_q ? 32'd0 : answer_data_q[63:32];
    endcase
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= '0;
    end else if (state_q == RESPOND) begin
      ring_out_valid <= 1'b1;
      ring_out_first <= respond_beat_q == 2'd0;
      ring_out_data <= respond_data;
    end else if (forward) begin
      ring_out_valid <= 1'b1;
      ring_out_first <= ring_in_first;
      ring_out_data <= forward_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= '0;
    end
  end

endmodule
