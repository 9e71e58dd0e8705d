`timescale 1ps / 1ps

module txmac_ring_tb;

  localparam int CAL_SLOTS = 80;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        rst;
  logic        ring_rst;

  logic        ring_in_valid;
  logic        ring_in_first;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [31:0] ring_out_data;

  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [1:0]  access_status;
  logic [63:0] access_read_data;
  logic        core_ready;

  logic        slot_write_valid;
  logic [7:0]  slot_write_index;
  logic [6:0]  slot_write_entry;
  logic        swap_request;
  logic        swap_pending;
  logic        active_page;
  logic [7:0]  slot_read_index;
  logic [6:0]  inactive_entry;
  logic [6:0]  active_entry;
  logic        calendar_run;

  logic        counter_read_request;
  logic [5:0]  counter_read_channel;
  logic [1:0]  counter_read_kind;
  logic        counter_read_done;
  logic [63:0] counter_read_data;
  logic        stats_sweep_done;
  logic        stat_valid;
  logic [5:0]  stat_channel;
  logic [1:0]  stat_kind;
  logic [13:0] stat_octets;

  logic        tag_mismatch;
  logic [63:0] channel_open;

  logic        unused_request;
  logic [5:0]  unused_channel;
  logic        unused_slot;
  logic [5:0]  unused_slot_channel;
  logic        unused_fetch;

  always #444 clk = !clk;
  always #5000 ring_clk = !ring_clk;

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

  txmac_regs #(.CAL_SLOTS(CAL_SLOTS)) u_regs (
    .clk                  (clk),
    .rst                  (rst),
    .context_sweep_done   (stats_sweep_done),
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
    .underrun_strobe      (1'b0),
    .underrun_channel     (6'd0)
  );

  // the bench holds the slot counter still to keep a swap pending
  txmac_calendar #(.CAL_SLOTS(CAL_SLOTS)) u_calendar (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .core_ready       (core_ready && calendar_run),
    .pb_req_valid     (unused_request),
    .pb_req_channel   (unused_channel),
    .slot_valid       (unused_slot),
    .slot_channel     (unused_slot_channel),
    .slot_fetch       (unused_fetch),
    .skip_set_valid   (1'b0),
    .skip_set_channel (6'd0),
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

  txmac_stats u_stats (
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

  int errors;
  int checks;
  int ring_cycle;
  int out_cycles_last;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("FAIL ring cycle %0d: %s", ring_cycle, what);
      end
    end
  endtask

  // cycle in which the ring side last saw the acknowledge rise
  int          acknowledge_cycle;
  logic        acknowledge_before;

  always @(negedge ring_clk) begin
    if (u_ring.acknowledge_seen && !acknowledge_before) begin
      acknowledge_cycle = ring_cycle;
    end
    acknowledge_before = u_ring.acknowledge_seen;
  end

  // ring monitor
  logic [32:0] out_beats [$];
  int          out_cycles [$];

  always @(posedge ring_clk) begin
    ring_cycle++;
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      out_beats.push_back({ring_out_first, ring_out_data});
      out_cycles.push_back(ring_cycle);
    end else begin
      check(!ring_out_first && ring_out_data == 32'd0, "idle ring output is zero");
    end
  end

  task automatic ring_step(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic send_beat(input logic first, input logic [31:0] data);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
    ring_step(1);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
  endtask

  function automatic logic [31:0] header(input logic [1:0] kind, input logic [5:0] hops, input logic [15:0] address);
    return {kind, hops, 6'd0, 2'd0, address};
  endfunction

  // wait for a whole response on ring_out, or report none
  task automatic wait_response(output bit seen, output logic [31:0] beat0, output logic [63:0] data, input int limit);
    int waited;
    seen = 1'b0;
    waited = 0;
    while (out_beats.size() < 3 && waited < limit) begin
      ring_step(1);
      waited++;
    end
    if (out_beats.size() >= 3) begin
      seen = 1'b1;
      check(out_beats[0][32] && !out_beats[1][32] && !out_beats[2][32], "response beats framed");
      check(out_cycles[1] == out_cycles[0] + 1 && out_cycles[2] == out_cycles[0] + 2, "response beats back to back");
      beat0 = out_beats[0][31:0];
      out_cycles_last = out_cycles[0];
      data = {out_beats[2][31:0], out_beats[1][31:0]};
      check(beat0[31:30] == 2'd2, "response type");
      repeat (3) begin
        void'(out_beats.pop_front());
        void'(out_cycles.pop_front());
      end
    end
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output logic [1:0] status, output logic [63:0] data);
    bit seen;
    logic [31:0] beat0;
    ring_step(1);
    out_beats.delete();
    out_cycles.delete();
    send_beat(1'b1, header(write ? 2'd1 : 2'd0, 6'd0, address));
    if (write) begin
      send_beat(1'b0, value);
    end
    wait_response(seen, beat0, data, 256);
    check(seen, $sformatf("response to address %h", address));
    status = beat0[17:16];
    check(beat0[15:0] == address, "response address");
    check(beat0[29:18] == 12'd0, "response hop count and zero field");
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [1:0] status_expected, input logic [63:0] data_expected);
    logic [1:0] status;
    logic [63:0] data;
    access(1'b0, address, 32'd0, status, data);
    check(status == status_expected, $sformatf("read %h status %0d, expected %0d", address, status, status_expected));
    check(data == data_expected, $sformatf("read %h data %h, expected %h", address, data, data_expected));
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] value, input logic [1:0] status_expected);
    logic [1:0] status;
    logic [63:0] data;
    access(1'b1, address, value, status, data);
    check(status == status_expected, $sformatf("write %h status %0d, expected %0d", address, status, status_expected));
    check(data == 64'd0, "write response data is zero");
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!core_ready && waited < 10000) begin
      @(negedge clk);
      waited++;
    end
    check(core_ready, "core ready");
  endtask

  task automatic core_events(input int count, input logic [5:0] channel, input logic [1:0] kind, input logic [13:0] octets);
    repeat (count) begin
      @(negedge clk);
      stat_valid = 1'b1;
      stat_channel = channel;
      stat_kind = kind;
      stat_octets = octets;
    end
    @(negedge clk);
    stat_valid = 1'b0;
  endtask

  bit          seen;
  logic [31:0] beat0;
  logic [63:0] data;
  logic [1:0]  status;
  int          start_cycle;

  initial begin
    errors = 0;
    checks = 0;
    ring_cycle = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    calendar_run = 1'b0;
    stat_valid = 1'b0;
    stat_channel = '0;
    stat_kind = '0;
    stat_octets = '0;
    tag_mismatch = 1'b0;
    channel_open = 64'h0123_4567_89ab_cdef;
    ring_step(4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_step(3);

    // not ready yet: answered at once with status 1
    rst_n = 1'b0;
    ring_step(4);
    read_expect(16'h0000, 2'd1, 64'd0);
    rst_n = 1'b1;
    wait_ready();
    ring_step(4);

    // registers: capture, three check cycles, drain, output register
    read_expect(16'h0000, 2'd0, 64'(CAL_SLOTS));
    check(out_cycles_last - acknowledge_cycle == 6, $sformatf("answer %0d cycles after the acknowledge", out_cycles_last - acknowledge_cycle));
    read_expect(16'h0001, 2'd0, 64'd0);
    read_expect(16'h0003, 2'd0, 64'd0);
    read_expect(16'h0004, 2'd0, 64'h89ab_cdef);
    read_expect(16'h0005, 2'd0, 64'h0123_4567);
    read_expect(16'h0006, 2'd2, 64'd0);
    read_expect(16'h0100 + 16'(CAL_SLOTS), 2'd2, 64'd0);
    read_expect(16'h0200 + 16'(CAL_SLOTS), 2'd2, 64'd0);
    read_expect(16'h0300, 2'd2, 64'd0);
    read_expect(16'h1100, 2'd2, 64'd0);
    read_expect(16'hffff, 2'd2, 64'd0);
    write_expect(16'h0007, 32'd1, 2'd2);
    write_expect(16'h0000, 32'hff, 2'd0);
    read_expect(16'h0000, 2'd0, 64'(CAL_SLOTS));
    write_expect(16'h0003, 32'hffff_ffff, 2'd0);
    read_expect(16'h0003, 2'd0, 64'd0);

    // slots go to the inactive page
    write_expect(16'h0105, 32'h45, 2'd0);
    write_expect(16'h0100 + 16'(CAL_SLOTS - 1), 32'h7f, 2'd0);
    read_expect(16'h0105, 2'd0, 64'h45);
    read_expect(16'h0100 + 16'(CAL_SLOTS - 1), 2'd0, 64'h7f);
    read_expect(16'h0205, 2'd0, 64'h0);
    write_expect(16'h0205, 32'h46, 2'd0);
    read_expect(16'h0205, 2'd0, 64'h0);
    read_expect(16'h0002, 2'd0, 64'h0);

    // swap pending while the slot counter stands: writes refused
    write_expect(16'h0001, 32'd1, 2'd0);
    read_expect(16'h0002, 2'd0, 64'h1);
    write_expect(16'h0106, 32'h4a, 2'd0);
    read_expect(16'h0106, 2'd0, 64'h0);
    read_expect(16'h0002, 2'd0, 64'h3);
    write_expect(16'h0001, 32'd1, 2'd0);
    calendar_run = 1'b1;
    ring_step(12);
    read_expect(16'h0002, 2'd0, 64'h0a);
    read_expect(16'h0205, 2'd0, 64'h45);
    read_expect(16'h0105, 2'd0, 64'h0);
    write_expect(16'h0002, 32'h2, 2'd0);
    read_expect(16'h0002, 2'd0, 64'h08);

    // sticky tag status, cleared by writing 1
    @(negedge clk);
    tag_mismatch = 1'b1;
    @(negedge clk);
    tag_mismatch = 1'b0;
    read_expect(16'h0002, 2'd0, 64'h0c);
    write_expect(16'h0002, 32'h0, 2'd0);
    read_expect(16'h0002, 2'd0, 64'h0c);
    write_expect(16'h0002, 32'h4, 2'd0);
    read_expect(16'h0002, 2'd0, 64'h08);

    // counters
    core_events(25, 6'd5, 2'd0, 14'd1000);
    core_events(3, 6'd63, 2'd3, 14'd0);
    read_expect(16'h1000 + 16'd4 * 16'd5 + 16'd0, 2'd0, 64'd25);
    read_expect(16'h1000 + 16'd4 * 16'd5 + 16'd1, 2'd0, 64'd25000);
    read_expect(16'h1000 + 16'd4 * 16'd5 + 16'd2, 2'd0, 64'd0);
    read_expect(16'h1000 + 16'd4 * 16'd63 + 16'd3, 2'd0, 64'd3);
    write_expect(16'h1000 + 16'd4 * 16'd5, 32'd7, 2'd0);
    read_expect(16'h1000 + 16'd4 * 16'd5 + 16'd0, 2'd0, 64'd25);

    // a counter read while updates hold its port
    fork
      core_events(300, 6'd5, 2'd0, 14'd1);
      begin
        ring_step(2);
        access(1'b0, 16'h1014, 32'd0, status, data);
      end
    join
    check(status == 2'd0 && data >= 64'd25 && data <= 64'd325, $sformatf("counter during updates %0d", data));
    read_expect(16'h1014, 2'd0, 64'd325);

    // forwarding: requests for later nodes, responses, reserved packets
    out_beats.delete();
    out_cycles.delete();
    start_cycle = ring_cycle;
    send_beat(1'b1, header(2'd0, 6'd3, 16'h0004));
    ring_step(1);
    check(out_beats.size() == 1 && out_beats[0] == {1'b1, header(2'd0, 6'd2, 16'h0004)}, "read forwarded with one hop less");
    check(out_cycles.size() == 1 && out_cycles[0] == start_cycle + 1, "forwarded one cycle after arrival");
    out_beats.delete();
    out_cycles.delete();
    send_beat(1'b1, header(2'd1, 6'd1, 16'h0105));
    send_beat(1'b0, 32'hdead_beef);
    send_beat(1'b1, {2'd2, 6'd0, 6'd0, 2'd1, 16'h0009});
    send_beat(1'b0, 32'h1111_1111);
    send_beat(1'b0, 32'h2222_2222);
    send_beat(1'b1, {2'd3, 6'd5, 24'h00abcd});
    send_beat(1'b0, 32'h3333_3333);
    send_beat(1'b0, 32'h4444_4444);
    send_beat(1'b0, 32'h5555_5555);
    ring_step(2);
    check(out_beats.size() == 8, $sformatf("%0d beats forwarded, expected 8", out_beats.size()));
    if (out_beats.size() == 8) begin
      check(out_beats[0] == {1'b1, header(2'd1, 6'd0, 16'h0105)}, "write header forwarded");
      check(out_beats[1] == {1'b0, 32'hdead_beef}, "write data forwarded unchanged");
      check(out_beats[2] == {1'b1, 2'd2, 6'd0, 6'd0, 2'd1, 16'h0009}, "response forwarded unchanged");
      check(out_beats[4] == {1'b0, 32'h2222_2222}, "response beat 2 forwarded");
      check(out_beats[5] == {1'b1, 2'd3, 6'd5, 24'h00abcd}, "reserved packet forwarded unchanged");
      check(out_beats[7] == {1'b0, 32'h4444_4444}, "reserved packet ends after three beats");
    end
    out_beats.delete();
    out_cycles.delete();
    send_beat(1'b0, 32'h6666_6666);
    ring_step(2);
    check(out_beats.size() == 0, "stray beat dropped");

    // a write for this node broken by a new first beat is dropped
    send_beat(1'b1, header(2'd1, 6'd0, 16'h0107));
    send_beat(1'b1, header(2'd0, 6'd0, 16'h0004));
    wait_response(seen, beat0, data, 256);
    check(seen && beat0[15:0] == 16'h0004 && data == 64'h89ab_cdef, "read after a broken write answered");
    read_expect(16'h0107, 2'd0, 64'h0);

    // a request for this node during its own access gets no response
    out_beats.delete();
    out_cycles.delete();
    send_beat(1'b1, header(2'd0, 6'd0, 16'h0000));
    send_beat(1'b1, header(2'd0, 6'd0, 16'h0004));
    wait_response(seen, beat0, data, 256);
    check(seen && beat0[15:0] == 16'h0000, "first access answered");
    ring_step(40);
    check(out_beats.size() == 0, "second request dropped");

    // core reset held during an access: status 1, data 0
    out_beats.delete();
    out_cycles.delete();
    send_beat(1'b1, header(2'd1, 6'd0, 16'h0107));
    send_beat(1'b0, 32'h47);
    while (!access_request) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    wait_response(seen, beat0, data, 256);
    check(seen && beat0[17:16] == 2'd1 && data == 64'd0, "access cut by core reset answered with status 1");
    read_expect(16'h0000, 2'd1, 64'd0);
    rst_n = 1'b1;
    wait_ready();
    ring_step(4);
    read_expect(16'h0107, 2'd0, 64'h0);
    read_expect(16'h0205, 2'd0, 64'h0);
    read_expect(16'h0002, 2'd0, 64'h0);

    // one-cycle core reset just after the ring captured the answer
    write_expect(16'h0108, 32'h48, 2'd0);
    out_beats.delete();
    out_cycles.delete();
    send_beat(1'b1, header(2'd0, 6'd0, 16'h0108));
    while (u_ring.state_q != 3'd2) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    wait_response(seen, beat0, data, 256);
    check(seen && beat0[17:16] == 2'd1 && data == 64'd0, "core reset after the capture gives status 1");
    wait_ready();
    ring_step(4);
    read_expect(16'h0108, 2'd0, 64'h0);

    // access in the first ring cycle after the core is ready again
    rst_n = 1'b0;
    ring_step(2);
    rst_n = 1'b1;
    while (!u_ring.ready_seen) begin
      ring_step(1);
    end
    read_expect(16'h0000, 2'd0, 64'(CAL_SLOTS));

    // ring reset in mid-packet: the rest of the packet is dropped
    out_beats.delete();
    out_cycles.delete();
    send_beat(1'b1, header(2'd1, 6'd2, 16'h0105));
    ring_rst_n = 1'b0;
    ring_step(4);
    check(out_beats.size() == 1, "only the header left before the reset");
    out_beats.delete();
    out_cycles.delete();
    ring_rst_n = 1'b1;
    while (ring_rst) begin
      ring_step(1);
    end
    send_beat(1'b0, 32'h1234_5678);
    ring_step(2);
    check(out_beats.size() == 0, "rest of a cut packet dropped");
    read_expect(16'h0004, 2'd0, 64'h89ab_cdef);

    // beats during ring reset are neither taken nor forwarded
    ring_rst_n = 1'b0;
    ring_step(2);
    out_beats.delete();
    out_cycles.delete();
    send_beat(1'b1, header(2'd0, 6'd0, 16'h0004));
    send_beat(1'b1, header(2'd0, 6'd4, 16'h0004));
    ring_step(40);
    check(out_beats.size() == 0, "nothing out during ring reset");
    check(!access_request, "nothing taken during ring reset");

    // access in the first cycle after ring reset ends
    ring_rst_n = 1'b1;
    while (ring_rst) begin
      ring_step(1);
    end
    read_expect(16'h0004, 2'd0, 64'h89ab_cdef);

    // ring reset during an access: the write completes in the core, no answer
    out_beats.delete();
    out_cycles.delete();
    send_beat(1'b1, header(2'd1, 6'd0, 16'h0109));
    send_beat(1'b0, 32'h49);
    while (!access_request) begin
      ring_step(1);
    end
    ring_rst_n = 1'b0;
    ring_step(3);
    ring_rst_n = 1'b1;
    while (ring_rst) begin
      ring_step(1);
    end
    ring_step(30);
    check(out_beats.size() == 0, "answer of the cut access discarded");
    check(!access_request && !access_acknowledge, "handshake back to idle");
    read_expect(16'h0109, 2'd0, 64'h49);

    // ring reset during an access, next request at once: held until the handshake ends
    for (int write = 0; write < 2; write++) begin
      out_beats.delete();
      out_cycles.delete();
      send_beat(1'b1, header(2'd0, 6'd0, 16'h1014));
      while (!access_request) begin
        ring_step(1);
      end
      ring_rst_n = 1'b0;
      ring_step(2);
      ring_rst_n = 1'b1;
      while (ring_rst) begin
        ring_step(1);
      end
      check(access_request || u_ring.acknowledge_seen, "handshake of the cut access still busy");
      out_beats.delete();
      out_cycles.delete();
      send_beat(1'b1, header(2'(write), 6'd0, write == 1 ? 16'h010a : 16'h0000));
      if (write == 1) begin
        send_beat(1'b0, 32'h4a);
      end
      wait_response(seen, beat0, data, 256);
      check(seen, "request during the handshake of a cut access answered");
      check(beat0[17:16] == 2'd0 && beat0[15:0] == (write == 1 ? 16'h010a : 16'h0000),
            $sformatf("response header %h after a cut access", beat0));
      check(data == (write == 1 ? 64'd0 : 64'(CAL_SLOTS)), $sformatf("response data %h after a cut access", data));
      if (write == 1) begin
        read_expect(16'h010a, 2'd0, 64'h4a);
      end
    end

    $display("ring and regs: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS txmac_ring_tb");
    end else begin
      $display("FAIL txmac_ring_tb");
    end
    $finish;
  end

endmodule
