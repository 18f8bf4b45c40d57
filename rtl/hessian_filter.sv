module hessian_filter #(
  parameter int C0        = 0,
  parameter int C1        = 0,
  parameter int C2        = 0,
  parameter int C3        = 0,
  parameter int C4        = 0,
  parameter int SHIFT     = 5,
  parameter int IN_WIDTH  = 18,
  parameter int SUM_WIDTH = 25,
  parameter int OUT_WIDTH = 21
) (
  input  logic                        clk,
  input  logic [3:0][IN_WIDTH-1:0]    pairs,
  input  logic [IN_WIDTH-1:0]         centre,
  output logic [OUT_WIDTH-1:0]        result
);

  localparam int POSITIONS = 8;

  function automatic int coefficient(int index);
    case (index)
      0:       return C0;
      1:       return C1;
      2:       return C2;
      3:       return C3;
      default: return C4;
    endcase
  endfunction

  // coefficients in non-adjacent form
  function automatic int digit(int index, int position);
    int value;
    int remainder;
    int result_digit;
    value        = coefficient(index);
    result_digit = 0;
    for (int step = 0; step <= position; step++) begin
      remainder = ((value % 4) + 4) % 4;
      if (remainder == 1) begin
        result_digit = 1;
      end else if (remainder == 3) begin
        result_digit = -1;
      end else begin
        result_digit = 0;
      end
      value = (value - result_digit) / 2;
    end
    return result_digit;
  endfunction

  function automatic int digits_before(int index, int position);
    int count;
    count = 0;
    for (int previous = 0; previous < 5; previous++) begin
      for (int bit_position = 0; bit_position < POSITIONS; bit_position++) begin
        if (previous * POSITIONS + bit_position < index * POSITIONS + position && digit(previous, bit_position) != 0) begin
          count = count + 1;
        end
      end
    end
    return count;
  endfunction

  function automatic int negative_digits();
    int count;
    count = 0;
    for (int index = 0; index < 5; index++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        if (digit(index, position) < 0) begin
          count = count + 1;
        end
      end
    end
    return count;
  endfunction

  localparam int DIGITS    = digits_before(5, 0);
  localparam int TERMS     = DIGITS + 1;
  localparam int NEGATIVES = negative_digits();

  logic [TERMS-1:0][SUM_WIDTH-1:0] terms;
  logic [SUM_WIDTH-1:0]            tree_sum;
  logic [SUM_WIDTH-1:0]            tree_carry;
  logic [SUM_WIDTH-1:0]            sum_q;
  logic [SUM_WIDTH-1:0]            carry_q;
  logic signed [SUM_WIDTH-1:0]     total;

  // shifted and negated taps
  for (genvar index = 0; index < 5; index++) begin : g_input
    logic signed [SUM_WIDTH-1:0] extended;

    if (index < 4) begin : g_pair
      assign extended = SUM_WIDTH'(signed'(pairs[index]));
    end else begin : g_centre
      assign extended = SUM_WIDTH'(signed'(centre));
    end

    for (genvar position = 0; position < POSITIONS; position++) begin : g_digit
      localparam int DIGIT = digit(index, position);
      localparam int SLOT  = digits_before(index, position);

      if (DIGIT > 0) begin : g_add
        assign terms[SLOT] = extended << position;
      end else if (DIGIT < 0) begin : g_subtract
        assign terms[SLOT] = ~(extended << position);
      end
    end
  end

  // each negated term needs its +1
  assign terms[DIGITS] = SUM_WIDTH'(NEGATIVES);

  hessian_compress #(
    .TERMS (TERMS),
    .WIDTH (SUM_WIDTH)
  ) u_compress (
    .terms (terms),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    sum_q   <= tree_sum;
    carry_q <= tree_carry;
  end

  // final add and floor division
  assign total = signed'(sum_q + carry_q);

  always_ff @(posedge clk) begin
    result <= OUT_WIDTH'(total >>> SHIFT);
  end

endmodule
