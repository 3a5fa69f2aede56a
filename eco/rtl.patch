--- a/rtl/salado_pkg.sv
+++ b/rtl/salado_pkg.sv
@@ -24,6 +24,7 @@
   localparam int DEPTH_W = 6;
   localparam int MAX_DEPTH = 32;
   localparam int TABLES_W = 12;
+  localparam int WALK_ITEMS = 16384;
 
   // schema
   localparam int SCHEMA_ROWS = 256;
@@ -55,7 +56,8 @@
     CODE_UNION        = 8'h09,
     CODE_REQUIRED     = 8'h0A,
     CODE_DEPTH        = 8'h0B,
-    CODE_TABLE_COUNT  = 8'h0C
+    CODE_TABLE_COUNT  = 8'h0C,
+    CODE_WALK_LIMIT   = 8'h0D
   } code_e;
 
   // fault flags from the ingress, sent with the last beat
--- a/rtl/walker_engine.sv
+++ b/rtl/walker_engine.sv
@@ -61,6 +61,7 @@
 );
 
   localparam int OFFSET_W = POS_W + 4;
+  localparam int ITEMS_W = $clog2(WALK_ITEMS) + 1;
   localparam logic [1:0] TAG_WORD = 2'd3;
 
   // field event codes of walker_field_check
@@ -93,7 +94,8 @@
     S_ELEMENT_WAIT,
     S_POP,
     S_DONE,
-    S_FAIL
+    S_FAIL,
+    S_LIMIT
   } state_e;
 
   state_e state_q;
@@ -176,6 +178,18 @@
   logic [POS_W-1:0]      element_pos_q;
   logic [11:0]           elements_left_q;
 
+  // walk items
+  logic [ITEMS_W-1:0]    walk_items_q;
+  logic                  walk_near_q;
+  logic                  string_taken_q;
+  logic                  walk_limit;
+  logic                  string_limit;
+  logic                  walk_step;
+  logic                  walk_item;
+  logic                  walk_stop;
+  logic [OFFSET_W-1:0]   walk_offset;
+  logic                  element_string;
+
   // combinational
   logic                  word_rsp;
   logic                  word_range_err;
@@ -497,6 +511,38 @@
     endcase
   end
 
