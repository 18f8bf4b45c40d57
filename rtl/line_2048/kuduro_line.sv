package kuduro_line;

  localparam int PIXELS = 2048;
  localparam int X_BITS = $clog2(PIXELS);

  // line buffers packed again from the previous buffer's pixel stream: LB6, across the spine from LB5
  localparam logic [7:0] REPACKED = 8'b0100_0000;

endpackage
