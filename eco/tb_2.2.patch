--- a/tb/axil_master.sv
+++ b/tb/axil_master.sv
@@ -69,15 +69,24 @@
   longint open_first = 0;
   string open_resets;
 
-  // Valid outputs around an AXI reset, with the phase B lag added to the
-  // phase A bounds. +response_edges=N moves the last edge at which BVALID or
-  // RVALID may be high in phase A, to show that the rule is exact.
+  // Valid outputs around an AXI reset. From release 2.2 the pin gates both,
+  // so they are low at every edge that samples it low and just after it
+  // falls, in either phase and in test mode. +expect_2_0 takes the rule of
+  // releases 2.0 and 2.1, high up to RESPONSE_EDGES_2_0 in phase A and one
+  // edge later in phase B. +response_edges=N moves the last edge allowed
+  // high, to show that the rule is exact.
+  bit gated_by_pin = 1;
   int response_edges = RESPONSE_EDGES;
   int response_late = 0;
   int bvalid_waiting_resets = 0;
   int rvalid_waiting_resets = 0;
+  int falls_checked = 0;
   bit late_this_reset = 0;
   bit early_this_reset = 0;
+  logic edge_bvalid = 1'b0;
+  logic edge_bready = 1'b0;
+  logic edge_rvalid = 1'b0;
+  logic edge_rready = 1'b0;
 
   initial begin
     s_axil_awvalid = 1'b0;
@@ -91,9 +100,19 @@
     s_axil_araddr = '0;
     s_axil_arprot = '0;
     s_axil_rready = 1'b0;
+    if ($test$plusargs("expect_2_0") || $test$plusargs("no_max_items")) begin
+      gated_by_pin = 0;
+      response_edges = RESPONSE_EDGES_2_0;
+    end
     void'($value$plusargs("response_edges=%d", response_edges));
   end
 
+  // last edge of an AXI reset falling in this phase at which BVALID or
+  // RVALID may be high
+  function automatic int response_bound(axi_phase_e phase);
+    return gated_by_pin ? response_edges : response_edges + resets.lag(phase);
+  endfunction
+
   function automatic void complain(string text);
     errors++;
     if (errors <= PRINT_LIMIT)
@@ -276,6 +295,18 @@
       complain($sformatf("no read data for 0x%03h in %0d cycles", address, TIMEOUT_CYCLES));
   endtask
 
+  // From release 2.2 both valid outputs fall with the pin, between clock
+  // edges. They are sampled a picosecond after it falls, so that the gate
+  // has acted.
+  always @(negedge s_axil_aresetn) begin
+    #1ps;
+    if (gated_by_pin) begin
+      falls_checked++;
+      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
+        complain($sformatf("BVALID %b, RVALID %b just after s_axil_aresetn fell", s_axil_bvalid, s_axil_rvalid));
+    end
+  end
+
   // Slave rules, at the clk edges where axi_clk rises. The reset window is
   // counted in clk edges, so it steps at every clk edge. The clock
   // generator raises axi_clk together with clk.
@@ -286,22 +317,27 @@
 
     resets.step(rst_n, s_axil_aresetn, axi_clk);
 
-    // responses in an AXI reset, at every clk edge
+    // Responses in an AXI reset, at every clk edge. A response counts as
+    // waiting when it was held by a low ready at the last edge before the fall.
     if (resets.axi_low == 1) begin
       late_this_reset = 0;
-      bvalid_waiting_resets += (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b0);
-      rvalid_waiting_resets += (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b0);
+      bvalid_waiting_resets += (edge_bvalid === 1'b1 && edge_bready === 1'b0);
+      rvalid_waiting_resets += (edge_rvalid === 1'b1 && edge_rready === 1'b0);
     end
     if (resets.axi_low != 0 && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)) begin
-      if (resets.axi_low > response_edges + resets.lag(resets.fall_phase)) begin
+      if (resets.axi_low > response_bound(resets.fall_phase)) begin
         response_late++;
         if (!late_this_reset)
           complain($sformatf("BVALID %b, RVALID %b at edge %0d of an AXI reset in phase %s, expected low from edge %0d",
                              s_axil_bvalid, s_axil_rvalid, resets.axi_low, resets.fall_phase == PHASE_A ? "A" : "B",
-                             response_edges + resets.lag(resets.fall_phase) + 1));
+                             response_bound(resets.fall_phase) + 1));
         late_this_reset = 1;
       end
     end
