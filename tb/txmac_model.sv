`timescale 1ns/1fs

package txmac_model_pkg;

  // CAL_SLOTS is read from register 0x0000; the build may set it from 40 to 160
  localparam int CAL_SLOTS_MAX = 256;
  localparam int CAL_SLOTS_LOW = 40;
  localparam int CAL_SLOTS_HIGH = 160;
  localparam int CHANNELS = 64;
  localparam int FETCH_SKIP_BYTES = 56;
  localparam int SKIP_DELAY = 9;
  localparam int WORD_DELAY = 12;
  localparam int RESPONSE_DELAY = 4;
  localparam int INIT_SWEEP_CYCLES = 64;
  localparam int LINE_MAX = 127;

  localparam int STATE_IDLE = 0;
  localparam int STATE_FRAME = 1;
  localparam int STATE_DROP = 2;

  localparam bit [7:0] CHAR_START = 8'hFB;
  localparam bit [7:0] CHAR_TERMINATE = 8'hFD;
  localparam bit [7:0] CHAR_IDLE = 8'h07;
  localparam bit [7:0] CHAR_ERROR = 8'hFE;
  localparam bit [7:0] PREAMBLE = 8'h55;
  localparam bit [7:0] SFD = 8'hD5;

  localparam int COUNT_GOOD = 0;
  localparam int COUNT_OCTETS = 1;
  localparam int COUNT_ABORTED = 2;
  localparam int COUNT_UNDERRUN = 3;

  localparam bit [1:0] RING_READ = 2'd0;
  localparam bit [1:0] RING_WRITE = 2'd1;
  localparam bit [1:0] RING_RESPONSE = 2'd2;
  localparam bit [1:0] RING_RESERVED = 2'd3;

  localparam bit [1:0] STATUS_GOOD = 2'd0;
  localparam bit [1:0] STATUS_NOT_READY = 2'd1;
  localparam bit [1:0] STATUS_NO_ADDRESS = 2'd2;

  localparam bit [15:0] ADDRESS_SLOTS = 16'h0000;
  localparam bit [15:0] ADDRESS_SWAP = 16'h0001;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0002;
  localparam bit [15:0] ADDRESS_RESERVED = 16'h0003;
  localparam bit [15:0] ADDRESS_OPEN_LOW = 16'h0004;
  localparam bit [15:0] ADDRESS_OPEN_HIGH = 16'h0005;
  localparam bit [15:0] ADDRESS_INACTIVE = 16'h0100;
  localparam bit [15:0] ADDRESS_ACTIVE = 16'h0200;
  localparam bit [15:0] ADDRESS_COUNTERS = 16'h1000;

  typedef struct packed {
    logic valid;
    logic [5:0] channel;
    logic sop;
    logic eop;
    logic [6:0] bytes;
    logic error;
    logic [511:0] data;
  } segment_t;

  function automatic bit [31:0] ring_header(bit [1:0] kind, bit [5:0] hop, bit [1:0] status,
                                            bit [15:0] address);
    return {kind, hop, 6'd0, status, address};
  endfunction

  function automatic bit [15:0] counter_address(int channel, int kind);
    return ADDRESS_COUNTERS + 16'(4 * channel + kind);
  endfunction

  // burst B of the pacing contract for the closest two slots of a channel; at 56 a
  // channel that sees faults is guaranteed only up to 48
  function automatic int contract_burst(int spacing, bit faults);
    if (FETCH_SKIP_BYTES == 48)
      return spacing <= 2 ? 40 : spacing <= 4 ? 47 : spacing <= 8 ? 48 : 56;
    if (faults)
      return 48;
    return spacing <= 2 ? 48 : spacing <= 4 ? 55 : 56;
  endfunction

  // deficit idle rule: q is the index just after /T/
  function automatic void gap_rule(int q, int deficit, output int idles, output int deficit_next);
    int misalignment;
    misalignment = (q + 11) % 8;
    if (misalignment == 0) begin
      idles = 11;
      deficit_next = deficit;
    end else if (deficit + misalignment <= 7) begin
      idles = 11 - misalignment;
      deficit_next = deficit + misalignment;
    end else begin
      idles = 19 - misalignment;
      deficit_next = deficit - (8 - misalignment);
    end
  endfunction

  function automatic bit [31:0] crc32_update(bit [31:0] crc, bit [7:0] value);
    bit [31:0] next;
    next = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  class txmac_model;

    bit [31:0] crc_table [256];

    // calendar
    int cal_slots;
    bit [6:0] page [2][CAL_SLOTS_MAX];
    int active_page;
    int slot_index;
    bit skip_flag [CHANNELS];
    longint skip_set_cycle [$];
    int skip_set_channel [$];

    // channel context
    int state [CHANNELS];
    bit [7:0] residue [CHANNELS][64];
    bit residue_ctrl [CHANNELS][64];
    int residue_count [CHANNELS];
    int deficit [CHANNELS];
    bit [31:0] crc [CHANNELS];
    int frame_length [CHANNELS];

    // statistics and status
    longint unsigned counter [CHANNELS][4];
    longint aborted_tails [CHANNELS];
    longint dropped_frames [CHANNELS];
    longint abort_cover [8][8];
    bit tag_mismatch;
    bit slot_refused;

    // outcome of the last slot
    bit word_valid;
    bit [511:0] word_data;
    bit [63:0] word_ctrl;
    bit tail_added;
    bit tail_aborted;
    int tail_index;
    bit flag_set;
    bit drained;

    // byte string P of the slot being processed
    bit [7:0] line [192];
    bit line_ctrl [192];
    int line_count;

    function new();
      bit [31:0] value;
      for (int i = 0; i < 256; i++) begin
        value = i;
        for (int k = 0; k < 8; k++)
          value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
        crc_table[i] = value;
      end
      cal_slots = 0;
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < 2; p++)
        for (int s = 0; s < CAL_SLOTS_MAX; s++)
          page[p][s] = 0;
      active_page = 0;
      slot_index = 0;
      skip_set_cycle.delete();
      skip_set_channel.delete();
      for (int c = 0; c < CHANNELS; c++) begin
        skip_flag[c] = 0;
        state[c] = STATE_IDLE;
        residue_count[c] = 0;
        deficit[c] = 0;
        crc[c] = 0;
        frame_length[c] = 0;
        for (int i = 0; i < 64; i++) begin
          residue[c][i] = 0;
          residue_ctrl[c][i] = 0;
        end
        for (int k = 0; k < 4; k++)
          counter[c][k] = 0;
        aborted_tails[c] = 0;
        dropped_frames[c] = 0;
      end
      for (int r = 0; r < 8; r++)
        for (int d = 0; d < 8; d++)
          abort_cover[r][d] = 0;
      tag_mismatch = 0;
      slot_refused = 0;
      word_valid = 0;
      word_data = 0;
      word_ctrl = 0;
    endfunction

    function bit [31:0] crc_next(bit [31:0] value, bit [7:0] data);
      return crc_table[value[7:0] ^ data] ^ (value >> 8);
    endfunction

    function bit [31:0] crc_of_bytes(bit [7:0] bytes [$]);
      bit [31:0] value;
      value = 32'hFFFFFFFF;
      foreach (bytes[i])
        value = crc_next(value, bytes[i]);
      return ~value;
    endfunction

    // calendar

    function void lookup(int page_index, int slot, output bit valid, output int channel,
                         output bit fetch);
      bit [6:0] entry;
      entry = page[page_index][slot];
      valid = entry[6];
      channel = entry[5:0];
      fetch = valid && !skip_flag[channel];
    endfunction

    // a set becomes visible SKIP_DELAY cycles after its slot, after the clear of the slot before
    function void apply_skip_sets(longint cycle);
      while (skip_set_cycle.size() > 0 && skip_set_cycle[0] <= cycle) begin
        skip_flag[skip_set_channel[0]] = 1;
        void'(skip_set_cycle.pop_front());
        void'(skip_set_channel.pop_front());
      end
    endfunction

    function void schedule_skip_set(longint cycle, int channel);
      skip_set_cycle.push_back(cycle + SKIP_DELAY);
      skip_set_channel.push_back(channel);
    endfunction

    function void advance_slot();
      slot_index = (slot_index + 1) % cal_slots;
    endfunction

    function bit channel_open(int channel);
      return state[channel] == STATE_FRAME || residue_count[channel] != 0;
    endfunction

    function bit [63:0] open_bits();
      bit [63:0] bits;
      for (int c = 0; c < CHANNELS; c++)
        bits[c] = channel_open(c);
      return bits;
    endfunction

    function bit address_mapped(bit [15:0] address);
      if (address <= ADDRESS_OPEN_HIGH)
        return 1;
      if (address >= ADDRESS_INACTIVE && address < ADDRESS_INACTIVE + cal_slots)
        return 1;
      if (address >= ADDRESS_ACTIVE && address < ADDRESS_ACTIVE + cal_slots)
        return 1;
      if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 4 * CHANNELS)
        return 1;
      return 0;
    endfunction

    function bit [63:0] read_value(bit [15:0] address, int active, bit pending);
      int index;
      bit [63:0] open;
      if (address == ADDRESS_SLOTS)
        return 64'(cal_slots);
      if (address == ADDRESS_STATUS)
        return {60'd0, 1'(active), tag_mismatch, slot_refused, pending};
      if (address == ADDRESS_OPEN_LOW || address == ADDRESS_OPEN_HIGH) begin
        open = open_bits();
        return address == ADDRESS_OPEN_LOW ? {32'd0, open[31:0]} : {32'd0, open[63:32]};
      end
      if (address >= ADDRESS_INACTIVE && address < ADDRESS_INACTIVE + cal_slots) begin
        index = address - ADDRESS_INACTIVE;
        return 64'(page[1 - active][index]);
      end
      if (address >= ADDRESS_ACTIVE && address < ADDRESS_ACTIVE + cal_slots) begin
        index = address - ADDRESS_ACTIVE;
        return 64'(page[active][index]);
      end
      if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 4 * CHANNELS) begin
        index = address - ADDRESS_COUNTERS;
        return counter[index / 4][index % 4];
      end
      return 0;
    endfunction

    // framing

    function void push(bit [7:0] value, bit ctrl);
      line[line_count] = value;
      line_ctrl[line_count] = ctrl;
      line_count++;
    endfunction

    function int length_after_tail(int q_before, int channel);
      int idles;
      int deficit_next;
      gap_rule(q_before + 5, deficit[channel], idles, deficit_next);
      return q_before + 5 + idles;
    endfunction

    function void push_preamble();
      push(CHAR_START, 1);
      for (int i = 0; i < 6; i++)
        push(PREAMBLE, 0);
      push(SFD, 0);
    endfunction

    function void push_data(int channel, segment_t segment);
      bit [7:0] value;
      for (int i = 0; i < segment.bytes; i++) begin
        value = segment.data[8*i +: 8];
        push(value, 0);
        crc[channel] = crc_next(crc[channel], value);
      end
      frame_length[channel] += segment.bytes;
    endfunction

    function void push_tail(int channel, bit aborted);
      bit [31:0] fcs;
      int idles;
      int deficit_next;
      fcs = ~crc[channel];
      tail_aborted = aborted;
      tail_index = line_count;
      if (aborted)
        abort_cover[(line_count / 8) % 8][deficit[channel]]++;
      for (int k = 0; k < 4; k++) begin
        if (aborted)
          push(CHAR_ERROR, 1);
        else
          push(fcs[8*k +: 8], 0);
      end
      if (aborted)
        aborted_tails[channel]++;
      push(CHAR_TERMINATE, 1);
      gap_rule(line_count, deficit[channel], idles, deficit_next);
      deficit[channel] = deficit_next;
      for (int i = 0; i < idles; i++)
        push(CHAR_IDLE, 1);
      tail_added = 1;
    endfunction

    function void count(int channel, int kind);
      counter[channel][kind]++;
      if (kind == COUNT_GOOD)
        counter[channel][COUNT_OCTETS] += longint'(frame_length[channel] + 4);
    endfunction

    function void drain(int channel);
      int count_before;
      count_before = residue_count[channel];
      if (count_before == 0)
        return;
      for (int i = 0; i < 64; i++) begin
        if (i < count_before) begin
          word_data[8*i +: 8] = residue[channel][i];
          word_ctrl[i] = residue_ctrl[channel][i];
        end else begin
          word_data[8*i +: 8] = CHAR_IDLE;
          word_ctrl[i] = 1;
        end
      end
      word_valid = 1;
      drained = 1;
      residue_count[channel] = 0;
      deficit[channel] = 0;
    endfunction

    // One slot of one channel. fetched is low for a skipped slot; segment.valid low is an
    // empty response. The outcome is left in word_*, tail_*, flag_set and drained.
    function void process_slot(int channel, bit fetched, segment_t segment);
      bit present;
      bit good;
      int kept;
      int total;

      word_valid = 0;
      word_data = 0;
      word_ctrl = 0;
      tail_added = 0;
      tail_aborted = 0;
      tail_index = 0;
      flag_set = 0;
      drained = 0;

      line_count = 0;
      for (int i = 0; i < residue_count[channel]; i++)
        push(residue[channel][i], residue_ctrl[channel][i]);
      kept = line_count;

      present = fetched && segment.valid;
      good = present && !segment.error && segment.channel == 6'(channel);
      if (present && segment.channel != 6'(channel))
        tag_mismatch = 1;

      if (state[channel] == STATE_IDLE || state[channel] == STATE_DROP) begin
        if (!present) begin
          drain(channel);
          return;
        end
        if (good && segment.sop) begin
          total = kept + 8 + segment.bytes;
          if (segment.eop)
            total = length_after_tail(total, channel);
          if (total <= LINE_MAX) begin
            push_preamble();
            crc[channel] = 32'hFFFFFFFF;
            frame_length[channel] = 0;
            push_data(channel, segment);
            if (segment.eop) begin
              push_tail(channel, 0);
              count(channel, COUNT_GOOD);
              state[channel] = STATE_IDLE;
            end else begin
              state[channel] = STATE_FRAME;
            end
          end else begin
            count(channel, COUNT_ABORTED);
            dropped_frames[channel]++;
            state[channel] = segment.eop ? STATE_IDLE : STATE_DROP;
          end
        end else begin
          if (state[channel] == STATE_IDLE) begin
            count(channel, COUNT_ABORTED);
            dropped_frames[channel]++;
          end
          state[channel] = segment.eop ? STATE_IDLE : STATE_DROP;
        end
      end else begin
        if (!fetched)
          return;
        if (!present) begin
          push_tail(channel, 1);
          count(channel, COUNT_UNDERRUN);
          state[channel] = STATE_DROP;
        end else if (good && !segment.sop) begin
          total = kept + segment.bytes;
          if (segment.eop)
            total = length_after_tail(total, channel);
          if (total <= LINE_MAX) begin
            push_data(channel, segment);
            if (segment.eop) begin
              push_tail(channel, 0);
              count(channel, COUNT_GOOD);
              state[channel] = STATE_IDLE;
            end
          end else begin
            push_tail(channel, 1);
            count(channel, COUNT_ABORTED);
            state[channel] = segment.eop ? STATE_IDLE : STATE_DROP;
          end
        end else begin
          push_tail(channel, 1);
          count(channel, COUNT_ABORTED);
          state[channel] = segment.eop ? STATE_IDLE : STATE_DROP;
        end
      end

      // a full word goes out; a short string goes out padded only between frames
      if (line_count >= 64) begin
        word_valid = 1;
        for (int i = 0; i < 64; i++) begin
          word_data[8*i +: 8] = line[i];
          word_ctrl[i] = line_ctrl[i];
        end
        for (int i = 64; i < line_count; i++) begin
          residue[channel][i - 64] = line[i];
          residue_ctrl[channel][i - 64] = line_ctrl[i];
        end
        residue_count[channel] = line_count - 64;
      end else begin
        for (int i = 0; i < line_count; i++) begin
          residue[channel][i] = line[i];
          residue_ctrl[channel][i] = line_ctrl[i];
        end
        residue_count[channel] = line_count;
        if (state[channel] != STATE_FRAME)
          drain(channel);
      end

      if (tail_added && residue_count[channel] + deficit[channel] >= FETCH_SKIP_BYTES)
        flag_set = 1;
    endfunction

    // one slot of a worked trace: bytes 0 is an empty response
    function void trace_slot(int channel, bit fetched, bit sop, bit eop, int bytes);
      segment_t segment;
      segment = '0;
      segment.valid = bytes > 0;
      segment.channel = 6'(channel);
      segment.sop = sop;
      segment.eop = eop;
      segment.bytes = 7'(bytes);
      for (int i = 0; i < bytes; i++)
        segment.data[8*i +: 8] = 8'(3 * i + 1);
      process_slot(channel, fetched, segment);
    endfunction

    function int trace_state(int channel, int slot, int state_want, int residue_want,
                             int deficit_want);
      if (state[channel] == state_want && residue_count[channel] == residue_want &&
          deficit[channel] == deficit_want)
        return 0;
      $display("model: trace slot %0d leaves state %0d, residue %0d, deficit %0d; want %0d, %0d, %0d",
               slot, state[channel], residue_count[channel], deficit[channel], state_want,
               residue_want, deficit_want);
      return 1;
    endfunction

    // the two overflow traces of the Kirkham-TXMAC specification, Residue bound
    function int trace_test();
      int errors;
      errors = 0;

      // slots at least 9 cycles apart, B = 57
      reset();
      trace_slot(2, 1, 1, 0, 64);
      errors += trace_state(2, 1, STATE_FRAME, 8, 0);
      trace_slot(2, 1, 0, 1, 47);
      errors += trace_state(2, 2, STATE_IDLE, 0, 7);
      trace_slot(2, 1, 0, 0, 0);
      trace_slot(2, 1, 1, 0, 64);
      errors += trace_state(2, 4, STATE_FRAME, 8, 7);
      trace_slot(2, 1, 0, 1, 49);
      errors += trace_state(2, 5, STATE_IDLE, 16, 0);
      trace_slot(2, 1, 1, 1, 64);
      errors += trace_state(2, 6, STATE_IDLE, 40, 0);
      if (flag_set || counter[2][COUNT_GOOD] != 3 || counter[2][COUNT_ABORTED] != 0) begin
        $display("model: first trace sets the flag or miscounts before slot 7");
        errors++;
      end
      trace_slot(2, 1, 1, 1, 64);
      if (counter[2][COUNT_ABORTED] != 1 || dropped_frames[2] != 1 || aborted_tails[2] != 0 ||
          !drained || residue_count[2] != 0) begin
        $display("model: slot 7 of the first trace does not drop its frame whole");
        errors++;
      end

      // one channel in every slot, B = 49; slot 16 is skipped
      reset();
      trace_slot(6, 1, 1, 0, 64);
      trace_slot(6, 1, 0, 1, 47);
      trace_slot(6, 1, 0, 0, 0);
      trace_slot(6, 1, 1, 0, 64);
      trace_slot(6, 1, 0, 1, 41);
      errors += trace_state(6, 5, STATE_IDLE, 8, 0);
      trace_slot(6, 1, 1, 1, 64);
      errors += trace_state(6, 6, STATE_IDLE, 32, 0);
      trace_slot(6, 1, 1, 1, 64);
      errors += trace_state(6, 7, STATE_IDLE, 56, 0);
      if (!flag_set) begin
        $display("model: slot 7 of the second trace does not set the flag");
        errors++;
      end
      trace_slot(6, 1, 0, 0, 0);
      if (!drained || residue_count[6] != 0) begin
        $display("model: slot 8 of the second trace does not drain the residue");
        errors++;
      end
      for (int slot = 9; slot <= 12; slot++)
        trace_slot(6, 1, 0, 0, 0);
      trace_slot(6, 1, 1, 1, 60);
      errors += trace_state(6, 13, STATE_IDLE, 16, 4);
      trace_slot(6, 1, 1, 1, 60);
      errors += trace_state(6, 14, STATE_IDLE, 40, 0);
      trace_slot(6, 1, 1, 0, 64);
      errors += trace_state(6, 15, STATE_FRAME, 48, 0);
      trace_slot(6, 0, 0, 0, 0);
      errors += trace_state(6, 16, STATE_FRAME, 48, 0);
      if (word_valid) begin
        $display("model: the skipped slot inside a frame sends a word");
        errors++;
      end
      trace_slot(6, 1, 0, 1, 64);
      if (counter[6][COUNT_ABORTED] != 1 || aborted_tails[6] != 1 || !word_valid ||
          residue_count[6] != 0 || counter[6][COUNT_GOOD] != 6) begin
        $display("model: slot 17 of the second trace does not abort its frame with a tail");
        errors++;
      end
      reset();
      return errors;
    endfunction

    // hand-worked cases, run once at the start of every test
    function int self_test();
      int errors;
      int idles;
      int deficit_next;
      bit [7:0] text [$];
      segment_t segment;

      errors = 0;

      text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      if (crc_of_bytes(text) != 32'hCBF43926) begin
        $display("model: CRC of \"123456789\" is %08h, not CBF43926", crc_of_bytes(text));
        errors++;
      end
      if (~crc32_update(crc32_update(crc32_update(crc32_update(crc32_update(crc32_update(
            crc32_update(crc32_update(crc32_update(32'hFFFFFFFF, 8'h31), 8'h32), 8'h33), 8'h34),
            8'h35), 8'h36), 8'h37), 8'h38), 8'h39) != 32'hCBF43926) begin
        $display("model: bitwise CRC disagrees with the table");
        errors++;
      end

      // deficit rule: (q, d) -> (idles, d')
      gap_rule(77, 0, idles, deficit_next);
      if (idles != 11 || deficit_next != 0) begin
        $display("model: gap q=77 d=0 gives %0d idles d=%0d, want 11 d=0", idles, deficit_next);
        errors++;
      end
      gap_rule(73, 0, idles, deficit_next);
      if (idles != 7 || deficit_next != 4) begin
        $display("model: gap q=73 d=0 gives %0d idles d=%0d, want 7 d=4", idles, deficit_next);
        errors++;
      end
      gap_rule(73, 4, idles, deficit_next);
      if (idles != 15 || deficit_next != 0) begin
        $display("model: gap q=73 d=4 gives %0d idles d=%0d, want 15 d=0", idles, deficit_next);
        errors++;
      end
      gap_rule(70, 6, idles, deficit_next);
      if (idles != 10 || deficit_next != 7) begin
        $display("model: gap q=70 d=6 gives %0d idles d=%0d, want 10 d=7", idles, deficit_next);
        errors++;
      end
      gap_rule(71, 7, idles, deficit_next);
      if (idles != 17 || deficit_next != 1) begin
        $display("model: gap q=71 d=7 gives %0d idles d=%0d, want 17 d=1", idles, deficit_next);
        errors++;
      end

      // back-to-back 60-byte frames on one channel: residue 16, 40, 56, then overflow
      reset();
      segment = '0;
      segment.valid = 1;
      segment.channel = 6'd9;
      segment.sop = 1;
      segment.eop = 1;
      segment.bytes = 60;
      for (int i = 0; i < 60; i++)
        segment.data[8*i +: 8] = 8'(i);
      process_slot(9, 1, segment);
      if (!word_valid || residue_count[9] != 16 || deficit[9] != 4 || flag_set ||
          word_data[7:0] != CHAR_START || !word_ctrl[0] || word_data[71:64] != 8'h00 ||
          word_ctrl[8]) begin
        $display("model: first 60-byte frame gives residue %0d d=%0d", residue_count[9],
                 deficit[9]);
        errors++;
      end
      process_slot(9, 1, segment);
      if (residue_count[9] != 40 || deficit[9] != 0 || flag_set) begin
        $display("model: second 60-byte frame gives residue %0d d=%0d", residue_count[9],
                 deficit[9]);
        errors++;
      end
      process_slot(9, 1, segment);
      if (residue_count[9] != 56 || deficit[9] != 4 || !flag_set ||
          counter[9][COUNT_GOOD] != 3 || counter[9][COUNT_OCTETS] != 192) begin
        $display("model: third 60-byte frame gives residue %0d d=%0d flag %0d", residue_count[9],
                 deficit[9], flag_set);
        errors++;
      end
      process_slot(9, 1, segment);
      if (!word_valid || !drained || residue_count[9] != 0 || deficit[9] != 0 ||
          counter[9][COUNT_ABORTED] != 1 || state[9] != STATE_IDLE ||
          word_data[8*55 +: 8] != CHAR_IDLE || word_data[8*56 +: 8] != CHAR_IDLE ||
          !word_ctrl[63]) begin
        $display("model: overflowing frame not dropped with the residue sent (residue %0d aborted %0d)",
                 residue_count[9], counter[9][COUNT_ABORTED]);
        errors++;
      end
      process_slot(9, 0, segment);
      if (word_valid || residue_count[9] != 0) begin
        $display("model: skipped slot on an empty residue sent a word");
        errors++;
      end

      // the FCS of "123456789" follows the data, least significant byte first
      reset();
      segment.channel = 6'd3;
      segment.bytes = 9;
      segment.data = 0;
      for (int i = 0; i < 9; i++)
        segment.data[8*i +: 8] = text[i];
      process_slot(3, 1, segment);
      if (!word_valid || word_data[8*17 +: 32] != 32'hCBF43926 || word_ctrl[20] ||
          !word_ctrl[21] || word_data[8*21 +: 8] != CHAR_TERMINATE || !word_ctrl[31] ||
          word_data[8*31 +: 8] != CHAR_IDLE || word_data[8*63 +: 8] != CHAR_IDLE ||
          residue_count[3] != 0 || deficit[3] != 0) begin
        $display("model: a 9-byte frame is not sent padded with its FCS least significant byte first");
        errors++;
      end

      // an 88-byte frame: the SOP slot keeps 8 bytes inside the frame, and the close
      // pads its 48-byte string and sends it
      reset();
      segment.channel = 6'd4;
      segment.sop = 1;
      segment.eop = 0;
      segment.bytes = 64;
      process_slot(4, 1, segment);
      if (!word_valid || residue_count[4] != 8 || state[4] != STATE_FRAME) begin
        $display("model: the SOP segment leaves residue %0d", residue_count[4]);
        errors++;
      end
      segment.sop = 0;
      segment.eop = 1;
      segment.bytes = 24;
      process_slot(4, 1, segment);
      if (!word_valid || residue_count[4] != 0 || deficit[4] != 0 || counter[4][COUNT_GOOD] != 1 ||
          counter[4][COUNT_OCTETS] != 92 || word_data[8*8 +: 8] != segment.data[7:0]) begin
        $display("model: an 88-byte frame does not close with its last word padded");
        errors++;
      end
      errors += trace_test();
      return errors;
    endfunction

  endclass

endpackage
