// The walker's macros with free read data. The data are left undriven, and
// the proof's script turns every undefined bit of the design into a free
// input in every cycle, so that it holds for any message and stack contents.
module msg_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);
endmodule

module work_stack (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);
endmodule
