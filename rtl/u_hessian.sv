module u_hessian #(
  parameter int NUM_SCALES = 2
) (
  input  logic                         clk,
  input  logic [143:0]                 column,
  output logic [NUM_SCALES-1:0][20:0]  dxx,
  output logic [NUM_SCALES-1:0][20:0]  dyy,
  output logic [NUM_SCALES-1:0][20:0]  dxy
);

  logic [3:0][17:0] sums;
  logic [3:0][17:0] differences;
  logic [17:0]      centre;

  // symmetric rows added first, shared by every scale
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      sums[i]        <= 18'(column[16 * i +: 16]) + 18'(column[16 * (8 - i) +: 16]);
      differences[i] <= 18'(column[16 * i +: 16]) - 18'(column[16 * (8 - i) +: 16]);
    end
    centre <= 18'(column[64 +: 16]);
  end

  for (genvar scale = 0; scale < NUM_SCALES; scale++) begin : g_scale
    hessian_scale #(
      .SCALE (scale)
    ) u_scale (
      .clk         (clk),
      .sums        (sums),
      .differences (differences),
      .centre      (centre),
      .dxx         (dxx[scale]),
      .dyy         (dyy[scale]),
      .dxy         (dxy[scale])
    );
  end

endmodule
