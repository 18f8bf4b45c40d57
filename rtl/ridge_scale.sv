module ridge_scale #(
  parameter int SCALE = 0
) (
  input  logic        clk,
  input  logic [20:0] dxx,
  input  logic [20:0] dyy,
  input  logic [20:0] dxy,
  output logic [12:0] response,
  output logic [2:0]  bin
);

  logic signed [21:0] difference;
  logic signed [21:0] total;
  logic signed [20:0] a_q;
  logic signed [20:0] t_q;
  logic signed [20:0] t_r2;
  logic signed [20:0] t_r3;
  logic [20:0]        b_abs_q;
  logic               b_negative_q;
  logic [20:0]        a_abs_r2;
  logic [20:0]        b_abs_r2;
  logic               a_negative_r2;
  logic               b_negative_r2;
  logic [20:0]        high_q;
  logic [20:0]        low_q;
  logic [20:0]        a_fraction_q;
  logic [20:0]        b_fraction_q;
  logic [20:0]        a_abs_r3;
  logic [20:0]        b_abs_r3;
  logic               a_negative_r3;
  logic               b_negative_r3;
  logic signed [23:0] lambda_q;
  logic               b_small_q;
  logic               a_small_q;
  logic               a_negative_r4;
  logic               b_negative_r4;
  logic signed [24:0] normalised;
  logic signed [22:0] quarter;

  // a, t and |b|
  assign difference = 22'(signed'(dxx)) - 22'(signed'(dyy));
  assign total      = 22'(signed'(dxx)) + 22'(signed'(dyy));

  always_ff @(posedge clk) begin
    a_q          <= 21'(difference >>> 1);
    t_q          <= 21'(total >>> 1);
    b_abs_q      <= dxy[20] ? 21'(-signed'(dxy)) : dxy;
    b_negative_q <= dxy[20];
  end

  // |a|
  always_ff @(posedge clk) begin
    a_abs_r2      <= a_q[20] ? 21'(-a_q) : 21'(a_q);
    a_negative_r2 <= a_q[20];
    b_abs_r2      <= b_abs_q;
    b_negative_r2 <= b_negative_q;
    t_r2       <= t_q;
  end

  // larger and smaller magnitude, tan 22.5 degree fractions
  always_ff @(posedge clk) begin
    if (a_abs_r2 >= b_abs_r2) begin
      high_q <= a_abs_r2;
      low_q  <= b_abs_r2;
    end else begin
      high_q <= b_abs_r2;
      low_q  <= a_abs_r2;
    end
    a_fraction_q  <= (a_abs_r2 >> 2) + (a_abs_r2 >> 3) + (a_abs_r2 >> 5);
    b_fraction_q  <= (b_abs_r2 >> 2) + (b_abs_r2 >> 3) + (b_abs_r2 >> 5);
    a_abs_r3      <= a_abs_r2;
    b_abs_r3      <= b_abs_r2;
    a_negative_r3 <= a_negative_r2;
    b_negative_r3 <= b_negative_r2;
    t_r3    <= t_r2;
  end

  // lambda = t + m, with m taken as one four-input sum
  always_ff @(posedge clk) begin
    lambda_q      <= 24'(t_r3) + 24'(high_q) + 24'(low_q >> 2) + 24'(low_q >> 3);
    b_small_q     <= b_abs_r3 <= a_fraction_q;
    a_small_q     <= a_abs_r3 <= b_fraction_q;
    a_negative_r4 <= a_negative_r3;
    b_negative_r4 <= b_negative_r3;
  end

  // normalisation by sigma squared
  always_comb begin
    case (SCALE)
      0:       normalised = 25'(lambda_q);
      1:       normalised = 25'(lambda_q) <<< 2;
      default: normalised = (25'(lambda_q) <<< 1) + 25'(lambda_q >>> 2);
    endcase
  end

  assign quarter = 23'(normalised >>> 2);

  always_ff @(posedge clk) begin
    if (quarter < 0) begin
      response <= 13'd0;
    end else if (quarter > 23'sd8191) begin
      response <= 13'd8191;
    end else begin
      response <= 13'(quarter);
    end

    if (b_small_q) begin
      bin <= a_negative_r4 ? 3'd4 : 3'd0;
    end else if (a_small_q) begin
      bin <= b_negative_r4 ? 3'd6 : 3'd2;
    end else begin
      case ({a_negative_r4, b_negative_r4})
        2'b00:   bin <= 3'd1;
        2'b10:   bin <= 3'd3;
        2'b11:   bin <= 3'd5;
        default: bin <= 3'd7;
      endcase
    end
  end

endmodule
