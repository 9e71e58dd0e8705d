`timescale 1ns/1fs

module txmac_tb;

  import txmac_model_pkg::*;
  import txmac_traffic_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_EDGES = 2;
  localparam int RESPONSE_BOUND = 40;
  localparam int RING_TIMEOUT = 256;
  localparam real READY_LAG_NS = 50.0;
  localparam real READY_SLACK_NS = 60.0;
  localparam int REPORT_LIMIT = 20;
  localparam int COUNTER_SHOW_CYCLES = 9;
  localparam int READ_WAIT_CYCLES = 15;

  localparam int SWAP_NONE = 0;
  localparam int SWAP_FLIGHT = 1;
  localparam int SWAP_DONE = 2;

  localparam int OWN_IDLE = 0;
  localparam int OWN_WAIT = 1;
  localparam int OWN_LOW = 2;
  localparam int OWN_HIGH = 3;

  typedef struct packed {
    logic valid;
    logic first;
    logic [31:0] data;
  } beat_t;

  typedef struct packed {
    longint cycle;
    logic [5:0] channel;
    logic [63:0] ctrl;
    logic [511:0] data;
  } word_record_t;

  real period_ns = 0.8888;
  string test_name = "workload";
  real watchdog_ns = 200000.0;

  // ports
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic scan_en = 0;
  logic [31:0] scan_in = 0;
  logic [31:0] scan_out;
  logic pb_req_valid;
  logic [5:0] pb_req_channel;
  logic pb_rsp_valid = 0;
  logic [5:0] pb_rsp_channel = 0;
  logic pb_rsp_sop = 0;
  logic pb_rsp_eop = 0;
  logic [6:0] pb_rsp_bytes = 0;
  logic pb_rsp_error = 0;
  logic [511:0] pb_rsp_data = 0;
  logic pcs_valid;
  logic [5:0] pcs_channel;
  logic [63:0] pcs_ctrl;
  logic [511:0] pcs_data;
  logic ring_in_valid = 0;
  logic ring_in_first = 0;
  logic [31:0] ring_in_data = 0;
  logic ring_out_valid;
  logic ring_out_first;
  logic [31:0] ring_out_data;

  txmac dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pb_req_valid(pb_req_valid),
    .pb_req_channel(pb_req_channel),
    .pb_rsp_valid(pb_rsp_valid),
    .pb_rsp_channel(pb_rsp_channel),
    .pb_rsp_sop(pb_rsp_sop),
    .pb_rsp_eop(pb_rsp_eop),
    .pb_rsp_bytes(pb_rsp_bytes),
    .pb_rsp_error(pb_rsp_error),
    .pb_rsp_data(pb_rsp_data),
    .pcs_valid(pcs_valid),
    .pcs_channel(pcs_channel),
    .pcs_ctrl(pcs_ctrl),
    .pcs_data(pcs_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data)
  );

  // errors and verdict

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("mismatch at %0.3f ns: %s", $realtime, text);
    if (errors == REPORT_LIMIT)
      $display("further mismatches are counted, not printed");
  endfunction

  // core side state

  txmac_model model;
  channel_source source [CHANNELS];
  random_source core_noise;
  random_source ring_noise;
  int active_channels [$];

  longint cycle = 0;
  bit core_started = 0;
  bit core_reset_coming = 0;
  bit core_in_reset = 0;
  longint fall_cycle = 0;
  longint rise_cycle = 0;
  real reset_fall_time [$];
  real reset_rise_time [$];

  bit phase_locked = 0;
  int swap_state = SWAP_NONE;
  longint swap_in_cycle = 0;
  longint swap_out_cycle = 0;
  longint last_swap_cycle = -1;
  bit swap_undecided = 0;
  int swap_count = 0;

  segment_t response [8];
  bit response_due [8];

  bit expected_valid [16];
  bit [5:0] expected_channel [16];
  bit [63:0] expected_ctrl [16];
  bit [511:0] expected_data [16];
  word_record_t word_queue [$];

  // statistics of the run
  int latency_max = -1;
  longint words_seen = 0;
  longint skipped_slots = 0;
  longint flag_sets = 0;
  longint closing_slots = 0;
  longint fetches = 0;
  longint skips_inside [CHANNELS];
  longint skips_dropping [CHANNELS];
  longint skips_between [CHANNELS];

  // line stream parser, one per channel
  bit parse_in_frame [CHANNELS];
  int parse_index [CHANNELS];
  int parse_held [CHANNELS];
  bit [31:0] parse_hold [CHANNELS];
  bit [31:0] parse_crc [CHANNELS];
  int parse_errors_run [CHANNELS];
  longint parse_good [CHANNELS];
  longint parse_aborted [CHANNELS];
  longint parse_starts [CHANNELS];

  // throughput window
  bit window_open = 0;
  longint window_bytes [CHANNELS];
  longint window_frames [CHANNELS];
  real window_start_time = 0.0;
  real window_end_time = 0.0;

  // read candidates gathered while a read is outstanding
  bit acc_armed = 0;
  bit acc_reset_hit = 0;
  bit [15:0] acc_address = 0;
  bit [63:0] acc_values [$];
  longint acc_first_cycle [$];

  // uncertain slot write (raced a swap)
  bit uncertain_write = 0;
  int uncertain_slot = 0;
  bit [6:0] uncertain_entry = 0;
  int uncertain_page = 0;

  // ring side state

  beat_t tx_queue [$];
  beat_t driven = '0;
  longint rcycle = 0;
  bit ring_started = 0;
  longint ring_drop_from = -1;
  longint ring_drop_to = -1;

  int node_length = 0;
  int node_position = 0;
  bit node_forward = 0;
  bit node_collect = 0;
  bit [31:0] collect_header = 0;
  bit [31:0] collect_data = 0;
  beat_t expect_out = '0;
  bit expect_optional = 0;
  bit response_ended = 0;
  longint lost_beats = 0;

  int own_state = OWN_IDLE;
  bit own_write = 0;
  bit [15:0] own_address = 0;
  bit [31:0] own_data = 0;
  longint own_take_rcycle = 0;
  real own_take_time = 0.0;
  longint own_take_cycle = 0;
  bit [31:0] own_header = 0;
  bit [31:0] own_low = 0;
  real own_header_time = 0.0;
  int response_latency_max = 0;
  longint accesses = 0;
  longint silent_accesses = 0;

  bit access_pending = 0;
  int access_untaken = 0;
  bit access_done = 0;
  bit access_allow_silence = 0;
  bit access_answered = 0;
  bit [1:0] access_status = 0;
  bit [63:0] access_value = 0;

  // packet buffer answers and the core-side checks

  function automatic void judge_request(bit seen_valid, bit [5:0] seen_channel, bit want_valid,
                                        bit [5:0] want_channel);
    if (seen_valid !== want_valid)
      fail($sformatf("cycle %0d pb_req_valid expected %0b seen %0b", cycle, want_valid,
                     seen_valid));
    if (seen_channel !== want_channel)
      fail($sformatf("cycle %0d pb_req_channel expected %0d seen %0d", cycle, want_channel,
                     seen_channel));
  endfunction

  function automatic void judge_word(bit seen_valid, bit [5:0] seen_channel, bit [63:0] seen_ctrl,
                                     bit [511:0] seen_data, int index);
    if (seen_valid !== expected_valid[index])
      fail($sformatf("cycle %0d pcs_valid expected %0b seen %0b", cycle, expected_valid[index],
                     seen_valid));
    if (seen_channel !== expected_channel[index])
      fail($sformatf("cycle %0d pcs_channel expected %0d seen %0d", cycle,
                     expected_channel[index], seen_channel));
    if (seen_ctrl !== expected_ctrl[index])
      fail($sformatf("cycle %0d pcs_ctrl expected %016h seen %016h", cycle, expected_ctrl[index],
                     seen_ctrl));
    if (seen_data !== expected_data[index])
      fail($sformatf("cycle %0d pcs_data expected %0128h seen %0128h", cycle,
                     expected_data[index], seen_data));
  endfunction

  function automatic void parse_byte(int channel, bit [7:0] value, bit control);
    bit [31:0] fcs;
    if (control && value == CHAR_START) begin
      if (parse_in_frame[channel])
        fail($sformatf("channel %0d line stream: /S/ inside a frame", channel));
      parse_in_frame[channel] = 1;
      parse_index[channel] = 0;
      parse_held[channel] = 0;
      parse_crc[channel] = 32'hFFFFFFFF;
      parse_errors_run[channel] = 0;
      parse_starts[channel]++;
      return;
    end
    if (!parse_in_frame[channel]) begin
      if (!control || value != CHAR_IDLE)
        fail($sformatf("channel %0d line stream: %02h (control %0b) between frames", channel,
                       value, control));
      return;
    end
    parse_index[channel]++;
    if (parse_index[channel] <= 7) begin
      if (control || value != (parse_index[channel] == 7 ? SFD : PREAMBLE))
        fail($sformatf("channel %0d line stream: preamble byte %0d is %02h", channel,
                       parse_index[channel], value));
      return;
    end
    if (!control) begin
      if (parse_held[channel] == 4)
        parse_crc[channel] = model.crc_next(parse_crc[channel], parse_hold[channel][7:0]);
      else
        parse_held[channel]++;
      parse_hold[channel] = {value, parse_hold[channel][31:8]};
      return;
    end
    if (value == CHAR_ERROR) begin
      parse_errors_run[channel]++;
      return;
    end
    if (value != CHAR_TERMINATE) begin
      fail($sformatf("channel %0d line stream: control %02h inside a frame", channel, value));
      return;
    end
    parse_in_frame[channel] = 0;
    if (parse_errors_run[channel] == 4) begin
      parse_aborted[channel]++;
      return;
    end
    fcs = ~parse_crc[channel];
    if (parse_held[channel] != 4 || parse_errors_run[channel] != 0 ||
        parse_hold[channel] != fcs) begin
      fail($sformatf("channel %0d line stream: frame ends with FCS %08h, CRC is %08h", channel,
                     parse_hold[channel], fcs));
      return;
    end
    parse_good[channel]++;
    if (window_open) begin
      window_frames[channel]++;
      window_bytes[channel] += longint'(parse_index[channel] + 12);
    end
  endfunction

  function automatic void observe_word(bit [5:0] seen_channel, bit [63:0] seen_ctrl,
                                       bit [511:0] seen_data);
    word_record_t record;
    int latency;
    words_seen++;
    if (word_queue.size() == 0) begin
      fail($sformatf("cycle %0d word for channel %0d with none outstanding", cycle, seen_channel));
    end else begin
      record = word_queue.pop_front();
      if (record.channel != seen_channel || record.ctrl != seen_ctrl || record.data != seen_data)
        fail($sformatf("cycle %0d word for channel %0d differs from the next word due (slot of cycle %0d, channel %0d)",
                       cycle, seen_channel, record.cycle, record.channel));
      latency = int'(cycle - 1 - (record.cycle + RESPONSE_DELAY));
      if (latency > latency_max)
        latency_max = latency;
    end
    for (int i = 0; i < 64; i++)
      parse_byte(seen_channel, seen_data[8*i +: 8], seen_ctrl[i]);
  endfunction

  function automatic void perform_swap();
    model.active_page = 1 - model.active_page;
    swap_state = SWAP_NONE;
    swap_undecided = 0;
    last_swap_cycle = cycle;
    swap_count++;
  endfunction

  function automatic void lock_phase();
    int first;
    first = -1;
    for (int s = model.cal_slots - 1; s >= 0; s--)
      if (model.page[1 - model.active_page][s][6])
        first = s;
    if (first < 0) begin
      fail($sformatf("cycle %0d request after a swap to an empty page", cycle));
      return;
    end
    if (cycle <= swap_in_cycle)
      fail($sformatf("cycle %0d first request before the swap request reached the block", cycle));
    perform_swap();
    model.slot_index = first;
    phase_locked = 1;
  endfunction

  // the calendar entry of this cycle, choosing the page from the ports only where a
  // swap request is in flight across a round boundary
  function automatic void calendar_slot(bit seen_valid, bit [5:0] seen_channel,
                                        output bit valid, output int channel, output bit fetch);
    bit valid_other;
    int channel_other;
    bit fetch_other;
    bit request_this;
    bit request_other;

    model.apply_skip_sets(cycle);
    if (model.slot_index == 0) begin
      if (swap_undecided) begin
        perform_swap();
      end else if (swap_state != SWAP_NONE && cycle > swap_in_cycle) begin
        if (swap_state == SWAP_DONE && cycle > swap_out_cycle)
          perform_swap();
        else
          swap_undecided = 1;
      end
    end

    model.lookup(model.active_page, model.slot_index, valid, channel, fetch);
    if (!swap_undecided)
      return;
    model.lookup(1 - model.active_page, model.slot_index, valid_other, channel_other, fetch_other);
    if (valid == valid_other && (!valid || channel == channel_other))
      return;
    request_this = valid && fetch;
    request_other = valid_other && fetch_other;
    if (request_this == request_other && (!request_this || channel == channel_other)) begin
      fail($sformatf("cycle %0d swap boundary cannot be told from the ports", cycle));
      swap_undecided = 0;
      return;
    end
    if (seen_valid == request_other && (!request_other || seen_channel == 6'(channel_other))) begin
      perform_swap();
      valid = valid_other;
      channel = channel_other;
      fetch = fetch_other;
    end else begin
      swap_undecided = 0;
    end
  endfunction

  function automatic void clear_core_expectations();
    for (int i = 0; i < 16; i++) begin
      expected_valid[i] = 0;
      expected_channel[i] = 0;
      expected_ctrl[i] = 0;
      expected_data[i] = 0;
    end
    word_queue.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      parse_in_frame[c] = 0;
      parse_errors_run[c] = 0;
    end
  endfunction

  // Within the interface a frame's residue is a multiple of 8 from 8 to 56, so a tail
  // starts at index 8 of P or later, and an aborted tail at 56 or earlier. The merge
  // unit's control of lanes 0 to 7 of an appended tail and its position of an aborted
  // tail that reaches the residue are checked only inside these bounds, so traffic
  // that leaves them fails the run.
  function automatic void check_tail_place(int channel);
    assert (model.tail_index >= 8)
      else fail($sformatf("cycle %0d channel %0d: tail starts at index %0d of P, below 8",
                          cycle, channel, model.tail_index));
    assert (!model.tail_aborted || model.tail_index <= 56)
      else fail($sformatf("cycle %0d channel %0d: aborted tail starts at index %0d of P, above 56",
                          cycle, channel, model.tail_index));
  endfunction

  function automatic void core_step(bit seen_valid, bit [5:0] seen_channel, bit out_valid,
                                    bit [5:0] out_channel, bit [63:0] out_ctrl,
                                    bit [511:0] out_data);
    bit judge;
    bit want_valid;
    bit [5:0] want_channel;
    bit slot_valid;
    int slot_channel;
    bit slot_fetch;
    segment_t segment;
    segment_t taken;
    int index;

    judge = core_started;

    foreach (active_channels[i])
      source[active_channels[i]].tick();

    want_valid = 0;
    want_channel = 0;
    slot_valid = 0;
    if (!phase_locked && swap_state != SWAP_NONE && seen_valid === 1'b1)
      lock_phase();
    if (phase_locked) begin
      calendar_slot(seen_valid, seen_channel, slot_valid, slot_channel, slot_fetch);
      if (slot_valid) begin
        if (slot_fetch) begin
          want_valid = 1;
          want_channel = 6'(slot_channel);
          fetches++;
        end else begin
          model.skip_flag[slot_channel] = 0;
          if (model.state[slot_channel] == STATE_FRAME)
            skips_inside[slot_channel]++;
          else if (model.state[slot_channel] == STATE_DROP)
            skips_dropping[slot_channel]++;
          else
            skips_between[slot_channel]++;
          source[slot_channel].skipped(cycle);
          skipped_slots++;
        end
      end
    end
    if (judge)
      judge_request(seen_valid, seen_channel, want_valid, want_channel);

    segment = '0;
    if (seen_valid === 1'b1) begin
      segment = source[seen_channel].respond(cycle);
      response[(cycle + RESPONSE_DELAY) % 8] = segment;
      response_due[(cycle + RESPONSE_DELAY) % 8] = 1;
    end

    if (phase_locked && slot_valid) begin
      taken = '0;
      if (slot_fetch && seen_valid === 1'b1 && seen_channel == 6'(slot_channel))
        taken = segment;
      model.process_slot(slot_channel, slot_fetch, taken);
      if (model.tail_added) begin
        closing_slots++;
        check_tail_place(slot_channel);
      end
      if (model.flag_set) begin
        model.schedule_skip_set(cycle, slot_channel);
        flag_sets++;
      end
      if (model.word_valid) begin
        index = (cycle + WORD_DELAY) % 16;
        expected_valid[index] = 1;
        expected_channel[index] = 6'(slot_channel);
        expected_ctrl[index] = model.word_ctrl;
        expected_data[index] = model.word_data;
        word_queue.push_back('{cycle, 6'(slot_channel), model.word_ctrl, model.word_data});
      end
    end
    if (phase_locked)
      model.advance_slot();

    index = cycle % 16;
    if (judge) begin
      judge_word(out_valid, out_channel, out_ctrl, out_data, index);
      if (out_valid === 1'b1)
        observe_word(out_channel, out_ctrl, out_data);
    end
    expected_valid[index] = 0;
    expected_channel[index] = 0;
    expected_ctrl[index] = 0;
    expected_data[index] = 0;
  endfunction

  // the registers are cleared from the edge that ends cycle fall_cycle + 2
  function automatic void core_reset_step(bit seen_valid, bit [5:0] seen_channel, bit out_valid,
                                          bit [5:0] out_channel, bit [63:0] out_ctrl,
                                          bit [511:0] out_data);
    segment_t segment;
    if (!core_in_reset) begin
      core_in_reset = 1;
      core_started = 1;
      model.reset();
      phase_locked = 0;
      swap_state = SWAP_NONE;
      swap_undecided = 0;
      uncertain_write = 0;
      clear_core_expectations();
      for (int c = 0; c < CHANNELS; c++)
        source[c].restart();
      if (acc_armed)
        acc_reset_hit = 1;
    end
    judge_request(seen_valid, seen_channel, 0, 0);
    if (out_valid !== 1'b0 || out_channel !== 0 || out_ctrl !== 0 || out_data !== 0)
      fail($sformatf("cycle %0d pcs_* not 0 in core reset", cycle));

    // a real packet buffer answers whatever it was asked
    if (seen_valid === 1'b1) begin
      segment = source[seen_channel].respond(cycle);
      response[(cycle + RESPONSE_DELAY) % 8] = segment;
      response_due[(cycle + RESPONSE_DELAY) % 8] = 1;
    end
  endfunction

  function automatic void accumulate();
    bit [63:0] value;
    bit known;
    if (!acc_armed || acc_reset_hit || core_in_reset || cycle - rise_cycle < INIT_SWEEP_CYCLES)
      return;
    for (int pass = 0; pass < (swap_undecided ? 2 : 1); pass++) begin
      if (pass == 0)
        value = model.read_value(acc_address, model.active_page, swap_state == SWAP_DONE);
      else
        value = model.read_value(acc_address, 1 - model.active_page, 0);
      known = 0;
      foreach (acc_values[i])
        if (acc_values[i] == value)
          known = 1;
      if (!known) begin
        acc_values.push_back(value);
        acc_first_cycle.push_back(cycle);
      end
    end
  endfunction

  always @(posedge clk) begin
    bit seen_valid;
    bit [5:0] seen_channel;
    bit out_valid;
    bit [5:0] out_channel;
    bit [63:0] out_ctrl;
    bit [511:0] out_data;
    segment_t drive;
    int index;

    seen_valid = pb_req_valid;
    seen_channel = pb_req_channel;
    out_valid = pcs_valid;
    out_channel = pcs_channel;
    out_ctrl = pcs_ctrl;
    out_data = pcs_data;

    if (model != null) begin
      if (rst_n === 1'b0 && !core_reset_coming && !core_in_reset) begin
        core_reset_coming = 1;
        fall_cycle = cycle;
      end
      if (core_in_reset && rst_n === 1'b1) begin
        core_in_reset = 0;
        rise_cycle = cycle;
      end
      if (core_reset_coming && cycle == fall_cycle + RESET_EDGES + 1) begin
        core_reset_coming = 0;
        core_reset_step(seen_valid, seen_channel, out_valid, out_channel, out_ctrl, out_data);
      end else if (core_in_reset)
        core_reset_step(seen_valid, seen_channel, out_valid, out_channel, out_ctrl, out_data);
      else
        core_step(seen_valid, seen_channel, out_valid, out_channel, out_ctrl, out_data);
      accumulate();

      // inputs for the next cycle: a due response, or noise that must be ignored
      index = (cycle + 1) % 8;
      if (response_due[index]) begin
        drive = response[index];
        response_due[index] = 0;
      end else begin
        drive.valid = core_noise.next() & 1;
        drive.channel = 6'(core_noise.next());
        drive.sop = core_noise.next() & 1;
        drive.eop = core_noise.next() & 1;
        drive.bytes = 7'(core_noise.next());
        drive.error = core_noise.next() & 1;
        drive.data = core_noise.wide();
      end
      pb_rsp_valid <= drive.valid;
      pb_rsp_channel <= drive.channel;
      pb_rsp_sop <= drive.sop;
      pb_rsp_eop <= drive.eop;
      pb_rsp_bytes <= drive.bytes;
      pb_rsp_error <= drive.error;
      pb_rsp_data <= drive.data;
      scan_in <= 32'(core_noise.next());
    end
    cycle++;
  end

  // ring side: upstream driver, node model and response checks

  function automatic bit overlaps(real low_a, real high_a, real low_b, real high_b);
    return low_a <= high_b && low_b <= high_a;
  endfunction

  function automatic void finish_access(bit answered, bit [1:0] status, bit [63:0] value);
    own_state = OWN_IDLE;
    if (!access_pending)
      return;
    access_answered = answered;
    access_status = status;
    access_value = value;
    access_done = 1;
  endfunction

  function automatic void apply_write(bit [15:0] address, bit [31:0] data);
    int slot;
    if (address == ADDRESS_STATUS) begin
      if (data[1])
        model.slot_refused = 0;
      if (data[2])
        model.tag_mismatch = 0;
      return;
    end
    if (address >= ADDRESS_INACTIVE && address < ADDRESS_INACTIVE + model.cal_slots) begin
      slot = address - ADDRESS_INACTIVE;
      if (swap_state == SWAP_DONE) begin
        model.slot_refused = 1;
      end else if (last_swap_cycle > own_take_cycle) begin
        uncertain_write = 1;
        uncertain_slot = slot;
        uncertain_entry = data[6:0];
        uncertain_page = 1 - model.active_page;
      end else begin
        model.page[1 - model.active_page][slot] = data[6:0];
      end
    end
  endfunction

  function automatic void complete_access(bit [31:0] header, bit [31:0] low, bit [31:0] high);
    bit [1:0] status;
    bit [63:0] value;
    bit mapped;
    bit must_error;
    bit may_error;
    bit reset_inside;
    bit matched;
    bit [63:0] mask;
    real rise;

    status = header[17:16];
    value = {high, low};
    mapped = model.address_mapped(own_address);
    accesses++;

    if (header[31:30] != RING_RESPONSE || header[29:24] != 0 || header[23:18] != 0 ||
        header[15:0] != own_address)
      fail($sformatf("response header %08h for an access to %04h", header, own_address));

    must_error = 0;
    may_error = 0;
    reset_inside = 0;
    foreach (reset_fall_time[i]) begin
      rise = i < reset_rise_time.size() ? reset_rise_time[i] : 1.0e15;
      if (overlaps(own_take_time, own_header_time - READY_LAG_NS,
                   reset_fall_time[i] + (RESET_EDGES + 1) * period_ns,
                   rise + INIT_SWEEP_CYCLES * period_ns))
        must_error = 1;
      if (overlaps(own_take_time - 4.0 * RING_PERIOD_NS, own_header_time, reset_fall_time[i],
                   rise + INIT_SWEEP_CYCLES * period_ns + READY_SLACK_NS))
        may_error = 1;
      if (reset_fall_time[i] >= own_take_time - RING_PERIOD_NS &&
          reset_fall_time[i] <= own_header_time)
        reset_inside = 1;
    end

    case (status)
      STATUS_GOOD: begin
        if (must_error)
          fail($sformatf("access to %04h answered good though the core was in reset", own_address));
        if (!mapped)
          fail($sformatf("unmapped address %04h answered good", own_address));
        if (own_write) begin
          if (value != 0)
            fail($sformatf("write response to %04h carries data %016h", own_address, value));
          if (!reset_inside && !acc_reset_hit)
            apply_write(own_address, own_data);
        end else begin
          mask = '1;
          if (own_address == ADDRESS_STATUS && uncertain_write) begin
            mask[1] = 0;
            if (value[1] && !model.slot_refused)
              model.slot_refused = 1;
            else
              model.page[uncertain_page][uncertain_slot] = uncertain_entry;
            uncertain_write = 0;
          end
          matched = 0;
          if (own_address == ADDRESS_SLOTS && model.cal_slots == 0) begin
            if (value < CAL_SLOTS_LOW || value > CAL_SLOTS_HIGH)
              fail($sformatf("CAL_SLOTS reads %0d, outside %0d to %0d", value, CAL_SLOTS_LOW,
                             CAL_SLOTS_HIGH));
            else
              model.cal_slots = int'(value);
            matched = 1;
          end else if (acc_armed && acc_address == own_address) begin
            foreach (acc_values[i])
              if ((acc_values[i] & mask) == (value & mask))
                matched = 1;
          end else begin
            matched = (model.read_value(own_address, model.active_page, swap_state == SWAP_DONE)
                       & mask) == (value & mask);
          end
          if (!matched) begin
            if (acc_armed && acc_values.size() > 0)
              fail($sformatf("read of %04h gives %016h, model had %016h to %016h during the access",
                             own_address, value, acc_values[0], acc_values[acc_values.size() - 1]));
            else
              fail($sformatf("read of %04h gives %016h with good status, model has no value then",
                             own_address, value));
          end
        end
      end
      STATUS_NOT_READY: begin
        if (!may_error)
          fail($sformatf("access to %04h answered 'core not ready' with the core ready", own_address));
        if (value != 0)
          fail($sformatf("not-ready response to %04h carries data %016h", own_address, value));
      end
      STATUS_NO_ADDRESS: begin
        if (must_error)
          fail($sformatf("access to %04h answered status 2 though the core was in reset", own_address));
        if (mapped)
          fail($sformatf("mapped address %04h answered status 2", own_address));
        if (value != 0)
          fail($sformatf("status 2 response to %04h carries data %016h", own_address, value));
      end
      default:
        fail($sformatf("access to %04h answered status 3", own_address));
    endcase

    if (own_write && own_address == ADDRESS_SWAP && own_data[0] && swap_state == SWAP_FLIGHT) begin
      if (status == STATUS_GOOD && !reset_inside) begin
        swap_state = SWAP_DONE;
        swap_out_cycle = cycle;
      end else begin
        swap_state = SWAP_NONE;
      end
    end
    response_ended = 1;
    finish_access(1, status, value);
  endfunction

  function automatic void take_request();
    node_collect = 0;
    if (own_state != OWN_IDLE)
      return;
    own_state = OWN_WAIT;
    own_write = collect_header[31:30] == RING_WRITE;
    own_address = collect_header[15:0];
    own_data = collect_data;
    own_take_rcycle = rcycle;
    own_take_time = $realtime;
    own_take_cycle = cycle;
    if (own_write && own_address == ADDRESS_SWAP && own_data[0] && swap_state == SWAP_NONE &&
        !core_in_reset) begin
      swap_state = SWAP_FLIGHT;
      swap_in_cycle = cycle;
    end
  endfunction

  function automatic void node_beat(beat_t beat);
    bit [1:0] kind;
    bit [5:0] hop;

    expect_out = '0;
    expect_optional = 0;
    if (beat.valid !== 1'b1)
      return;
    if (own_state == OWN_LOW || own_state == OWN_HIGH) begin
      node_position = 0;
      lost_beats++;
      return;
    end
    expect_optional = response_ended;
    if (beat.first) begin
      node_collect = 0;
      kind = beat.data[31:30];
      hop = beat.data[29:24];
      node_length = kind == RING_WRITE ? 2 : kind == RING_RESPONSE ? 3 : 1;
      node_position = 1;
      if ((kind == RING_READ || kind == RING_WRITE) && hop == 0) begin
        node_forward = 0;
        node_collect = 1;
        collect_header = beat.data;
        collect_data = 0;
        if (kind == RING_READ)
          take_request();
      end else begin
        node_forward = 1;
        expect_out.valid = 1;
        expect_out.first = 1;
        expect_out.data = kind == RING_READ || kind == RING_WRITE ?
                          {beat.data[31:30], hop - 6'd1, beat.data[23:0]} : beat.data;
      end
    end else if (node_position > 0 && node_position < node_length) begin
      node_position++;
      if (node_forward) begin
        expect_out.valid = 1;
        expect_out.first = 0;
        expect_out.data = beat.data;
      end else if (node_collect) begin
        collect_data = beat.data;
        if (node_position == node_length)
          take_request();
      end
    end else begin
      node_position = 0;
      node_collect = 0;
    end
  endfunction

  function automatic void judge_ring(beat_t seen);
    bit header;
    header = own_state == OWN_WAIT && seen.valid === 1'b1 && seen.first === 1'b1 &&
             seen.data[31:30] == RING_RESPONSE && seen.data[15:0] == own_address;
    if (expect_out.valid) begin
      if (seen === expect_out)
        return;
      if (expect_optional && seen === '0) begin
        lost_beats++;
        return;
      end
      // the response takes the output in the cycle that the beat would have used
      if (!header) begin
        fail($sformatf("ring cycle %0d ring_out expected %0b/%0b/%08h seen %0b/%0b/%08h", rcycle,
                       expect_out.valid, expect_out.first, expect_out.data, seen.valid,
                       seen.first, seen.data));
        return;
      end
      lost_beats++;
    end
    case (own_state)
      OWN_WAIT: begin
        if (seen.valid === 1'b1 && seen.first === 1'b1) begin
          own_header = seen.data;
          own_header_time = $realtime;
          own_state = OWN_LOW;
          if (rcycle - own_take_rcycle > response_latency_max)
            response_latency_max = int'(rcycle - own_take_rcycle);
          if (rcycle - own_take_rcycle > RESPONSE_BOUND)
            fail($sformatf("response to %04h after %0d ring cycles, bound %0d", own_address,
                           rcycle - own_take_rcycle, RESPONSE_BOUND));
        end else if (seen !== '0) begin
          fail($sformatf("ring cycle %0d ring_out %0b/%0b/%08h while a response is awaited",
                         rcycle, seen.valid, seen.first, seen.data));
        end else if (rcycle - own_take_rcycle >= RING_TIMEOUT) begin
          if (!access_allow_silence)
            fail($sformatf("no response to %04h after %0d ring cycles", own_address,
                           RING_TIMEOUT));
          silent_accesses++;
          finish_access(0, 0, 0);
        end
      end
      OWN_LOW: begin
        if (seen.valid !== 1'b1 || seen.first !== 1'b0) begin
          fail($sformatf("ring cycle %0d response to %04h cut after its header", rcycle,
                         own_address));
          finish_access(0, 0, 0);
        end else begin
          own_low = seen.data;
          own_state = OWN_HIGH;
        end
      end
      OWN_HIGH: begin
        if (seen.valid !== 1'b1 || seen.first !== 1'b0) begin
          fail($sformatf("ring cycle %0d response to %04h cut after two beats", rcycle,
                         own_address));
          finish_access(0, 0, 0);
        end else begin
          complete_access(own_header, own_low, seen.data);
        end
      end
      default: begin
        if (seen !== '0)
          fail($sformatf("ring cycle %0d ring_out expected idle seen %0b/%0b/%08h", rcycle,
                         seen.valid, seen.first, seen.data));
      end
    endcase
  endfunction

  // ring reset: beats sampled at edges e+2 to e'+1 are dropped, and ring_out is 0 in
  // the cycles after those edges
  always @(posedge ring_clk) begin
    beat_t seen;
    bit dropping;
    seen = {ring_out_valid, ring_out_first, ring_out_data};

    if (model != null) begin
      response_ended = 0;
      if (ring_rst_n === 1'b0 && (ring_drop_from < 0 || (ring_drop_to >= 0 && rcycle > ring_drop_to))) begin
        ring_drop_from = rcycle + RESET_EDGES;
        ring_drop_to = -1;
      end
      if (ring_rst_n === 1'b1 && ring_drop_from >= 0 && ring_drop_to < 0)
        ring_drop_to = rcycle + 1 > ring_drop_from ? rcycle + 1 : ring_drop_from;
      dropping = ring_drop_from >= 0 && rcycle >= ring_drop_from &&
                 (ring_drop_to < 0 || rcycle <= ring_drop_to);

      if (ring_drop_from >= 0 && rcycle > ring_drop_from &&
          (ring_drop_to < 0 || rcycle <= ring_drop_to + 1)) begin
        ring_started = 1;
        if (seen !== '0)
          fail($sformatf("ring cycle %0d ring_out not idle in ring reset", rcycle));
      end else if (ring_started) begin
        judge_ring(seen);
      end

      if (rcycle == ring_drop_from) begin
        node_position = 0;
        node_collect = 0;
        node_forward = 0;
        expect_out = '0;
        if (own_state != OWN_IDLE && own_write)
          apply_write(own_address, own_data);
        if (own_state != OWN_IDLE) begin
          if (own_write && own_address == ADDRESS_SWAP && swap_state == SWAP_FLIGHT) begin
            swap_state = SWAP_DONE;
            swap_out_cycle = cycle + model.cal_slots;
          end
          finish_access(0, 0, 0);
        end
      end
      if (dropping)
        expect_out = '0;
      else if (ring_started || rcycle < ring_drop_from)
        node_beat(driven);
    end

    // a request that no node took, for instance one that met a ring reset
    if (access_pending && !access_done && own_state == OWN_IDLE && tx_queue.size() == 0) begin
      access_untaken++;
      if (access_untaken == RING_TIMEOUT) begin
        if (!access_allow_silence)
          fail("a register request was never taken by the block");
        silent_accesses++;
        finish_access(0, 0, 0);
      end
    end else begin
      access_untaken = 0;
    end

    driven = tx_queue.size() > 0 ? tx_queue.pop_front() : '0;
    ring_in_valid <= driven.valid;
    ring_in_first <= driven.first;
    ring_in_data <= driven.valid ? driven.data : (ring_noise == null ? 32'd0 : 32'(ring_noise.next()));
    rcycle++;
  end

  // sequencing helpers

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic assert_core_reset();
    rst_n = 0;
    reset_fall_time.push_back($realtime);
  endtask

  task automatic release_core_reset();
    rst_n = 1;
    reset_rise_time.push_back($realtime);
  endtask

  // low for the given number of clk cycles, changed 0.3 of a period after an edge
  task automatic pulse_core_reset(int hold_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    assert_core_reset();
    repeat (hold_cycles) @(posedge clk);
    #(period_ns * 0.3);
    release_core_reset();
  endtask

  // ring_rst_n changes at an edge, so it is first seen low at the next edge (e) and
  // first seen high hold_edges later (e')
  task automatic pulse_ring_reset(int hold_edges);
    @(posedge ring_clk);
    ring_rst_n <= 0;
    repeat (hold_edges) @(posedge ring_clk);
    ring_rst_n <= 1;
  endtask

  // returns so that a beat queued now is sampled at edge e' + 2, the first after the reset
  task automatic after_ring_reset();
    @(posedge ring_clk);
    #1;
  endtask

  // returns so that a beat queued now arrives in the first ring cycle after edge e' + 1 of clk
  task automatic after_core_reset();
    repeat (RESET_EDGES) @(posedge clk);
  endtask

  task automatic ring_quiet();
    wait (own_state == OWN_IDLE && tx_queue.size() == 0 && !access_pending);
    @(posedge ring_clk);
    wait (own_state == OWN_IDLE && tx_queue.size() == 0 && !access_pending);
  endtask

  function automatic void arm_access(bit write, bit [15:0] address, bit allow_silence);
    access_pending = 1;
    access_done = 0;
    access_allow_silence = allow_silence;
    acc_values.delete();
    acc_first_cycle.delete();
    acc_reset_hit = 0;
    acc_address = address;
    acc_armed = !write;
  endfunction

  task automatic await_answer(output bit answered, output bit [1:0] status,
                              output bit [63:0] value);
    wait (access_done);
    answered = access_answered;
    status = access_status;
    value = access_value;
    acc_armed = 0;
    access_pending = 0;
    access_done = 0;
  endtask

  // one register access from the controller; immediate puts the first beat on the ring
  // in the next ring cycle without waiting for quiet
  task automatic register_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                                 input bit allow_silence, input bit immediate,
                                 output bit answered, output bit [1:0] status,
                                 output bit [63:0] value);
    if (!immediate)
      ring_quiet();
    arm_access(write, address, allow_silence);
    if (!immediate)
      @(posedge ring_clk);
    tx_queue.push_back({1'b1, 1'b1, ring_header(write ? RING_WRITE : RING_READ, 0, 0, address)});
    if (write)
      tx_queue.push_back({1'b1, 1'b0, data});
    await_answer(answered, status, value);
  endtask

  function automatic string choose(bit condition, string when_set, string when_clear);
    return condition ? when_set : when_clear;
  endfunction

  function automatic bit [1:0] expected_status(bit [15:0] address);
    return model.address_mapped(address) ? STATUS_GOOD : STATUS_NO_ADDRESS;
  endfunction

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit answered;
    bit [1:0] status;
    bit [63:0] value;
    register_access(1, address, data, 0, 0, answered, status, value);
    if (answered && status != expected_status(address))
      fail($sformatf("write of %04h answered status %0d", address, status));
  endtask

  task automatic read_register(bit [15:0] address, output bit [63:0] value);
    bit answered;
    bit [1:0] status;
    register_access(0, address, 0, 0, 0, answered, status, value);
    if (answered && status != expected_status(address))
      fail($sformatf("read of %04h answered status %0d", address, status));
  endtask

  task automatic expect_register(bit [15:0] address, bit [63:0] want);
    bit [63:0] value;
    read_register(address, value);
    if (value != want)
      fail($sformatf("register %04h reads %016h, expected %016h", address, value, want));
  endtask

  task automatic wait_core_ready();
    bit answered;
    bit [1:0] status;
    bit [63:0] value;
    int tries;
    tries = 0;
    do begin
      register_access(0, ADDRESS_SLOTS, 0, 0, 0, answered, status, value);
      tries++;
    end while (status != STATUS_GOOD && tries < 40);
    if (status != STATUS_GOOD)
      fail("core never became ready");
  endtask

  // ring-side timing of a read, used to place resets against the acknowledge
  task automatic measure_access(output real take_to_header_ns);
    bit [63:0] value;
    read_register(ADDRESS_SLOTS, value);
    take_to_header_ns = own_header_time - own_take_time;
  endtask

  task automatic inject(beat_t beats [$]);
    ring_quiet();
    foreach (beats[i])
      tx_queue.push_back(beats[i]);
    wait (tx_queue.size() == 0);
    ring_cycles(3);
  endtask

  // calendars

  bit [6:0] plan [CAL_SLOTS_MAX];

  function automatic void plan_clear();
    for (int s = 0; s < CAL_SLOTS_MAX; s++)
      plan[s] = 0;
  endfunction

  // spreads each channel's slots evenly over the round (smooth weighted round robin),
  // with the unbooked remainder as idle slots
  function automatic void plan_book(int channels [$], int slots [$]);
    int weight [$];
    int credit [$];
    int best;
    int idle;
    plan_clear();
    idle = model.cal_slots;
    foreach (slots[i]) begin
      weight.push_back(slots[i]);
      idle -= slots[i];
    end
    weight.push_back(idle);
    foreach (weight[i])
      credit.push_back(0);
    for (int s = 0; s < model.cal_slots; s++) begin
      best = -1;
      foreach (weight[i]) begin
        credit[i] += weight[i];
        if (weight[i] > 0 && (best < 0 || credit[i] > credit[best]))
          best = i;
      end
      credit[best] -= model.cal_slots;
      if (best < channels.size())
        plan[s] = {1'b1, 6'(channels[best])};
    end
  endfunction

  function automatic void plan_every(int channel, int spacing);
    plan_clear();
    for (int s = 0; s < model.cal_slots; s += spacing)
      plan[s] = {1'b1, 6'(channel)};
  endfunction

  function automatic int plan_slots(int channel);
    int count;
    count = 0;
    for (int s = 0; s < model.cal_slots; s++)
      if (plan[s] == {1'b1, 6'(channel)})
        count++;
    return count;
  endfunction

  function automatic real grid_gbps();
    return 400.0 / model.cal_slots;
  endfunction

  task automatic program_calendar();
    int inactive;
    int rounds;
    inactive = 1 - model.active_page;
    for (int s = 0; s < model.cal_slots; s++)
      if (model.page[inactive][s] != plan[s])
        write_register(ADDRESS_INACTIVE + 16'(s), 32'(plan[s]));
    write_register(ADDRESS_SWAP, 1);
    rounds = 0;
    while (swap_state != SWAP_NONE && rounds < 20) begin
      core_cycles(model.cal_slots);
      rounds++;
    end
    if (swap_state != SWAP_NONE)
      fail("swap never seen at the ports");
  endtask

  // closest two slots of the channel over the active page, the swap and the plan,
  // each page taken round after round
  function automatic int closest_spacing(int channel);
    int last;
    int spacing;
    bit [6:0] entry;
    last = -1;
    spacing = 4 * model.cal_slots;
    for (int k = 0; k < 4 * model.cal_slots; k++) begin
      entry = k < 2 * model.cal_slots ? model.page[model.active_page][k % model.cal_slots] :
                                        plan[k % model.cal_slots];
      if (entry == {1'b1, 6'(channel)}) begin
        if (last >= 0 && k - last < spacing)
          spacing = k - last;
        last = k;
      end
    end
    return spacing;
  endfunction

  // traffic

  localparam int OFFER_FREE = 0;
  localparam int OFFER_CONTRACT = 1;

  // gbps of line bytes, or 0 for no rate limit; a contract source keeps the burst
  // of the channel's closest slots in the active page and the plan
  function automatic void offer(int channel, real gbps, int mode, int length_min, int length_max);
    bit known;
    source[channel].enabled = 1;
    source[channel].stopped = 0;
    source[channel].scripted = 0;
    source[channel].paced = gbps > 0.0;
    source[channel].contract = mode == OFFER_CONTRACT;
    source[channel].declare(closest_spacing(channel));
    source[channel].rate = gbps * period_ns / 8.0;
    source[channel].tokens = 0.0;
    source[channel].cap = 2048.0;
    source[channel].batch = 0;
    source[channel].gathering = 0;
    source[channel].length_min = length_min;
    source[channel].length_max = length_max;
    source[channel].mixed = 0;
    source[channel].jumbo_per_mille = 0;
    source[channel].brim_per_mille = 0;
    source[channel].next_length = 0;
    known = 0;
    foreach (active_channels[i])
      if (active_channels[i] == channel)
        known = 1;
    if (!known)
      active_channels.push_back(channel);
  endfunction

  // a list of frame lengths, 0 for an empty response, answered in order
  function automatic void offer_script(int channel, int lengths [$]);
    offer(channel, 0.0, OFFER_FREE, 60, 60);
    source[channel].scripted = 1;
    source[channel].script = lengths;
  endfunction

  // ends the channel's traffic at a frame boundary with the bucket empty
  task automatic quiesce(int channel);
    int waits;
    source[channel].stopped = 1;
    waits = 0;
    while ((source[channel].in_frame || source[channel].fill > 0) && waits < 40000) begin
      core_cycles(1);
      waits++;
    end
    if (source[channel].in_frame || source[channel].fill > 0)
      fail($sformatf("channel %0d never reached a frame boundary with an empty bucket", channel));
  endtask

  function automatic void stop_all();
    foreach (active_channels[i])
      source[active_channels[i]].stopped = 1;
  endfunction

  task automatic drain_all();
    int rounds;
    bit busy;
    stop_all();
    rounds = 0;
    do begin
      core_cycles(model.cal_slots);
      busy = 0;
      foreach (active_channels[i])
        if (source[active_channels[i]].in_frame || model.channel_open(active_channels[i]))
          busy = 1;
      rounds++;
    end while (busy && rounds < 400);
    core_cycles(24);
    if (busy)
      fail("channels did not drain");
  endtask

  task automatic check_counters(int channels [$]);
    foreach (channels[i])
      for (int k = 0; k < 4; k++)
        expect_register(counter_address(channels[i], k), model.counter[channels[i]][k]);
  endtask

  task automatic read_counters_while_busy(int channels [$], int count, random_source random);
    bit [63:0] value;
    for (int i = 0; i < count; i++)
      read_register(counter_address(channels[random.below(channels.size())], random.below(4)),
                    value);
  endtask

  // aborted tails by the residue they follow (rows) and the deficit (columns)
  function automatic void report_abort_cover();
    string line;
    $display("aborted tails by residue (rows 0 to 56) and deficit (columns 0 to 7)");
    for (int r = 0; r < 8; r++) begin
      line = $sformatf("%6d", 8 * r);
      for (int d = 0; d < 8; d++)
        line = {line, $sformatf(" %5d", model.abort_cover[r][d])};
      $display("%s", line);
    end
  endfunction

  function automatic longint skips_of(int channel);
    return skips_inside[channel] + skips_dropping[channel] + skips_between[channel];
  endfunction

  // After a drain, in a run without core reset or faults: every frame that the
  // packet buffer started was counted once, good frames ended on the line with a good
  // FCS, and the line shows exactly the aborted tails of the model. A frame dropped
  // whole never reaches the line.
  function automatic void check_outcomes(int channel);
    longint good;
    longint aborted;
    longint underruns;
    good = model.counter[channel][COUNT_GOOD];
    aborted = model.counter[channel][COUNT_ABORTED];
    underruns = model.counter[channel][COUNT_UNDERRUN];
    $display("channel %0d: %0d frames started, %0d good, %0d aborted (%0d with a tail, %0d dropped whole), %0d underruns, %0d contract breaches",
             channel, source[channel].frames_started, good, aborted,
             model.aborted_tails[channel] - underruns, model.dropped_frames[channel], underruns,
             source[channel].contract_breaks);
    if (source[channel].in_frame || parse_in_frame[channel])
      fail($sformatf("channel %0d still inside a frame after the drain", channel));
    if (source[channel].frames_started != good + aborted + underruns)
      fail($sformatf("channel %0d: %0d frames started, %0d counted", channel,
                     source[channel].frames_started, good + aborted + underruns));
    if (aborted + underruns != model.aborted_tails[channel] + model.dropped_frames[channel])
      fail($sformatf("channel %0d: the model counts %0d aborts for %0d tails and %0d drops",
                     channel, aborted + underruns, model.aborted_tails[channel],
                     model.dropped_frames[channel]));
    if (parse_good[channel] != good)
      fail($sformatf("channel %0d: %0d frames with a good FCS on the line, the model counts %0d",
                     channel, parse_good[channel], good));
    if (parse_aborted[channel] != model.aborted_tails[channel])
      fail($sformatf("channel %0d: %0d aborted tails on the line, the model has %0d", channel,
                     parse_aborted[channel], model.aborted_tails[channel]));
    if (parse_starts[channel] != parse_good[channel] + parse_aborted[channel])
      fail($sformatf("channel %0d: %0d frames started on the line, %0d ended", channel,
                     parse_starts[channel], parse_good[channel] + parse_aborted[channel]));
  endfunction

  // run start and verdict

  function automatic bit [63:0] seed_of(string name);
    bit [63:0] value;
    value = 64'hCBF29CE484222325;
    for (int i = 0; i < name.len(); i++)
      value = (value ^ 64'(name[i])) * 64'h100000001B3;
    return value;
  endfunction

  task automatic start_run();
    int problems;
    model = new();
    problems = model.self_test();
    if (problems != 0)
      fail($sformatf("reference model fails %0d of its own cases", problems));
    core_noise = new(seed_of({test_name, "/core"}));
    ring_noise = new(seed_of({test_name, "/ring"}));
    for (int c = 0; c < CHANNELS; c++)
      source[c] = new(c, seed_of(test_name));
    for (int c = 0; c < CHANNELS; c++) begin
      parse_in_frame[c] = 0;
      parse_good[c] = 0;
      parse_aborted[c] = 0;
      parse_starts[c] = 0;
      window_bytes[c] = 0;
      window_frames[c] = 0;
      skips_inside[c] = 0;
      skips_dropping[c] = 0;
      skips_between[c] = 0;
    end
    for (int i = 0; i < 8; i++)
      response_due[i] = 0;
    clear_core_expectations();
    reset_fall_time.push_back(0.0);
    core_cycles(12);
    ring_cycles(4);
    ring_rst_n <= 1;
    ring_cycles(2);
    #(period_ns * 0.3);
    release_core_reset();
    wait_core_ready();
  endtask

  task automatic finish_run();
    ring_quiet();
    ring_cycles(4);
    core_cycles(WORD_DELAY + 4);
    if (word_queue.size() > 0)
      fail($sformatf("%0d words were due and never seen", word_queue.size()));
    $display("run %s: %0d clk cycles, %0d fetches, %0d skipped slots, %0d words, %0d swaps, %0d closing slots",
             test_name, cycle, fetches, skipped_slots, words_seen, swap_count, closing_slots);
    $display("run %s: %0d ring accesses, %0d unanswered, slowest answer %0d ring cycles",
             test_name, accesses, silent_accesses, response_latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches)", errors);
    $finish(0);
  endtask

  always @(posedge clk) begin
    if (errors > 200) begin
      $display("BENCH FAIL (%0d mismatches, stopped early)", errors);
      $finish(0);
    end
  end

  // runs

  // the mix on the grid of 400 Gb/s / CAL_SLOTS: one 200G, one 100G and two 25G
  // channels, then three 10G channels and 5G channels in the slots that are left
  function automatic void workload_mix(ref int channels [$], ref int slots [$], ref int jumbo [$]);
    int fast [$] = '{63, 32, 17, 46};
    real fast_gbps [$] = '{200.0, 100.0, 25.0, 25.0};
    int fast_jumbo [$] = '{3, 3, 6, 6};
    int slow [$] = '{5, 50, 9, 28, 12, 37, 21, 44, 3, 58, 40, 26, 1, 2, 4, 6};
    int left;
    int count;
    int index;

    left = model.cal_slots;
    foreach (fast[i]) begin
      count = int'(fast_gbps[i] / grid_gbps());
      if (count < 1)
        count = 1;
      channels.push_back(fast[i]);
      slots.push_back(count);
      jumbo.push_back(fast_jumbo[i]);
      left -= count;
    end
    index = 0;
    while (left > 0 && index < slow.size()) begin
      count = int'((index < 3 ? 10.0 : 5.0) / grid_gbps());
      if (count < 1)
        count = 1;
      if (count > left)
        count = left;
      channels.push_back(slow[index]);
      slots.push_back(count);
      jumbo.push_back(0);
      left -= count;
      index++;
    end
  endfunction

  task automatic run_workload();
    int channels [$];
    int slots [$];
    int jumbo [$];
    longint started [CHANNELS];
    longint started_frames [CHANNELS];
    random_source random;
    bit reading;
    int booked_slots;
    longint jumbo_frames;
    real window_ns;
    real total_gbps;
    real booked;
    real carried;
    real offered;
    real frame_gbps;
    real token_gbps;

    start_run();
    random = new(seed_of("workload/reads"));
    workload_mix(channels, slots, jumbo);
    plan_book(channels, slots);
    booked_slots = 0;
    for (int s = 0; s < model.cal_slots; s++)
      if (plan[s][6])
        booked_slots++;
    if (booked_slots != model.cal_slots)
      fail($sformatf("the workload books %0d of %0d slots", booked_slots, model.cal_slots));
    program_calendar();
    foreach (channels[i]) begin
      offer(channels[i], slots[i] * grid_gbps() * 1.01, OFFER_CONTRACT, 60, 1518);
      source[channels[i]].mixed = 1;
      source[channels[i]].jumbo_per_mille = jumbo[i];
      source[channels[i]].batch = 2048;
      source[channels[i]].cap = 4096.0;
    end
    core_cycles(4000);

    // measured window, with counter reads racing the updates throughout
    foreach (channels[i]) begin
      started[channels[i]] = source[channels[i]].line_bytes_started;
      started_frames[channels[i]] = source[channels[i]].frames_started;
    end
    window_open = 1;
    window_start_time = $realtime;
    reading = 1;
    fork
      while (reading)
        read_counters_while_busy(channels, 1, random);
    join_none
    core_cycles(60000);
    window_open = 0;
    window_end_time = $realtime;
    foreach (channels[i]) begin
      started[channels[i]] = source[channels[i]].line_bytes_started - started[channels[i]];
      started_frames[channels[i]] = source[channels[i]].frames_started - started_frames[channels[i]];
    end
    reading = 0;
    ring_quiet();

    window_ns = window_end_time - window_start_time;
    total_gbps = 0.0;
    foreach (channels[i])
      total_gbps += window_bytes[channels[i]] * 8.0 / window_ns;
    $display("FIGURE line_rate_gbps %0.2f", total_gbps);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (total_gbps < 400.0)
      fail($sformatf("line rate %0.2f Gb/s is below 400", total_gbps));
    if (latency_max != WORD_DELAY - RESPONSE_DELAY - 1)
      fail($sformatf("latency %0d cycles, the specification gives %0d", latency_max,
                     WORD_DELAY - RESPONSE_DELAY - 1));

    // a channel carries one frame at a time, so carried and started differ by at most
    // the frame open at each end of the window
    $display("CAL_SLOTS %0d, window %0.0f ns; rates in Gb/s of line bytes", model.cal_slots,
             window_ns);
    $display("channel  slots  closest  burst  booked  offered  started  carried  frames started  carried  jumbo");
    jumbo_frames = 0;
    foreach (channels[i]) begin
      booked = slots[i] * grid_gbps();
      carried = window_bytes[channels[i]] * 8.0 / window_ns;
      offered = started[channels[i]] * 8.0 / window_ns;
      frame_gbps = (source[channels[i]].length_peak + 24) * 8.0 / window_ns;
      token_gbps = source[channels[i]].cap * 8.0 / window_ns + frame_gbps;
      jumbo_frames += source[channels[i]].jumbo_frames;
      $display("%7d  %5d  %7d  %5d  %6.1f  %7.2f  %7.2f  %7.2f  %14d  %7d  %5d", channels[i],
               slots[i], closest_spacing(channels[i]), source[channels[i]].burst(), booked,
               booked * 1.01, offered, carried, started_frames[channels[i]],
               window_frames[channels[i]], source[channels[i]].jumbo_frames);
      if (offered < booked * 1.01 - token_gbps || offered > booked * 1.01 + token_gbps)
        fail($sformatf("channel %0d: the packet buffer started %0.2f Gb/s against %0.2f offered",
                       channels[i], offered, booked * 1.01));
      if (carried < offered - frame_gbps || carried > offered + frame_gbps)
        fail($sformatf("channel %0d carries %0.2f Gb/s of %0.2f started by the packet buffer",
                       channels[i], carried, offered));
      if (carried < booked - token_gbps)
        fail($sformatf("channel %0d carries %0.2f Gb/s, below its booking of %0.1f",
                       channels[i], carried, booked));
      if (model.counter[channels[i]][COUNT_ABORTED] != 0 ||
          model.counter[channels[i]][COUNT_UNDERRUN] != 0)
        fail($sformatf("channel %0d aborted %0d frames in the workload", channels[i],
                       model.counter[channels[i]][COUNT_ABORTED] +
                       model.counter[channels[i]][COUNT_UNDERRUN]));
      if (source[channels[i]].contract_breaks != 0)
        fail($sformatf("channel %0d broke the pacing contract %0d times", channels[i],
                       source[channels[i]].contract_breaks));
    end
    if (jumbo_frames == 0)
      fail("the workload started no jumbo frame");

    drain_all();
    check_counters(channels);
    foreach (channels[i])
      check_outcomes(channels[i]);
    finish_run();
  endtask

  task automatic run_min_frames();
    real window_ns;
    real carried;

    start_run();
    plan_book('{5}, '{model.cal_slots});
    program_calendar();
    offer(5, 404.0, OFFER_CONTRACT, 60, 60);
    core_cycles(1000);
    window_open = 1;
    window_start_time = $realtime;
    core_cycles(6000);
    window_open = 0;
    window_ns = $realtime - window_start_time;
    carried = window_bytes[5] * 8.0 / window_ns;
    $display("run min_frames: 60-byte frames carried at %0.2f Gb/s, %0d frames, bucket peak %0d",
             carried, window_frames[5], source[5].fill_peak);
    if (carried < 400.0 - 84 * 8.0 / window_ns)
      fail($sformatf("60-byte frames carried at %0.2f Gb/s", carried));

    source[5].length_max = 67;
    core_cycles(3000);
    source[5].length_min = 64;
    source[5].length_max = 64;
    core_cycles(2000);

    drain_all();
    if (model.counter[5][COUNT_ABORTED] != 0 || model.counter[5][COUNT_UNDERRUN] != 0)
      fail("minimum-size frames within the contract were aborted");
    if (source[5].contract_breaks != 0)
      fail("the packet buffer broke the pacing contract");
    check_counters('{5});
    check_outcomes(5);
    finish_run();
  endtask

  // moves a channel to the plan while it keeps traffic; the burst of the swap holds
  // until the new page is active
  task automatic rebook(int channel, real gbps, int length_min, int length_max);
    if (source[channel].enabled)
      quiesce(channel);
    offer(channel, gbps, OFFER_CONTRACT, length_min, length_max);
    program_calendar();
    source[channel].declare(closest_spacing(channel));
  endtask

  // the contract alone paces channel 21, so the bucket stays near its burst
  task automatic run_spacing();
    int spacings [$] = '{1, 2, 3, 4, 5, 6, 7};
    int irregular [$] = '{0, 1, 3, 6, 10, 15, 21, 28, 29, 31, 34, 38, 43, 49, 56, 57, 59, 62, 66, 71, 77};
    longint aborted_before;
    longint skips_before;

    start_run();
    foreach (spacings[i]) begin
      skips_before = skips_of(21);
      plan_every(21, spacings[i]);
      rebook(21, 0.0, 60, spacings[i] == 1 ? 9600 : 700);
      source[21].brim_per_mille = 400;
      core_cycles(1500);
      $display("run spacing: spacing %0d, burst %0d, %0d good frames so far, %0d skipped slots, bucket peak %0d",
               spacings[i], source[21].burst(), model.counter[21][COUNT_GOOD],
               skips_of(21) - skips_before, source[21].fill_peak);
    end

    plan_clear();
    foreach (irregular[i])
      if (irregular[i] < model.cal_slots)
        plan[irregular[i]] = {1'b1, 6'd21};
    rebook(21, 0.0, 60, 700);
    source[21].brim_per_mille = 400;
    core_cycles(2000);
    if (model.counter[21][COUNT_ABORTED] != 0 || model.counter[21][COUNT_UNDERRUN] != 0 ||
        source[21].contract_breaks != 0)
      fail("traffic within the contract aborted frames at some slot spacing");

    // every tenth slot: first within the contract at its booking, then unpaced
    plan_every(21, 10);
    rebook(21, plan_slots(21) * grid_gbps() * 1.01, 60, 1518);
    source[21].mixed = 1;
    core_cycles(3000);
    if (model.counter[21][COUNT_ABORTED] != 0 || source[21].contract_breaks != 0)
      fail("traffic within the pacing contract aborted frames at spacing 10");
    aborted_before = model.counter[21][COUNT_ABORTED];
    offer(21, 0.0, OFFER_FREE, 60, 700);
    core_cycles(2000);
    $display("run spacing: spacing 10 unpaced, %0d skipped slots, %0d frames aborted",
             skipped_slots, model.counter[21][COUNT_ABORTED] - aborted_before);

    drain_all();
    check_counters('{21});
    check_outcomes(21);
    finish_run();
  endtask

  // a 50G channel (every eighth slot) with 128-byte frames, first back to back and
  // then within the contract
  task automatic run_skip_close();
    longint good_half;
    longint aborted_before;
    longint underruns_before;
    longint good_before;
    longint breaks_before;

    start_run();
    plan_every(50, 8);
    program_calendar();

    offer(50, 0.0, OFFER_FREE, 128, 128);
    core_cycles(3200);
    good_half = model.counter[50][COUNT_GOOD];
    core_cycles(3200);
    $display("run skip_close: back to back, %0d closing slots, %0d flags set, %0d skipped slots (%0d in IDLE, %0d in DROP, %0d in FRAME)",
             closing_slots, flag_sets, skips_of(50), skips_between[50], skips_dropping[50],
             skips_inside[50]);
    $display("run skip_close: back to back, %0d good and %0d aborted frames, %0d contract breaches",
             model.counter[50][COUNT_GOOD], model.counter[50][COUNT_ABORTED],
             source[50].contract_breaks);
    if (flag_sets == 0 || skips_of(50) == 0)
      fail("no flag was set at a frame close");
    if (skips_of(50) > flag_sets)
      fail("more slots skipped than flags set at closing slots");
    if (source[50].contract_breaks == 0)
      fail("back-to-back 128-byte frames kept the contract");
    if (model.counter[50][COUNT_GOOD] < good_half + 50)
      fail("frames stopped completing");

    quiesce(50);
    aborted_before = model.counter[50][COUNT_ABORTED];
    underruns_before = model.counter[50][COUNT_UNDERRUN];
    good_before = model.counter[50][COUNT_GOOD];
    breaks_before = source[50].contract_breaks;
    offer(50, plan_slots(50) * grid_gbps() * 1.01, OFFER_CONTRACT, 128, 128);
    core_cycles(6400);
    $display("run skip_close: within the contract, %0d good and %0d aborted frames",
             model.counter[50][COUNT_GOOD] - good_before,
             model.counter[50][COUNT_ABORTED] - aborted_before);
    if (model.counter[50][COUNT_ABORTED] != aborted_before ||
        model.counter[50][COUNT_UNDERRUN] != underruns_before)
      fail("128-byte frames at 50G within the contract were aborted");
    if (source[50].contract_breaks != breaks_before)
      fail("the packet buffer broke the contract");
    if (model.counter[50][COUNT_GOOD] < good_before + 100)
      fail("too few frames within the contract");
    drain_all();

    // a 100G channel (every fourth slot) within the contract at B = 55: slot 7 closes
    // on a residue of 56 and sets the flag, slot 8 drains, slot 9 opens a frame of
    // three segments, and the skip at slot 10 falls inside it and sends nothing
    plan_every(51, 4);
    offer_script(51, '{111, 0, 113, 64, 62, 0, 150});
    program_calendar();
    core_cycles(200);
    expect_outcome(51, 5, 0, 0, 0);
    $display("run skip_close: 100G trace, %0d skipped slots, %0d inside a frame", skips_of(51),
             skips_inside[51]);
    if (skips_of(51) != 1 || skips_inside[51] != 1)
      fail("the flag set at slot 7 did not skip slot 10 inside a frame");

    drain_all();
    check_counters('{50, 51});
    check_outcomes(50);
    check_outcomes(51);
    finish_run();
  endtask

  task automatic expect_outcome(int channel, longint good, longint aborted, longint tails,
                                longint breaks);
    if (model.counter[channel][COUNT_GOOD] != good ||
        model.counter[channel][COUNT_ABORTED] != aborted ||
        model.aborted_tails[channel] != tails || source[channel].contract_breaks != breaks)
      fail($sformatf("channel %0d: %0d good, %0d aborted, %0d aborted tails, %0d breaches; the specification's trace gives %0d, %0d, %0d, %0d",
                     channel, model.counter[channel][COUNT_GOOD],
                     model.counter[channel][COUNT_ABORTED], model.aborted_tails[channel],
                     source[channel].contract_breaks, good, aborted, tails, breaks));
  endtask

  task automatic run_overflow();
    start_run();

    // 400G at B = 49, one above the bound (Kirkham-TXMAC specification, Residue
    // bound): the flag set at slot 7 skips slot 16 inside a frame, and the EOP of
    // slot 17 overflows with a fill of 16
    plan_book('{7}, '{model.cal_slots});
    offer_script(7, '{111, 0, 105, 64, 64, 0, 0, 0, 0, 0, 60, 60, 128});
    program_calendar();
    core_cycles(100);
    expect_outcome(7, 6, 1, 1, 1);
    if (flag_sets != 1 || skips_inside[7] != 1 || skips_of(7) != 1)
      fail($sformatf("the trace set %0d flags and skipped %0d slots, %0d inside a frame",
                     flag_sets, skips_of(7), skips_inside[7]));

    // back-to-back 60-byte frames in every slot
    offer(7, 0.0, OFFER_FREE, 60, 60);
    core_cycles(2400);
    drain_all();
    $display("run overflow: 400G back to back, %0d good, %0d aborted, %0d skipped slots, %0d contract breaches",
             model.counter[7][COUNT_GOOD], model.counter[7][COUNT_ABORTED], skipped_slots,
             source[7].contract_breaks);
    if (model.counter[7][COUNT_ABORTED] < 2 || model.counter[7][COUNT_GOOD] < 1000)
      fail("back-to-back 60-byte frames at 400G did not both pass and abort frames");
    if (source[7].contract_breaks == 0)
      fail("back-to-back 60-byte frames at 400G kept the contract");

    // unpaced frames of 60 to 300 bytes, which overflow at every residue and length
    offer(7, 0.0, OFFER_FREE, 60, 300);
    core_cycles(3000);
    drain_all();

    // slots 10 cycles apart at B = 57, one above the bound: the seventh slot overflows
    // from IDLE and its frame is dropped whole
    plan_every(8, 10);
    offer_script(8, '{111, 0, 113, 64, 64});
    program_calendar();
    core_cycles(200);
    expect_outcome(8, 3, 1, 0, 1);
    offer(8, 0.0, OFFER_FREE, 60, 300);
    core_cycles(3000);

    drain_all();
    check_counters('{7, 8});
    check_outcomes(7);
    check_outcomes(8);
    report_abort_cover();
    finish_run();
  endtask

  task automatic run_swap();
    bit [15:0] unmapped [$] = '{16'h0006, 16'h00FF, 16'h0150, 16'h01FF, 16'h0250, 16'h0300,
                                16'h0FFF, 16'h1100, 16'h8000, 16'hFFFF};
    bit [63:0] value;
    int polls;
    real swap_take;
    int probe_slots [$];

    start_run();
    probe_slots = '{0, model.cal_slots - 1};
    for (int bit_value = 1; bit_value < model.cal_slots; bit_value *= 2) begin
      probe_slots.push_back(bit_value);
      if (((model.cal_slots - 1) ^ bit_value) < model.cal_slots)
        probe_slots.push_back((model.cal_slots - 1) ^ bit_value);
    end

    // register map
    expect_register(ADDRESS_SLOTS, model.cal_slots);
    expect_register(ADDRESS_RESERVED, 0);
    write_register(ADDRESS_RESERVED, 32'hFFFFFFFF);
    expect_register(ADDRESS_RESERVED, 0);
    write_register(ADDRESS_SLOTS, 32'h12);
    expect_register(ADDRESS_SLOTS, model.cal_slots);
    expect_register(ADDRESS_STATUS, 0);
    foreach (unmapped[i])
      read_register(unmapped[i], value);
    write_register(16'h0150, 32'h41);
    write_register(16'h1100, 32'h41);
    write_register(ADDRESS_INACTIVE + 5, 32'h45);
    expect_register(ADDRESS_INACTIVE + 5, 32'h45);
    expect_register(ADDRESS_ACTIVE + 5, 0);
    write_register(ADDRESS_ACTIVE + 5, 32'h47);
    expect_register(ADDRESS_ACTIVE + 5, 0);
    write_register(counter_address(3, COUNT_GOOD), 32'h5);
    expect_register(counter_address(3, COUNT_GOOD), 0);

    // both pages, each once active and once inactive, with a pattern in which slots
    // one address bit apart hold different entries; the reads take the first and
    // last slot and each with one address bit inverted
    for (int pass = 0; pass < 2; pass++) begin
      plan_clear();
      for (int s = 0; s < model.cal_slots; s++)
        plan[s] = {1'((s + pass) % 4 != 3), 6'(37 * s + 11 * pass + 1)};
      program_calendar();
      foreach (probe_slots[i]) begin
        read_register(ADDRESS_ACTIVE + 16'(probe_slots[i]), value);
        read_register(ADDRESS_INACTIVE + 16'(probe_slots[i]), value);
      end
    end

    // calendar A
    plan_book('{3, 4, 5}, '{model.cal_slots / 2, model.cal_slots / 4, model.cal_slots / 4});
    program_calendar();
    offer(3, 202.0, OFFER_CONTRACT, 60, 1518);
    offer(4, 101.0, OFFER_CONTRACT, 60, 600);
    offer(5, 101.0, OFFER_CONTRACT, 60, 600);
    core_cycles(2000);
    read_register(ADDRESS_STATUS, value);
    for (int s = 0; s < 4; s++)
      read_register(ADDRESS_ACTIVE + 16'(s), value);

    // channel 5 leaves by the removal rule: traffic ends at a frame boundary and the
    // slots stay until the open bit reads 0
    source[5].stopped = 1;
    polls = 0;
    do begin
      read_register(ADDRESS_OPEN_LOW, value);
      polls++;
    end while (value[5] && polls < 100);
    if (value[5])
      fail("channel 5 stayed open");

    // calendar B replaces channel 5 by 6; slot writes follow the swap request at once
    plan_book('{3, 4, 6}, '{model.cal_slots / 2, model.cal_slots / 4, model.cal_slots / 4});
    for (int s = 0; s < model.cal_slots; s++)
      if (model.page[1 - model.active_page][s] != plan[s])
        write_register(ADDRESS_INACTIVE + 16'(s), 32'(plan[s]));
    write_register(ADDRESS_SWAP, 1);
    swap_take = own_take_time;
    write_register(ADDRESS_INACTIVE + 16'(model.cal_slots - 3), {1'b1, 6'd9});
    swap_take = own_take_time - swap_take;
    write_register(ADDRESS_INACTIVE + 16'(model.cal_slots - 2), {1'b1, 6'd9});
    write_register(ADDRESS_INACTIVE + 16'(model.cal_slots - 1), 0);
    offer(6, 101.0, OFFER_CONTRACT, 60, 600);
    polls = 0;
    while (swap_state != SWAP_NONE && polls < 20) begin
      core_cycles(model.cal_slots);
      polls++;
    end
    source[6].declare(closest_spacing(6));
    read_register(ADDRESS_STATUS, value);
    $display("run swap: slot writes right after a swap request were %s",
             choose(value[1], "refused", "taken by the new inactive page"));
    $display("run swap: the first was taken %0.1f ns after the swap request, and a round is %0.1f ns",
             swap_take, model.cal_slots * period_ns);
    for (int s = model.cal_slots - 4; s < model.cal_slots; s++) begin
      read_register(ADDRESS_INACTIVE + 16'(s), value);
      read_register(ADDRESS_ACTIVE + 16'(s), value);
    end
    core_cycles(2000);
    read_register(ADDRESS_OPEN_LOW, value);
    check_counters('{5});

    // channel 6 removed against the rule, in mid-frame, then booked again: its context
    // is stranded and sent first
    plan_book('{3, 4}, '{model.cal_slots / 2, model.cal_slots / 2});
    quiesce(4);
    offer(4, 202.0, OFFER_CONTRACT, 60, 600);
    for (int s = 0; s < model.cal_slots; s++)
      if (model.page[1 - model.active_page][s] != plan[s])
        write_register(ADDRESS_INACTIVE + 16'(s), 32'(plan[s]));
    source[6].length_min = 9600;
    source[6].length_max = 9600;
    polls = 0;
    while (!(source[6].in_frame && source[6].length == 9600 && source[6].offset < 1024) &&
           polls < 4000) begin
      core_cycles(1);
      polls++;
    end
    write_register(ADDRESS_SWAP, 1);
    polls = 0;
    while (swap_state != SWAP_NONE && polls < 20) begin
      core_cycles(model.cal_slots);
      polls++;
    end
    source[4].declare(closest_spacing(4));
    read_register(ADDRESS_OPEN_LOW, value);
    $display("run swap: channel 6 %s open after its removal",
             choose(value[6], "reads", "does not read"));
    core_cycles(1000);
    read_register(ADDRESS_OPEN_LOW, value);
    plan_book('{3, 4, 6}, '{model.cal_slots / 2, model.cal_slots / 4, model.cal_slots / 4});
    offer(6, 101.0, OFFER_CONTRACT, 60, 600);
    program_calendar();
    core_cycles(1500);

    drain_all();
    check_counters('{3, 4, 5, 6});
    read_register(ADDRESS_STATUS, value);
    finish_run();
  endtask

  // small calendar, so that programming after each core reset stays short
  task automatic core_reset_traffic();
    plan_book('{10, 11, 12}, '{8, 4, 4});
    program_calendar();
    offer(10, 8 * grid_gbps() * 1.01, OFFER_CONTRACT, 60, 1518);
    offer(11, 4 * grid_gbps() * 1.01, OFFER_CONTRACT, 60, 1518);
    offer(12, 4 * grid_gbps() * 1.01, OFFER_CONTRACT, 60, 1518);
  endtask

  task automatic run_core_reset();
    bit answered;
    bit [1:0] status;
    bit [63:0] value;
    real take_to_header;
    real offsets [$];
    int waits;

    start_run();
    core_reset_traffic();
    core_cycles(1500);

    // core reset alone in mid-traffic; the ring keeps forwarding; an access in the
    // first ring cycle after the reset ends
    @(posedge clk);
    #(period_ns * 0.3);
    assert_core_reset();
    inject('{{1'b1, 1'b1, ring_header(RING_READ, 2, 0, 16'h0004)},
             {1'b1, 1'b1, ring_header(RING_WRITE, 1, 0, 16'h0101)}, {1'b1, 1'b0, 32'h5A5A0042}});
    core_cycles(20);
    #(period_ns * 0.3);
    release_core_reset();
    after_core_reset();
    register_access(0, counter_address(10, COUNT_GOOD), 0, 0, 1, answered, status, value);
    if (status != STATUS_NOT_READY)
      fail($sformatf("access right after core reset answered status %0d", status));
    wait_core_ready();
    expect_register(ADDRESS_OPEN_LOW, 0);
    check_counters('{10, 11, 12});
    core_reset_traffic();
    core_cycles(1500);

    // core reset held through a counter read
    fork
      register_access(0, counter_address(10, COUNT_OCTETS), 0, 0, 0, answered, status, value);
    join_none
    wait (own_state == OWN_WAIT);
    ring_cycles(1);
    assert_core_reset();
    waits = 0;
    while (!access_done && waits < 100) begin
      ring_cycles(1);
      waits++;
    end
    wait (!access_pending);
    if (status != STATUS_NOT_READY)
      fail($sformatf("counter read across a core reset answered status %0d", status));
    core_cycles(50);
    #(period_ns * 0.3);
    release_core_reset();
    after_core_reset();
    register_access(0, ADDRESS_SLOTS, 0, 0, 1, answered, status, value);
    if (status != STATUS_NOT_READY)
      fail($sformatf("access right after core reset answered status %0d", status));
    wait_core_ready();
    core_reset_traffic();
    core_cycles(1000);

    // one-cycle core reset as a write completes: answered 1 or done before the reset,
    // and never done again after it
    measure_access(take_to_header);
    $display("run core_reset: a read takes %0.1f ns from its take to its answer", take_to_header);
    offsets = '{take_to_header - 55.0, take_to_header - 45.0, take_to_header - 35.0,
                take_to_header - 25.0};
    foreach (offsets[i]) begin
      fork
        register_access(1, i % 2 == 0 ? ADDRESS_INACTIVE + 7 : ADDRESS_SWAP,
                        i % 2 == 0 ? 32'h4A : 32'h1, 0, 0, answered, status, value);
      join_none
      wait (own_state == OWN_WAIT);
      #(offsets[i] > 0.0 ? offsets[i] : 0.0);
      pulse_core_reset(1);
      wait (!access_pending);
      $display("run core_reset: one-cycle reset %0.1f ns after the take, answer status %0d",
               offsets[i], status);
      wait_core_ready();
      expect_register(ADDRESS_INACTIVE + 7, 0);
      expect_register(ADDRESS_STATUS, 0);
      core_cycles(2 * model.cal_slots);
      expect_register(ADDRESS_STATUS, 0);
    end

    // one-cycle core reset in mid-frame: every context and counter is cleared
    core_reset_traffic();
    core_cycles(1000);
    waits = 0;
    while (model.state[10] != STATE_FRAME && waits < 2000) begin
      core_cycles(1);
      waits++;
    end
    pulse_core_reset(1);
    wait_core_ready();
    expect_register(ADDRESS_OPEN_LOW, 0);
    expect_register(ADDRESS_OPEN_HIGH, 0);
    for (int c = 0; c < CHANNELS; c++)
      check_counters('{c});
    core_reset_traffic();
    core_cycles(2000);
    drain_all();
    check_counters('{10, 11, 12});
    finish_run();
  endtask

  task automatic run_reset_sweep();
    bit answered;
    bit [1:0] status;
    bit [63:0] value;
    real take_to_header;
    real offset;
    bit [15:0] address;
    int good_answers;
    int refused_answers;

    start_run();
    measure_access(take_to_header);
    good_answers = 0;
    refused_answers = 0;
    offset = 0.0;
    for (int step = 0; offset <= take_to_header + 10.0; step++) begin
      plan_clear();
      plan[0] = {1'b1, 6'd1};
      plan[40] = {1'b1, 6'd2};
      program_calendar();
      offer(1, 0.0, OFFER_FREE, 60, 100);
      offer(2, 0.0, OFFER_FREE, 60, 100);
      core_cycles(400);

      address = step % 2 == 0 ? counter_address(1, COUNT_GOOD) : ADDRESS_ACTIVE;
      fork
        register_access(0, address, 0, 0, 0, answered, status, value);
      join_none
      wait (own_state == OWN_WAIT);
      #(offset);
      pulse_core_reset(1);
      wait (!access_pending);
      if (status == STATUS_GOOD)
        good_answers++;
      else
        refused_answers++;
      wait_core_ready();
      offset += 3.7;
    end
    $display("run reset_sweep: %0d reads answered good, %0d answered not ready", good_answers,
             refused_answers);
    if (good_answers == 0 || refused_answers == 0)
      fail("the sweep did not cross the acknowledge");
    finish_run();
  endtask

  task automatic run_ring();
    bit answered;
    bit [1:0] status;
    bit [63:0] value;

    start_run();
    plan_book('{30, 31}, '{model.cal_slots / 2, model.cal_slots / 2});
    program_calendar();
    offer(30, 202.0, OFFER_CONTRACT, 60, 1518);
    offer(31, 202.0, OFFER_CONTRACT, 60, 300);
    core_cycles(500);

    // packets for other nodes pass with the hop count of a request decremented
    inject('{{1'b1, 1'b1, ring_header(RING_READ, 1, 0, 16'h0004)}});
    inject('{{1'b1, 1'b1, ring_header(RING_WRITE, 5, 0, 16'h0123)}, {1'b1, 1'b0, 32'hDEADBEEF}});
    inject('{{1'b1, 1'b1, ring_header(RING_RESPONSE, 9, 1, 16'h1234)}, {1'b1, 1'b0, 32'h01234567},
             {1'b1, 1'b0, 32'h89ABCDEF}});
    inject('{{1'b1, 1'b1, {RING_RESERVED, 6'd3, 24'hABCDEF}},
             {1'b1, 1'b1, ring_header(RING_READ, 9, 0, 16'h0005)}});
    // the length of a reserved packet is not specified, so one is always followed here
    // by a new first beat
    inject('{{1'b1, 1'b1, {RING_RESERVED, 6'd0, 24'h000001}},
             {1'b1, 1'b1, ring_header(RING_READ, 2, 0, 16'h0002)},
             {1'b1, 1'b1, ring_header(RING_WRITE, 1, 0, 16'h0003)}, {1'b1, 1'b0, 32'h00000007},
             {1'b1, 1'b1, ring_header(RING_RESPONSE, 0, 0, 16'h0000)}, {1'b1, 1'b0, 32'h50},
             {1'b1, 1'b0, 32'h0}});

    // stray and broken packets
    inject('{{1'b1, 1'b0, 32'h12345678}});
    inject('{{1'b1, 1'b1, ring_header(RING_WRITE, 3, 0, 16'h0101)},
             {1'b1, 1'b1, ring_header(RING_READ, 2, 0, 16'h0004)}, {1'b1, 1'b0, 32'h0BAD0BAD}});
    inject('{{1'b1, 1'b1, ring_header(RING_RESPONSE, 4, 0, 16'h0001)}, {1'b1, 1'b0, 32'h1},
             {1'b1, 1'b0, 32'h2}, {1'b1, 1'b0, 32'h3}});
    inject('{{1'b1, 1'b1, ring_header(RING_WRITE, 0, 0, 16'h0110)},
             {1'b1, 1'b1, ring_header(RING_READ, 4, 0, 16'h0000)}, {1'b1, 1'b0, 32'h77}});
    ring_cycles(RING_TIMEOUT / 4);
    expect_register(ADDRESS_INACTIVE + 16, 0);
    expect_register(ADDRESS_SLOTS, model.cal_slots);

    // a request for the node while its own access is in flight gets no response
    fork
      register_access(0, ADDRESS_SLOTS, 0, 0, 0, answered, status, value);
    join_none
    wait (own_state == OWN_WAIT);
    #1;
    tx_queue.push_back({1'b1, 1'b1, ring_header(RING_READ, 0, 0, ADDRESS_OPEN_LOW)});
    wait (!access_pending);
    ring_cycles(RESPONSE_BOUND);

    // one-beat packets every cycle across the node's response: those that arrive while
    // it sends are lost, the rest pass, and the response stays whole
    lost_beats = 0;
    fork
      register_access(0, ADDRESS_SLOTS, 0, 0, 0, answered, status, value);
    join_none
    wait (own_state == OWN_WAIT);
    #1;
    for (int i = 0; i < 24; i++)
      tx_queue.push_back({1'b1, 1'b1, i % 2 == 1 ? {RING_RESERVED, 6'(i), 24'(i)} :
                                                  ring_header(RING_READ, 6'(i + 1), 0, 16'(i))});
    wait (!access_pending);
    wait (tx_queue.size() == 0);
    ring_cycles(3);
    $display("run ring: %0d of 24 beats lost across the node's response", lost_beats);
    if (lost_beats < 2 || lost_beats > 4)
      fail($sformatf("%0d beats lost across a three-beat response", lost_beats));

    // ring reset after the first beat of a three-beat packet: the rest arrives during
    // the reset and must not leave as a fragment
    ring_quiet();
    @(posedge ring_clk);
    ring_rst_n <= 0;
    #1;
    tx_queue.push_back({1'b1, 1'b1, ring_header(RING_RESPONSE, 4, 0, 16'h0042)});
    tx_queue.push_back({1'b1, 1'b0, 32'hAAAA5555});
    tx_queue.push_back({1'b1, 1'b0, 32'h5555AAAA});
    tx_queue.push_back({1'b1, 1'b0, 32'h0F0F0F0F});
    repeat (3) @(posedge ring_clk);
    ring_rst_n <= 1;
    after_ring_reset();
    register_access(0, ADDRESS_SLOTS, 0, 0, 1, answered, status, value);

    // the rest of a packet cut by a reset is dropped after it, and the next packet passes
    ring_quiet();
    @(posedge ring_clk);
    ring_rst_n <= 0;
    #1;
    tx_queue.push_back({1'b1, 1'b1, ring_header(RING_WRITE, 7, 0, 16'h0042)});
    repeat (3) @(posedge ring_clk);
    ring_rst_n <= 1;
    after_ring_reset();
    inject('{{1'b1, 1'b0, 32'h33333333}, {1'b1, 1'b0, 32'h44444444},
             {1'b1, 1'b1, ring_header(RING_READ, 6, 0, 16'h0001)}});

    // ring reset with an own write in flight: the write takes effect and its answer is
    // lost; the next access is answered, after the handshake has returned to idle
    fork
      register_access(1, ADDRESS_INACTIVE + 16, 32'h5E, 1, 0, answered, status, value);
    join_none
    wait (own_state == OWN_WAIT);
    pulse_ring_reset(2);
    wait (!access_pending);
    if (answered)
      fail("a response crossed a ring reset");
    after_ring_reset();
    register_access(0, ADDRESS_INACTIVE + 16, 0, 0, 1, answered, status, value);
    if (!answered || status != STATUS_GOOD)
      fail($sformatf("read after a reset that cut a write answered %0b with status %0d", answered,
                     status));

    // reads cut by one-cycle ring resets, each followed by a write in the first cycle after
    ring_reset_access();

    // long ring reset while the core carries traffic
    pulse_ring_reset(60);
    after_ring_reset();
    register_access(0, ADDRESS_OPEN_LOW, 0, 0, 1, answered, status, value);
    core_cycles(1000);

    drain_all();
    check_counters('{30, 31});
    finish_run();
  endtask

  task automatic run_errors();
    int channels [$] = '{40, 41, 42, 43, 44};
    random_source random;
    bit reading;
    bit [63:0] value;

    start_run();
    random = new(seed_of("errors/reads"));
    plan_book(channels, '{model.cal_slots / 4, model.cal_slots / 4, model.cal_slots / 4,
                          model.cal_slots / 8, model.cal_slots / 8});
    program_calendar();
    // the contract alone paces the channels with faults, so frames follow each other
    // closely and faults meet every residue
    offer(40, 0.0, OFFER_CONTRACT, 60, 500);
    source[40].fault_per_mille[FAULT_UNDERRUN] = 30;
    offer(41, 0.0, OFFER_CONTRACT, 60, 500);
    source[41].fault_per_mille[FAULT_ERROR] = 20;
    offer(42, 0.0, OFFER_CONTRACT, 60, 500);
    source[42].fault_per_mille[FAULT_TAG] = 20;
    offer(43, 0.0, OFFER_CONTRACT, 60, 500);
    source[43].fault_per_mille[FAULT_STRAY_SOP] = 30;
    source[43].fault_per_mille[FAULT_HEADLESS] = 50;
    // unpaced traffic with underruns and bad segments, which also aborts frames on a
    // residue of 56, a value that faults within the contract never meet
    offer(44, 0.0, OFFER_FREE, 60, 300);
    source[44].fault_per_mille[FAULT_UNDERRUN] = 20;
    source[44].fault_per_mille[FAULT_ERROR] = 20;
    for (int c = 40; c < 44; c++)
      source[c].brim_per_mille = 300;
    core_cycles(500);

    reading = 1;
    fork
      while (reading)
        read_counters_while_busy(channels, 1, random);
    join_none
    core_cycles(12000);
    reading = 0;
    ring_quiet();

    // sticky tag status, then cleared by writing 1
    source[42].fault_per_mille[FAULT_TAG] = 0;
    core_cycles(200);
    read_register(ADDRESS_STATUS, value);
    if (!value[2])
      fail("tag mismatch status bit not set");
    write_register(ADDRESS_STATUS, 32'h4);
    read_register(ADDRESS_STATUS, value);
    if (value[2])
      fail("tag mismatch status bit not cleared");

    drain_all();
    check_counters(channels);
    $display("run errors: underruns %0d, error flags %0d, wrong tags %0d, stray SOPs %0d, headless %0d",
             source[40].fault_count[FAULT_UNDERRUN], source[41].fault_count[FAULT_ERROR],
             source[42].fault_count[FAULT_TAG], source[43].fault_count[FAULT_STRAY_SOP],
             source[43].fault_count[FAULT_HEADLESS]);
    $display("run errors: model counts underrun %0d, aborted %0d %0d %0d %0d",
             model.counter[40][COUNT_UNDERRUN], model.counter[41][COUNT_ABORTED],
             model.counter[42][COUNT_ABORTED], model.counter[43][COUNT_ABORTED],
             model.counter[44][COUNT_ABORTED]);
    if (model.counter[40][COUNT_UNDERRUN] == 0 || model.counter[41][COUNT_ABORTED] == 0 ||
        model.counter[42][COUNT_ABORTED] == 0 || model.counter[43][COUNT_ABORTED] == 0 ||
        model.counter[44][COUNT_ABORTED] == 0)
      fail("some fault never reached the counters");
    for (int c = 40; c < 44; c++)
      if (source[c].contract_breaks != 0)
        fail($sformatf("channel %0d broke the pacing contract", c));
    report_abort_cover();
    for (int r = 1; r < 8; r++)
      if (model.abort_cover[r].sum() == 0)
        fail($sformatf("no frame was aborted on a residue of %0d", 8 * r));
    finish_run();
  endtask

  // a read cut by a one-cycle ring reset, then a write in the first cycle after it
  //
  // The write's beats are queued before the cut read has ended, so the controller is
  // armed for the write only once that read has ended.
  task automatic ring_reset_access();
    bit answered;
    bit [1:0] status;
    bit [63:0] value;
    bit cut_answered;
    bit [1:0] cut_status;
    bit [63:0] cut_value;
    bit [15:0] address;
    bit [6:0] entry;
    int tries;
    int answers;

    tries = 0;
    answers = 0;
    for (int position = 0; position < 3; position++) begin
      for (int phase = 0; phase < 6; phase++) begin
        address = ADDRESS_INACTIVE + 16'(tries % model.cal_slots);
        entry = {1'b1, 6'(tries + 1)};
        ring_cycles(phase);
        fork
          register_access(0, ADDRESS_SLOTS, 0, 1, 0, cut_answered, cut_status, cut_value);
        join_none
        wait (own_state == OWN_WAIT);
        // ring_rst_n moves 1 ns after an edge, so that the pulse cannot race the edge
        // that samples it
        repeat (position) @(posedge ring_clk);
        #1;
        ring_rst_n = 0;
        @(posedge ring_clk);
        #1;
        ring_rst_n = 1;
        after_ring_reset();
        tx_queue.push_back({1'b1, 1'b1, ring_header(RING_WRITE, 0, 0, address)});
        tx_queue.push_back({1'b1, 1'b0, 32'(entry)});
        wait (!access_pending);
        if (cut_answered)
          fail("a response crossed a ring reset");
        arm_access(1, address, 0);
        await_answer(answered, status, value);
        if (answered && status == STATUS_GOOD)
          answers++;
        else
          fail($sformatf("write of %04h in the first ring cycle after a ring reset first sampled at take + %0d answered %0b with status %0d",
                         address, position + 1, answered, status));
        expect_register(address, 64'(entry));
        tries++;
      end
    end
    $display("run %s: %0d of %0d writes in the first cycle after a ring reset answered good",
             test_name, answers, tries);
  endtask

  task automatic run_ring_reset_access();
    start_run();
    ring_reset_access();
    finish_run();
  endtask

  // channels left in DROP with an empty residue: 13 after a segment without SOP, 22
  // after a bad SOP segment, 45 after an underrun, 59 after a bad segment in a frame
  task automatic run_open_after_abort();
    int channels [$] = '{13, 22, 45, 59};
    bit [63:0] low;
    bit [63:0] high;
    bit [63:0] open;

    start_run();
    plan_clear();
    for (int s = 0; s < model.cal_slots; s++)
      plan[s] = {1'b1, 6'(channels[s % 4])};
    foreach (channels[i])
      offer_script(channels[i], '{200});
    source[13].fault_per_mille[FAULT_HEADLESS] = 1000;
    source[22].fault_per_mille[FAULT_ERROR] = 1000;
    for (int i = 0; i < 3; i++)
      source[channels[i]].fault_per_mille[FAULT_UNDERRUN] = 1000;

    // channel 59: the second segment is bad, and the third never comes
    fork
      begin
        while (source[59].offset == 0)
          @(posedge clk);
        source[59].fault_per_mille[FAULT_ERROR] = 1000;
        while (source[59].offset == 64)
          @(posedge clk);
        source[59].fault_per_mille[FAULT_ERROR] = 0;
        source[59].fault_per_mille[FAULT_UNDERRUN] = 1000;
      end
    join_none
    program_calendar();

    core_cycles(2000);
    foreach (channels[i])
      if (model.state[channels[i]] != STATE_DROP || model.residue_count[channels[i]] != 0)
        fail($sformatf("channel %0d is in state %0d with residue %0d, not in DROP and empty",
                       channels[i], model.state[channels[i]], model.residue_count[channels[i]]));
    read_register(ADDRESS_OPEN_LOW, low);
    read_register(ADDRESS_OPEN_HIGH, high);
    open = {high[31:0], low[31:0]};
    foreach (channels[i])
      if (open[channels[i]])
        fail($sformatf("channel %0d reads open in DROP with an empty residue", channels[i]));
    if (model.counter[13][COUNT_ABORTED] != 1 || model.counter[22][COUNT_ABORTED] != 1 ||
        model.counter[45][COUNT_UNDERRUN] != 1 || model.counter[59][COUNT_ABORTED] != 1)
      fail("the faults did not abort one frame on each channel");

    // rest of each frame
    foreach (channels[i])
      for (int k = 0; k < FAULT_KINDS; k++)
        source[channels[i]].fault_per_mille[k] = 0;
    drain_all();
    expect_register(ADDRESS_OPEN_LOW, 0);
    expect_register(ADDRESS_OPEN_HIGH, 0);
    check_counters(channels);
    foreach (channels[i])
      check_outcomes(channels[i]);
    finish_run();
  endtask

  // segments of one byte without SOP and with the error bit, 17 line bytes a slot
  function automatic void offer_aborts(int channel);
    offer(channel, 0.0, OFFER_CONTRACT, 1, 1);
    source[channel].fault_per_mille[FAULT_HEADLESS] = 1000;
    source[channel].fault_per_mille[FAULT_ERROR] = 1000;
  endfunction

  task automatic read_every_counter(int channel);
    bit [63:0] value;
    for (int k = 0; k < 4; k++)
      read_register(counter_address(channel, k), value);
  endtask

  // every cycle updates the aborted-frame store, so a read of the busy channel waits
  // 15 cycles after the core receives it, which is no earlier than the node's take. Its
  // value leaves out the two slots after the last it counts and displaces at most one
  // of them, so it was read before the other showed, 9 cycles after its slot.
  task automatic read_behind_updates(int channel, output longint latest);
    bit [63:0] value;
    longint counted;
    read_register(counter_address(channel, COUNT_ABORTED), value);
    latest = READ_WAIT_CYCLES;
    counted = -1;
    foreach (acc_values[i])
      if (acc_values[i] == value)
        counted = acc_first_cycle[i];
    if (counted < 0)
      return;
    latest = counted + 1 + COUNTER_SHOW_CYCLES - own_take_cycle;
    if (latest < READ_WAIT_CYCLES)
      fail($sformatf("read of %04h gives %0d, which counts slots up to cycle %0d, so it was read by %0d cycles after its take, not after %0d cycles of updates",
                     counter_address(channel, COUNT_ABORTED), value, counted, latest,
                     READ_WAIT_CYCLES));
  endtask

  // an aborted frame in every slot, so the aborted-frame store is updated in every
  // cycle, first for channel 20 alone and then for five channels in turn
  task automatic run_counter_read_busy();
    int rotation [$] = '{24, 25, 26, 27, 28};
    bit [63:0] value;
    longint latest;
    longint latest_low;
    longint latest_high;

    start_run();

    // channel 20 in every slot
    plan_book('{20}, '{model.cal_slots});
    program_calendar();
    offer_aborts(20);
    core_cycles(500);
    read_register(counter_address(21, COUNT_ABORTED), value);
    read_register(ADDRESS_SLOTS, value);
    for (int i = 0; i < 4; i++)
      read_register(counter_address(20, COUNT_ABORTED), value);
    read_every_counter(20);
    read_every_counter(21);

    // reads of the busy count at eight ring phases
    latest_low = 0;
    latest_high = 0;
    for (int i = 0; i < 8; i++) begin
      ring_cycles(i);
      read_behind_updates(20, latest);
      if (i == 0 || latest < latest_low)
        latest_low = latest;
      if (i == 0 || latest > latest_high)
        latest_high = latest;
    end
    $display("run counter_read_busy: busy reads read by %0d to %0d cycles after their takes, %0d needed",
             latest_low, latest_high, READ_WAIT_CYCLES);
    drain_all();
    $display("run counter_read_busy: channel 20 aborted %0d frames",
             model.counter[20][COUNT_ABORTED]);
    check_counters('{20, 21});
    check_outcomes(20);

    // five channels in turn
    plan_book(rotation, '{2 * model.cal_slots / 5, model.cal_slots / 5, model.cal_slots / 5,
                          model.cal_slots / 10, model.cal_slots / 10});
    program_calendar();
    foreach (rotation[i])
      offer_aborts(rotation[i]);
    core_cycles(500);
    read_register(counter_address(29, COUNT_ABORTED), value);
    for (int pass = 0; pass < 2; pass++)
      foreach (rotation[i])
        read_register(counter_address(rotation[i], COUNT_ABORTED), value);
    read_every_counter(24);
    read_every_counter(29);
    read_register(ADDRESS_SLOTS, value);
    drain_all();
    check_counters('{20, 21, 24, 25, 26, 27, 28, 29});
    foreach (rotation[i])
      check_outcomes(rotation[i]);
    foreach (active_channels[i])
      if (source[active_channels[i]].contract_breaks != 0)
        fail($sformatf("channel %0d broke the pacing contract", active_channels[i]));
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #1.3;
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_ns);
        $display("watchdog: run %s still going at %0.0f ns", test_name, $realtime);
        $display("BENCH FAIL (watchdog)");
        $finish(0);
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "min_frames": run_min_frames();
      "spacing": run_spacing();
      "skip_close": run_skip_close();
      "overflow": run_overflow();
      "swap": run_swap();
      "core_reset": run_core_reset();
      "reset_sweep": run_reset_sweep();
      "ring": run_ring();
      "errors": run_errors();
      "ring_reset_access": run_ring_reset_access();
      "open_after_abort": run_open_after_abort();
      "counter_read_busy": run_counter_read_busy();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL (unknown test)");
        $finish(0);
      end
    endcase
  end

endmodule
