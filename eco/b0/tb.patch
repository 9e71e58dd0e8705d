--- a/tb/txmac_model.sv
+++ b/tb/txmac_model.sv
@@ -7,7 +7,7 @@
   localparam int CAL_SLOTS_LOW = 40;
   localparam int CAL_SLOTS_HIGH = 160;
   localparam int CHANNELS = 64;
-  localparam int FETCH_SKIP_BYTES = 56;
+  localparam int FETCH_SKIP_BYTES = 48;
   localparam int SKIP_DELAY = 9;
   localparam int WORD_DELAY = 12;
   localparam int RESPONSE_DELAY = 4;
@@ -42,7 +42,7 @@
   localparam bit [15:0] ADDRESS_SLOTS = 16'h0000;
   localparam bit [15:0] ADDRESS_SWAP = 16'h0001;
   localparam bit [15:0] ADDRESS_STATUS = 16'h0002;
-  localparam bit [15:0] ADDRESS_RESERVED = 16'h0003;
+  localparam bit [15:0] ADDRESS_UNDERRUN = 16'h0003;
   localparam bit [15:0] ADDRESS_OPEN_LOW = 16'h0004;
   localparam bit [15:0] ADDRESS_OPEN_HIGH = 16'h0005;
   localparam bit [15:0] ADDRESS_INACTIVE = 16'h0100;
@@ -131,6 +131,8 @@
     longint abort_cover [8][8];
     bit tag_mismatch;
     bit slot_refused;
+    bit underrun_seen;
+    int underrun_first;
 
     // outcome of the last slot
     bit word_valid;
@@ -188,6 +190,8 @@
           abort_cover[r][d] = 0;
       tag_mismatch = 0;
       slot_refused = 0;
+      underrun_seen = 0;
+      underrun_first = 0;
       word_valid = 0;
       word_data = 0;
       word_ctrl = 0;
@@ -264,6 +268,8 @@
         return 64'(cal_slots);
       if (address == ADDRESS_STATUS)
         return {60'd0, 1'(active), tag_mismatch, slot_refused, pending};
+      if (address == ADDRESS_UNDERRUN)
+        return {57'd0, underrun_seen, 6'(underrun_first)};
       if (address == ADDRESS_OPEN_LOW || address == ADDRESS_OPEN_HIGH) begin
         open = open_bits();
         return address == ADDRESS_OPEN_LOW ? {32'd0, open[31:0]} : {32'd0, open[63:32]};
@@ -342,6 +348,10 @@
 
     function void count(int channel, int kind);
       counter[channel][kind]++;
+      if (kind == COUNT_UNDERRUN && !underrun_seen) begin
+        underrun_seen = 1;
+        underrun_first = channel;
+      end
       if (kind == COUNT_GOOD)
         counter[channel][COUNT_OCTETS] += longint'(frame_length[channel] + 4);
     endfunction
@@ -713,6 +723,32 @@
         $display("model: an 88-byte frame does not close with its last word padded");
         errors++;
       end
