package kuduro_line;

  localparam int PIXELS = 4096;
  localparam int X_BITS = $clog2(PIXELS);

endpackage
