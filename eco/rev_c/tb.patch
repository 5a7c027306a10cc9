--- a/tb/gongga_mcl_tb.sv
+++ b/tb/gongga_mcl_tb.sv
@@ -174,11 +174,27 @@
     end
   end
 
-  // The register clock starts at an odd offset so the two clocks drift.
+  // The register clock starts at an odd offset so the two clocks drift. A test that sets
+  // reg_phase_want stretches one low phase of reg_clk, so that its next rise lands that many
+  // picoseconds after a rise of core_clk, and reg_aligned_edge holds the core edge of that rise.
+  // The low phase lasts at least 1 ns. Phases are set from 1 ps up, so that the rise never meets
+  // the core edge itself.
+  int     reg_phase_want = -1;
+  longint reg_aligned_edge;
+
   initial begin
     #1.37ns;
-    forever
+    forever begin
       #2ns reg_clk = ~reg_clk;
+      if (!reg_clk && reg_phase_want >= 0) begin
+        #1ns;
+        @(posedge core_clk);
+        #(reg_phase_want * 1ps);
+        reg_aligned_edge = core_edge;
+        reg_phase_want = -1;
+        reg_clk = 1'b1;
+      end
+    end
   end
 
   longint core_edge = 0;
@@ -459,6 +475,14 @@
   int          preset_target;     // 0 FULL_REPLIES, 1 FULL_CYCLES
   logic [31:0] preset_value;
 
+  // freeze
+  freeze_model freeze;
+  logic [1:0]  shadow_control = 2'b00;
+  longint      train_slice_edge [8];
+  longint      train_pair_edge [4];
+  int          train_pair_packet [4];
+  bit          train_exact [int];
+
   // registers seen by the bench
   logic [31:0] shadow_tick_div;
   logic [31:0] shadow_scan_interval;
@@ -491,6 +515,7 @@
     map = new();
     tracker = new();
     counters = new();
+    freeze = new();
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     trace = $test$plusargs("trace");
@@ -534,6 +559,9 @@
   function automatic void reset_registers_shadow();
     shadow_tick_div = 32'd1024;
     shadow_scan_interval = 32'd64;
+    shadow_control = 2'b00;
+    if (freeze != null)
+      freeze.core_reset();
     tick_div = 1024;
     scan_interval_low = 64;
     scan_possible = 0;
@@ -773,12 +801,34 @@
         void'(unmatched_misses.pop_front());
     end
     misses_seen++;
+    if (packets[n].tag == 4)
+      train_miss(n, s, at);
     if (trace)
       note($sformatf("miss pipe %0d handle %h net %0d addr %h at %0d table %0d to %0d",
                      s, packets[n].handle, packets[n].net, packets[n].address, at,
                      packets[n].table_low, packets[n].table_high));
   endfunction
 
+  // A train miss has its FULL reply counted exactly FULL_COUNT_DELAY edges later when its pair took
+  // no other miss at that edge and its slice none at the edge before.
+  function automatic void train_miss(int n, int s, longint at);
+    int q = s / 2;
+    train_exact[n] = train_slice_edge[s] < at - 1 && train_pair_edge[q] < at;
+    if (train_pair_edge[q] == at && train_pair_packet[q] >= 0)
+      train_exact[train_pair_packet[q]] = 0;
+    train_slice_edge[s] = at;
+    train_pair_edge[q] = at;
+    train_pair_packet[q] = n;
+  endfunction
+
+  // Otherwise its count edge is known only up to the latest table edge.
+  function automatic void train_reply(int n);
+    longint first = packets[n].miss_edge + FULL_COUNT_DELAY;
+    bit exact = train_exact.exists(n) && train_exact[n];
+    freeze.reply(first, exact ? first : packets[n].table_high + 3);
+    train_exact.delete(n);
+  endfunction
+
   // A drained packet needs an accepted release of its key that reached the table
   // after the packet's own miss did.
   function automatic int drain_release(int n, longint at);
@@ -910,6 +960,8 @@
           tokens.push_back(token);
         if (packets[n].tag == 2 && merge_latency[s] < 0)
           merge_latency[s] = int'(entered - 1 - packets[n].miss_edge);