+      // underrun register: the first channel stays until reset
+      reset();
+      segment = '0;
+      segment.valid = 1;
+      segment.channel = 6'd37;
+      segment.sop = 1;
+      segment.bytes = 64;
+      process_slot(37, 1, segment);
+      segment.valid = 0;
+      process_slot(37, 1, segment);
+      segment.valid = 1;
+      segment.channel = 6'd2;
+      process_slot(2, 1, segment);
+      segment.valid = 0;
+      process_slot(2, 1, segment);
+      if (read_value(ADDRESS_UNDERRUN, 0, 0) != 64'h65 || counter[2][COUNT_UNDERRUN] != 1) begin
+        $display("model: two underruns give underrun register %0h, want 65",
+                 read_value(ADDRESS_UNDERRUN, 0, 0));
+        errors++;
+      end
+      reset();
+      if (read_value(ADDRESS_UNDERRUN, 0, 0) != 0) begin
+        $display("model: reset leaves the underrun register set");
+        errors++;
+      end
+
       errors += trace_test();
       return errors;
     endfunction
--- a/tb/txmac_tb.sv
+++ b/tb/txmac_tb.sv
@@ -154,6 +154,7 @@
   longint skips_inside [CHANNELS];
   longint skips_dropping [CHANNELS];
   longint skips_between [CHANNELS];
+  longint good_tail_starts [128];
 
   // line stream parser, one per channel
   bit parse_in_frame [CHANNELS];
@@ -496,6 +497,8 @@
       if (model.tail_added) begin
         closing_slots++;
         check_tail_place(slot_channel);
+        if (!model.tail_aborted)
+          good_tail_starts[model.tail_index]++;
       end
       if (model.flag_set) begin
         model.schedule_skip_set(cycle, slot_channel);
@@ -1420,6 +1423,8 @@
       skips_dropping[c] = 0;
       skips_between[c] = 0;
     end
+    for (int i = 0; i < 128; i++)
+      good_tail_starts[i] = 0;
     for (int i = 0; i < 8; i++)
       response_due[i] = 0;
     clear_core_expectations();
@@ -1715,6 +1720,7 @@
     longint underruns_before;
     longint good_before;
     longint breaks_before;
+    longint tails_before;
 
     start_run();
     plan_every(50, 8);
@@ -1758,23 +1764,54 @@
       fail("too few frames within the contract");
     drain_all();
 
-    // a 100G channel (every fourth slot) within the contract at B = 55: slot 7 closes
-    // on a residue of 56 and sets the flag, slot 8 drains, slot 9 opens a frame of
-    // three segments, and the skip at slot 10 falls inside it and sends nothing
+    // a 100G channel (every fourth slot) within the contract at B = 47: slot 5 closes
+    // on a residue of 48 with a fill of 41 and sets the flag, slot 6 drains, slot 7
+    // opens a frame of three segments, and the skip at slot 8 falls inside it and
+    // sends nothing
     plan_every(51, 4);
-    offer_script(51, '{111, 0, 113, 64, 62, 0, 150});
+    offer_script(51, '{111, 0, 60, 61, 0, 150});
     program_calendar();
     core_cycles(200);
-    expect_outcome(51, 5, 0, 0, 0);
+    expect_outcome(51, 4, 0, 0, 0);
     $display("run skip_close: 100G trace, %0d skipped slots, %0d inside a frame", skips_of(51),
              skips_inside[51]);
     if (skips_of(51) != 1 || skips_inside[51] != 1)
-      fail("the flag set at slot 7 did not skip slot 10 inside a frame");
+      fail("the flag set at slot 5 did not skip slot 8 inside a frame");
 
     drain_all();
     check_counters('{50, 51});
     check_outcomes(50);
     check_outcomes(51);
+
+    // a good tail that starts at index 102 of P is the only one to put /T/ at byte 42
+    // of the residue, and random traffic within the contract at 48 seldom makes one.
+    // Every tenth slot (B = 56), a 62-byte frame follows a residue of 32 at slot 4 and
+    // an EOP of 62 a residue of 40 at slot 10. Every fourth slot (B = 47), an EOP of 54
+    // follows a residue of 48 at slot 8 with a fill of 41. Each close leaves a residue
+    // of 48 and a deficit of 6, so it sets the flag, and the next slot that is skipped
+    // or finds no segment sends the residue.
+    tails_before = good_tail_starts[102];
+    plan_every(52, 10);
+    offer_script(52, '{112, 64, 62, 112, 64, 126});
+    program_calendar();
+    core_cycles(300);
+    expect_outcome(52, 6, 0, 0, 0);
+    if (skips_between[52] != 2)
+      fail($sformatf("channel 52 skipped %0d slots between frames, not 2", skips_between[52]));
+
+    plan_every(53, 4);
+    offer_script(53, '{111, 0, 113, 64, 118});
+    program_calendar();
+    core_cycles(200);
+    expect_outcome(53, 4, 0, 0, 0);
+    $display("run skip_close: %0d good tails at index 102 of P", good_tail_starts[102] - tails_before);
+    if (good_tail_starts[102] - tails_before != 3)
+      fail("the scripts of channels 52 and 53 did not close three frames with a tail at index 102 of P");
+
+    drain_all();
+    check_counters('{52, 53});
+    check_outcomes(52);
+    check_outcomes(53);
     finish_run();
   endtask
 
@@ -1792,14 +1829,16 @@
   task automatic run_overflow();
     start_run();
 
-    // 400G at B = 49, one above the bound (Kirkham-TXMAC specification, Residue
-    // bound): the flag set at slot 7 skips slot 16 inside a frame, and the EOP of
-    // slot 17 overflows with a fill of 16
+    // 400G at B = 41, one above the bound, as the enumeration of the Kirkham-TXMAC
+    // specification, Residue bound, finds it: slot 5 sets the flag on a residue of
+    // 48 with a fill of 41, the set skips slot 14 inside a frame that slot 13 opened
+    // on a residue of 40 with a fill of 41, and the EOP of slot 15 overflows with a
+    // fill of 16
     plan_book('{7}, '{model.cal_slots});
-    offer_script(7, '{111, 0, 105, 64, 64, 0, 0, 0, 0, 0, 60, 60, 128});
+    offer_script(7, '{111, 0, 60, 61, 0, 111, 0, 113, 64, 128});
     program_calendar();
     core_cycles(100);
-    expect_outcome(7, 6, 1, 1, 1);
+    expect_outcome(7, 6, 1, 1, 2);
     if (flag_sets != 1 || skips_inside[7] != 1 || skips_of(7) != 1)
       fail($sformatf("the trace set %0d flags and skipped %0d slots, %0d inside a frame",
                      flag_sets, skips_of(7), skips_inside[7]));
@@ -1857,9 +1896,9 @@
 
     // register map
     expect_register(ADDRESS_SLOTS, model.cal_slots);
-    expect_register(ADDRESS_RESERVED, 0);
-    write_register(ADDRESS_RESERVED, 32'hFFFFFFFF);
-    expect_register(ADDRESS_RESERVED, 0);
+    expect_register(ADDRESS_UNDERRUN, 0);
+    write_register(ADDRESS_UNDERRUN, 32'hFFFFFFFF);
+    expect_register(ADDRESS_UNDERRUN, 0);
     write_register(ADDRESS_SLOTS, 32'h12);
     expect_register(ADDRESS_SLOTS, model.cal_slots);
     expect_register(ADDRESS_STATUS, 0);
@@ -1981,13 +2020,15 @@
     finish_run();
   endtask
 
-  // small calendar, so that programming after each core reset stays short
+  // small calendar, so that programming after each core reset stays short; channel 12
+  // alone underruns, so that the underrun register is set before each reset
   task automatic core_reset_traffic();
     plan_book('{10, 11, 12}, '{8, 4, 4});
     program_calendar();
     offer(10, 8 * grid_gbps() * 1.01, OFFER_CONTRACT, 60, 1518);
     offer(11, 4 * grid_gbps() * 1.01, OFFER_CONTRACT, 60, 1518);
     offer(12, 4 * grid_gbps() * 1.01, OFFER_CONTRACT, 60, 1518);
+    source[12].fault_per_mille[FAULT_UNDERRUN] = 50;
   endtask
 
   task automatic run_core_reset();
@@ -2001,6 +2042,7 @@
     start_run();
     core_reset_traffic();
     core_cycles(1500);
+    expect_register(ADDRESS_UNDERRUN, 64'h4C);
 
     // core reset alone in mid-traffic; the ring keeps forwarding; an access in the
     // first ring cycle after the reset ends
@@ -2017,10 +2059,12 @@
     if (status != STATUS_NOT_READY)
       fail($sformatf("access right after core reset answered status %0d", status));
     wait_core_ready();
+    expect_register(ADDRESS_UNDERRUN, 0);
     expect_register(ADDRESS_OPEN_LOW, 0);
     check_counters('{10, 11, 12});
     core_reset_traffic();
     core_cycles(1500);
+    expect_register(ADDRESS_UNDERRUN, 64'h4C);
 
     // core reset held through a counter read
     fork
@@ -2041,12 +2085,14 @@
     #(period_ns * 0.3);
     release_core_reset();
     after_core_reset();
-    register_access(0, ADDRESS_SLOTS, 0, 0, 1, answered, status, value);
+    register_access(0, ADDRESS_UNDERRUN, 0, 0, 1, answered, status, value);
     if (status != STATUS_NOT_READY)
       fail($sformatf("access right after core reset answered status %0d", status));
     wait_core_ready();
+    expect_register(ADDRESS_UNDERRUN, 0);
     core_reset_traffic();
     core_cycles(1000);
+    expect_register(ADDRESS_UNDERRUN, 64'h4C);
 
     // one-cycle core reset as a write completes: answered 1 or done before the reset,
     // and never done again after it
@@ -2066,6 +2112,7 @@
       $display("run core_reset: one-cycle reset %0.1f ns after the take, answer status %0d",
                offsets[i], status);
       wait_core_ready();
+      expect_register(ADDRESS_UNDERRUN, 0);
       expect_register(ADDRESS_INACTIVE + 7, 0);
       expect_register(ADDRESS_STATUS, 0);
       core_cycles(2 * model.cal_slots);
@@ -2075,6 +2122,7 @@
     // one-cycle core reset in mid-frame: every context and counter is cleared
     core_reset_traffic();
     core_cycles(1000);
+    expect_register(ADDRESS_UNDERRUN, 64'h4C);
     waits = 0;
     while (model.state[10] != STATE_FRAME && waits < 2000) begin
       core_cycles(1);
@@ -2082,6 +2130,7 @@
     end
     pulse_core_reset(1);
     wait_core_ready();
+    expect_register(ADDRESS_UNDERRUN, 0);
     expect_register(ADDRESS_OPEN_LOW, 0);
     expect_register(ADDRESS_OPEN_HIGH, 0);
     for (int c = 0; c < CHANNELS; c++)
@@ -2149,6 +2198,7 @@
     program_calendar();
     offer(30, 202.0, OFFER_CONTRACT, 60, 1518);
     offer(31, 202.0, OFFER_CONTRACT, 60, 300);
+    source[31].fault_per_mille[FAULT_UNDERRUN] = 50;
     core_cycles(500);
 
     // packets for other nodes pass with the hop count of a request decremented
@@ -2207,7 +2257,9 @@
       fail($sformatf("%0d beats lost across a three-beat response", lost_beats));
 
     // ring reset after the first beat of a three-beat packet: the rest arrives during
-    // the reset and must not leave as a fragment
+    // the reset and must not leave as a fragment; the underrun register keeps its
+    // value through a ring reset
+    expect_register(ADDRESS_UNDERRUN, 64'h5F);
     ring_quiet();
     @(posedge ring_clk);
     ring_rst_n <= 0;
@@ -2219,7 +2271,10 @@
     repeat (3) @(posedge ring_clk);
     ring_rst_n <= 1;
     after_ring_reset();
-    register_access(0, ADDRESS_SLOTS, 0, 0, 1, answered, status, value);
+    register_access(0, ADDRESS_UNDERRUN, 0, 0, 1, answered, status, value);
+    if (status != STATUS_GOOD || value != 64'h5F)
+      fail($sformatf("underrun register right after a ring reset answered status %0d with %0h",
+                     status, value));
 
     // the rest of a packet cut by a reset is dropped after it, and the next packet passes
     ring_quiet();
@@ -2256,6 +2311,7 @@
     pulse_ring_reset(60);
     after_ring_reset();
     register_access(0, ADDRESS_OPEN_LOW, 0, 0, 1, answered, status, value);
+    expect_register(ADDRESS_UNDERRUN, 64'h5F);
     core_cycles(1000);
 
     drain_all();
@@ -2263,6 +2319,34 @@
     finish_run();
   endtask
 
+  // a scripted channel whose last frame underruns in every slot after its SOP until
+  // one underrun is counted, then ends that frame and drains
+  task automatic underrun_in_last_frame(int channel, int spacing, int lengths [$]);
+    int waits;
+    plan_every(channel, spacing);
+    offer_script(channel, lengths);
+    // the script starts as the swap takes effect, before program_calendar returns
+    fork
+      begin
+        while (!(source[channel].in_frame && source[channel].script.size() == 0))
+          @(posedge clk);
+        source[channel].fault_per_mille[FAULT_UNDERRUN] = 1000;
+      end
+    join_none
+    program_calendar();
+    waits = 0;
+    while (model.counter[channel][COUNT_UNDERRUN] == 0 && waits < 4000) begin
+      core_cycles(1);
+      waits++;
+    end
+    source[channel].fault_per_mille[FAULT_UNDERRUN] = 0;
+    quiesce(channel);
+    core_cycles(2 * model.cal_slots);
+    if (model.counter[channel][COUNT_UNDERRUN] != 1 || model.channel_open(channel))
+      fail($sformatf("channel %0d: %0d underruns, open %0b after its script", channel,
+                     model.counter[channel][COUNT_UNDERRUN], model.channel_open(channel)));
+  endtask
+
   task automatic run_errors();
     int channels [$] = '{40, 41, 42, 43, 44};
     random_source random;
@@ -2271,6 +2355,25 @@
 
     start_run();
     random = new(seed_of("errors/reads"));
+
+    // first underrun: two 60-byte frames leave a residue of 40, the SOP of the third
+    // raises it to 48, and the next slot of channel 45 finds no segment
+    underrun_in_last_frame(45, 10, '{60, 60, 200});
+    expect_outcome(45, 2, 0, 1, 0);
+    if (model.abort_cover[6].sum() == 0)
+      fail("the underrun of channel 45 did not abort on a residue of 48");
+    expect_register(ADDRESS_UNDERRUN, 64'h6D);
+
+    // second underrun, on channel 46 every eighth slot: slot 5 leaves a residue of 48
+    // and sets the flag, the blind slot 6 opens a frame on it (one byte over the
+    // contract), slot 7 is skipped, and slot 8 underruns on a residue of 56
+    underrun_in_last_frame(46, 8, '{111, 0, 60, 61, 200});
+    expect_outcome(46, 3, 0, 1, 1);
+    if (model.abort_cover[7].sum() == 0 || skips_inside[46] != 1)
+      fail("the underrun of channel 46 did not follow a skip on a residue of 56");
+    expect_register(ADDRESS_UNDERRUN, 64'h6D);
+    check_counters('{45, 46});
+
     plan_book(channels, '{model.cal_slots / 4, model.cal_slots / 4, model.cal_slots / 4,
                           model.cal_slots / 8, model.cal_slots / 8});
     program_calendar();
@@ -2314,6 +2417,9 @@
     if (value[2])
       fail("tag mismatch status bit not cleared");
 
+    // later underruns on channels 40 and 44 leave the first one in place
+    expect_register(ADDRESS_UNDERRUN, 64'h6D);
+
     drain_all();
     check_counters(channels);
     $display("run errors: underruns %0d, error flags %0d, wrong tags %0d, stray SOPs %0d, headless %0d",
