--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -93,7 +93,8 @@
   always_comb begin
     case (write_address)
       REG_CONTROL, REG_STATUS, REG_MAX_DEPTH, REG_MAX_TABLES, REG_SCHEMA_ROW,
-      REG_SCHEMA_LO, REG_SCHEMA_HI, REG_MAX_ITEMS, REG_TYPE_VALID_LO, REG_TYPE_VALID_HI: write_listed = 1'b1;
+      REG_SCHEMA_LO, REG_SCHEMA_HI, REG_MAX_ITEMS, REG_TYPE_VALID_LO, REG_TYPE_VALID_HI,
+      REG_REVISION: write_listed = 1'b1;
       default: write_listed = 1'b0;
     endcase
   end
@@ -238,6 +239,7 @@
       REG_MAX_ITEMS: read_value[ITEMS_W-1:0] = max_items;
       REG_TYPE_VALID_LO: read_value = type_valid[31:0];
       REG_TYPE_VALID_HI: read_value = type_valid[63:32];
+      REG_REVISION: read_value = REVISION_VALUE;
       default: read_listed = 1'b0;
     endcase
   end
--- a/rtl/salado_pkg.sv
+++ b/rtl/salado_pkg.sv
@@ -98,6 +98,12 @@
   localparam logic [AXI_ADDR_W-1:0] REG_MAX_ITEMS     = 12'h01C;
   localparam logic [AXI_ADDR_W-1:0] REG_TYPE_VALID_LO = 12'h020;
   localparam logic [AXI_ADDR_W-1:0] REG_TYPE_VALID_HI = 12'h024;
+  localparam logic [AXI_ADDR_W-1:0] REG_REVISION      = 12'h028;
+
+  // REVISION reads major and minor release numbers
+  localparam logic [7:0] REVISION_MAJOR = 8'd2;
+  localparam logic [7:0] REVISION_MINOR = 8'd1;
+  localparam logic [AXI_DATA_W-1:0] REVISION_VALUE = {16'h0000, REVISION_MAJOR, REVISION_MINOR};
 
   localparam logic [5:0] MAX_DEPTH_RESET = 6'd32;
   localparam logic [11:0] MAX_TABLES_RESET = 12'd4095;
--- a/rtl/walker_engine.sv
+++ b/rtl/walker_engine.sv
@@ -725,7 +725,8 @@
   // sits on the path that decides an item. Each element of a vector of
   // strings is counted in the cycle that hands the one before it to the
   // string checker, so the walk stops before the checker is given the
-  // element past the bound.
+  // element past the bound. A bound of 0 turns the count off: it stays at 0,
+  // so neither flag is ever set and the walk ends on its other limits alone.
   assign walk_limit = walk_limit_q;
   assign element_string = state_q == S_STRINGS && elements_left_q != '0 && !string_full && !string_stage_q;
   assign walk_step = (state_q == S_OFFSET_WAIT && word_rsp)
@@ -747,7 +748,7 @@
       string_taken_q <= 1'b0;
     end else if (start) begin
       walk_left_q <= item_limit;
-      walk_limit_q <= item_limit == '0;
+      walk_limit_q <= 1'b0;
       walk_near_q <= item_limit == ITEMS_W'(1);
       string_taken_q <= 1'b0;
     end else begin
@@ -802,11 +803,11 @@
     if (rst_n === 1'b1 && walk_reset_seen && !clear && !start && walk_item) begin
       walk_one_item: assert (!(walk_step && string_taken_q))
         else $error("two walk items counted in one cycle");
-      walk_stops_at_limit: assert (walk_taken <= (ITEMS_W + 1)'(item_limit))
+      walk_stops_at_limit: assert (item_limit == '0 || walk_taken <= (ITEMS_W + 1)'(item_limit))
         else $error("walk item counted after the walk limit");
     end
     if (rst_n === 1'b1 && walk_reset_seen && walk_live && !clear && !start) begin
-      walk_flag_at_bound: assert (walk_limit_q == (walk_taken >= (ITEMS_W + 1)'(item_limit)))
+      walk_flag_at_bound: assert (walk_limit_q == (item_limit != '0 && walk_taken >= (ITEMS_W + 1)'(item_limit)))
         else $error("walk limit flag %0d after %0d of %0d items", walk_limit_q, walk_taken, item_limit);
     end
   end
