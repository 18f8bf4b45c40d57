module linker_qualify (
  input  logic [2:0] bin_a,
  input  logic       strong_a,
  input  logic [2:0] bin_b,
  input  logic       strong_b,
  output logic       link
);

  logic [2:0] step;

  // bins are circular, so a step of 7 is one bin the other way
  assign step = bin_a - bin_b;
  assign link = (step == 3'd0) | (step == 3'd1) | (step == 3'd7);

endmodule
