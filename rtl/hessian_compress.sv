module hessian_compress #(
  parameter int TERMS = 3,
  parameter int WIDTH = 16
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  function automatic int rows_after(int levels);
    int count;
    count = TERMS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = TERMS;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // 3:2 compressor levels
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][WIDTH-1:0] rows;

    if (level == 0) begin : g_first
      assign rows = terms;
    end else begin : g_next
      localparam int ABOVE  = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level - 1].rows[3 * group];
        assign b = g_level[level - 1].rows[3 * group + 1];
        assign c = g_level[level - 1].rows[3 * group + 2];
        assign rows[2 * group]     = a ^ b ^ c;
        assign rows[2 * group + 1] = {((a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0])), 1'b0};
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign rows[2 * GROUPS + rest] = g_level[level - 1].rows[3 * GROUPS + rest];
      end
    end
  end

  if (TERMS == 1) begin : g_single
    assign sum   = terms[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum   = g_level[LEVELS].rows[0];
    assign carry = g_level[LEVELS].rows[1];
  end

endmodule
