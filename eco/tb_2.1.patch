--- a/tb/salado_bench_pkg.sv
+++ b/tb/salado_bench_pkg.sv
@@ -32,6 +32,11 @@
   localparam int MAX_ITEMS_BITS = 16;
   localparam int MAX_ITEMS_AT_RESET = 16384;
 
+  // REVISION of release 2.1, also from the interface document. Release 2.0
+  // leaves the address unmapped.
+  localparam logic [11:0] REVISION_ADDRESS = 12'h028;
+  localparam logic [31:0] REVISION_2_1 = 32'h0000_0201;
+
   // AXI4-Lite responses
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
--- a/tb/salado_tb.sv
+++ b/tb/salado_tb.sv
@@ -198,6 +198,13 @@
   bit release_1_2_runs = 0;
   bit no_max_items = 0;
 
+  // +release_2_0 keeps to the stimulus of release 2.0's runs, without the
+  // parts that release 2.1 added, for the port comparison with release 2.0.
+  // +expect_2_0 expects release 2.0's answers as well: 0x028 unmapped, and a
+  // MAX_ITEMS of 0 that ends every walk at its first item.
+  bit release_2_0_runs = 0;
+  bit expect_2_0 = 0;
+
   // A thread started with join_none may hold copies of the task's own
   // variables in Verilator, so the fill loop of one_walker_free stops on
   // these instead.
@@ -414,6 +421,64 @@
     max_items = value & 32'hFFFF;
   endtask
 
