// function of the kit's latch-based clock gate, for the sequential proofs only
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic open_q;

  always_latch begin
    if (!clk) open_q = enable | test_enable;
  end

  assign gclk = clk & open_q;

endmodule
