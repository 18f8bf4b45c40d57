package kuduro_line;

  localparam int PIXELS = 2048;
  localparam int X_BITS = $clog2(PIXELS);

endpackage
