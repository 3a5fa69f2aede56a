// Port trace of salado_mv, one line per rising clk edge
module port_trace
  import salado_pkg::*;
(
  input logic                    clk,
  input logic                    axi_clk,
  input logic                    rst_n,
  input logic                    s_axil_aresetn,
  input logic                    msg_valid,
  input logic                    msg_ready,
  input logic [BEAT_W-1:0]       msg_data,
  input logic                    msg_first,
  input logic                    msg_last,
  input logic [TAG_W-1:0]        msg_tag,
  input logic [LENGTH_W-1:0]     msg_length,
  input logic [TYPE_W-1:0]       msg_root_type,
  input logic                    vrd_valid,
  input logic                    vrd_ready,
  input logic [VERDICT_W-1:0]    vrd_data,
  input logic                    s_axil_awvalid,
  input logic                    s_axil_awready,
  input logic [AXI_ADDR_W-1:0]   s_axil_awaddr,
  input logic [2:0]              s_axil_awprot,
  input logic                    s_axil_wvalid,
  input logic                    s_axil_wready,
  input logic [AXI_DATA_W-1:0]   s_axil_wdata,
  input logic [AXI_DATA_W/8-1:0] s_axil_wstrb,
  input logic                    s_axil_bvalid,
  input logic                    s_axil_bready,
  input logic [1:0]              s_axil_bresp,
  input logic                    s_axil_arvalid,
  input logic                    s_axil_arready,
  input logic [AXI_ADDR_W-1:0]   s_axil_araddr,
  input logic [2:0]              s_axil_arprot,
  input logic                    s_axil_rvalid,
  input logic                    s_axil_rready,
  input logic [AXI_DATA_W-1:0]   s_axil_rdata,
  input logic [1:0]              s_axil_rresp,
  input logic                    scan_en,
  input logic                    test_mode,
  input logic [SCAN_CHAINS-1:0]  scan_in,
  input logic [SCAN_CHAINS-1:0]  scan_out
);

  timeunit 1ps;
  timeprecision 1ps;

  int    file = 0;
  string path;
  longint unsigned cycle = 0;

  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "port_trace: cannot open %s", path);
      $fwrite(file, "# time_ps cycle");
      $fwrite(file, " out:msg_ready out:vrd_valid out:vrd_data");
      $fwrite(file, " out:s_axil_awready out:s_axil_wready out:s_axil_bvalid out:s_axil_bresp");
      $fwrite(file, " out:s_axil_arready out:s_axil_rvalid out:s_axil_rdata out:s_axil_rresp out:scan_out");
      $fwrite(file, " in:axi_clk in:rst_n in:s_axil_aresetn");
      $fwrite(file, " in:msg_valid in:msg_first in:msg_last in:msg_tag in:msg_length in:msg_root_type in:msg_data");
      $fwrite(file, " in:vrd_ready");
      $fwrite(file, " in:s_axil_awvalid in:s_axil_awaddr in:s_axil_awprot in:s_axil_wvalid in:s_axil_wdata in:s_axil_wstrb");
      $fwrite(file, " in:s_axil_bready in:s_axil_arvalid in:s_axil_araddr in:s_axil_arprot in:s_axil_rready");
      $fwrite(file, " in:scan_en in:test_mode in:scan_in\n");
    end
  end

  // Values are those before the edge, as a register at the port would
  // capture them, for gated and ungated registers alike.
  always @(posedge clk) begin
    if (file != 0) begin
      $fwrite(file, "%0t %0d", $time, cycle);
      $fwrite(file, " %h %h %h", msg_ready, vrd_valid, vrd_data);
      $fwrite(file, " %h %h %h %h", s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp);
      $fwrite(file, " %h %h %h %h %h", s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp, scan_out);
      $fwrite(file, " %h %h %h", axi_clk, rst_n, s_axil_aresetn);
      $fwrite(file, " %h %h %h %h %h %h %h", msg_valid, msg_first, msg_last, msg_tag, msg_length, msg_root_type, msg_data);
      $fwrite(file, " %h", vrd_ready);
      $fwrite(file, " %h %h %h %h %h %h", s_axil_awvalid, s_axil_awaddr, s_axil_awprot, s_axil_wvalid, s_axil_wdata, s_axil_wstrb);
      $fwrite(file, " %h %h %h %h %h", s_axil_bready, s_axil_arvalid, s_axil_araddr, s_axil_arprot, s_axil_rready);
      $fwrite(file, " %h %h %h\n", scan_en, test_mode, scan_in);
    end
    cycle <= cycle + 1;
  end

  final begin
    if (file != 0)
      $fclose(file);
  end

endmodule
