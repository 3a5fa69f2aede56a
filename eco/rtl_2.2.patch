--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -8,6 +8,7 @@
   input  logic                    clk,
   input  logic                    rst_n,
   input  logic                    ports_open,
+  input  logic                    reset_pin_n,
   input  logic                    core_open,
   input  logic                    scan_en,
 
@@ -190,10 +191,11 @@
     end
   end
 
-  // Gate both valids with the synchronized reset, which falls at the second
-  // edge that samples the pin low, two edges before rst_n clears these flops.
-  // The raw pin may reach only its synchronizer, so no earlier signal exists.
-  assign s_axil_bvalid = write_response && ports_open;
+  // Both valids are low while the AXI reset pin is low: the pin gates them
+  // directly, so they fall with it in every mode, and the synchronized reset
+  // holds them low until the response registers are cleared, so they rise
+  // again only through the synchronizer. The pin reaches no register here.
+  assign s_axil_bvalid = write_response && ports_open && reset_pin_n;
   assign s_axil_bresp = {write_error, 1'b0};
 
   // read address
@@ -260,7 +262,7 @@
     end
   end
 
-  assign s_axil_rvalid = read_response && ports_open;
+  assign s_axil_rvalid = read_response && ports_open && reset_pin_n;
   assign s_axil_rresp = {read_error, 1'b0};
 
 endmodule
--- a/rtl/salado_mv.sv
+++ b/rtl/salado_mv.sv
@@ -116,6 +116,7 @@
     .clk            (axi_clk),
     .rst_n          (axi_rst_n),
     .ports_open     (axi_open),
+    .reset_pin_n    (s_axil_aresetn),
     .core_open      (core_open),
     .scan_en        (scan_en),
     .s_axil_awvalid (s_axil_awvalid),
@@ -400,18 +401,17 @@
   assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;
 
 `ifndef SYNTHESIS
-  // BVALID and RVALID are low from the second axi_clk edge that samples the
-  // AXI reset pin low. The checks wait three edges so that $past has history.
-  bit [1:0] axi_edges = '0;
-
-  always @(posedge axi_clk) begin
-    if (axi_edges != 2'd3) begin
-      axi_edges <= axi_edges + 1'b1;
-    end
+  // BVALID and RVALID are low whenever the AXI reset pin is low, in every
+  // mode: checked at each edge of clk, which samples the pin twice an
+  // axi_clk cycle, and at each fall of the pin.
+  responses_low_in_reset: assert property (@(posedge clk)
+    !s_axil_aresetn |-> !s_axil_bvalid && !s_axil_rvalid);
+
+  always @(negedge s_axil_aresetn) begin
+    #1ps;
+    responses_low_at_reset_fall: assert (!s_axil_bvalid && !s_axil_rvalid)
+      else $error("BVALID or RVALID high after the AXI reset pin fell");
   end
-
-  responses_low_in_reset: assert property (@(posedge axi_clk) disable iff (test_mode || axi_edges != 2'd3)
-    !$past(s_axil_aresetn, 2) |-> !s_axil_bvalid && !s_axil_rvalid);
 `endif
 
 endmodule
--- a/rtl/salado_pkg.sv
+++ b/rtl/salado_pkg.sv
@@ -102,11 +102,12 @@
 
   // REVISION reads major and minor release numbers
   localparam logic [7:0] REVISION_MAJOR = 8'd2;
-  localparam logic [7:0] REVISION_MINOR = 8'd1;
+  localparam logic [7:0] REVISION_MINOR = 8'd2;
   localparam logic [AXI_DATA_W-1:0] REVISION_VALUE = {16'h0000, REVISION_MAJOR, REVISION_MINOR};
 
   localparam logic [5:0] MAX_DEPTH_RESET = 6'd32;
   localparam logic [11:0] MAX_TABLES_RESET = 12'd4095;
-  localparam logic [ITEMS_W-1:0] MAX_ITEMS_RESET = 16'd16384;
+  // 0 leaves the walk limit off, so after a reset only MAX_DEPTH and MAX_TABLES bound a walk
+  localparam logic [ITEMS_W-1:0] MAX_ITEMS_RESET = 16'd0;
 
 endpackage