+  // The item past the limit ends the walk ahead of the other checks of its
+  // step. A string field past the limit takes one cycle in S_LIMIT, where its
+  // position comes from the string stage registers.
+  always_comb begin
+    walk_stop = 1'b0;
+    walk_offset = OFFSET_W'(element_pos_q);
+    case (state_q)
+      S_OFFSET_WAIT: begin
+        walk_stop = word_rsp && walk_limit;
+        walk_offset = field_pos_q;
+      end
+      S_ELEMENT_WAIT: begin
+        walk_stop = word_rsp && walk_limit;
+      end
+      S_VECTOR_CHECK: begin
+        walk_stop = kind_q == KIND_VECTOR_STRING && count_q != '0 && walk_limit
+                    && extent_q <= OFFSET_W'(length);
+        walk_offset = OFFSET_W'(target_q[POS_W-1:0] + 13'd4);
+      end
+      S_STRINGS: begin
+        walk_stop = element_string && elements_left_q != 12'd1 && walk_limit;
+        walk_offset = OFFSET_W'(element_pos_q + 13'd4);
+      end
+      S_LIMIT: begin
+        walk_stop = 1'b1;
+        walk_offset = OFFSET_W'({string_table_q, 2'b00} + string_entry_q);
+      end
+      default: begin
+      end
+    endcase
+  end
+
   // stack moves
   assign push = (state_q == S_OPEN && !fail_now && depth_q != '0)
                 || (state_q == S_VECTOR_CHECK && !fail_now && kind_q == KIND_VECTOR_TABLE && count_q != '0);
@@ -564,7 +610,7 @@
       state_q <= S_IDLE;
     end else if (start) begin
       state_q <= S_ROOT;
-    end else if (fail_now) begin
+    end else if (walk_stop || fail_now) begin
       state_q <= S_FAIL;
     end else begin
       case (state_q)
@@ -588,7 +634,9 @@
         S_OPEN_TYPE: if (sch_type_known) state_q <= S_FIELDS;
         S_SETTLE: state_q <= S_FIELDS;
         S_FIELDS, S_POP: begin
-          if (finishing) begin
+          if (take_string && string_limit) begin
+            state_q <= S_LIMIT;
+          end else if (finishing) begin
             if (depth_q == 6'd1) begin
               state_q <= S_DONE;
             end else if (!next_valid_q) begin
@@ -641,7 +689,10 @@
 
   // failure and completion, after the last string field has left the stage
   always_ff @(posedge clk) begin
-    if (fail_now) begin
+    if (walk_stop) begin
+      fail_code <= CODE_WALK_LIMIT;
+      fail_offset <= walk_offset;
+    end else if (fail_now) begin
       fail_code <= fail_now_code;
       fail_offset <= fail_now_offset;
     end
@@ -667,6 +718,69 @@
     end
   end
 
+  // Walk items, with the top bit of the count set once WALK_ITEMS are taken.
+  // Each element of a vector of strings is counted in the cycle that hands the
+  // one before it to the string checker, so the walk stops before the checker
+  // is given the element past the limit.
+  assign walk_limit = walk_items_q[ITEMS_W-1];
+  assign element_string = state_q == S_STRINGS && elements_left_q != '0 && !string_full && !string_stage_q;
+  assign walk_step = (state_q == S_OFFSET_WAIT && word_rsp)
+                     || (state_q == S_ELEMENT_WAIT && word_rsp)
+                     || (state_q == S_VECTOR_CHECK && kind_q == KIND_VECTOR_STRING && count_q != '0)
+                     || (element_string && elements_left_q != 12'd1);
+  assign walk_item = walk_step || string_taken_q;
+
+  // A string field is counted in the cycle after it is taken, which keeps the
+  // field search off the count. A string field taken in that cycle too is
+  // checked against the count it raises, with the flag of WALK_ITEMS - 1 items.
+  assign string_limit = walk_limit || (string_taken_q && walk_near_q);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear || start) begin
+      walk_items_q <= '0;
+      walk_near_q <= 1'b0;
+      string_taken_q <= 1'b0;
+    end else begin
+      string_taken_q <= take_string;
+      if (walk_item) begin
+        walk_items_q <= walk_items_q + 1'b1;
+        walk_near_q <= walk_items_q == ITEMS_W'(WALK_ITEMS - 2);
+      end
+    end
+  end
+
+`ifndef SYNTHESIS
+  initial begin
+    walk_limit_is_top_bit: assert (WALK_ITEMS == 2 ** (ITEMS_W - 1));
+  end
+
+  // A random start can leave the reset pin high for some cycles, with the
+  // count at any value, so the checks wait for four low cycles in a row, as
+  // the other checks of the block do.
+  bit [1:0] walk_reset_cycles = '0;
+  bit       walk_reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (rst_n) begin
+      walk_reset_cycles <= '0;
+    end else if (walk_reset_cycles != 2'd3) begin
+      walk_reset_cycles <= walk_reset_cycles + 1'b1;
+    end else begin
+      walk_reset_seen <= 1'b1;
+    end
+  end
+
+  // one item a cycle, and nothing counted after the item that fails
+  always_ff @(posedge clk) begin
+    if (rst_n === 1'b1 && walk_reset_seen && !clear && !start && walk_item) begin
+      walk_one_item: assert (!(walk_step && string_taken_q))
+        else $error("two walk items counted in one cycle");
+      walk_stops_at_limit: assert (walk_items_q <= ITEMS_W'(WALK_ITEMS))
+        else $error("walk item counted after the walk limit");
+    end
+  end
+`endif
+
   // top frame
   always_ff @(posedge clk) begin
     if (state_q == S_OPEN && !fail_now) begin
@@ -830,7 +944,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n || clear) begin
       string_stage_q <= 1'b0;
-    end else if (take_string) begin
+    end else if (take_string && !string_limit) begin
       string_stage_q <= 1'b1;
     end else if (!string_full) begin
       string_stage_q <= 1'b0;
