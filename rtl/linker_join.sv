module linker_join (
  input  logic [62:0] first,
  input  logic [62:0] second,
  output logic [62:0] joined
);

  localparam int X_BITS = kuduro_line::X_BITS;
  localparam int LENGTH_BITS = 40 - 2 * X_BITS;
  localparam int XMAX = 22;
  localparam int XMIN = XMAX + X_BITS;
  localparam int LENGTH = XMIN + X_BITS;

  logic [LENGTH_BITS:0] length_sum;
  logic [LENGTH_BITS-1:0] length;
  logic [X_BITS-1:0] xmin;
  logic [X_BITS-1:0] xmax;
  logic [10:0] ymin;
  logic [10:0] ymax;

  // length saturates at its largest value
  assign length_sum = {1'b0, first[LENGTH +: LENGTH_BITS]} + {1'b0, second[LENGTH +: LENGTH_BITS]};
  assign length = length_sum[LENGTH_BITS] ? '1 : length_sum[LENGTH_BITS-1:0];

  assign xmin = (first[XMIN +: X_BITS] < second[XMIN +: X_BITS]) ? first[XMIN +: X_BITS] : second[XMIN +: X_BITS];
  assign xmax = (first[XMAX +: X_BITS] > second[XMAX +: X_BITS]) ? first[XMAX +: X_BITS] : second[XMAX +: X_BITS];
  assign ymin = (first[21:11] < second[21:11]) ? first[21:11] : second[21:11];
  assign ymax = (first[10:0] > second[10:0]) ? first[10:0] : second[10:0];

  assign joined = {first[62] | second[62], length, xmin, xmax, ymin, ymax};

endmodule
