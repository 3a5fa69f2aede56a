--- a/tb/bench_message.sv
+++ b/tb/bench_message.sv
@@ -22,6 +22,8 @@
   state_e state;
   longint accept_cycle;
   longint last_cycle;
+  longint verdict_cycle;
+  bit [7:0] verdict_code;
   int accept_epoch;
   int relax;
   bit allow_type;
@@ -109,6 +111,13 @@
                      code, offset, code_after, offset_after);
   endfunction
 
+  // cycles from the last beat to the verdict, or -1 without both
+  function longint walk_cycles();
+    if (last_cycle < 0 || verdict_cycle < 0)
+      return -1;
+    return verdict_cycle - last_cycle;
+  endfunction
+
   function string name();
     return $sformatf("tag 0x%04h (%s, file tag 0x%04h, root type %0d)", tag, label, file_tag, root_type);
   endfunction
--- a/tb/case_loader.sv
+++ b/tb/case_loader.sv
@@ -1,6 +1,7 @@
 // Reads the case sets of tests/cases into case_set objects
 module case_loader;
   import salado_pkg::*;
+  import salado_bench_pkg::*;
 
   localparam int MAX_WORDS = 262144;
   localparam int MAX_BEATS = 600;
@@ -89,7 +90,7 @@
       position = record + 7;
 
       if (message.beats < 1 || message.beats > MAX_BEATS || data_words > 8 * message.beats
-          || position + data_words > MAX_WORDS || words[record + 4] > CODE_TABLE_COUNT) begin
+          || position + data_words > MAX_WORDS || words[record + 4] > WALK_LIMIT_CODE) begin
         complain($sformatf("%s record %0d is malformed (beats %0d, words %0d, code 0x%0h)",
                            message_path, i, message.beats, data_words, words[record + 4]));
         return;
--- a/tb/message_driver.sv
+++ b/tb/message_driver.sv
@@ -23,6 +23,7 @@
   bit tail_noise = 0;
   bench_random rng = new(1);
   int errors = 0;
+  int stall_limit = STALL_LIMIT;
 
   bench_message queue[$];
   bench_message active;
@@ -87,10 +88,10 @@
       end
     end else if (msg_valid) begin
       stalled++;
-      if (stalled == STALL_LIMIT) begin
+      if (stalled == stall_limit) begin
         errors++;
         $display("BENCH ERROR ingress: beat %0d of %s not taken in %0d cycles",
-                 position, active.name(), STALL_LIMIT);
+                 position, active.name(), stall_limit);
       end
     end
     taken = 0;
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=both_resets
 +test=response_reset
 +test=limits
++test=walk +watchdog=600000 +walk_cycles_max=234762
--- a/tb/salado_bench_pkg.sv
+++ b/tb/salado_bench_pkg.sv
@@ -23,6 +23,9 @@
   localparam int RESPONSE_EDGES = 3;
   localparam int RESPONSE_QUIET_EDGES = 11;
 
+  // Verdict code of the walk limit, the last code of release 1.2
+  localparam logic [7:0] WALK_LIMIT_CODE = 8'h0D;
+
   // AXI4-Lite responses
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
--- a/tb/salado_tb.sv
+++ b/tb/salado_tb.sv
@@ -175,6 +175,7 @@
   bit [63:0] valid_mask = '0;
   int max_depth = MAX_DEPTH_RESET;
   int max_tables = MAX_TABLES_RESET;
+  int drain_limit = DRAIN_CYCLES;
 
   // A thread started with join_none may hold copies of the task's own
   // variables in Verilator, so the fill loop of one_walker_free stops on
@@ -506,13 +507,13 @@
     int waited;
 
     waited = 0;
-    while ((board.outstanding() != 0 || board.waiting() != 0 || ingress.busy() != 0) && waited < DRAIN_CYCLES) begin
+    while ((board.outstanding() != 0 || board.waiting() != 0 || ingress.busy() != 0) && waited < drain_limit) begin
       @(negedge clk);
       waited++;
     end
     if (board.outstanding() != 0 || board.waiting() != 0)
       complain($sformatf("%s: %0d verdicts missing and %0d messages not accepted after %0d cycles",
-                         what, board.outstanding(), board.waiting(), DRAIN_CYCLES));
+                         what, board.outstanding(), board.waiting(), drain_limit));
   endtask
 
   task automatic wait_verdict_waiting();
@@ -1718,6 +1719,215 @@
     drain("root type valid again");
   endtask
 
