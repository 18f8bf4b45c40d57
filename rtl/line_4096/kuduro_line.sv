package kuduro_line;

  localparam int PIXELS = 4096;
  localparam int X_BITS = $clog2(PIXELS);

  // line buffers packed again from the previous buffer's pixel stream: LB4, across the spine from LB3, and LB6, past the back of LB4 from LB5
  localparam logic [7:0] REPACKED = 8'b0101_0000;

endpackage
