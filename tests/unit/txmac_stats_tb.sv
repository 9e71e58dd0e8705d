module txmac_stats_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        stat_valid;
  logic [5:0]  stat_channel;
  logic [1:0]  stat_kind;
  logic [13:0] stat_octets;
  logic        counter_read_request;
  logic [5:0]  counter_read_channel;
  logic [1:0]  counter_read_kind;
  logic        counter_read_done;
  logic [63:0] counter_read_data;
  logic        stats_sweep_done;

  txmac_stats dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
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

  always #5 clk = !clk;

  // 15 cycles of waiting or two calendar rounds and one cycle for a held
  // update, then the pipeline
  localparam int SATURATED_READ_CYCLES = 2 * 40 + 8;
  int slowest_read;

  // cases of the held update that the saturation runs must reach
  int merges;
  int exchanges;
  int drains;

  always @(posedge clk) begin
    merges <= merges + $countones(dut.held_merge);
    exchanges <= exchanges + $countones(dut.held_use & dut.event_update_q);
    drains <= drains + $countones(dut.held_use & ~dut.event_update_q);
  end

  int          cycle;
  int          errors;
  int          checks;
  int          reads;

  // counter values after the events of each cycle
  longint unsigned model [4][64];
  longint unsigned history [4][64][$];
  int              history_cycle [4][64][$];

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  task automatic step(input int count);
    repeat (count) @(negedge clk);
    cycle += count;
  endtask

  task automatic record(input int kind, input int channel);
    history[kind][channel].push_back(model[kind][channel]);
    history_cycle[kind][channel].push_back(cycle);
  endtask

  // apply the inputs of this cycle to the model
  task automatic model_event();
    if (stat_valid) begin
      case (stat_kind)
        2'd0: begin
          model[0][stat_channel] += 1;
          model[1][stat_channel] += 64'(stat_octets);
          record(0, int'(stat_channel));
          record(1, int'(stat_channel));
        end
        2'd2: begin
          model[2][stat_channel] += 1;
          record(2, int'(stat_channel));
        end
        2'd3: begin
          model[3][stat_channel] += 1;
          record(3, int'(stat_channel));
        end
        default: begin
        end
      endcase
    end
  endtask

  // one cycle of traffic, with an optional read request
  task automatic traffic(input int channels, input int percent);
    stat_valid = ($urandom % 100) < percent;
    stat_channel = 6'($urandom % channels);
    stat_kind = 2'($urandom % 4);
    if (stat_kind == 2'd1) begin
      stat_kind = 2'd0;
    end
    stat_octets = 14'(64 + $urandom % 9541);
    model_event();
    step(1);
    stat_valid = 1'b0;
  endtask

  // a value that the counter held between the request and now
  function automatic bit current(input int kind, input int channel, input longint unsigned value,
                                 input int request_cycle);
    bit found;
    found = value == 0 && (history[kind][channel].size() == 0 || history_cycle[kind][channel][0] >= request_cycle);
    for (int i = 0; i < history[kind][channel].size(); i++) begin
      if (history[kind][channel][i] == value && history_cycle[kind][channel][i] < cycle) begin
        // the value must still have been current at the request
        if (i + 1 >= history[kind][channel].size() || history_cycle[kind][channel][i + 1] >= request_cycle - 1) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  // an update in every cycle, the channel repeating with the 40 slots of a
  // calendar round, and a read every read_every cycles; from cycle switch on
  // the channels are those from next_first on, as after a page swap
  task automatic saturate(input int kind, input int first, input int count, input int cycles,
                          input int read_every, input int read_first, input int read_count,
                          input int switch = 0, input int next_first = 0);
    int request_cycle;
    int read_kind;
    int read_channel;
    bit waiting;
    waiting = 1'b0;
    for (int i = 0; i < cycles || waiting; i++) begin
      stat_valid = i < cycles;
      stat_kind = 2'(kind);
      stat_channel = 6'((switch > 0 && i >= switch ? next_first : first) + (cycle % 40) % count);
      stat_octets = 14'(64 + $urandom % 9541);
      model_event();
      if (!waiting && i < cycles && i % read_every == 0) begin
        counter_read_request = 1'b1;
        read_kind = kind == 0 ? $urandom % 2 : kind;
        read_channel = read_first + $urandom % read_count;
        counter_read_kind = 2'(read_kind);
        counter_read_channel = 6'(read_channel);
        request_cycle = cycle;
        waiting = 1'b1;
      end
      step(1);
      counter_read_request = 1'b0;
      if (waiting && (counter_read_done || cycle - request_cycle > SATURATED_READ_CYCLES)) begin
        waiting = 1'b0;
        check(counter_read_done, "read under traffic done");
        slowest_read = cycle - request_cycle > slowest_read ? cycle - request_cycle : slowest_read;
        check(cycle - request_cycle <= SATURATED_READ_CYCLES,
              $sformatf("read under traffic took %0d cycles", cycle - request_cycle));
        check(current(read_kind, read_channel, counter_read_data, request_cycle),
              $sformatf("read kind %0d channel %0d under traffic returned %0d, model %0d", read_kind,
                        read_channel, counter_read_data, model[read_kind][read_channel]));
        reads++;
      end
    end
    stat_valid = 1'b0;
  endtask

  // read one counter while traffic runs, and check it against the history
  task automatic read_check(input int kind, input int channel, input int channels, input int percent);
    int request_cycle;
    bit found;
    longint unsigned value;
    counter_read_request = 1'b1;
    counter_read_kind = 2'(kind);
    counter_read_channel = 6'(channel);
    request_cycle = cycle;
    traffic(channels, percent);
    counter_read_request = 1'b0;
    while (!counter_read_done) begin
      traffic(channels, percent);
      if (cycle - request_cycle > 1000) begin
        break;
      end
    end
    check(counter_read_done, "read done");
    value = counter_read_data;
    check(current(kind, channel, value, request_cycle),
          $sformatf("read kind %0d channel %0d returned %0d, model %0d", kind, channel, value, model[kind][channel]));
    reads++;
  endtask

  task automatic quiet_read(input int kind, input int channel, output longint unsigned value, output int latency);
    int start;
    counter_read_request = 1'b1;
    counter_read_kind = 2'(kind);
    counter_read_channel = 6'(channel);
    start = cycle;
    step(1);
    counter_read_request = 1'b0;
    while (!counter_read_done && cycle - start < 1000) begin
      step(1);
    end
    value = counter_read_data;
    latency = cycle - start;
  endtask

  task automatic clear_model();
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 64; c++) begin
        model[k][c] = 0;
        history[k][c].delete();
        history_cycle[k][c].delete();
      end
    end
  endtask

  longint unsigned value;
  int latency;
  int base_latency;
  int sweep_cycles;

  initial begin
    errors = 0;
    checks = 0;
    merges = 0;
    slowest_read = 0;
    exchanges = 0;
    drains = 0;
    reads = 0;
    cycle = 0;
    rst = 1'b1;
    stat_valid = 1'b0;
    stat_channel = '0;
    stat_kind = '0;
    stat_octets = '0;
    counter_read_request = 1'b0;
    counter_read_channel = '0;
    counter_read_kind = '0;
    clear_model();
    step(3);
    rst = 1'b0;

    // sweep: 64 cycles after reset
    sweep_cycles = 0;
    while (!stats_sweep_done && sweep_cycles < 200) begin
      step(1);
      sweep_cycles++;
    end
    check(sweep_cycles == 64, $sformatf("sweep took %0d cycles", sweep_cycles));

    // read latency without updates
    quiet_read(0, 5, value, base_latency);
    check(value == 0, "zero after the sweep");
    check(base_latency == 6, $sformatf("read latency %0d", base_latency));

    // back-to-back updates of one channel, then exact values
    for (int i = 0; i < 40; i++) begin
      stat_valid = 1'b1;
      stat_channel = 6'd9;
      stat_kind = 2'd0;
      stat_octets = 14'(100 + i);
      model_event();
      step(1);
    end
    stat_valid = 1'b0;
    step(8);
    quiet_read(0, 9, value, latency);
    check(value == 40, $sformatf("good frames %0d after 40 back-to-back", value));
    quiet_read(1, 9, value, latency);
    check(value == model[1][9], $sformatf("good octets %0d, model %0d", value, model[1][9]));

    // every spacing from 1 to 8 between updates of one channel
    for (int gap = 1; gap <= 8; gap++) begin
      for (int i = 0; i < 12; i++) begin
        stat_valid = 1'b1;
        stat_channel = 6'd20;
        stat_kind = 2'd3;
        model_event();
        step(1);
        stat_valid = 1'b0;
        step(gap - 1);
      end
    end
    step(8);
    quiet_read(3, 20, value, latency);
    check(value == 96, $sformatf("underruns %0d at spacings 1 to 8", value));

    // a read waits for the first cycle without an update of its kind
    for (int i = 0; i < 10; i++) begin
      stat_valid = 1'b1;
      stat_channel = 6'd30;
      stat_kind = 2'd2;
      model_event();
      if (i == 1) begin
        counter_read_request = 1'b1;
        counter_read_kind = 2'd2;
        counter_read_channel = 6'd30;
      end
      step(1);
      counter_read_request = 1'b0;
      check(!counter_read_done, "no read while its port is busy");
    end
    stat_valid = 1'b0;
    // the last event is in the event register for one more cycle
    latency = 0;
    while (!counter_read_done && latency < 50) begin
      step(1);
      latency++;
    end
    check(latency == 6, $sformatf("read served %0d cycles after the updates", latency));
    check(counter_read_data == 10, $sformatf("aborted %0d, all ten updates included", counter_read_data));

    // the other kind is not held up
    for (int i = 0; i < 10; i++) begin
      stat_valid = 1'b1;
      stat_channel = 6'd31;
      stat_kind = 2'd2;
      model_event();
      if (i == 1) begin
        counter_read_request = 1'b1;
        counter_read_kind = 2'd3;
        counter_read_channel = 6'd20;
      end
      step(1);
      counter_read_request = 1'b0;
      if (i == base_latency) begin
        check(counter_read_done && counter_read_data == 96, "other kind served at once");
      end
    end
    stat_valid = 1'b0;

    // random traffic on few channels with reads in it
    for (int i = 0; i < 3000; i++) begin
      read_check($urandom % 4, $urandom % 3, 3, 90);
      repeat ($urandom % 4) begin
        traffic(3, 90);
      end
    end
    for (int i = 0; i < 1000; i++) begin
      read_check($urandom % 4, $urandom % 64, 64, 70);
    end

    // drain and compare every counter
    step(10);
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 64; c++) begin
        quiet_read(k, c, value, latency);
        check(value == model[k][c], $sformatf("final kind %0d channel %0d: %0d, model %0d", k, c, value, model[k][c]));
      end
    end

    // octets across the 32-bit carry, at random spacing
    for (int i = 0; i < 600000; i++) begin
      stat_valid = ($urandom % 100) < 80;
      stat_channel = 6'd63;
      stat_kind = 2'd0;
      stat_octets = 14'd9604;
      model_event();
      step(1);
    end
    stat_valid = 1'b0;
    step(8);
    quiet_read(1, 63, value, latency);
    check(model[1][63] > 64'h1_0000_0000, "model crossed the carry");
    check(value == model[1][63], $sformatf("octets across the carry %0d, model %0d", value, model[1][63]));
    quiet_read(0, 63, value, latency);
    check(value == model[0][63], $sformatf("frames %0d, model %0d", value, model[0][63]));

    // the high half at spacings 1 to 4: channels in turn cross the carry together
    for (int spacing = 1; spacing <= 4; spacing++) begin
      for (int i = 0; i <= 450000 * spacing; i++) begin
        stat_valid = 1'b1;
        stat_channel = 6'(40 + 4 * spacing + i % spacing);
        stat_kind = 2'd0;
        stat_octets = 14'd9604;
        model_event();
        step(1);
      end
    end
    stat_valid = 1'b0;
    step(8);
    for (int c = 44; c < 60; c++) begin
      quiet_read(1, c, value, latency);
      check(value == model[1][c], $sformatf("octets channel %0d: %0d, model %0d", c, value, model[1][c]));
    end

    // a read under an update in every cycle takes the port after waiting,
    // one channel, five in turn, and for another kind's store
    saturate(2, 12, 1, 1500, 150, 11, 3);
    saturate(2, 12, 5, 1500, 150, 10, 8);
    saturate(0, 40, 6, 1500, 120, 38, 10);
    saturate(3, 0, 40, 1500, 130, 0, 64);

    // a held update whose channel leaves the calendar, as across a page swap
    // and one that a free cycle drains
    saturate(2, 20, 6, 20, 100, 20, 9);
    saturate(0, 30, 6, 20, 100, 30, 9);

    for (int switch = 16; switch < 24; switch++) begin
      saturate(2, 50, 4, 400, 100, 50, 9, switch, 54);
      saturate(0, 0, 4, 400, 100, 0, 9, switch, 4);
    end

    // reads back to back, each finding the update that the one before held
    saturate(2, 24, 6, 1500, 1, 24, 9);
    for (int switch = 30; switch < 600; switch += 97) begin
      saturate(0, 10, 5, 800, 1, 10, 11, switch, 15);
    end

    check(merges > 0 && exchanges > 0 && drains > 0,
          $sformatf("held updates: %0d merged, %0d exchanged, %0d drained", merges, exchanges, drains));

    // drain and compare every counter
    step(10);
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 64; c++) begin
        quiet_read(k, c, value, latency);
        check(value == model[k][c], $sformatf("after saturation kind %0d channel %0d: %0d, model %0d", k, c,
                                              value, model[k][c]));
      end
    end

    // reset in mid-traffic, then every counter reads zero
    for (int i = 0; i < 20; i++) begin
      traffic(4, 100);
    end
    rst = 1'b1;
    step(2);
    rst = 1'b0;
    step(1);
    check(!stats_sweep_done, "sweep restarts after reset");
    while (!stats_sweep_done) begin
      step(1);
    end
    clear_model();
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 64; c++) begin
        quiet_read(k, c, value, latency);
        check(value == 0, $sformatf("kind %0d channel %0d not cleared: %0d", k, c, value));
      end
    end

    $display("stats: %0d checks, %0d reads in traffic, held updates %0d merged, %0d exchanged, %0d drained, slowest read under saturation %0d cycles, %0d errors",
             checks, reads, merges, exchanges, drains, slowest_read, errors);
    if (errors == 0) begin
      $display("PASS txmac_stats_tb");
    end else begin
      $display("FAIL txmac_stats_tb");
    end
    $finish;
  end

endmodule
