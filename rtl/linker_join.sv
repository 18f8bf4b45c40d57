module linker_join (
  input  logic [62:0] first,
  input  logic [62:0] second,
  output logic [62:0] joined
);

  logic [18:0] length_sum;
  logic [17:0] length;
  logic [10:0] xmin;
  logic [10:0] xmax;
  logic [10:0] ymin;
  logic [10:0] ymax;

  // length saturates at 262,143
  assign length_sum = {1'b0, first[61:44]} + {1'b0, second[61:44]};
  assign length = length_sum[18] ? 18'h3ffff : length_sum[17:0];

  assign xmin = (first[43:33] < second[43:33]) ? first[43:33] : second[43:33];
  assign xmax = (first[32:22] > second[32:22]) ? first[32:22] : second[32:22];
  assign ymin = (first[21:11] < second[21:11]) ? first[21:11] : second[21:11];
  assign ymax = (first[10:0] > second[10:0]) ? first[10:0] : second[10:0];

  assign joined = {first[62] | second[62], length, xmin, xmax, ymin, ymax};

endmodule