+  // walk limit
+
+  // Positions in walk_limit/bound, which the generator keeps
+  localparam int WALK_LONG = 0;
+  localparam int WALK_SHORT = 1;
+  localparam int WALK_PAIR_FIRST = 2;
+  localparam int WALK_PAIR_SECOND = 3;
+  localparam int WALK_SLOWEST = 4;
+  localparam int WALK_EXACT = 5;
+  localparam int WALK_OTHERS = 10;
+
+  // about half of the long walk, which takes 65,520 cycles
+  localparam longint WALK_RESET_CYCLES = 32000;
+  localparam int WALK_WAIT_CYCLES = 300000;
+
+  bench_message walks[$];
+  bit bounded_only;
+  int left_out;
+
+  function automatic bit ends_on_limit(bench_message message);
+    return message.code == WALK_LIMIT_CODE || message.code_after == WALK_LIMIT_CODE;
+  endfunction
+
+  function automatic bench_message walk_message(bench_message proto);
+    bench_message message;
+
+    message = prepare(proto);
+    message.sent = 0;
+    walks.push_back(message);
+    return message;
+  endfunction
+
+  // Queued together, so that each message follows the last beat of the one
+  // before without a gap. Returns once the last is taken. With bounded_only,
+  // messages that end on WALK_LIMIT are left out unless every one is kept.
+  task automatic send_walks(bench_message protos[$], bit keep_all = 0);
+    bench_message message;
+
+    foreach (protos[i]) begin
+      if (bounded_only && !keep_all && ends_on_limit(protos[i])) begin
+        left_out++;
+        continue;
+      end
+      message = walk_message(protos[i]);
+      ingress.queue.push_back(message);
+    end
+    if (message != null)
+      while (!message.sent)
+        @(negedge clk);
+  endtask
+
+  task automatic wait_done(bench_message message, string what);
+    int waited;
+
+    waited = 0;
+    while (message.state != bench_message::DONE && waited < WALK_WAIT_CYCLES) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (message.state != bench_message::DONE)
+      complain($sformatf("%s: no verdict for %s", what, message.name()));
+  endtask
+
+  // The reset walks are kept with bounded_only, because the reset ends them
+  // long before their bound. +walk_reset_cycles=N moves the reset, and past
+  // the end of the walks the run must fail.
+  task automatic walk_reset(case_set set);
+    bench_message round[$];
+    longint delay;
+    int first;
+
+    delay = WALK_RESET_CYCLES;
+    void'($value$plusargs("walk_reset_cycles=%d", delay));
+    first = walks.size();
+    for (int i = 0; i < WALKERS; i++)
+      round.push_back(set.messages[WALK_LONG]);
+    send_walks(round, 1);
+    repeat (delay) @(negedge clk);
+    core_reset_now();
+    drain("walks before the core reset");
+    for (int i = first; i < walks.size(); i++)
+      if (walks[i].state != bench_message::DISCARDED)
+        complain($sformatf("%s was not discarded by a core reset %0d cycles after its last beat",
+                           walks[i].name(), board.cycle - walks[i].last_cycle));
+    $display("walk: core reset %0d cycles after the last of %0d walks of %s", delay, walks.size() - first,
+             set.messages[WALK_LONG].label);
+  endtask
+
+  // Both walks of the pair must reach their bound in the same cycle. Their
+  // verdicts then meet at the slice's arbiter and leave one cycle apart.
+  // +walk_pair_gap=N delays the second message, and the run must fail.
+  task automatic walk_pair(case_set set);
+    bench_message first;
+    bench_message second;
+    int gap;
+    longint apart;
+
+    gap = 0;
+    void'($value$plusargs("walk_pair_gap=%d", gap));
+    first = walk_message(set.messages[WALK_PAIR_FIRST]);
+    second = walk_message(set.messages[WALK_PAIR_SECOND]);
+    ingress.queue.push_back(first);
+    if (gap > 0) begin
+      while (!first.sent)
+        @(negedge clk);
+      repeat (gap) @(negedge clk);
+    end
+    ingress.queue.push_back(second);
+    while (!second.sent)
+      @(negedge clk);
+    wait_done(first, "walk pair");
+    wait_done(second, "walk pair");
+
+    apart = second.verdict_cycle - first.verdict_cycle;
+    $display("walk pair: second message taken from %0d cycles after the first one's last beat, verdicts at cycles %0d and %0d",
+             second.accept_cycle - first.last_cycle, first.verdict_cycle, second.verdict_cycle);
+    if (second.accept_cycle >= first.verdict_cycle)
+      complain("walk pair: the second message was taken after the first one's verdict");
+    if (apart > 1 || apart < -1)
+      complain($sformatf("walk pair: verdicts %0d cycles apart, so the walks did not reach the bound together", apart));
+  endtask
+
+  // Every walk from its last beat to its verdict, against +walk_cycles_max
+  function automatic void report_walks();
+    longint allowed;
+
+    allowed = 0;
+    void'($value$plusargs("walk_cycles_max=%d", allowed));
+    foreach (walks[i]) begin
+      if (walks[i].state != bench_message::DONE)
+        continue;
+      $display("walk: %s code 0x%02h after %0d cycles", walks[i].label, walks[i].verdict_code,
+               walks[i].walk_cycles());
+      if (allowed > 0 && walks[i].walk_cycles() > allowed)
+        complain($sformatf("%s took %0d cycles from its last beat to its verdict, at most %0d allowed",
+                           walks[i].name(), walks[i].walk_cycles(), allowed));
+    end
+  endfunction
+
+  // A core reset in the middle of a walk on every walker, then every message
+  // of both walk sets. The first message on each walker after the reset is a
+  // walk of exactly 16384 items, or the slowest walk found. With
+  // +walk_bounded_only the messages that end on WALK_LIMIT are left out, so
+  // that the run shows the same ports on a design without the limit.
+  task automatic run_walk();
+    case_set bound;
+    case_set limits;
+    bench_message round[$];
+    bench_message slowest;
+    int first;
+
+    bounded_only = $test$plusargs("walk_bounded_only");
+    left_out = 0;
+    loader.load("walk_limit/bound", bound);
+    loader.load("walk_limit/limits", limits);
+    if (!usable(bound) || !usable(limits))
+      return;
+    if (bound.count() <= WALK_OTHERS) begin
+      complain($sformatf("walk_limit/bound has %0d messages, at least %0d expected", bound.count(), WALK_OTHERS + 1));
+      return;
+    end
+    load_set(bound);
+    drain_limit = WALK_WAIT_CYCLES;
+    ingress.stall_limit = WALK_WAIT_CYCLES;
+
+    walk_reset(bound);
+
+    // Dispatch fills walker 0 of slices 0 to 3 and then walker 1, so the two
+    // short walks leave both walkers of slice 3 free for the pair.
+    first = walks.size();
+    round.push_back(bound.messages[WALK_SLOWEST]);
+    round.push_back(bound.messages[WALK_EXACT]);
+    round.push_back(bound.messages[WALK_EXACT + 1]);
+    round.push_back(bound.messages[WALK_SHORT]);
+    for (int i = 2; i < 5; i++)
+      round.push_back(bound.messages[WALK_EXACT + i]);
+    round.push_back(bound.messages[WALK_SHORT]);
+    send_walks(round);
+    if (walks.size() != first + WALKERS) begin
+      complain($sformatf("walk: %0d of the %0d first messages after the reset left out", first + WALKERS - walks.size(),
+                         WALKERS));
+      return;
+    end
+    slowest = walks[first];
+    wait_done(walks[first + 3], "short walk");
+    wait_done(walks[first + 7], "short walk");
+    if (!bounded_only)
+      walk_pair(bound);
+
+    round.delete();
+    for (int i = WALK_OTHERS; i < bound.count(); i++)
+      round.push_back(bound.messages[i]);
+    send_walks(round);
+    write_limits(limits.max_depth, limits.max_tables);
+    round.delete();
+    foreach (limits.messages[i])
+      round.push_back(limits.messages[i]);
+    send_walks(round);
+    drain("walk");
+
+    report_walks();
+    $display("FIGURE walk_cycles_at_bound %0d", slowest.walk_cycles());
+    if (bounded_only) begin
+      $display("walk: %0d messages that end on WALK_LIMIT left out", left_out);
+      if (left_out == 0)
+        complain("no message of the walk sets ends on WALK_LIMIT");
+    end
+  endtask
+
   // result
 
   task automatic finish_bench();
