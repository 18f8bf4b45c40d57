module hessian_scale #(
  parameter int SCALE = 0
) (
  input  logic                   clk,
  input  logic [3:0][17:0]       sums,
  input  logic [3:0][17:0]       differences,
  input  logic [17:0]            centre,
  output logic [20:0]            dxx,
  output logic [20:0]            dyy,
  output logic [20:0]            dxy
);

  // coefficients for k = -4 to 0 and the shift of each set
  function automatic int g_tap(int index);
    case (SCALE)
      0:       return (index == 2) ? 4 : (index == 3) ? 20 : (index == 4) ? 32 : 0;
      1:       return (index == 0) ? 4 : (index == 1) ? 10 : (index == 2) ? 20 : (index == 3) ? 28 : 32;
      default: return (index == 0) ? 1 : (index == 1) ? 4 : (index == 2) ? 12 : (index == 3) ? 24 : 32;
    endcase
  endfunction

  function automatic int d_tap(int index);
    case (SCALE)
      0:       return (index == 1) ? 1 : (index == 2) ? 8 : (index == 3) ? 20 : 0;
      1:       return (index == 0) ? 8 : (index == 1) ? 16 : (index == 2) ? 20 : (index == 3) ? 14 : 0;
      default: return (index == 0) ? 4 : (index == 1) ? 12 : (index == 2) ? 24 : (index == 3) ? 24 : 0;
    endcase
  endfunction

  function automatic int e_tap(int index);
    case (SCALE)
      0:       return (index == 1) ? 4 : (index == 2) ? 12 : (index == 4) ? -32 : 0;
      1:       return (index == 0) ? 16 : (index == 1) ? 16 : (index == 3) ? -16 : (index == 4) ? -32 : 0;
      default: return (index == 0) ? 4 : (index == 1) ? 12 : (index == 2) ? 8 : (index == 3) ? -12 : -24;
    endcase
  endfunction

  localparam int G_SHIFT = 5;
  localparam int D_SHIFT = (SCALE == 0) ? 5 : 6;
  localparam int E_SHIFT = (SCALE == 0) ? 5 : (SCALE == 1) ? 7 : 6;

  logic [20:0]       vertical_g;
  logic [20:0]       vertical_d;
  logic [20:0]       vertical_e;
  logic [8:1][20:0]  line_g;
  logic [8:1][20:0]  line_d;
  logic [8:1][20:0]  line_e;
  logic [8:0][20:0]  tap_g;
  logic [8:0][20:0]  tap_d;
  logic [8:0][20:0]  tap_e;
  logic [3:0][21:0]  pair_g;
  logic [3:0][21:0]  pair_d;
  logic [3:0][21:0]  pair_e;
  logic [21:0]       centre_g;
  logic [21:0]       centre_e;

  // vertical filters
  hessian_filter #(
    .C0 (g_tap(0)), .C1 (g_tap(1)), .C2 (g_tap(2)), .C3 (g_tap(3)), .C4 (g_tap(4)),
    .SHIFT (G_SHIFT), .IN_WIDTH (18), .SUM_WIDTH (25), .OUT_WIDTH (21)
  ) u_vertical_g (
    .clk    (clk),
    .pairs  (sums),
    .centre (centre),
    .result (vertical_g)
  );

  hessian_filter #(
    .C0 (d_tap(0)), .C1 (d_tap(1)), .C2 (d_tap(2)), .C3 (d_tap(3)), .C4 (0),
    .SHIFT (D_SHIFT), .IN_WIDTH (18), .SUM_WIDTH (25), .OUT_WIDTH (21)
  ) u_vertical_d (
    .clk    (clk),
    .pairs  (differences),
    .centre (18'd0),
    .result (vertical_d)
  );

  hessian_filter #(
    .C0 (e_tap(0)), .C1 (e_tap(1)), .C2 (e_tap(2)), .C3 (e_tap(3)), .C4 (e_tap(4)),
    .SHIFT (E_SHIFT), .IN_WIDTH (18), .SUM_WIDTH (25), .OUT_WIDTH (21)
  ) u_vertical_e (
    .clk    (clk),
    .pairs  (sums),
    .centre (centre),
    .result (vertical_e)
  );

  // horizontal delay lines, tap 0 the newest column
  always_ff @(posedge clk) begin
    line_g <= {line_g[7:1], vertical_g};
    line_d <= {line_d[7:1], vertical_d};
    line_e <= {line_e[7:1], vertical_e};
  end

  assign tap_g = {line_g, vertical_g};
  assign tap_d = {line_d, vertical_d};
  assign tap_e = {line_e, vertical_e};

  // symmetric taps added first
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_g[i] <= 22'(signed'(tap_g[8 - i])) + 22'(signed'(tap_g[i]));
      pair_e[i] <= 22'(signed'(tap_e[8 - i])) + 22'(signed'(tap_e[i]));
      pair_d[i] <= 22'(signed'(tap_d[8 - i])) - 22'(signed'(tap_d[i]));
    end
    centre_g <= 22'(signed'(tap_g[4]));
    centre_e <= 22'(signed'(tap_e[4]));
  end

  // horizontal filters
  hessian_filter #(
    .C0 (e_tap(0)), .C1 (e_tap(1)), .C2 (e_tap(2)), .C3 (e_tap(3)), .C4 (e_tap(4)),
    .SHIFT (E_SHIFT), .IN_WIDTH (22), .SUM_WIDTH (28), .OUT_WIDTH (21)
  ) u_horizontal_xx (
    .clk    (clk),
    .pairs  (pair_g),
    .centre (centre_g),
    .result (dxx)
  );

  hessian_filter #(
    .C0 (g_tap(0)), .C1 (g_tap(1)), .C2 (g_tap(2)), .C3 (g_tap(3)), .C4 (g_tap(4)),
    .SHIFT (G_SHIFT), .IN_WIDTH (22), .SUM_WIDTH (28), .OUT_WIDTH (21)
  ) u_horizontal_yy (
    .clk    (clk),
    .pairs  (pair_e),
    .centre (centre_e),
    .result (dyy)
  );

  hessian_filter #(
    .C0 (d_tap(0)), .C1 (d_tap(1)), .C2 (d_tap(2)), .C3 (d_tap(3)), .C4 (0),
    .SHIFT (D_SHIFT), .IN_WIDTH (22), .SUM_WIDTH (28), .OUT_WIDTH (21)
  ) u_horizontal_xy (
    .clk    (clk),
    .pairs  (pair_d),
    .centre (22'd0),
    .result (dxy)
  );

endmodule