+    edge_bvalid = s_axil_bvalid;
+    edge_bready = s_axil_bready;
+    edge_rvalid = s_axil_rvalid;
+    edge_rready = s_axil_rready;
 
     // and after it, until a transfer taken after the release is answered
     if (resets.axi_high == 1)
--- a/tb/case_loader.sv
+++ b/tb/case_loader.sv
@@ -65,7 +65,7 @@
     count = words[1];
     set.max_depth = words[2];
     set.max_tables = words[3];
-    set.max_items = MAX_ITEMS_AT_RESET;
+    set.max_items = WALK_ITEMS;
     position = 4;
     if (words[0] === MAGIC_ITEMS) begin
       if (words[4][31:MAX_ITEMS_BITS] !== '0) begin
--- a/tb/salado_bench_pkg.sv
+++ b/tb/salado_bench_pkg.sv
@@ -17,25 +17,30 @@
   localparam int AXI_CLOSED_EDGES = 6;
   localparam int PHASE_B_LAG = 1;
 
-  // BVALID and RVALID may still be high at edges 1 to RESPONSE_EDGES after
-  // s_axil_aresetn falls and stay low up to edge RESPONSE_QUIET_EDGES after it
-  // rises, both in phase A.
-  localparam int RESPONSE_EDGES = 3;
+  // BVALID and RVALID are low at every edge that samples s_axil_aresetn low
+  // from release 2.2, and may still be high at edges 1 to
+  // RESPONSE_EDGES_2_0 of a reset in releases 2.0 and 2.1. They stay low up
+  // to edge RESPONSE_QUIET_EDGES after the rise. Both bounds are phase A.
+  localparam int RESPONSE_EDGES = 0;
+  localparam int RESPONSE_EDGES_2_0 = 3;
   localparam int RESPONSE_QUIET_EDGES = 11;
 
   // Verdict code of the walk limit, the last code of release 1.2
   localparam logic [7:0] WALK_LIMIT_CODE = 8'h0D;
 
   // MAX_ITEMS, from the interface document rather than the RTL's package, so
-  // that the bench also builds on release 1.2, which has no such register
+  // that the bench also builds on release 1.2, which has no such register.
+  // It resets to 0 from release 2.2 and to WALK_ITEMS in releases 2.0 and
+  // 2.1. Case sets without a MAX_ITEMS word were written under WALK_ITEMS.
   localparam logic [11:0] MAX_ITEMS_ADDRESS = 12'h01C;
   localparam int MAX_ITEMS_BITS = 16;
-  localparam int MAX_ITEMS_AT_RESET = 16384;
+  localparam int MAX_ITEMS_AT_RESET = 0;
+  localparam int WALK_ITEMS = 16384;
 
-  // REVISION of release 2.1, also from the interface document. Release 2.0
+  // REVISION of release 2.2, also from the interface document. Release 2.0
   // leaves the address unmapped.
   localparam logic [11:0] REVISION_ADDRESS = 12'h028;
-  localparam logic [31:0] REVISION_2_1 = 32'h0000_0201;
+  localparam logic [31:0] REVISION_2_2 = 32'h0000_0202;
 
   // AXI4-Lite responses
   localparam logic [1:0] RESP_OKAY = 2'b00;
--- a/tb/salado_tb.sv
+++ b/tb/salado_tb.sv
@@ -199,9 +199,13 @@
   bit no_max_items = 0;
 
   // +release_2_0 keeps to the stimulus of release 2.0's runs, without the
-  // parts that release 2.1 added, for the port comparison with release 2.0.
-  // +expect_2_0 expects release 2.0's answers as well: 0x028 unmapped, and a
-  // MAX_ITEMS of 0 that ends every walk at its first item.
+  // parts that releases 2.1 and 2.2 added, for the port comparison with
+  // release 2.0. The walk of 16,400 items after the first reset and the
+  // writes of MAX_ITEMS that the sets need after a reset stay in, because
+  // both releases take them alike. +expect_2_0 expects release 2.0's answers
+  // as well: 0x028 unmapped, a MAX_ITEMS of 0 that ends every walk at its
+  // first item, 16,384 in MAX_ITEMS after a reset, and BVALID and RVALID
+  // still high in the first edges of an AXI reset.
   bit release_2_0_runs = 0;
   bit expect_2_0 = 0;
 
@@ -299,6 +303,8 @@
   int ports_first_high[2] = '{EDGES_SATURATE, EDGES_SATURATE};
   int responses_last_high[2] = '{0, 0};
   int responses_first_high[2] = '{EDGES_SATURATE, EDGES_SATURATE};
+  int responses_at_fall[2] = '{0, 0};
+  bit responses_before = 0;
 
   always @(posedge clk) begin
     bit ports_high;
@@ -308,6 +314,8 @@
     ports_high = msg_ready === 1'b1 || (axi_clk && (s_axil_awready === 1'b1 || s_axil_arready === 1'b1));
     responses_high = s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1;
     if (phases.falls[PHASE_A] + phases.falls[PHASE_B] != 0 && phases.core_low == 0) begin
+      if (phases.axi_low == 1 && responses_before)
+        responses_at_fall[phases.fall_phase]++;
       if (phases.axi_low != 0) begin
         if (ports_high && phases.axi_low > ports_last_high[phases.fall_phase])
           ports_last_high[phases.fall_phase] = phases.axi_low;
@@ -320,6 +328,7 @@
           responses_first_high[phases.rise_phase] = phases.axi_high;
       end
     end
+    responses_before = responses_high;
   end
 
   function automatic int phase_bound(int bound, axi_phase_e phase);
@@ -329,6 +338,8 @@
   // Every phase case must have occurred. With exact_ports or
   // exact_responses set, the edges seen must also meet each bound of the
   // window or the response rule, so that the run shows the rule is exact.
+  // Where the rule allows no edge high in a reset, some reset of the phase
+  // must have found BVALID or RVALID high at the last edge before its fall.
   function automatic void report_phases(string run, bit exact_ports, bit exact_responses);
     string name[2] = '{"A", "B"};
 
@@ -336,9 +347,9 @@
       axi_phase_e which;
 
       which = axi_phase_e'(phase);
-      $display("%s: phase %s, ports last high at edge %0d of a fall and first high at edge %0d after a rise, BVALID or RVALID at edges %0d and %0d",
+      $display("%s: phase %s, ports last high at edge %0d of a fall and first high at edge %0d after a rise, BVALID or RVALID at edges %0d and %0d, high at %0d falls",
                run, name[phase], ports_last_high[phase], ports_first_high[phase],
-               responses_last_high[phase], responses_first_high[phase]);
+               responses_last_high[phase], responses_first_high[phase], responses_at_fall[phase]);
       if (phases.falls[phase] == 0 || phases.rises[phase] == 0)
         complain($sformatf("%s: s_axil_aresetn fell %0d and rose %0d times in phase %s, expected both",
                            run, phases.falls[phase], phases.rises[phase], name[phase]));
@@ -347,14 +358,23 @@
         complain($sformatf("%s: ports last and first high at edges %0d and %0d in phase %s, expected %0d and %0d",
                            run, ports_last_high[phase], ports_first_high[phase], name[phase],
                            phase_bound(OPEN_EDGES, which), phase_bound(AXI_CLOSED_EDGES, which) + 1));
-      if (exact_responses && (responses_last_high[phase] != phase_bound(axil.response_edges, which)
+      if (exact_responses && (responses_last_high[phase] != axil.response_bound(which)
                               || responses_first_high[phase] != phase_bound(RESPONSE_QUIET_EDGES, which) + 1))
         complain($sformatf("%s: BVALID or RVALID last and first high at edges %0d and %0d in phase %s, expected %0d and %0d",
                            run, responses_last_high[phase], responses_first_high[phase], name[phase],
-                           phase_bound(axil.response_edges, which), phase_bound(RESPONSE_QUIET_EDGES, which) + 1));
+                           axil.response_bound(which), phase_bound(RESPONSE_QUIET_EDGES, which) + 1));
+      if (exact_responses && axil.response_bound(which) == 0 && responses_at_fall[phase] == 0)
+        complain($sformatf("%s: no AXI reset falling in phase %s found BVALID or RVALID high", run, name[phase]));
     end
   endfunction
 
+  // MAX_ITEMS as read after an AXI reset. max_items itself follows release
+  // 2.2 in every mode, so that the writes that a set needs after a reset are
+  // the same stimulus in both releases of the port comparison.
+  function automatic int items_at_reset();
+    return expect_2_0 ? WALK_ITEMS : MAX_ITEMS_AT_RESET;
+  endfunction
+
   // The AXI reset clears every register and type-valid bit
   function automatic void forget_registers();
     valid_mask = '0;
@@ -437,9 +457,9 @@
       if (status != AXI_DONE || response != RESP_SLVERR || data !== 32'h0)
         complain($sformatf("%s: read of 0x%03h, unmapped in release 2.0: %s, response %b, data 0x%08h",
                            what, REVISION_ADDRESS, status.name(), response, data));
-    end else if (status != AXI_DONE || response != RESP_OKAY || data !== REVISION_2_1)
+    end else if (status != AXI_DONE || response != RESP_OKAY || data !== REVISION_2_2)
       complain($sformatf("%s: REVISION read %s, response %b, data 0x%08h, expected 0x%08h",
-                         what, status.name(), response, data, REVISION_2_1));
+                         what, status.name(), response, data, REVISION_2_2));
   endfunction
 
   function automatic void check_revision_write(string what, axi_status_e status, logic [1:0] response);
