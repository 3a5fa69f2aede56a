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
 
--- a/tb/salado_tb.sv
+++ b/tb/salado_tb.sv
@@ -7,6 +7,7 @@
   localparam int WALK_BUDGET = 256;
   localparam int WARMUP_MESSAGES = 32;
   localparam int DRAIN_CYCLES = 200000;
+  localparam int WALK_DRAIN_CYCLES = 2000000;
   localparam int FULL_CYCLES = 48;
   localparam int HELD_LIMIT = 2 * WALKERS;
   localparam int OVERLAP_CYCLES = 6;
@@ -175,6 +176,7 @@
   bit [63:0] valid_mask = '0;
   int max_depth = MAX_DEPTH_RESET;
   int max_tables = MAX_TABLES_RESET;
+  int drain_limit = DRAIN_CYCLES;
 
   // A thread started with join_none may hold copies of the task's own
   // variables in Verilator, so the fill loop of one_walker_free stops on
@@ -506,13 +508,13 @@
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
@@ -1718,6 +1720,254 @@
     drain("root type valid again");
   endtask
 
+
+  // walk limit
+
+  bench_message walks[$];
+
+  // Sends a copy of the message and keeps it, so that its verdict cycle can be read
+  task automatic send_walk(bench_message proto);
+    bench_message message;
+
+    message = prepare(proto);
+    walks.push_back(message);
+    ingress.send(message);
+  endtask
+
+  function automatic bit ends_on_limit(bench_message message);
+    return message.code == WALK_LIMIT_CODE || message.code_after == WALK_LIMIT_CODE;
+  endfunction
+
+  function automatic longint longest_walk(int first);
+    longint longest;
+
+    longest = -1;
+    for (int i = first; i < walks.size(); i++)
+      if (walks[i].walk_cycles() > longest)
+        longest = walks[i].walk_cycles();
+    return longest;
+  endfunction
+
+  // Each walk from its last beat to its verdict. +walk_cycles_max=N sets the
+  // longest walk allowed, none by default.
+  task automatic report_walks(string run, int first);
+    longint allowed;
+
+    allowed = 0;
+    void'($value$plusargs("walk_cycles_max=%d", allowed));
+    for (int i = first; i < walks.size(); i++) begin
+      $display("%s: %s code 0x%02h after %0d cycles", run, walks[i].label, walks[i].verdict_code,
+               walks[i].walk_cycles());
+      if (allowed > 0 && walks[i].walk_cycles() > allowed)
+        complain($sformatf("%s took %0d cycles from its last beat to its verdict, at most %0d allowed",
+                           walks[i].name(), walks[i].walk_cycles(), allowed));
+    end
+  endtask
+
+  // Every message of both walk sets, each set under its own limits. With
+  // bounded_only, the messages that end on WALK_LIMIT are left out, so that
+  // the run behaves as on a design without the limit.
+  task automatic run_walk_bound(bit bounded_only);
+    string names[2] = '{"walk_bound", "walk_limits"};
+    int first;
+    int left_out;
+
+    drain_limit = WALK_DRAIN_CYCLES;
+    ingress.stall_limit = WALK_DRAIN_CYCLES;
+    left_out = 0;
+    foreach (names[n]) begin
+      case_set set;
+
+      loader.load(names[n], set);
+      if (!usable(set))
+        return;
+      load_set(set);
+      first = walks.size();
+      foreach (set.messages[i])
+        if (bounded_only && ends_on_limit(set.messages[i]))
+          left_out++;
+        else
+          send_walk(set.messages[i]);
+      drain(names[n]);
+      report_walks(names[n], first);
+    end
+    $display("%s: %0d messages, %0d left out, longest walk %0d cycles", test_name, walks.size(), left_out,
+             longest_walk(0));
+    if (bounded_only && left_out == 0)
+      complain("no message of the walk sets ends on WALK_LIMIT");
+  endtask
+
+  // A round of messages back to back. Every one must be taken before the
+  // first of them gives its verdict, so that all walkers hold one at once.
+  task automatic walk_round(bench_message picked[$], string what, bit together);
+    int first;
+    longint first_verdict;
+    longint last_accept;
+
+    first = walks.size();
+    foreach (picked[i])
+      send_walk(picked[i]);
+    drain(what);
+    first_verdict = -1;
+    last_accept = -1;
+    for (int i = first; i < walks.size(); i++) begin
+      if (first_verdict < 0 || walks[i].verdict_cycle < first_verdict)
+        first_verdict = walks[i].verdict_cycle;
+      if (walks[i].accept_cycle > last_accept)
+        last_accept = walks[i].accept_cycle;
+    end
+    $display("%s: %0d messages, last taken at cycle %0d, first verdict at %0d, longest walk %0d cycles",
+             what, walks.size() - first, last_accept, first_verdict, longest_walk(first));
+    if (together && last_accept >= first_verdict)
+      complain($sformatf("%s: a verdict left at cycle %0d before every message was taken (%0d)",
+                         what, first_verdict, last_accept));
+  endtask
+
+  // Walks past the bound on both walkers of every slice at once. With
+  // +round_messages=N above the walkers, the round must fail.
+  task automatic run_walk_pairs();
+    case_set set;
+    bench_message limited[$];
+    bench_message exact[$];
+    bench_message picked[$];
+    longint longest;
+    int round_messages;
+
+    loader.load("walk_bound", set);
+    if (!usable(set))
+      return;
+    load_set(set);
+    drain_limit = WALK_DRAIN_CYCLES;
+    ingress.stall_limit = WALK_DRAIN_CYCLES;
+    foreach (set.messages[i])
+      if (set.messages[i].code == WALK_LIMIT_CODE)
+        limited.push_back(set.messages[i]);
+      else if (set.messages[i].code == CODE_PASS)
+        exact.push_back(set.messages[i]);
+    if (limited.size() == 0 || exact.size() == 0) begin
+      complain("walk_bound has no message that passes or none that ends on WALK_LIMIT");
+      return;
+    end
+
+    // one message eight times
+    round_messages = WALKERS;
+    void'($value$plusargs("round_messages=%d", round_messages));
+    for (int i = 0; i < round_messages; i++)
+      picked.push_back(limited[0]);
+    walk_round(picked, "one message on every walker", 1);
+    longest = longest_walk(0);
+
+    // eight others, with their verdicts held until every walk has ended
+    picked.delete();
+    for (int i = 0; i < WALKERS; i++)
+      picked.push_back(limited[(i + 1) % limited.size()]);
+    board.ready_mode = READY_HOLD;
+    fork
+      walk_round(picked, "eight messages with vrd_ready held", 0);
+      begin
+        while (board.outstanding() < WALKERS)
+          @(negedge clk);
+        repeat (2 * longest) @(negedge clk);
+        board.ready_mode = READY_ALWAYS;
+      end
+    join
+
+    // passes and limits mixed, two rounds, with a random vrd_ready
+    picked.delete();
+    for (int i = 0; i < 2 * WALKERS; i++)
+      picked.push_back(i % 2 ? limited[i % limited.size()] : exact[i % exact.size()]);
+    board.ready_mode = READY_RANDOM;
+    board.ready_low_percent = 30;
+    walk_round(picked, "passes and limits mixed", 0);
+    board.ready_mode = READY_ALWAYS;
+  endtask
+
+  // A core reset in the middle of long walks, and one just before their
+  // bound. The messages that follow pass only if every walker counts from
+  // zero again. +reset_shift=N moves both resets N cycles later, and past
+  // the end of the first walk the run must fail.
+  task automatic run_walk_reset();
+    case_set set;
+    bench_message limited;
+    bench_message exact;
+    longint walk;
+    longint points[2];
+    longint shift;
+
+    loader.load("walk_bound", set);
+    if (!usable(set))
+      return;
+    load_set(set);
+    drain_limit = WALK_DRAIN_CYCLES;
+    ingress.stall_limit = WALK_DRAIN_CYCLES;
+    foreach (set.messages[i]) begin
+      if (limited == null && set.messages[i].code == WALK_LIMIT_CODE)
+        limited = set.messages[i];
+      if (exact == null && set.messages[i].code == CODE_PASS)
+        exact = set.messages[i];
+    end
+    if (limited == null || exact == null) begin
+      complain("walk_bound has no message that passes or none that ends on WALK_LIMIT");
+      return;
+    end
+
+    send_walk(limited);
+    drain("walk alone");
+    walk = walks[0].walk_cycles();
+    shift = 0;
+    void'($value$plusargs("reset_shift=%d", shift));
+    points = '{walk / 2 + shift, walk - 40 + shift};
+    foreach (points[p]) begin
+      int first;
+      string what;
+
+      what = $sformatf("core reset %0d cycles into a walk of %0d", points[p], walk);
+      first = walks.size();
+      fork
+        for (int i = 0; i < WALKERS; i++)
+          send_walk(limited);
+        begin
+          while (walks.size() <= first || walks[first].last_cycle < 0)
+            @(negedge clk);
+          while (board.cycle < walks[first].last_cycle + points[p])
+            @(negedge clk);
+          core_reset_now();
+        end
+      join
+      drain(what);
+      for (int i = first; i < walks.size(); i++)
+        if (walks[i].state != bench_message::DISCARDED)
+          complain($sformatf("%s: %s was not discarded", what, walks[i].name()));
+
+      first = walks.size();
+      for (int i = 0; i < WALKERS; i++)
+        send_walk(exact);
+      drain($sformatf("%s, then 16384 items", what));
+      $display("%s: %0d messages of 16384 items after it, longest walk %0d cycles", what, walks.size() - first,
+               longest_walk(first));
+    end
+  endtask
+
+  // Each message alone, so that its walk time is its own
+  task automatic run_walk_slowest();
+    case_set set;
+    longint longest;
+
+    loader.load("walk_slowest", set);
+    if (!usable(set))
+      return;
+    load_set(set);
+    drain_limit = WALK_DRAIN_CYCLES;
+    ingress.stall_limit = WALK_DRAIN_CYCLES;
+    foreach (set.messages[i]) begin
+      send_walk(set.messages[i]);
+      drain("walk_slowest");
+    end
+    report_walks("walk_slowest", 0);
+    longest = longest_walk(0);
+    $display("FIGURE walk_cycles_at_bound %0d", longest);
+  endtask
+
   // result
 
   task automatic finish_bench();
@@ -1728,7 +1978,7 @@
     board.final_check();
     total = errors + board.errors + axil.errors + ingress.errors + loader.errors;
     codes = "";
-    for (int c = 0; c <= CODE_TABLE_COUNT; c++)
+    for (int c = 0; c <= WALK_LIMIT_CODE; c++)
       if (board.code_count[c] != 0)
         codes = {codes, $sformatf(" %0h:%0d", c, board.code_count[c])};
     phase_counts = "";
@@ -1783,6 +2033,11 @@
       "both_resets":  run_both_resets();
       "response_reset": run_response_reset();
       "limits":       run_limits();
+      "walk_bound":   run_walk_bound(0);
+      "walk_exact":   run_walk_bound(1);
+      "walk_pairs":   run_walk_pairs();
+      "walk_reset":   run_walk_reset();
+      "walk_slowest": run_walk_slowest();
       default:        complain($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,8 @@
 +test=both_resets
 +test=response_reset
 +test=limits
++test=walk_bound +watchdog=2000000 +walk_cycles_max=234761
++test=walk_exact +watchdog=2000000
++test=walk_pairs +watchdog=2000000
++test=walk_reset +watchdog=2000000
++test=walk_slowest +watchdog=2000000 +walk_cycles_max=234761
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