+  // REVISION, or release 2.0's unmapped address with +expect_2_0
+  task automatic expect_revision(string what);
+    logic [1:0] response;
+    logic [AXI_DATA_W-1:0] data;
+    axi_status_e status;
+
+    axil.read(REVISION_ADDRESS, data, response, status);
+    check_revision_read(what, status, response, data);
+  endtask
+
+  function automatic void check_revision_read(string what, axi_status_e status, logic [1:0] response,
+                                              logic [AXI_DATA_W-1:0] data);
+    if (expect_2_0) begin
+      if (status != AXI_DONE || response != RESP_SLVERR || data !== 32'h0)
+        complain($sformatf("%s: read of 0x%03h, unmapped in release 2.0: %s, response %b, data 0x%08h",
+                           what, REVISION_ADDRESS, status.name(), response, data));
+    end else if (status != AXI_DONE || response != RESP_OKAY || data !== REVISION_2_1)
+      complain($sformatf("%s: REVISION read %s, response %b, data 0x%08h, expected 0x%08h",
+                         what, status.name(), response, data, REVISION_2_1));
+  endfunction
+
+  function automatic void check_revision_write(string what, axi_status_e status, logic [1:0] response);
+    logic [1:0] expected;
+
+    expected = expect_2_0 ? RESP_SLVERR : RESP_OKAY;
+    if (status != AXI_DONE || response != expected)
+      complain($sformatf("%s: write to 0x%03h %s, response %b, expected %b",
+                         what, REVISION_ADDRESS, status.name(), response, expected));
+  endfunction
+
+  task automatic write_revision(logic [AXI_DATA_W-1:0] value, string what);
+    logic [1:0] response;
+    axi_status_e status;
+
+    axil.write(REVISION_ADDRESS, value, response, status);
+    check_revision_write(what, status, response);
+  endtask
+
+  // Every register that a write to REVISION must leave as it is
+  localparam int MAPPED_REGISTERS = 10;
+  localparam logic [AXI_ADDR_W-1:0] MAPPED[MAPPED_REGISTERS] = '{
+    REG_CONTROL, REG_STATUS, REG_MAX_DEPTH, REG_MAX_TABLES, REG_SCHEMA_ROW, REG_SCHEMA_LO,
+    REG_SCHEMA_HI, MAX_ITEMS_ADDRESS, REG_TYPE_VALID_LO, REG_TYPE_VALID_HI};
+
+  task automatic read_registers(output logic [AXI_DATA_W-1:0] values[MAPPED_REGISTERS]);
+    foreach (MAPPED[r])
+      reg_read(MAPPED[r], values[r]);
+  endtask
+
+  task automatic expect_registers(logic [AXI_DATA_W-1:0] saved[MAPPED_REGISTERS], string what);
+    logic [AXI_DATA_W-1:0] values[MAPPED_REGISTERS];
+
+    read_registers(values);
+    foreach (values[r])
+      if (values[r] !== saved[r])
+        complain($sformatf("%s: register 0x%03h reads 0x%08h, 0x%08h before", what, MAPPED[r], values[r], saved[r]));
+  endtask
+
   task automatic expect_reset_values(string what, bit check_row);
     reg_expect(REG_CONTROL, 32'h0, what);
     reg_expect(REG_MAX_DEPTH, 32'(MAX_DEPTH_RESET), what);
@@ -1314,6 +1379,8 @@
         complain($sformatf("MAX_TABLES read in the first cycle after a core reset: 0x%08h, expected 0x%08h",
                            tables_read, max_tables));
     end
+    if (!release_2_0_runs)
+      revision_after_core_reset();
     $display("core_reset: %0d reset positions, %0d messages discarded, %0d beats dropped, %0d resets with a verdict waiting",
              beats + 1, board.discarded, board.dropped_beats, board.queued_at_reset);
     $display("core_reset: %0d beats and %0d verdicts taken in the first edges of a reset",
@@ -1473,6 +1540,8 @@
 
     axi_reset_commits();
     axi_reset_cut_rows();
+    if (!release_2_0_runs)
+      revision_after_axi_reset();
     report_phases("axi_reset", 1, 1);
   endtask
 
@@ -1797,6 +1866,127 @@
     report_phases("response_reset", 0, 1);
   endtask
 
+  // REVISION
+
+  // Writes of four patterns answer OKAY and change no register, and a read
+  // taken with a write returns the revision
+  task automatic revision_writes();
+    logic [AXI_DATA_W-1:0] saved[MAPPED_REGISTERS];
+    logic [AXI_DATA_W-1:0] patterns[4];
+    logic [AXI_DATA_W-1:0] data;
+    logic [1:0] read_response;
+    logic [1:0] write_response;
+    axi_status_e read_status;
+    axi_status_e write_status;
+
+    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
+    read_registers(saved);
+    foreach (patterns[i]) begin
+      write_revision(patterns[i], $sformatf("write of 0x%08h", patterns[i]));
+      expect_revision($sformatf("after a write of 0x%08h", patterns[i]));
+    end
+    expect_registers(saved, "after writes to REVISION");
+
+    align_axi();
+    fork
+      axil.write(REVISION_ADDRESS, 32'hFFFF_FFFF, write_response, write_status);
+      axil.read(REVISION_ADDRESS, data, read_response, read_status);
+    join
+    if (axil.write_accept_cycle != axil.read_accept_cycle)
+      complain($sformatf("read and write of REVISION offered together were taken in cycles %0d and %0d",
+                         axil.read_accept_cycle, axil.write_accept_cycle));
+    check_revision_write("write taken with a read", write_status, write_response);
+    check_revision_read("read taken with a write", read_status, read_response, data);
+    expect_registers(saved, "after a write to REVISION taken with a read");
+  endtask
+
+  // REVISION read and written while a set is sent. Each write of zeros
+  // would change the verdicts if it reached a limit register.
+  task automatic revision_in_traffic(case_set set);
+    bit sending;
+    int accesses;
+    int in_flight;
+
+    sending = 1;
+    accesses = 0;
+    in_flight = 0;
+    fork
+      begin
+        send_all(set);
+        sending = 0;
+      end
+      while (sending) begin
+        if (board.outstanding() != 0)
+          in_flight++;
+        write_revision(accesses[0] ? 32'h0 : 32'hFFFF_FFFF, "REVISION written in mid-traffic");
+        expect_revision("REVISION read in mid-traffic");
+        accesses++;
+      end
+    join
+    $display("limits: REVISION written and read %0d times, %0d of them with verdicts outstanding", accesses, in_flight);
+  endtask
+
+  // REVISION read and written, both offered in the first cycle after a core
+  // reset ends. The registers keep their values through a core reset.
+  task automatic revision_after_core_reset();
+    logic [AXI_DATA_W-1:0] saved[MAPPED_REGISTERS];
+    logic [AXI_DATA_W-1:0] data;
+    logic [1:0] read_response;
+    logic [1:0] write_response;
+    axi_status_e read_status;
+    axi_status_e write_status;
+
+    read_registers(saved);
+    fork
+      core_reset_now();
+      begin
+        repeat (CORE_RESET_CYCLES) @(posedge clk);
+        fork
+          axil.write(REVISION_ADDRESS, 32'h0, write_response, write_status);
+          axil.read(REVISION_ADDRESS, data, read_response, read_status);
+        join
+      end
+    join
+    check_revision_write("REVISION written in the first cycle after a core reset", write_status, write_response);
+    check_revision_read("REVISION read in the first cycle after a core reset", read_status, read_response, data);
+    expect_registers(saved, "after a core reset and a write to REVISION");
+  endtask
+
+  // The same after an AXI reset alone, falling and rising in each phase. The
+  // registers come back at their reset values.
+  task automatic revision_after_axi_reset();
+    for (int index = PHASE_A; index <= PHASE_B; index++) begin
+      logic [AXI_DATA_W-1:0] data;
+      logic [1:0] read_response;
+      logic [1:0] write_response;
+      axi_status_e read_status;
+      axi_status_e write_status;
+      axi_phase_e phase;
+      string what;
+
+      phase = axi_phase_e'(index);
+      what = $sformatf("in the first cycle after an AXI reset rising in %s", phase.name());
+      write_limits(MAX_DEPTH_RESET - 1, MAX_TABLES_RESET - 1);
+      @(negedge clk);
+      wait_phase(phase);
+      fork
+        axi_reset_now(phase);
+        begin
+          repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
+          wait (s_axil_aresetn === 1'b1);
+          fork
+            axil.write(REVISION_ADDRESS, 32'hFFFF_FFFF, write_response, write_status);
+            axil.read(REVISION_ADDRESS, data, read_response, read_status);
+          join
+        end
+      join
+      forget_registers();
+      check_revision_write({"REVISION written ", what}, write_status, write_response);
+      check_revision_read({"REVISION read ", what}, read_status, read_response, data);
+      expect_reset_values({"after a write to REVISION ", what}, 1);
+    end
+  endtask
+
   task automatic run_limits();
     case_set set;
     logic [AXI_DATA_W-1:0] patterns[4];
@@ -1807,6 +1997,8 @@
     int cleared;
 
     // reset values
+    if (!release_2_0_runs)
+      expect_revision("REVISION in the first cycle after the first reset");
     expect_reset_values("after the first reset", 1);
     reg_expect(REG_STATUS, 32'h1, "STATUS after the first reset");
 
@@ -1835,7 +2027,9 @@
     reg_write(REG_TYPE_VALID_HI, 32'hFFFF_FFFF);
     check_type_valid("TYPE_VALID after writing ones");
 
-    // unmapped addresses
+    // Unmapped addresses. Release 2.1 maps REVISION at 0x028, which is
+    // written and read here as in release 2.0, so that the stimulus stays the
+    // same and only the responses differ.
     reg_write(REG_MAX_TABLES, 32'd1234);
     unmapped = '{12'h028, 12'h02C, 12'h030, 12'h040, 12'h100, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
@@ -1843,6 +2037,11 @@
       logic [AXI_DATA_W-1:0] data;
       axi_status_e status;
 
+      if (unmapped[i] == REVISION_ADDRESS && !expect_2_0) begin
+        write_revision(32'hFFFF_FFFF, "REVISION written with ones");
+        expect_revision("REVISION after a write of ones");
+        continue;
+      end
       axil.write(unmapped[i], 32'hFFFF_FFFF, response, status);
       if (status != AXI_DONE || response != RESP_SLVERR)
         complain($sformatf("write to unmapped 0x%03h: %s, response %b", unmapped[i], status.name(), response));
@@ -1878,13 +2077,18 @@
       reg_expect(REG_MAX_TABLES, 32'd99, "after a write taken with a read");
     end
 
-    // the limits set
+    // the limits set, with REVISION read and written beside it from release 2.1
     loader.load("limits", set);
     if (!usable(set))
       return;
     load_set(set);
-    send_all(set);
+    if (release_2_0_runs)
+      send_all(set);
+    else
+      revision_in_traffic(set);
     drain("limits");
+    if (!release_2_0_runs)
+      revision_writes();
 
     // values above 32 act as 32
     if (set.max_depth == MAX_DEPTH) begin
@@ -2046,7 +2250,8 @@
         continue;
       $display("walk: %s code 0x%02h after %0d cycles", walks[i].label, walks[i].verdict_code,
                walks[i].walk_cycles());
-      if (allowed > 0 && walks[i].bound <= MAX_ITEMS_AT_RESET && walks[i].walk_cycles() > allowed)
+      if (allowed > 0 && (walks[i].bound != 0 || expect_2_0) && walks[i].bound <= MAX_ITEMS_AT_RESET
+          && walks[i].walk_cycles() > allowed)
         complain($sformatf("%s took %0d cycles from its last beat to its verdict, at most %0d allowed",
                            walks[i].name(), walks[i].walk_cycles(), allowed));
     end
@@ -2337,9 +2542,150 @@
       complain("MAX_ITEMS in mid-traffic: no message shows the old bound kept in flight or the new one taken");
   endtask
 
+  // One message at a time, each ZERO_SPACING cycles after the one before.
+  // Release 2.1 walks these longer than release 2.0, and the spacing keeps
+  // every later port event in the same cycle in both, as the port comparison
+  // of the two releases needs. +zero_spacing=N sets another spacing.
+  localparam int ZERO_SPACING = 200;
+
+  task automatic send_spaced(case_set set);
+    int spacing;
+
+    spacing = ZERO_SPACING;
+    void'($value$plusargs("zero_spacing=%d", spacing));
+    foreach (set.messages[i]) begin
+      bench_message message;
+      longint start;
+
+      message = walk_message(set.messages[i]);
+      start = board.cycle;
+      ingress.queue.push_back(message);
+      while (board.cycle - start < spacing)
+        @(negedge clk);
+      if (message.state != bench_message::DONE)
+        complain($sformatf("MAX_ITEMS %0d: no verdict for %s within %0d cycles", max_items, message.name(), spacing));
+    end
+  endtask
+
+  // Two sets that must hold the same messages under different limits
+  function automatic bit same_messages(case_set first, case_set second);
+    if (first.count() != second.count()) begin
+      complain($sformatf("%s has %0d messages and %s %0d", first.name, first.count(), second.name, second.count()));
+      return 0;
+    end
+    foreach (first.messages[i])
+      if (first.messages[i].length != second.messages[i].length || first.messages[i].beats != second.messages[i].beats
+          || first.messages[i].root_type != second.messages[i].root_type
+          || first.messages[i].words != second.messages[i].words) begin
+        complain($sformatf("message %0d of %s differs from the one in %s", i, first.name, second.name));
+        return 0;
+      end
+    return 1;
+  endfunction
+
+  function automatic bit same_schema(case_set first, case_set second);
+    if (first.rows != second.rows || first.mask != second.mask) begin
+      complain($sformatf("%s and %s have different schemas", first.name, second.name));
+      return 0;
+    end
+    return 1;
+  endfunction
+
+  // MAX_ITEMS 0 written in mid-traffic, then a bound written back after it
+  task automatic items_off_traffic();
+    case_set bound_one;
+    case_set off;
+    case_set bound_back;
+    case_set loaded;
+
+    loader.load("items_off/traffic", bound_one);
+    loader.load("items_off/traffic.b", off);
+    loader.load("items_off/traffic.c", bound_back);
+    loader.load("max_items/traffic", loaded);
+    if (!usable(bound_one) || !usable(off) || !usable(bound_back) || !usable(loaded))
+      return;
+    if (!same_messages(bound_one, off) || !same_messages(off, bound_back) || !same_schema(bound_one, loaded))
+      return;
+    if (off.max_items != 0) begin
+      complain($sformatf("items_off/traffic.b holds MAX_ITEMS %0d, expected 0", off.max_items));
+      return;
+    end
+    // The walks at 65,535 are still out, so the epoch is set back without
+    // the check of epoch_reset, which wants nothing outstanding. Each walk
+    // keeps the epoch in which it was accepted.
+    board.epoch = EPOCH_BEFORE;
+    items_traffic(bound_one, off);
+    board.epoch = EPOCH_BEFORE;
+    items_traffic(off, bound_back);
+  endtask
+
+  // Walks at MAX_ITEMS 0 that take more than 65,535 items and end on their
+  // own verdicts, then the widest table under MAX_TABLES 1, sent while the
+  // walks at 65,535 hold two walkers. Their types lie apart from those of the
+  // walks in flight, and both limits are written back while they walk. The
+  // walker counts at most one item a cycle, so each long walk must also take
+  // more cycles than a 16-bit bound allows items. +off_bound=N sends them at
+  // N instead, and the run must then fail.
+  localparam int OFF_WAIT_CYCLES = 600000;
+  localparam int OFF_ITEMS_PAST = 65536;
+
+  task automatic items_off_send(output bench_message sent[$], output int long_count);
+    case_set long_walks;
+    case_set widest;
+    bench_message widest_sent[$];
+    int bound;
+
+    long_count = 0;
+    loader.load("items_off/long", long_walks);
+    loader.load("items_off/widest", widest);
+    if (!usable(long_walks) || !usable(widest))
+      return;
+    if (long_walks.max_items != 0 || widest.max_items != 0 || !same_schema(long_walks, widest)
+        || (long_walks.mask & valid_mask) != 0) begin
+      complain("items_off/long and items_off/widest are not walks at MAX_ITEMS 0 on types of their own");
+      return;
+    end
+    bound = 0;
+    void'($value$plusargs("off_bound=%d", bound));
+
+    change_schema(long_walks, long_walks.mask, valid_mask | long_walks.mask);
+    write_max_items(bound);
+    send_set_walks(long_walks, sent);
+    long_count = sent.size();
+    write_limits(widest.max_depth, widest.max_tables);
+    send_set_walks(widest, widest_sent);
+    sent.push_back(widest_sent[0]);
+
+    // the bound and the table limit back while these walk
+    write_max_items(MAX_ITEMS_AT_RESET);
+    write_limits(long_walks.max_depth, long_walks.max_tables);
+  endtask
+
+  task automatic items_off_wait(bench_message sent[$], int long_count);
+    foreach (sent[i]) begin
+      int waited;
+
+      waited = 0;
+      while (sent[i].state != bench_message::DONE && waited < OFF_WAIT_CYCLES) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (sent[i].state != bench_message::DONE) begin
+        complain($sformatf("walk at MAX_ITEMS %0d: no verdict for %s", sent[i].bound, sent[i].name()));
+        continue;
+      end
+      $display("walk at MAX_ITEMS %0d: %s code 0x%02h after %0d cycles", sent[i].bound, sent[i].label,
+               sent[i].verdict_code, sent[i].walk_cycles());
+      if (i < long_count && sent[i].walk_cycles() <= OFF_ITEMS_PAST)
+        complain($sformatf("%s took %0d cycles from its last beat to its verdict, too few for more than %0d items",
+                           sent[i].name(), sent[i].walk_cycles(), OFF_ITEMS_PAST - 1));
+    end
+  endtask
+
   // The largest bound on two walkers, which stay busy for about 262,000
   // cycles, while the bounds 0 and 1 and a write in mid-traffic go by on
-  // the others.
+  // the others. Release 2.1 adds 0 written in mid-traffic and a bound after
+  // it, and its long walks at 0 beside the largest bound.
   task automatic run_max_items();
     case_set largest;
     case_set zero;
@@ -2349,6 +2695,8 @@
     case_set pair;
     bench_message long_walks[$];
     bench_message sent[$];
+    bench_message off_walks[$];
+    int off_long;
 
     loader.load("max_items/largest", largest);
     loader.load("max_items/zero", zero);
@@ -2359,6 +2707,17 @@
     if (!usable(largest) || !usable(zero) || !usable(one) || !usable(traffic) || !usable(traffic_after)
         || !usable(pair))
       return;
+
+    // From release 2.1 the same messages at 0 end on their own checks
+    if (!expect_2_0) begin
+      case_set zero_off;
+
+      loader.load("items_off/zero", zero_off);
+      if (!usable(zero_off) || !same_messages(zero, zero_off))
+        return;
+      foreach (zero.messages[i])
+        zero.messages[i].expect_only(zero_off.messages[i].code, zero_off.messages[i].offset);
+    end
     if (pair.count() <= PAIR_EXACT || traffic.count() != traffic_after.count()) begin
       complain("max_items/pair or max_items/traffic.b does not hold the messages that the run takes");
       return;
@@ -2369,13 +2728,15 @@
     write_max_items(largest.max_items);
     send_set_walks(largest, long_walks);
     write_max_items(zero.max_items);
-    send_set_walks(zero, sent);
-    wait_all(sent, "MAX_ITEMS 0");
-    sent.delete();
+    send_spaced(zero);
     write_max_items(one.max_items);
     send_set_walks(one, sent);
     wait_all(sent, "MAX_ITEMS 1");
     items_traffic(traffic, traffic_after);
+    if (!release_2_0_runs) begin
+      items_off_traffic();
+      items_off_send(off_walks, off_long);
+    end
     foreach (long_walks[i])
       if (long_walks[i].state == bench_message::DONE)
         complain($sformatf("%s ended before the writes of MAX_ITEMS that it should outlast", long_walks[i].name()));
@@ -2383,6 +2744,8 @@
     foreach (long_walks[i])
       $display("walk at MAX_ITEMS %0d: %s code 0x%02h after %0d cycles", long_walks[i].bound, long_walks[i].label,
                long_walks[i].verdict_code, long_walks[i].walk_cycles());
+    if (!release_2_0_runs)
+      items_off_wait(off_walks, off_long);
   endtask
 
   // result
@@ -2416,6 +2779,8 @@
     void'($value$plusargs("seed=%d", seed));
     no_max_items = $test$plusargs("no_max_items");
     release_1_2_runs = no_max_items || $test$plusargs("release_1_2");
+    expect_2_0 = no_max_items || $test$plusargs("expect_2_0");
+    release_2_0_runs = release_1_2_runs || expect_2_0 || $test$plusargs("release_2_0");
     rng = new(seed);
     ingress.rng = new(seed + 100);
     board.rng = new(seed + 200);