@@ -483,7 +503,7 @@
     reg_expect(REG_CONTROL, 32'h0, what);
     reg_expect(REG_MAX_DEPTH, 32'(MAX_DEPTH_RESET), what);
     reg_expect(REG_MAX_TABLES, 32'(MAX_TABLES_RESET), what);
-    expect_max_items(MAX_ITEMS_AT_RESET, what);
+    expect_max_items(items_at_reset(), what);
     if (check_row)
       reg_expect(REG_SCHEMA_ROW, 32'h0, what);
     reg_expect(REG_SCHEMA_LO, 32'h0, what);
@@ -1764,7 +1784,7 @@
         // everything comes back from its reset values
         reg_expect(REG_CONTROL, 32'h0, what);
         reg_expect(REG_MAX_DEPTH, 32'(MAX_DEPTH_RESET), what);
-        expect_max_items(MAX_ITEMS_AT_RESET, what);
+        expect_max_items(items_at_reset(), what);
         reg_expect(REG_SCHEMA_LO, 32'h0, what);
         check_type_valid(what);
         send(with_root_verdict(probe(row), max_depth, max_tables, 0, 0));
@@ -1785,6 +1805,8 @@
   // each response held by a low BREADY or RREADY, then a write and a read
   // offered in the first cycle after the reset. Odd delays fall in phase A
   // and even ones in phase B, and every position rises once in each phase.
+  // From release 2.2 the cut responses of responses_cut follow, in both
+  // phases and in functional and test mode.
   task automatic run_response_reset();
     localparam int STALL = 4;
     localparam int FIRST_DELAY = 2;
@@ -1857,8 +1879,13 @@
       end
     end
 
-    $display("response_reset: %0d reset positions, BVALID waiting at the first edge in %0d, RVALID in %0d, %0d clk edges high past the bound",
-             positions, axil.bvalid_waiting_resets, axil.rvalid_waiting_resets, axil.response_late);
+    if (!release_2_0_runs)
+      for (int mode = 0; mode < 2; mode++) begin
+        responses_cut(PHASE_B, mode);
+        responses_cut(PHASE_A, mode);
+      end
+    $display("response_reset: %0d reset positions, BVALID waiting at the fall in %0d, RVALID in %0d, %0d clk edges high past the bound, %0d falls checked",
+             positions, axil.bvalid_waiting_resets, axil.rvalid_waiting_resets, axil.response_late, axil.falls_checked);
     $display("response_reset: first-cycle write accepted at axi_clk edge %0d after a release in phase A and %0d in phase B, answered at edges %0d and %0d",
              accepted_edge[PHASE_A], accepted_edge[PHASE_B], answered_edge[PHASE_A], answered_edge[PHASE_B]);
     if (axil.bvalid_waiting_resets == 0 || axil.rvalid_waiting_resets == 0)
@@ -1866,6 +1893,96 @@
     report_phases("response_reset", 0, 1);
   endtask
 
+  // A write of 9 to MAX_DEPTH and a read of REVISION, both accepted and held
+  // by a low BREADY and RREADY, then an AXI reset that falls two axi_clk
+  // cycles after both valids are seen high (phase B), or a clk cycle later
+  // (phase A), and stays low for CUT_LOW_CYCLES. Both valids must be low at
+  // every axi_clk edge that samples the pin low. In test mode test_mode is
+  // raised while the pin is high and lowered once the synchronizer has taken
+  // the low pin, so neither change moves a reset and the rise is functional.
+  localparam int CUT_LOW_CYCLES = 18;
+  localparam int CUT_TEST_CYCLES = 12;
+  localparam int CUT_STALL = 1000;
+
+  task automatic responses_cut(axi_phase_e fall, bit in_test_mode);
+    logic [AXI_DATA_W-1:0] data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    axi_status_e write_status;
+    axi_status_e read_status;
+    bit held;
+    int edges_low;
+    int high_edges;
+    string mode;
+    string what;
+
+    mode = "functional";
+    if (in_test_mode)
+      mode = "test";
+    what = $sformatf("write of 9 to MAX_DEPTH and read of REVISION held by low BREADY and RREADY, AXI reset falling in %s, %s mode",
+                     fall.name(), mode);
+    align_axi();
+    test_mode = in_test_mode;
+    axil.response_stall = CUT_STALL;
+    held = 0;
+    edges_low = 0;
+    high_edges = 0;
+    fork
+      axil.write(REG_MAX_DEPTH, 32'd9, write_response, write_status);
+      axil.read(REVISION_ADDRESS, data, read_response, read_status);
+      begin
+        int waited;
+
+        waited = 0;
+        do begin
+          @(posedge axi_clk);
+          waited++;
+        end while (!(s_axil_bvalid === 1'b1 && s_axil_rvalid === 1'b1) && waited < 64);
+        repeat (2) @(posedge axi_clk);
+        @(negedge clk);
+        if (fall == PHASE_A)
+          @(negedge clk);
+        held = s_axil_bvalid === 1'b1 && s_axil_rvalid === 1'b1 && s_axil_bready === 1'b0 && s_axil_rready === 1'b0;
+        s_axil_aresetn = 1'b0;
+        fork
+          begin
+            repeat (CUT_LOW_CYCLES) @(posedge clk);
+            @(negedge clk);
+            s_axil_aresetn = 1'b1;
+          end
+          if (in_test_mode) begin
+            repeat (CUT_TEST_CYCLES) @(posedge clk);
+            @(negedge clk);
+            test_mode = 1'b0;
+          end
+          forever begin
+            @(posedge axi_clk);
+            if (s_axil_aresetn !== 1'b0)
+              break;
+            edges_low++;
+            if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
+              if (high_edges == 0)
+                complain($sformatf("%s: BVALID %b, RVALID %b at axi_clk edge %0d of the reset, expected both low while s_axil_aresetn is low",
+                                   what, s_axil_bvalid, s_axil_rvalid, edges_low));
+              high_edges++;
+            end
+          end
+        join
+      end
+    join
+    axil.response_stall = 0;
+    forget_registers();
+    if (!held)
+      complain($sformatf("%s: BVALID and RVALID were not both high and waiting when the pin fell", what));
+    if (write_status != AXI_ABORTED || read_status != AXI_ABORTED)
+      complain($sformatf("%s: write %s and read %s, expected both cut without a response",
+                         what, write_status.name(), read_status.name()));
+    $display("response_reset: %s, both valids high at %0d of %0d axi_clk edges with the pin low", what, high_edges,
+             edges_low);
+    reg_expect(REG_MAX_DEPTH, 32'(MAX_DEPTH_RESET), {"MAX_DEPTH after the ", what});
+    expect_revision({"REVISION after the ", what});
+  endtask
+
   // REVISION
 
   // Writes of four patterns answer OKAY and change no register, and a read
@@ -2239,7 +2356,7 @@
   endtask
 
   // Every walk from its last beat to its verdict, against +walk_cycles_max
-  // where it was sent with MAX_ITEMS at its reset value or below
+  // where it was sent with MAX_ITEMS at 1 to 16,384
   function automatic void report_walks();
     longint allowed;
 
@@ -2250,18 +2367,58 @@
         continue;
       $display("walk: %s code 0x%02h after %0d cycles", walks[i].label, walks[i].verdict_code,
                walks[i].walk_cycles());
-      if (allowed > 0 && (walks[i].bound != 0 || expect_2_0) && walks[i].bound <= MAX_ITEMS_AT_RESET
+      if (allowed > 0 && (walks[i].bound != 0 || expect_2_0) && walks[i].bound <= WALK_ITEMS
           && walks[i].walk_cycles() > allowed)
         complain($sformatf("%s took %0d cycles from its last beat to its verdict, at most %0d allowed",
                            walks[i].name(), walks[i].walk_cycles(), allowed));
     end
   endfunction
 
-  // A core reset in the middle of a walk on every walker, then every message
-  // of both walk sets at MAX_ITEMS's reset value. The first message on each
-  // walker after the reset is a walk of exactly 16384 items, or the slowest
-  // walk found. The parts of release 2.0 follow, with other values of
-  // MAX_ITEMS.
+  // MAX_ITEMS at its reset value. After both resets only the schema of
+  // items_off/reset is written, and its walk of 16,400 items must pass with
+  // the limit off, or with +expect_2_0 fail at item 16,385 as in
+  // items_off/reset.b. The run goes on RESET_WALK_SPACING cycles after the
+  // message is queued, so that later cycles stay alike in both releases of
+  // the port comparison.
+  localparam int RESET_WALK_SPACING = 72000;
+
+  task automatic reset_walk();
+    case_set off;
+    case_set bounded;
+    bench_message message;
+    longint start;
+
+    loader.load("items_off/reset", off);
+    loader.load("items_off/reset.b", bounded);
+    if (!usable(off) || !usable(bounded) || !same_messages(off, bounded) || !same_schema(off, bounded))
+      return;
+    if (off.max_items != MAX_ITEMS_AT_RESET || bounded.max_items != WALK_ITEMS || max_items != MAX_ITEMS_AT_RESET) begin
+      complain($sformatf("items_off/reset and reset.b hold MAX_ITEMS %0d and %0d, expected %0d and %0d",
+                         off.max_items, bounded.max_items, MAX_ITEMS_AT_RESET, WALK_ITEMS));
+      return;
+    end
+    if (expect_2_0)
+      foreach (off.messages[i])
+        off.messages[i].expect_only(bounded.messages[i].code, bounded.messages[i].offset);
+
+    load_schema(off);
+    foreach (off.messages[i]) begin
+      message = walk_message(off.messages[i]);
+      start = board.cycle;
+      ingress.queue.push_back(message);
+      while (board.cycle - start < RESET_WALK_SPACING)
+        @(negedge clk);
+      if (message.state != bench_message::DONE)
+        complain($sformatf("MAX_ITEMS at its reset value: no verdict for %s within %0d cycles", message.name(),
+                           RESET_WALK_SPACING));
+    end
+  endtask
+
+  // The walk at MAX_ITEMS's reset value first. Then a core reset in the
+  // middle of a walk on every walker, and every message of both walk sets
+  // at a bound of 16,384. The first message on each walker after the core
+  // reset is a walk of exactly 16,384 items, or the slowest walk found. The
+  // parts of release 2.0 follow, with other values of MAX_ITEMS.
   task automatic run_walk();
     case_set bound;
     case_set limits;
@@ -2277,6 +2434,7 @@
       complain($sformatf("walk_limit/bound has %0d messages, at least %0d expected", bound.count(), WALK_OTHERS + 1));
       return;
     end
+    reset_walk();
     load_set(bound);
     drain_limit = WALK_WAIT_CYCLES;
     ingress.stall_limit = WALK_WAIT_CYCLES;
@@ -2657,7 +2815,7 @@
     sent.push_back(widest_sent[0]);
 
     // the bound and the table limit back while these walk
-    write_max_items(MAX_ITEMS_AT_RESET);
+    write_max_items(WALK_ITEMS);
     write_limits(long_walks.max_depth, long_walks.max_tables);
   endtask
 