@@ -1728,7 +1938,7 @@
     board.final_check();
     total = errors + board.errors + axil.errors + ingress.errors + loader.errors;
     codes = "";
-    for (int c = 0; c <= CODE_TABLE_COUNT; c++)
+    for (int c = 0; c <= WALK_LIMIT_CODE; c++)
       if (board.code_count[c] != 0)
         codes = {codes, $sformatf(" %0h:%0d", c, board.code_count[c])};
     phase_counts = "";
@@ -1783,6 +1993,7 @@
       "both_resets":  run_both_resets();
       "response_reset": run_response_reset();
       "limits":       run_limits();
+      "walk":         run_walk();
       default:        complain($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
--- a/tb/verdict_scoreboard.sv
+++ b/tb/verdict_scoreboard.sv
@@ -100,6 +100,7 @@
     message.accept_epoch = EPOCH_BEFORE;
     message.accept_cycle = -1;
     message.last_cycle = -1;
+    message.verdict_cycle = -1;
     by_tag[message.tag] = message;
     tail_beats.delete(message.tag);
     registered++;
@@ -265,7 +266,7 @@
     else if (message.relax == RELAX_EITHER)
       ok = before_ok || after_ok;
     else begin
-      ok = code <= CODE_TABLE_COUNT;
+      ok = code <= WALK_LIMIT_CODE;
       if (!before_ok && !after_ok)
         mixed++;
     end
@@ -289,6 +290,8 @@
     end
 
     message.state = bench_message::DONE;
+    message.verdict_cycle = cycle;
+    message.verdict_code = code;
     pending.delete(tag);
   endfunction
 
