// Copy of a clk_core value that stays put across the edge of a divided clock.
module dsf_cross_hold #(
  parameter int WIDTH = 1
) (
  input  logic             clk_core,
  input  logic             window,    // the next clk_core edge is a rising edge of the divided clock
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // In silicon and in RTL simulation the divided-clock flop samples d from before the
  // shared edge. A zero-delay netlist raises the divided clock only after the clk_core
  // flops have updated, so after that edge q shows the value that d had before it.
  logic [WIDTH-1:0] held;

  always_ff @(posedge clk_core) begin
    held <= d;
  end

  assign q = window ? d : held;

endmodule
