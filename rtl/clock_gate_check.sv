// Check beside a clock gate: the gated clock rises in exactly the cycles
// that need it, or in every cycle while scan shifts
module clock_gate_check (
  input  logic clk,
  input  logic needed,
  input  logic scan_en,
  input  logic gated_clk
);

  // Each gated edge flips a bit. At the next clk edge the bit has flipped
  // if and only if the gated clock rose with the previous clk edge.
  bit edge_toggle = 1'b0;
  bit edge_toggle_q = 1'b0;
  bit edge_expected = 1'b0;
  bit known = 1'b0;

  always @(posedge gated_clk) begin
    edge_toggle <= !edge_toggle;
  end

  // An immediate check reads the values from before this edge in every
  // simulator, where a concurrent one was sampled after it in one of them.
  always @(posedge clk) begin
    if (known) begin
      gated_clock_follows_need: assert (edge_expected == (edge_toggle != edge_toggle_q));
    end
    edge_toggle_q <= edge_toggle;
    edge_expected <= needed === 1'b1 || scan_en === 1'b1;
    known <= (needed === 1'b0 || needed === 1'b1) && (scan_en === 1'b0 || scan_en === 1'b1);
  end

endmodule
