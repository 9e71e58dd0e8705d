module txmac_merge (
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
  input  logic [511:0] pb_rsp_data,

  output logic         context_read_enable,
  output logic [5:0]   context_read_channel,
  input  logic [575:0] context_read_data,
  output logic         context_write_enable,
  output logic [5:0]   context_write_channel,
  output logic [575:0] context_write_data,

  output logic         skip_set_valid,
  output logic [5:0]   skip_set_channel,

  output logic         stat_valid,
  output logic [5:0]   stat_channel,
  output logic [1:0]   stat_kind,
  output logic [13:0]  stat_octets,

  output logic         tag_mismatch,
  output logic [63:0]  channel_open,
  output logic         underrun_strobe,
  output logic [5:0]   underrun_channel,

  output logic         pcs_valid,
  output logic [5:0]   pcs_channel,
  output logic [63:0]  pcs_ctrl,
  output logic [511:0] pcs_data
);

  // B0 lowers this to 48 in metal
  localparam logic [5:0] FETCH_SKIP_BYTES = 6'd56;

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] FRAME = 2'd1;
  localparam logic [1:0] DROP  = 2'd2;

  localparam logic [1:0] KIND_GOOD     = 2'd0;
  localparam logic [1:0] KIND_ABORTED  = 2'd2;
  localparam logic [1:0] KIND_UNDERRUN = 2'd3;

  // context word, bit 0 upwards:
  //   residue         503:0    residue byte i on bits 8i+7:8i, FCS lanes hold 0
  //   count           509:504  residue bytes
  //   tail_position   516:510  first FCS or /E/ lane of a tail in the residue,
  //                            two's complement, -5 when only idles are left
  //   tail_valid      517
  //   tail_aborted    518      /E/ lanes instead of FCS
  //   crc             550:519  running CRC in FRAME, else FCS of the tail in the residue
  //   deficit         553:551
  //   state           555:554
  //   length          569:556  data bytes of the open frame
  typedef struct packed {
    logic [13:0] length;
    logic [1:0]  state;
    logic [2:0]  deficit;
    logic        tail_aborted;
    logic        tail_valid;
    logic [6:0]  tail_position;
    logic [5:0]  count;
  } fields_t;

  typedef struct packed {
    logic [5:0]   unused;
    logic [13:0]  length;
    logic [1:0]   state;
    logic [2:0]   deficit;
    logic [31:0]  crc;
    logic         tail_aborted;
    logic         tail_valid;
    logic [6:0]   tail_position;
    logic [5:0]   count;
    logic [503:0] residue;
  } context_t;

  function automatic fields_t fields_of(input context_t value);
    fields_t result;
    result.length        = value.length;
    result.state         = value.state;
    result.deficit       = value.deficit;
    result.tail_aborted  = value.tail_aborted;
    result.tail_valid    = value.tail_valid;
    result.tail_position = value.tail_position;
    result.count         = value.count;
    return result;
  endfunction

  // line length up to the aligned end of a gap, and the new deficit; after_gap is the
  // index after /T/ plus 11, and the second sum is the same plus 8 so the carry only selects
  function automatic logic [10:0] gap_end(input logic [7:0] after_gap, input logic [7:0] after_gap_plus8,
                                          input logic [2:0] deficit);
    logic [3:0] deficit_sum;
    logic [4:0] words;
    deficit_sum = {1'b0, deficit} + {1'b0, after_gap[2:0]};
    words       = deficit_sum[3] ? after_gap_plus8[7:3] : after_gap[7:3];
    return {words, 3'b000, deficit_sum[2:0]};
  endfunction

  // tail lane relative to the new residue
  function automatic logic [6:0] residue_position(input logic [6:0] lane, input logic shifted);
    logic [6:0] position;
    position = {lane[6] ^ shifted, lane[5:0]};
    if (position[6] && position < 7'h7B) begin
      position = 7'h7B;
    end
    return position;
  endfunction

  context_t context_read;
  context_t write_context;
  context_t history_context;

  // gated clocks
  logic r0_clk;
  logic r1_clk;
  logic r2_clk;
  logic r3_clk;
  logic r4_clk;
  logic r5_clk;
  logic r6_clk;
  logic r7_clk;

  logic r0_load;
  logic r7_load;

  // slot delay line
  logic [3:0]      delay_valid_q;
  logic [3:0]      delay_fetch_q;
  logic [3:0][5:0] delay_channel_q;

  // stage valid and channel
  logic       r0_valid_q;
  logic       r1_valid_q;
  logic       r2_valid_q;
  logic       r3_valid_q;
  logic       r4_valid_q;
  logic       r5_valid_q;
  logic [5:0] r0_channel_q;
  logic [5:0] r1_channel_q;
  logic [5:0] r2_channel_q;
  logic [5:0] r3_channel_q;
  logic [5:0] r4_channel_q;
  logic [5:0] r5_channel_q;
  logic [5:0] r6_channel_q;

  // R0
  logic [6:1] r0_match;
  logic [6:1] r0_match_q;
  logic [5:0] r0_fields_select_q;
  logic [4:0] r0_wide_select_q;
  logic [2:0] r0_fcs_select_q;
  logic       r0_fetch_q;
  logic       r0_response_q;
  logic [5:0] r0_tag_q;
  logic       r0_sop_q;
  logic       r0_eop_q;
  logic [6:0] r0_bytes_q;
  logic       r0_error_q;
  logic [511:0] r0_data_q;

  // R1
  logic         r1_tag_ok;
  logic         r1_good;
  logic [63:0]  r1_keep;
  logic [511:0] r1_data;
  logic [5:0]   r1_zero_bytes;
  fields_t      r1_fields;
  logic [503:0] r1_residue;
  logic [31:0]  r1_fcs;
  logic         r1_tag_mismatch_q;
  logic [6:1]   r1_match_q;
  logic         r1_fetch_q;
  logic         r1_response_q;
  logic         r1_good_q;
  logic         r1_sop_q;
  logic         r1_eop_q;
  logic [6:0]   r1_bytes_q;
  logic [6:0]   r1_start_bytes_q;
  logic [6:0]   r1_start_gap_q;
  logic [6:0]   r1_start_gap8_q;
  logic [6:0]   r1_data_gap_q;
  logic [6:0]   r1_octet_bytes_q;
  logic [511:0] r1_data_q;
  fields_t      r1_fields_q;
  logic [503:0] r1_residue_q;
  logic [31:0]  r1_fcs_q;

  // R2
  fields_t     old_fields;
  fields_t     r2_fields;
  fields_t     r2_start_fields;
  fields_t     r2_append_fields;
  fields_t     r2_abort_fields;
  fields_t     r2_discard_fields;
  fields_t     r2_drain_fields;
  logic        r2_idle;
  logic        r2_frame;
  logic        r2_empty;
  logic        r2_residue_present;
  logic [7:0]  r2_count;
  logic [7:0]  r2_start_end;
  logic [7:0]  r2_data_end;
  logic [10:0] r2_start_tail;
  logic [10:0] r2_data_tail;
  logic [10:0] r2_abort_tail;
  logic [7:0]  r2_start_length;
  logic [7:0]  r2_data_length;
  logic [7:0]  r2_abort_length;
  logic        r2_start;
  logic        r2_append;
  logic        r2_abort;
  logic        r2_discard;
  logic        r2_drain;
  logic        r2_hold;
  logic        r2_start_keep;
  logic        r2_append_keep;
  logic        r2_abort_keep;
  logic        r2_pad_residue;
  logic        r2_good_tail;
  logic        r2_closing;
  logic        r2_shift_up;
  logic        r2_word_valid;
  logic [7:0]  r2_tail_lane;
  logic [6:0]  r2_residue_ctrl_from;
  logic        r2_old_fcs_enable;
  // kept whole, so that a metal change can rewire the compare to another
  // threshold from spare cells
  (* keep *)
  logic [5:0]  r2_residue_plus_deficit;
  (* keep *)
  logic        r2_skip_threshold;
  logic        r2_skip;
  logic        r2_good_event;
  logic        r2_aborted_event;
  logic        r2_underrun_event;
  logic [13:0] r2_octets;

  fields_t      r2_fields_q;
  logic [6:1]   r2_match_q;
  logic         r2_word_valid_q;
  logic [5:0]   r2_count_q;
  logic [6:0]   r2_shift_q;
  logic         r2_data_enable_q;
  logic         r2_start_q;
  logic         r2_append_q;
  logic         r2_shift_up_q;
  logic         r2_closing_q;
  logic         r2_abort_q;
  logic         r2_pad_residue_q;
  logic [7:0]   r2_tail_lane_q;
  logic [6:0]   r2_residue_ctrl_from_q;
  logic         r2_old_fcs_enable_q;
  logic [7:0]   r2_old_fcs_lane_q;
  logic         r2_new_fcs_enable_q;
  logic [7:0]   r2_new_fcs_lane_q;
  logic [511:0] r2_data_q;
  logic [503:0] r2_residue_q;
  logic [31:0]  r2_fcs_q;
  logic         r2_skip_q;
  logic         r2_stat_valid_q;
  logic [1:0]   r2_stat_kind_q;
  logic [13:0]  r2_octets_q;
  logic         r2_underrun_q;

  // R3
  logic [63:0][7:0]  r3_segment;
  logic [6:0][63:0][7:0] r3_rotate;
  logic [63:0][7:0]  r3_rotated;
  logic [126:0][7:0] r3_append_byte;
  logic [126:0]      r3_append_ctrl;
  logic [62:0][7:0]  r3_old_residue;
  logic [63:0][7:0]  r3_word_data;
  logic [63:0]       r3_word_ctrl;
  logic [62:0][7:0]  r3_residue;
  logic [503:0]      r3_residue_q;
  logic [511:0]      r3_word_data_q;
  logic [63:0]       r3_word_ctrl_q;
  logic              r3_word_valid_q;
  fields_t           r3_fields_q;
  logic [6:1]        r3_match_q;
  logic [31:0]       r3_fcs_q;
  logic              r3_old_fcs_enable_q;
  logic [7:0]        r3_old_fcs_lane_q;
  logic              r3_new_fcs_enable_q;
  logic [7:0]        r3_new_fcs_lane_q;

  // R4
  logic [503:0] r4_residue_q;
  logic [511:0] r4_word_data_q;
  logic [63:0]  r4_word_ctrl_q;
  logic         r4_word_valid_q;
  fields_t      r4_fields_q;
  logic [6:1]   r4_match_q;
  logic [31:0]  r4_fcs_q;
  logic         r4_old_fcs_enable_q;
  logic [7:0]   r4_old_fcs_lane_q;
  logic         r4_new_fcs_enable_q;
  logic [7:0]   r4_new_fcs_lane_q;

  // R5
  logic [31:0]  r5_running_crc;
  logic [31:0]  r5_fcs;
  logic [31:0]  r5_old_fcs;
  logic [31:0]  r5_crc;
  context_t     r5_context;
  logic [575:0] write_data_q;
  logic [511:0] r5_word_data_q;
  logic [63:0]  r5_word_ctrl_q;
  logic         r5_word_valid_q;
  logic [31:0]  r5_old_fcs_q;
  logic         r5_old_fcs_enable_q;
  logic [7:0]   r5_old_fcs_lane_q;
  logic         r5_new_fcs_enable_q;
  logic [7:0]   r5_new_fcs_lane_q;

  // R6
  logic [575:0]     history_q;
  logic [31:0]      r6_new_fcs;
  logic [63:0][7:0] r6_word_data;
  logic [511:0]     r6_word_data_q;
  logic [63:0]      r6_word_ctrl_q;
  logic             r6_word_valid_q;

  // R7
  logic         pcs_valid_q;
  logic [5:0]   pcs_channel_q;
  logic [63:0]  pcs_ctrl_q;
  logic [511:0] pcs_data_q;

  logic [63:0]  channel_open_q;

  // clock gates
  assign r0_load = delay_valid_q[3] && delay_fetch_q[3] && pb_rsp_valid;
  assign r7_load = rst || r6_word_valid_q || pcs_valid_q;

  txmac_clock_gate u_r0_gate (.clk(clk), .enable(r0_load),         .test_enable(scan_en), .gated_clk(r0_clk));
  txmac_clock_gate u_r1_gate (.clk(clk), .enable(r0_valid_q),      .test_enable(scan_en), .gated_clk(r1_clk));
  txmac_clock_gate u_r2_gate (.clk(clk), .enable(r1_valid_q),      .test_enable(scan_en), .gated_clk(r2_clk));
  txmac_clock_gate u_r3_gate (.clk(clk), .enable(r2_valid_q),      .test_enable(scan_en), .gated_clk(r3_clk));
  txmac_clock_gate u_r4_gate (.clk(clk), .enable(r3_valid_q),      .test_enable(scan_en), .gated_clk(r4_clk));
  txmac_clock_gate u_r5_gate (.clk(clk), .enable(r4_valid_q),      .test_enable(scan_en), .gated_clk(r5_clk));
  txmac_clock_gate u_r6_gate (.clk(clk), .enable(r5_valid_q),      .test_enable(scan_en), .gated_clk(r6_clk));
  txmac_clock_gate u_r7_gate (.clk(clk), .enable(r7_load),         .test_enable(scan_en), .gated_clk(r7_clk));

  // slot delay line
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid_q <= '0;
    end else begin
      delay_valid_q <= {delay_valid_q[2:0], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_fetch_q   <= {delay_fetch_q[2:0], slot_fetch};
    delay_channel_q <= {delay_channel_q[2:0], slot_channel};
  end

  // stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid_q <= 1'b0;
      r1_valid_q <= 1'b0;
      r2_valid_q <= 1'b0;
      r3_valid_q <= 1'b0;
      r4_valid_q <= 1'b0;
      r5_valid_q <= 1'b0;
    end else begin
      r0_valid_q <= delay_valid_q[3];
      r1_valid_q <= r0_valid_q;
      r2_valid_q <= r1_valid_q;
      r3_valid_q <= r2_valid_q;
      r4_valid_q <= r3_valid_q;
      r5_valid_q <= r4_valid_q;
    end
  end

  // R0: context read and forwarding match
  assign context_read_enable  = delay_valid_q[3];
  assign context_read_channel = delay_channel_q[3];

  assign r0_match[1] = r0_valid_q && (r0_channel_q == delay_channel_q[3]);
  assign r0_match[2] = r1_valid_q && (r1_channel_q == delay_channel_q[3]);
  assign r0_match[3] = r2_valid_q && (r2_channel_q == delay_channel_q[3]);
  assign r0_match[4] = r3_valid_q && (r3_channel_q == delay_channel_q[3]);
  assign r0_match[5] = r4_valid_q && (r4_channel_q == delay_channel_q[3]);
  assign r0_match[6] = r5_valid_q && (r5_channel_q == delay_channel_q[3]);

  always_ff @(posedge clk) begin
    r0_match_q <= r0_match;
    r0_fields_select_q[0] <= !(|r0_match[6:2]);
    r0_fields_select_q[1] <= r0_match[2];
    r0_fields_select_q[2] <= r0_match[3] && !r0_match[2];
    r0_fields_select_q[3] <= r0_match[4] && !(|r0_match[3:2]);
    r0_fields_select_q[4] <= r0_match[5] && !(|r0_match[4:2]);
    r0_fields_select_q[5] <= r0_match[6] && !(|r0_match[5:2]);
    r0_wide_select_q[0]   <= !(|r0_match[6:3]);
    r0_wide_select_q[1]   <= r0_match[3];
    r0_wide_select_q[2]   <= r0_match[4] && !r0_match[3];
    r0_wide_select_q[3]   <= r0_match[5] && !(|r0_match[4:3]);
    r0_wide_select_q[4]   <= r0_match[6] && !(|r0_match[5:3]);
    r0_fcs_select_q[0]    <= !(|r0_match[6:5]);
    r0_fcs_select_q[1]    <= r0_match[5];
    r0_fcs_select_q[2]    <= r0_match[6] && !r0_match[5];
    r0_channel_q          <= delay_channel_q[3];
    r0_fetch_q            <= delay_fetch_q[3];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_response_q <= 1'b0;
    end else begin
      r0_response_q <= r0_load;
    end
  end

  // input register
  always_ff @(posedge r0_clk) begin
    r0_tag_q   <= pb_rsp_channel;
    r0_sop_q   <= pb_rsp_sop;
    r0_eop_q   <= pb_rsp_eop;
    r0_bytes_q <= pb_rsp_bytes;
    r0_error_q <= pb_rsp_error;
    r0_data_q  <= pb_rsp_data;
  end

  // R1: segment checks and forwarding from slots two to six ahead
  assign context_read = context_t'(context_read_data);
  assign write_context = context_t'(write_data_q);
  assign history_context = context_t'(history_q);

  assign r1_tag_ok = r0_tag_q == r0_channel_q;
  assign r1_good   = r0_response_q && r1_tag_ok && !r0_error_q;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      r1_keep[i] = 7'(i) < r0_bytes_q;
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      r1_data[8*i +: 8] = r0_data_q[8*i +: 8] & {8{r1_keep[i]}};
    end
  end

  assign r1_zero_bytes = 6'(7'd64 - r0_bytes_q);

  assign r1_fields = ({$bits(fields_t){r0_fields_select_q[0]}} & fields_of(context_read))
                   | ({$bits(fields_t){r0_fields_select_q[1]}} & r2_fields_q)
                   | ({$bits(fields_t){r0_fields_select_q[2]}} & r3_fields_q)
                   | ({$bits(fields_t){r0_fields_select_q[3]}} & r4_fields_q)
                   | ({$bits(fields_t){r0_fields_select_q[4]}} & fields_of(write_context))
                   | ({$bits(fields_t){r0_fields_select_q[5]}} & fields_of(history_context));

  assign r1_residue = ({504{r0_wide_select_q[0]}} & context_read.residue)
                    | ({504{r0_wide_select_q[1]}} & r3_residue_q)
                    | ({504{r0_wide_select_q[2]}} & r4_residue_q)
                    | ({504{r0_wide_select_q[3]}} & write_context.residue)
                    | ({504{r0_wide_select_q[4]}} & history_context.residue);

  assign r1_fcs = ({32{r0_fcs_select_q[0]}} & context_read.crc)
                | ({32{r0_fcs_select_q[1]}} & write_context.crc)
                | ({32{r0_fcs_select_q[2]}} & history_context.crc);

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_tag_mismatch_q <= 1'b0;
    end else begin
      r1_tag_mismatch_q <= r0_response_q && !r1_tag_ok;
    end
  end

  always_ff @(posedge r1_clk) begin
    r1_channel_q     <= r0_channel_q;
    r1_match_q       <= r0_match_q;
    r1_fetch_q       <= r0_fetch_q;
    r1_response_q    <= r0_response_q;
    r1_good_q        <= r1_good;
    r1_sop_q         <= r0_sop_q;
    r1_eop_q         <= r0_eop_q;
    r1_bytes_q       <= r0_bytes_q;
    r1_start_bytes_q <= r0_bytes_q + 7'd8;
    r1_start_gap_q   <= r0_bytes_q + 7'd24;
    r1_start_gap8_q  <= r0_bytes_q + 7'd32;
    r1_data_gap_q    <= r0_bytes_q + 7'd16;
    r1_octet_bytes_q <= r0_bytes_q + 7'd4;
    r1_data_q        <= r1_data;
    r1_fields_q      <= r1_fields;
    r1_residue_q     <= r1_residue;
    r1_fcs_q         <= r1_fcs;
  end

  // R2: state, count and deficit loop
  assign old_fields = r1_match_q[1] ? r2_fields_q : r1_fields_q;

  assign r2_idle  = old_fields.state == IDLE;
  assign r2_frame = old_fields.state == FRAME;
  assign r2_empty = r1_fetch_q && !r1_response_q;
  assign r2_count = {2'b00, old_fields.count};
  assign r2_residue_present = old_fields.count != 6'd0;

  // one candidate per action, computed side by side; bytes + 24 also serves as the
  // data gap base plus 8
  assign r2_start_end  = r2_count + {1'b0, r1_start_bytes_q};
  assign r2_data_end   = r2_count + {1'b0, r1_bytes_q};
  assign r2_start_tail = gap_end(r2_count + {1'b0, r1_start_gap_q}, r2_count + {1'b0, r1_start_gap8_q}, old_fields.deficit);
  assign r2_data_tail  = gap_end(r2_count + {1'b0, r1_data_gap_q}, r2_count + {1'b0, r1_start_gap_q}, old_fields.deficit);
  assign r2_abort_tail = gap_end(r2_count + 8'd16, r2_count + 8'd24, old_fields.deficit);

  assign r2_start_length = r1_eop_q ? r2_start_tail[10:3] : r2_start_end;
  assign r2_data_length  = r1_eop_q ? r2_data_tail[10:3] : r2_data_end;
  assign r2_abort_length = r2_abort_tail[10:3];

  // a segment that would leave more than 63 bytes is treated as bad
  assign r2_start   = !r2_frame && r1_good_q && r1_sop_q && !r2_start_length[7];
  assign r2_append  = r2_frame && r1_good_q && !r1_sop_q && !r2_data_length[7];
  assign r2_abort   = r2_frame && r1_fetch_q && !r2_append;
  assign r2_discard = !r2_frame && r1_response_q && !r2_start;
  assign r2_drain   = !r2_frame && !r1_response_q && r2_residue_present;
  assign r2_hold    = !(r2_start || r2_append || r2_abort || r2_discard || r2_drain);

  assign r2_good_tail = (r2_start || r2_append) && r1_eop_q;
  assign r2_closing   = r2_good_tail || r2_abort;

  // between frames a string shorter than a word is padded out, so no residue is kept
  assign r2_start_keep  = !r1_eop_q || r2_start_length[6];
  assign r2_append_keep = !r1_eop_q || r2_data_length[6];
  assign r2_abort_keep  = r2_abort_length[6];
  assign r2_pad_residue = !r2_frame && !r2_start && r2_residue_present;

  always_comb begin
    r2_start_fields               = old_fields;
    r2_start_fields.state         = r1_eop_q ? IDLE : FRAME;
    r2_start_fields.count         = r2_start_length[5:0];
    r2_start_fields.length        = {7'd0, r1_bytes_q};
    r2_start_fields.tail_valid    = r1_eop_q;
    r2_start_fields.tail_aborted  = 1'b0;
    r2_start_fields.tail_position = residue_position(r2_start_end[6:0], r2_start_length[6]);
    if (r1_eop_q) begin
      r2_start_fields.deficit = r2_start_tail[2:0];
    end
    if (!r2_start_keep) begin
      r2_start_fields.count      = 6'd0;
      r2_start_fields.deficit    = 3'd0;
      r2_start_fields.tail_valid = 1'b0;
    end

    r2_append_fields               = old_fields;
    r2_append_fields.state         = r1_eop_q ? IDLE : FRAME;
    r2_append_fields.count         = r2_data_length[5:0];
    r2_append_fields.length        = old_fields.length + {7'd0, r1_bytes_q};
    r2_append_fields.tail_valid    = r1_eop_q;
    r2_append_fields.tail_aborted  = 1'b0;
    r2_append_fields.tail_position = residue_position(r2_data_end[6:0], r2_data_length[6]);
    if (r1_eop_q) begin
      r2_append_fields.deficit = r2_data_tail[2:0];
    end
    if (!r2_append_keep) begin
      r2_append_fields.count      = 6'd0;
      r2_append_fields.deficit    = 3'd0;
      r2_append_fields.tail_valid = 1'b0;
    end

    r2_abort_fields               = old_fields;
    r2_abort_fields.state         = (r1_response_q && r1_eop_q) ? IDLE : DROP;
    r2_abort_fields.count         = r2_abort_length[5:0];
    r2_abort_fields.deficit       = r2_abort_tail[2:0];
    r2_abort_fields.tail_valid    = 1'b1;
    r2_abort_fields.tail_aborted  = 1'b1;
    r2_abort_fields.tail_position = residue_position(r2_count[6:0], r2_abort_length[6]);
    if (!r2_abort_keep) begin
      r2_abort_fields.count      = 6'd0;
      r2_abort_fields.deficit    = 3'd0;
      r2_abort_fields.tail_valid = 1'b0;
    end

    r2_discard_fields       = old_fields;
    r2_discard_fields.state = r1_eop_q ? IDLE : DROP;
    if (r2_residue_present) begin
      r2_discard_fields.count      = 6'd0;
      r2_discard_fields.deficit    = 3'd0;
      r2_discard_fields.tail_valid = 1'b0;
    end

    r2_drain_fields            = old_fields;
    r2_drain_fields.count      = 6'd0;
    r2_drain_fields.deficit    = 3'd0;
    r2_drain_fields.tail_valid = 1'b0;
  end

  assign r2_fields = ({$bits(fields_t){r2_start}} & r2_start_fields)
                   | ({$bits(fields_t){r2_append}} & r2_append_fields)
                   | ({$bits(fields_t){r2_abort}} & r2_abort_fields)
                   | ({$bits(fields_t){r2_discard}} & r2_discard_fields)
                   | ({$bits(fields_t){r2_drain}} & r2_drain_fields)
                   | ({$bits(fields_t){r2_hold}} & old_fields);

  assign r2_shift_up = (r2_start && r2_start_length[6])
                    || (r2_append && r2_data_length[6])
                    || (r2_abort && r2_abort_length[6]);

  assign r2_tail_lane = ({8{r2_start}} & r2_start_end)
                      | ({8{r2_append}} & r2_data_end)
                      | ({8{r2_abort}} & r2_count);

  assign r2_word_valid = r2_shift_up || r2_closing || r2_pad_residue;

  // control lanes of the old residue
  always_comb begin
    logic [7:0] from;
    from = {old_fields.tail_position[6], old_fields.tail_position};
    if (!old_fields.tail_aborted) begin
      from = from + 8'd4;
    end
    if (!old_fields.tail_valid) begin
      r2_residue_ctrl_from = 7'd64;
    end else if (from[7]) begin
      r2_residue_ctrl_from = 7'd0;
    end else begin
      r2_residue_ctrl_from = from[6:0];
    end
  end

  assign r2_old_fcs_enable = old_fields.tail_valid && !old_fields.tail_aborted
                          && !(old_fields.tail_position[6] && old_fields.tail_position < 7'h7D);

  // skip flag at a closing slot
  assign r2_residue_plus_deficit = ({6{r2_abort}} & {r2_abort_length[5:3], r2_abort_tail[2:0]})
                                 | ({6{r2_start}} & {r2_start_length[5:3], r2_start_tail[2:0]})
                                 | ({6{r2_append}} & {r2_data_length[5:3], r2_data_tail[2:0]});

  assign r2_skip_threshold = r2_residue_plus_deficit >= FETCH_SKIP_BYTES;

  assign r2_skip = r1_valid_q && r2_closing && r2_shift_up && r2_skip_threshold;

  // statistics events
  assign r2_good_event     = r2_good_tail;
  assign r2_aborted_event  = (r2_abort && r1_response_q) || (r2_discard && (r2_idle || (r1_good_q && r1_sop_q)));
  assign r2_underrun_event = r2_abort && r2_empty;
  assign r2_octets         = (r2_start ? 14'd0 : old_fields.length) + {7'd0, r1_octet_bytes_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_word_valid_q <= 1'b0;
      r2_skip_q       <= 1'b0;
      r2_stat_valid_q <= 1'b0;
      r2_underrun_q   <= 1'b0;
    end else begin
      r2_word_valid_q <= r1_valid_q && r2_word_valid;
      r2_skip_q       <= r2_skip;
      r2_stat_valid_q <= r1_valid_q && (r2_good_event || r2_aborted_event || r2_underrun_event);
      r2_underrun_q   <= r1_valid_q && r2_underrun_event;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_good_event) begin
      r2_stat_kind_q <= KIND_GOOD;
    end else if (r2_underrun_event) begin
      r2_stat_kind_q <= KIND_UNDERRUN;
    end else begin
      r2_stat_kind_q <= KIND_ABORTED;
    end
    r2_octets_q <= r2_octets;
  end

  always_ff @(posedge r2_clk) begin
    r2_channel_q           <= r1_channel_q;
    r2_fields_q            <= r2_fields;
    r2_match_q             <= r1_match_q;
    r2_count_q             <= old_fields.count;
    r2_shift_q             <= {1'b0, old_fields.count} + (r1_sop_q ? 7'd8 : 7'd0);
    r2_data_enable_q       <= r2_start || r2_append;
    r2_start_q             <= r2_start;
    r2_append_q            <= r2_append;
    r2_shift_up_q          <= r2_shift_up;
    r2_closing_q           <= r2_closing;
    r2_abort_q             <= r2_abort;
    r2_pad_residue_q       <= r2_pad_residue;
    r2_tail_lane_q         <= r2_tail_lane;
    r2_residue_ctrl_from_q <= r2_residue_ctrl_from;
    r2_old_fcs_enable_q    <= r2_old_fcs_enable;
    r2_old_fcs_lane_q      <= {old_fields.tail_position[6], old_fields.tail_position} + 8'd4;
    r2_new_fcs_enable_q    <= r2_good_tail;
    r2_new_fcs_lane_q      <= r2_tail_lane;
    r2_data_q              <= r1_data_q;
    r2_residue_q           <= r1_match_q[2] ? r3_residue_q : r1_residue_q;
    r2_fcs_q               <= r1_match_q[4] ? write_context.crc : r1_fcs_q;
  end

  // R3: residue select loop and word assembly
  assign r3_segment = r2_data_q;

  assign r3_rotate[0] = r3_segment;

  for (genvar level = 0; level < 6; level++) begin : g_rotate
    for (genvar i = 0; i < 64; i++) begin : g_lane
      assign r3_rotate[level+1][i] = r2_shift_q[level] ? r3_rotate[level][(i - (1 << level)) & 63] : r3_rotate[level][i];
    end
  end

  assign r3_rotated = r3_rotate[6];

  always_comb begin
    for (int i = 0; i < 127; i++) begin
      logic       error_lane;
      logic       terminate_lane;
      logic       idle_lane;
      logic [7:0] data_byte;
      logic [7:0] tail_byte;
      logic [7:0] preamble_byte;
      logic       preamble_lane;
      error_lane     = r2_abort_q && (r2_tail_lane_q <= 8'(i));
      terminate_lane = r2_closing_q && (i >= 4) && (r2_tail_lane_q <= 8'(i - 4));
      idle_lane      = (r2_closing_q && (i >= 5) && (r2_tail_lane_q <= 8'(i - 5)))
                    || (r2_pad_residue_q && ({2'b00, r2_count_q} <= 8'(i)));
      if (i < 64) begin
        data_byte = (r2_data_enable_q && (7'(i) >= r2_shift_q)) ? r3_rotated[i] : 8'h00;
      end else begin
        data_byte = (r2_data_enable_q && (7'(i - 64) < r2_shift_q)) ? r3_rotated[i - 64] : 8'h00;
      end
      if (idle_lane) begin
        tail_byte = 8'h07;
      end else if (terminate_lane) begin
        tail_byte = 8'hFD;
      end else if (error_lane) begin
        tail_byte = 8'hFE;
      end else begin
        tail_byte = 8'h00;
      end
      preamble_lane = (i < 64) && r2_start_q && (r2_count_q[5:3] == 3'(i / 8));
      if (!preamble_lane) begin
        preamble_byte = 8'h00;
      end else if (i % 8 == 0) begin
        preamble_byte = 8'hFB;
      end else if (i % 8 == 7) begin
        preamble_byte = 8'hD5;
      end else begin
        preamble_byte = 8'h55;
      end
      r3_append_byte[i] = data_byte | tail_byte | preamble_byte;
      r3_append_ctrl[i] = error_lane || terminate_lane || idle_lane || (preamble_lane && (i % 8 == 0));
    end
  end

  assign r3_old_residue = r2_match_q[1] ? r3_residue_q : r2_residue_q;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (i < 63 && 6'(i) < r2_count_q) begin
        r3_word_data[i] = r3_old_residue[i];
        r3_word_ctrl[i] = 7'(i) >= r2_residue_ctrl_from_q;
      end else begin
        r3_word_data[i] = r3_append_byte[i];
        r3_word_ctrl[i] = r3_append_ctrl[i];
      end
    end
    for (int i = 0; i < 63; i++) begin
      r3_residue[i] = r2_shift_up_q ? r3_append_byte[64 + i] : r3_word_data[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r3_word_valid_q <= 1'b0;
    end else begin
      r3_word_valid_q <= r2_word_valid_q;
    end
  end

  always_ff @(posedge r3_clk) begin
    r3_channel_q        <= r2_channel_q;
    r3_residue_q        <= r3_residue;
    r3_word_data_q      <= r3_word_data;
    r3_word_ctrl_q      <= r3_word_ctrl;
    r3_fields_q         <= r2_fields_q;
    r3_match_q          <= r2_match_q;
    r3_fcs_q            <= r2_match_q[3] ? write_context.crc : r2_fcs_q;
    r3_old_fcs_enable_q <= r2_old_fcs_enable_q;
    r3_old_fcs_lane_q   <= r2_old_fcs_lane_q;
    r3_new_fcs_enable_q <= r2_new_fcs_enable_q;
    r3_new_fcs_lane_q   <= r2_new_fcs_lane_q;
  end

  txmac_crc u_crc (
    .r1_clk         (r1_clk),
    .r2_clk         (r2_clk),
    .r3_clk         (r3_clk),
    .r4_clk         (r4_clk),
    .r1_data        (r1_data),
    .r1_zero_bytes  (r1_zero_bytes),
    .r1_select      (r0_wide_select_q),
    .r1_context_crc (context_read.crc),
    .r1_write_crc   (write_context.crc),
    .r1_history_crc (history_context.crc),
    .r2_select      (r1_match_q[2]),
    .r3_select      (r2_match_q[1]),
    .r3_start       (r2_start_q),
    .r3_append      (r2_append_q),
    .r5_running_crc (r5_running_crc),
    .r5_fcs         (r5_fcs)
  );

  // R4
  always_ff @(posedge clk) begin
    if (rst) begin
      r4_word_valid_q <= 1'b0;
    end else begin
      r4_word_valid_q <= r3_word_valid_q;
    end
  end

  always_ff @(posedge r4_clk) begin
    r4_channel_q        <= r3_channel_q;
    r4_residue_q        <= r3_residue_q;
    r4_word_data_q      <= r3_word_data_q;
    r4_word_ctrl_q      <= r3_word_ctrl_q;
    r4_fields_q         <= r3_fields_q;
    r4_match_q          <= r3_match_q;
    r4_fcs_q            <= r3_match_q[2] ? write_context.crc : r3_fcs_q;
    r4_old_fcs_enable_q <= r3_old_fcs_enable_q;
    r4_old_fcs_lane_q   <= r3_old_fcs_lane_q;
    r4_new_fcs_enable_q <= r3_new_fcs_enable_q;
    r4_new_fcs_lane_q   <= r3_new_fcs_lane_q;
  end

  // R5: context write data
  assign r5_old_fcs = r4_match_q[1] ? write_context.crc : r4_fcs_q;

  always_comb begin
    if (r4_fields_q.state == FRAME) begin
      r5_crc = r5_running_crc;
    end else if (r4_new_fcs_enable_q) begin
      r5_crc = r5_fcs;
    end else begin
      r5_crc = r5_old_fcs;
    end
  end

  always_comb begin
    r5_context.unused        = '0;
    r5_context.length        = r4_fields_q.length;
    r5_context.state         = r4_fields_q.state;
    r5_context.deficit       = r4_fields_q.deficit;
    r5_context.crc           = r5_crc;
    r5_context.tail_aborted  = r4_fields_q.tail_aborted;
    r5_context.tail_valid    = r4_fields_q.tail_valid;
    r5_context.tail_position = r4_fields_q.tail_position;
    r5_context.count         = r4_fields_q.count;
    r5_context.residue       = r4_residue_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r5_word_valid_q <= 1'b0;
    end else begin
      r5_word_valid_q <= r4_word_valid_q;
    end
  end

  always_ff @(posedge r5_clk) begin
    r5_channel_q        <= r4_channel_q;
    write_data_q        <= r5_context;
    r5_word_data_q      <= r4_word_data_q;
    r5_word_ctrl_q      <= r4_word_ctrl_q;
    r5_old_fcs_q        <= r5_old_fcs;
    r5_old_fcs_enable_q <= r4_old_fcs_enable_q;
    r5_old_fcs_lane_q   <= r4_old_fcs_lane_q;
    r5_new_fcs_enable_q <= r4_new_fcs_enable_q;
    r5_new_fcs_lane_q   <= r4_new_fcs_lane_q;
  end

  assign context_write_enable  = r5_valid_q;
  assign context_write_channel = r5_channel_q;
  assign context_write_data    = write_data_q;

  // R6: FCS lanes of the old and the new tail
  assign r6_new_fcs = write_context.crc;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      r6_word_data[i] = r5_word_data_q[8*i +: 8];
      for (int k = 0; k < 4; k++) begin
        if (r5_old_fcs_enable_q && r5_old_fcs_lane_q == 8'(i - k + 4)) begin
          r6_word_data[i] = r6_word_data[i] | r5_old_fcs_q[8*k +: 8];
        end
        if (r5_new_fcs_enable_q && i >= k && r5_new_fcs_lane_q == 8'(i - k)) begin
          r6_word_data[i] = r6_word_data[i] | r6_new_fcs[8*k +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r6_word_valid_q <= 1'b0;
    end else begin
      r6_word_valid_q <= r5_word_valid_q;
    end
  end

  always_ff @(posedge r6_clk) begin
    r6_channel_q   <= r5_channel_q;
    history_q      <= write_data_q;
    r6_word_data_q <= r6_word_data;
    r6_word_ctrl_q <= r5_word_ctrl_q;
  end

  // R7: output register, zero while no word is sent
  always_ff @(posedge clk) begin
    if (rst) begin
      pcs_valid_q <= 1'b0;
    end else begin
      pcs_valid_q <= r6_word_valid_q;
    end
  end

  always_ff @(posedge r7_clk) begin
    if (rst || !r6_word_valid_q) begin
      pcs_channel_q <= '0;
      pcs_ctrl_q    <= '0;
      pcs_data_q    <= '0;
    end else begin
      pcs_channel_q <= r6_channel_q;
      pcs_ctrl_q    <= r6_word_ctrl_q;
      pcs_data_q    <= r6_word_data_q;
    end
  end

  assign pcs_valid   = pcs_valid_q;
  assign pcs_channel = pcs_channel_q;
  assign pcs_ctrl    = pcs_ctrl_q;
  assign pcs_data    = pcs_data_q;

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      channel_open_q <= '0;
    end else if (r2_valid_q) begin
      channel_open_q[r2_channel_q] <= (r2_fields_q.state == FRAME) || (r2_fields_q.count != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    skip_set_channel <= r1_channel_q;
    stat_channel     <= r1_channel_q;
  end

  // held until the next underrun, so it stays a register of its own for B0
  always_ff @(posedge clk) begin
    if (r1_valid_q && r2_underrun_event) begin
      underrun_channel <= r1_channel_q;
    end
  end

  assign skip_set_valid  = r2_skip_q;
  assign stat_valid      = r2_stat_valid_q;
  assign stat_kind       = r2_stat_kind_q;
  assign stat_octets     = r2_octets_q;
  assign tag_mismatch    = r1_tag_mismatch_q;
  assign underrun_strobe = r2_underrun_q;
  assign channel_open    = channel_open_q;

endmodule