+        if (packets[n].tag == 4)
+          train_reply(n);
         if (packets[n].tag == 3)
           if (int'(entered - 1 - packets[n].miss_edge) > merge_latency_contended)
             merge_latency_contended = int'(entered - 1 - packets[n].miss_edge);
@@ -2021,6 +2073,10 @@
 
   longint  reg_request_edge;
   longint  reg_ack_edge;
+  longint  reg_ack_rise_edge;     // last core edge before rp_ack rose
+
+  always @(posedge rp_ack)
+    reg_ack_rise_edge = core_edge;
   realtime reg_ack_seen;
 
   task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
@@ -2083,7 +2139,12 @@
         scan_steady = 0;
         if (data[0])
           scan_possible = 1;
+        shadow_control = data[1:0];
+        freeze.control(data[1], reg_request_edge + 1, reg_ack_rise_edge);
       end
+      8'h24: freeze.written(0);
+      8'h28: freeze.written(1);
+      8'h2C: freeze.written(2);
       8'h08: begin
         shadow_tick_div = (data[23:0] < 24'd16) ? 32'd16 : {8'h0, data[23:0]};
         tick_div_changed(from_edge, to_edge, int'(shadow_tick_div));
@@ -3061,7 +3122,7 @@
 
     // writes, clamps and read-only registers
     reg_write(8'h04, 32'hffff_fffe);
-    expect_register(8'h04, 32'h0, "(CONTROL bit 0 clear)");
+    expect_register(8'h04, 32'h2, "(CONTROL bit 0 clear, freeze set)");
     reg_write(8'h08, 32'd5);
     expect_register(8'h08, 32'd16, "(TICK_DIV clamped)");
     reg_write(8'h08, 32'hffff_ffff);
@@ -3084,7 +3145,7 @@
     reg_write(8'h30, 32'hffff_ffff);
     expect_register(8'h30, 32'h0, "(unused after a write)");
     reg_write(8'h05, 32'h1);
-    expect_register(8'h04, 32'h0, "(CONTROL after a write to 0x05)");
+    expect_register(8'h04, 32'h2, "(CONTROL after a write to 0x05)");
     check_time_register();
 
     // traffic, installs and the scan run on through a register port reset
@@ -4075,8 +4136,8 @@
   task automatic test_revision();
     logic [31:0] value;
     reg_read(REG_ID, value);
-    if (value !== ID_VALUE || value[7:0] !== 8'h02)
-      fail($sformatf("ID reads %h, expected %h with revision 02", value, ID_VALUE));
+    if (value !== ID_VALUE || value[7:0] !== 8'h03)
+      fail($sformatf("ID reads %h, expected %h with revision 03", value, ID_VALUE));
     reg_write(REG_ID, ~ID_VALUE);
     expect_register(REG_ID, ID_VALUE, "(ID after a write)");
     core_reset_then_ready();
@@ -4132,6 +4193,317 @@
     check_hit_latency(1, 8'd7, ip(10, 0, 0, 9));
   endtask
 
+  // FREEZE
+  task automatic set_control(input bit scan, input bit frozen, input int interval = -1);
+    if (interval >= 0)
+      reg_write(8'h0C, 32'(interval));
+    if (scan)
+      scan_possible = 1;
+    reg_write(REG_CONTROL, (random.next() & 32'hffff_fffc) | {30'h0, frozen, scan});
+    if (!scan) begin
+      repeat (64) @(posedge core_clk);
+      scan_possible = 0;
+    end
+  endtask
+
+  task automatic phase_write(input int phase_ps, input logic [7:0] address, input logic [31:0] data);
+    reg_phase_want = phase_ps;
+    wait (reg_phase_want < 0);
+    reg_write(address, data);
+  endtask
+
+  // All three counters read while frozen, and judged together.
+  task automatic check_frozen(input string what);
+    logic [31:0] value [FREEZE_COUNTERS];
+    reg_read(REG_FULL_REPLIES, value[0]);
+    reg_read(REG_FULL_CYCLES, value[1]);
+    reg_read(REG_MERGE_PEAK, value[2]);
+    if (!freeze.explains(value))
+      fail($sformatf("freeze boundary: FULL_REPLIES %0d, FULL_CYCLES %0d and MERGE_PEAK %0d %s fit no common start edge in %0d to %0d and stop edge in %0d to %0d",
+                     value[0], value[1], value[2], what, freeze.start.low, freeze.start.high,
+                     freeze.stop.low, freeze.stop.high));
+  endtask
+
+  // Writes while frozen clear FULL_REPLIES and FULL_CYCLES and load MERGE_PEAK with the live count.
+  task automatic write_frozen(input string what);
+    reg_write(REG_FULL_REPLIES, random.next());
+    reg_write(REG_FULL_CYCLES, random.next());
+    reg_write(REG_MERGE_PEAK, random.next());
+    check_frozen(what);
+  endtask
+
+  // Misses of one key at every edge from each pair, the two slices of a pair taking turns, so that an
+  // edge counts four FULL replies. Every third edge leaves out some pairs by a fixed pattern, so that
+  // the count of a stretch tells where it starts and stops.
+  function automatic void train_start();
+    for (int s = 0; s < 8; s++)
+      train_slice_edge[s] = -100;
+    for (int q = 0; q < 4; q++) begin
+      train_pair_edge[q] = -100;
+      train_pair_packet[q] = -1;
+    end
+  endfunction
+
+  task automatic queue_train(input logic [7:0] net, input int length, input longint first,
+                             ref int train [$]);
+    train_start();
+    for (int k = 0; k < length; k++)
+      for (int pair = 0; pair < 4; pair++)
+        if (k % 3 != 1 || !((k * 7 + 3) % 16 & (1 << pair)))
+          train.push_back(lookup(2 * pair + k % 2, net, ip(10, net, 32 + k % 200, 16 * pair + 1), -1,
+                                 first + k, 4));
+  endtask
+
+  // FREEZE AT EVERY PHASE
+  // Freeze is cleared and set again at phases stepped through one core period, with the table full
+  // and a train of FULL replies running across both writes.
+  task automatic test_freeze_phase();
+    int steps = 16;
+    int period = core_low_ps + core_high_ps;
+    logic [7:0] net = 8'd9;
+
+    fill_table(net);
+    freeze.steady(MERGE_ENTRIES);
+    set_control(0, 1);
+    write_frozen("(written while frozen)");
+    for (int step = 0; step < steps; step++) begin
+      int train [$];
+      int phase = 1 + step * period / steps;
+      longint clear_request, freeze_request;
+      queue_train(net, 120, core_edge + 8, train);
+      cycles(12);
+      phase_write(phase, REG_CONTROL, 32'h0);
+      clear_request = reg_request_edge;
+      phase_write(phase, REG_CONTROL, 32'h2);
+      freeze_request = reg_request_edge;
+      wait_answered(train);
+      check_frozen($sformatf("(phase %0d ps)", phase));
+      $display("freeze phase %0d ps: counted from request + %0d of the clear, stops that fit request + %0d to %0d of the freeze",
+               phase, freeze.found_start - clear_request, freeze.first_stop - freeze_request,
+               freeze.last_stop - freeze_request);
+      write_frozen($sformatf("(written while frozen after phase %0d ps)", phase));
+    end
+    answer_all();
+  endtask
+
+  // WRITES WHILE FROZEN
+  task automatic test_freeze_write();
+    int train [$];
+    request_t chosen [$];
+    logic [7:0] net = 8'd11;
+
+    fill_table(net);
+    freeze.steady(MERGE_ENTRIES);
+    set_control(0, 1);
+    queue_train(net, 80, core_edge + 8, train);
+    cycles(10);
+    write_frozen("(written while frozen with FULL replies arriving)");
+    wait_answered(train);
+    check_frozen("(frozen after FULL replies)");
+    cycles(300);
+    check_frozen("(frozen through 300 full cycles)");
+
+    // one entry answered while frozen, then MERGE_PEAK loads the live count
+    req_ready_mode = 1;
+    wait_words(table_words);
+    cycles(40);
+    chosen.push_back(take_request_for(key_of(net, ip(10, net, 0, 1))));
+    resolve(chosen, CP_ROUTE);
+    wait_installs();
+    cycles(600);
+    check_merge_status(MERGE_ENTRIES - 1, 0);
+    freeze.steady(MERGE_ENTRIES - 1);
+    write_frozen("(written with one entry free)");
+
+    // a new key fills the table, and neither MERGE_PEAK nor FULL_CYCLES follows
+    begin
+      int words = request_words;
+      void'(lookup(3, net, ip(10, net, 40, 1)));
+      wait_words(words + 1);
+      cycles(20);
+    end
+    check_merge_status(MERGE_ENTRIES, 0);
+    freeze.steady(MERGE_ENTRIES);
+    check_frozen("(frozen while the table filled)");
+    cycles(200);
+    check_frozen("(frozen with the table full again)");
+
+    // cleared and set again: all three count over one stretch
+    reg_write(REG_CONTROL, 32'h0);
+    cycles(150);
+    reg_write(REG_CONTROL, 32'h2);
+    check_frozen("(counted between a clear and a freeze)");
+    answer_all();
+  endtask
+
+  // PEAK AT THE STOP EDGE
+  // With one entry free and MERGE_PEAK loaded with 14, the freeze write meets a burst of four new
+  // keys, one from each pair: one takes the entry and three are answered FULL. The live count and
+  // those three replies reach the counters at one edge, and FULL replies from a train one edge
+  // later, so a stop at that edge leaves out the peak's rise and the replies together. The burst is
+  // placed from the request's edge, which the aligned register clock lets the bench tell in advance.
+  task automatic test_freeze_peak();
+    logic [7:0] net = 8'd13;
+    int period = core_low_ps + core_high_ps;
+    int at_stop = 0;
+    request_t chosen [$];
+    resolution_key_t free_key = key_of(net, ip(10, net, 0, 1));
+
+    fill_table(net);
+    req_ready_mode = 1;
+    wait_words(table_words);
+    cycles(40);
+    set_control(0, 1);
+    for (int trial = 0; trial < 24; trial++) begin
+      int phase = 1 + (trial / 6) * period / 4;
+      int lead = 4 + trial % 6;
+      int burst [$];
+      int train [$];
+      longint request, miss;
+      logic [31:0] status;
+
+      // one entry freed, and the counters written while frozen
+      chosen.delete();
+      chosen.push_back(take_request_for(free_key));
+      resolve(chosen, CP_ROUTE);
+      wait_installs();
+      for (int poll = 0; poll < 20; poll++) begin
+        reg_read(8'h18, status);
+        if (status[5:0] == 6'(MERGE_ENTRIES - 1))
+          break;
+        cycles(50);
+      end
+      check_merge_status(MERGE_ENTRIES - 1, 0);
+      freeze.steady(MERGE_ENTRIES - 1);
+      write_frozen($sformatf("(written with one entry free, trial %0d)", trial));
+      reg_write(REG_CONTROL, 32'h0);
+      cycles(30);
+
+      // the burst counted lead edges after the freeze's request, which comes at the seventh fall
+      // of reg_clk after the aligned rise
+      reg_phase_want = phase;
+      wait (reg_phase_want < 0);
+      request = reg_aligned_edge + (phase + 2000 + 4000 * 6) / period;
+      miss = request + lead - FULL_COUNT_DELAY;
+      train_start();
+      for (int pair = 0; pair < 4; pair++)
+        burst.push_back(lookup(2 * pair, net, ip(10, net, 64 + 4 * trial + pair, 1), -1,
+                               miss - RESPONSE_STAGE, 4));
+      for (int k = 1; k < 8; k++)
+        for (int pair = 0; pair < 4; pair++)
+          train.push_back(lookup(2 * pair + k % 2, net, ip(10, net, 32 + k, 16 * pair + 1), -1,
+                                 miss - RESPONSE_STAGE + k, 4));
+      repeat (6) @(negedge reg_clk);
+      reg_write(REG_CONTROL, 32'h2);
+      // A request off its place moves the burst against the stop edge, which the sweep of leads
+      // still spans, so the trial goes on from the request seen.
+      if (reg_request_edge != request)
+        $display("NOTE freeze_peak: freeze request at edge %0d, placed for %0d", reg_request_edge, request);
+      request = reg_request_edge;
+      lead = int'(miss + FULL_COUNT_DELAY - request);
+      wait_answered(train);
+      cycles(40);
+      foreach (burst[b])
+        if (packets[burst[b]].miss_edge != miss)
+          fail($sformatf("bench: burst miss at edge %0d, placed for %0d", packets[burst[b]].miss_edge, miss));
+      freeze.step(miss + ALLOC_DELAY, MERGE_ENTRIES);
+      check_frozen($sformatf("(burst counted %0d edges after the request, phase %0d ps)", lead, phase));
+      $display("freeze peak trial %0d: burst counted at request + %0d, stops that fit request + %0d to %0d",
+               trial, lead, freeze.first_stop - request, freeze.last_stop - request);
+      if (freeze.last_stop == miss + FULL_COUNT_DELAY)
+        at_stop++;
+
+      // the key that took the entry is the next one freed
+      free_key = '0;
+      foreach (burst[b])
+        if (packets[burst[b]].state == WAITING)
+          free_key = key_of(net, packets[burst[b]].address);
+      wait_words(table_words + trial + 1);
+    end
+    $display("freeze peak: %0d of 24 trials left out a burst counted at the last edge that fits", at_stop);
+    if (at_stop == 0)
+      fail("bench: no burst met the stop edge");
+    answer_all();
+  endtask
+
+  // CONTROL
+  // Both bits read back, and the scan runs from bit 0 whatever freeze is.
+  task automatic test_freeze_control();
+    logic [127:0] expired_record = route_record(8'd3, ip(10, 3, 0, 0), 24, 1, 0, 16'hffff, 8'h01);
+    logic [31:0] first;
+    logic [31:0] second;
+
+    fill_records();
+    send(install_word(OP_WRITE, 4'd8, 8'd5, expired_record));
+    wait_installs();
+    for (int value = 0; value < 4; value++) begin
+      set_control(value[0], value[1]);
+      expect_register(REG_CONTROL, 32'(value), $sformatf("(CONTROL after a write of %0d)", value));
+    end
+    set_control(0, 0);
+    set_control(1, 1, 16);
+    expect_register(REG_CONTROL, 32'h3, "(CONTROL with scan and freeze)");
+    begin
+      int waited = 0;
+      while (notices_seen == 0 && waited < 4000) begin
+        cycles(1);
+        waited++;
+      end
+    end
+    if (notices_seen == 0)
+      fail("the scan never reported the expired record with freeze set");
+    check_scan_pointer();
+    reg_read(8'h1C, first);
+    cycles(200);
+    reg_read(8'h1C, second);
+    if (first == second)
+      fail($sformatf("SCAN_POINTER stood at %0d with scan and freeze set", first));
+
+    set_control(0, 1);
+    reg_read(8'h1C, first);
+    cycles(200);
+    reg_read(8'h1C, second);
+    if (first != second)
+      fail($sformatf("SCAN_POINTER moved from %0d to %0d with scan clear and freeze set", first, second));
+
+    set_control(1, 0);
+    reg_read(8'h1C, first);
+    cycles(200);
+    reg_read(8'h1C, second);
+    if (first == second)
+      fail($sformatf("SCAN_POINTER stood at %0d with scan set and freeze clear", first));
+    check_scan_pointer();
+    set_control(0, 0);
+  endtask
+
+  // RESETS WITH FREEZE SET
+  // A register port reset leaves freeze set, and a core reset clears it.
+  task automatic test_freeze_reset();
+    logic [7:0] net = 8'd12;
+
+    fill_table(net);
+    freeze.steady(MERGE_ENTRIES);
+    set_control(0, 1);
+    write_frozen("(written before the resets)");
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    cycles(20);
+    @(negedge reg_clk);
+    reg_rst_n = 1'b1;
+    cycles(10);
+    expect_register(REG_CONTROL, 32'h2, "(CONTROL after a register port reset)");
+    cycles(200);
+    check_frozen("(frozen through a register port reset)");
+
+    core_reset_then_ready();
+    counters.reset();
+    expect_register(REG_CONTROL, 32'h0, "(CONTROL after a core reset)");
+    fill_table(net);
+    expect_register(REG_MERGE_PEAK, 32'(MERGE_ENTRIES), "(MERGE_PEAK after a core reset and a fill)");
+    check_full_cycles_rate(200);
+    answer_all();
+  endtask
+
   // RUN
   // Tests that share a run follow one another after a core reset, each from
   // the bench's defaults.
@@ -4185,6 +4557,11 @@
       "counter_write": test_counter_write();
       "revision": test_revision();
       "list_walk": test_list_walk();
+      "freeze_phase": test_freeze_phase();
+      "freeze_write": test_freeze_write();
+      "freeze_control": test_freeze_control();
+      "freeze_reset": test_freeze_reset();
+      "freeze_peak": test_freeze_peak();
       default: fail({"unknown test ", name});
     endcase
   endtask
--- a/tb/mcl_ref_model.sv
+++ b/tb/mcl_ref_model.sv
@@ -132,7 +132,8 @@
   localparam logic [7:0]  REG_FULL_REPLIES = 8'h24;
   localparam logic [7:0]  REG_FULL_CYCLES  = 8'h28;
   localparam logic [7:0]  REG_MERGE_PEAK   = 8'h2C;
-  localparam logic [31:0] ID_VALUE         = 32'h4D434C02;   // revision 0x02
+  localparam logic [7:0]  REG_CONTROL      = 8'h04;
+  localparam logic [31:0] ID_VALUE         = 32'h4D434C03;   // revision 0x03
   localparam logic [31:0] COUNT_LIMIT      = 32'hffff_ffff;
 
   function automatic logic [31:0] count_add(logic [31:0] count, int add);
@@ -183,6 +184,170 @@
     endfunction
   endclass
 
+  // FREEZE
+  // A write that sets CONTROL.freeze stops all three counters at one core edge inside its window, and
+  // one that clears it starts them again at one edge inside its own. The bench logs the edge at which
+  // each FULL reply counts, and a read while frozen must be explained by one start edge and one stop
+  // edge shared by the three counters. Edges are named as core_edge names them, and a start or stop
+  // edge is the first edge that counts or that no longer counts.
+  localparam int FULL_COUNT_DELAY = 6;      // miss edge to the edge that counts its FULL reply
+  localparam int ALLOC_DELAY      = 5;      // miss edge to the edge that takes its entry into the live count
+  localparam int FREEZE_COUNTERS  = 3;      // FULL_REPLIES, FULL_CYCLES, MERGE_PEAK
+
+  typedef struct {
+    longint low;
+    longint high;
+  } edge_span_t;
+
+  class freeze_model;
+    bit          frozen;
+    edge_span_t  start;
+    edge_span_t  stop;
+    bit          known [FREEZE_COUNTERS];     // value written while frozen
+    bit          waiting [FREEZE_COUNTERS];   // a clear came after the write
+    bit          counted [FREEZE_COUNTERS];   // a clear and a stop came after the write
+    logic [31:0] base [FREEZE_COUNTERS];
+    int          live;                        // live count up to live_edge
+    longint      live_edge;                   // edge of one step in the live count, -1 for none
+    int          live_after;
+    edge_span_t  replies [$];
+    longint      found_start;                 // start of the first fit
+    longint      first_stop;                  // stop edges that fit
+    longint      last_stop;
+
+    function new();
+      core_reset();
+      steady(0);
+    endfunction
+
+    function void steady(int count);
+      live = count;
+      live_edge = -1;
+      live_after = count;
+    endfunction
+
+    function void step(longint at, int count);
+      live_edge = at;
+      live_after = count;
+    endfunction
+
+    // Live count between edge at - 1 and edge at.
+    function int live_before(longint at);
+      return (live_edge >= 0 && at > live_edge) ? live_after : live;
+    endfunction
+
+    // A core reset clears freeze, and the counters then run.
+    function void core_reset();
+      frozen = 0;
+      for (int c = 0; c < FREEZE_COUNTERS; c++) begin
+        known[c] = 0;
+        waiting[c] = 0;
+        counted[c] = 0;
+      end
+      replies.delete();
+    endfunction
+
+    function void control(bit freeze, longint low, longint high);
+      if (freeze && !frozen) begin
+        frozen = 1;
+        stop.low = low;
+        stop.high = high;
+        for (int c = 0; c < FREEZE_COUNTERS; c++)
+          if (waiting[c]) begin
+            waiting[c] = 0;
+            counted[c] = 1;
+          end
+      end else if (!freeze && frozen) begin
+        frozen = 0;
+        start.low = low;
+        start.high = high;
+        for (int c = 0; c < FREEZE_COUNTERS; c++)
+          if (counted[c])
+            known[c] = 0;     // two counted stretches are not modelled
+          else if (known[c])
+            waiting[c] = 1;
+      end
+    endfunction
+
+    // Counter c written: a clear to the increment of the cycle, or the live count for MERGE_PEAK.
+    function void written(int c);
+      known[c] = frozen;
+      waiting[c] = 0;
+      counted[c] = 0;
+      base[c] = (c == 2) ? 32'(live_after) : 32'h0;
+    endfunction
+
+    function void reply(longint low, longint high);
+      edge_span_t span;
+      span.low = low;
+      span.high = high;
+      replies.push_back(span);
+      while (replies.size() > 4000)
+        void'(replies.pop_front());
+    endfunction
+
+    // Values after a stretch counted from edge first to edge stop_edge - 1, low and high where a
+    // reply's edge is not exact.
+    function void stretch(longint first, longint stop_edge, output logic [31:0] low [FREEZE_COUNTERS],
+                          output logic [31:0] high [FREEZE_COUNTERS]);
+      int sure = 0;
+      int maybe = 0;
+      foreach (replies[r])
+        if (replies[r].low >= first && replies[r].high < stop_edge)
+          sure++;
+        else if (replies[r].high >= first && replies[r].low < stop_edge)
+          maybe++;
+      low[0] = base[0] + 32'(sure);
+      high[0] = low[0] + 32'(maybe);
+      // the full flag and the peak's compare are registered one edge apart
+      low[1] = base[1];
+      low[2] = base[2];
+      for (longint at = first; at < stop_edge; at++) begin
+        if (live_before(at - 1) == MERGE_ENTRIES)
+          low[1]++;
+        if (32'(live_before(at)) > low[2])
+          low[2] = 32'(live_before(at));
+      end
+      high[1] = low[1];
+      high[2] = low[2];
+    endfunction
+
+    // Returns 0 when no start and stop edge in the windows explain the values read.
+    function bit explains(logic [31:0] value [FREEZE_COUNTERS]);
+      bit any = 0;
+      int fit_count = 0;
+      logic [31:0] low [FREEZE_COUNTERS];
+      logic [31:0] high [FREEZE_COUNTERS];
+      for (int c = 0; c < FREEZE_COUNTERS; c++)
+        if (known[c] && !counted[c] && value[c] !== base[c])
+          return 0;
+      for (int c = 0; c < FREEZE_COUNTERS; c++)
+        any |= known[c] && counted[c];
+      first_stop = -1;
+      last_stop = -1;
+      if (!any)
+        return 1;
+      for (longint first = start.low; first <= start.high; first++)
+        for (longint stop_edge = stop.low; stop_edge <= stop.high; stop_edge++) begin
+          bit fits = stop_edge > first;
+          stretch(first, stop_edge, low, high);
+          for (int c = 0; c < FREEZE_COUNTERS; c++)
+            if (known[c] && counted[c] && (value[c] < low[c] || value[c] > high[c]))
+              fits = 0;
+          if (!fits)
+            continue;
+          if (fit_count == 0)
+            found_start = first;
+          if (first_stop < 0 || stop_edge < first_stop)
+            first_stop = stop_edge;
+          if (stop_edge > last_stop)
+            last_stop = stop_edge;
+          fit_count++;
+        end
+      return fit_count > 0;
+    endfunction
+  endclass
+
   // MAP IMAGE
   // Every version of every word is kept with its write edge, so a lookup can be
   // evaluated at its launch against the words that its reads returned.
