module stats #(
  parameter int PIXELS = 2048
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cs_valid,
  input  logic        cs_eol,
  input  logic        cs_last_row,
  input  logic [$clog2(PIXELS)-1:0] cs_x,
  input  logic [10:0] cs_y,
  input  logic [7:0]  cs_frame,
  input  logic        cs_cand,
  input  logic        cs_dark,
  output logic        trec_valid,
  output logic [63:0] trec_beat
);

  localparam int COLUMNS = PIXELS / 64;
  localparam int COLUMN_BITS = $clog2(PIXELS) - 6;

  logic [COLUMN_BITS-1:0]   column;
  logic                     tile_left;
  logic                     tile_top;
  logic                     tile_right;
  logic                     tile_bottom;
  logic                     segment_end;
  logic                     tile_end;
  logic [12:0]              cand_base;
  logic [12:0]              dark_base;
  logic [12:0]              cand_sum;
  logic [12:0]              dark_sum;
  logic [12:0]              cand_run_q;
  logic [12:0]              dark_run_q;
  logic [COLUMN_BITS-1:0]   position_q;
  logic                     realign;
  logic                     rotate;
  logic                     counters_clk;
  logic                     record_clk;
  logic [COLUMNS-1:0][12:0] cand_count_q;
  logic [COLUMNS-1:0][12:0] dark_count_q;
  logic [7:0]               frame_q;
  logic [4:0]               tile_row_q;
  logic [COLUMN_BITS-1:0]   tile_column_q;
  logic [12:0]              cand_total_q;
  logic [12:0]              dark_total_q;

  // tile position
  assign column = cs_x[$clog2(PIXELS)-1:6];
  assign tile_left = cs_x[5:0] == 6'd0;
  assign tile_top = cs_y[5:0] == 6'd0;
  assign tile_right = (cs_x[5:0] == 6'd63) | cs_eol;
  assign tile_bottom = (cs_y[5:0] == 6'd63) | cs_last_row;
  assign segment_end = cs_valid & tile_right;
  assign tile_end = segment_end & tile_bottom;

  // running counts of the tile's row segment
  // the first row of a tile starts from zero instead of clearing at the tile's end, which also covers an aborted frame
  always_comb begin
    if (!tile_left) begin
      cand_base = cand_run_q;
      dark_base = dark_run_q;
    end else if (tile_top) begin
      cand_base = 13'd0;
      dark_base = 13'd0;
    end else begin
      cand_base = cand_count_q[0];
      dark_base = dark_count_q[0];
    end
  end

  assign cand_sum = cand_base + {12'd0, cs_cand};
  assign dark_sum = dark_base + {12'd0, cs_dark};

  always_ff @(posedge clk) begin
    if (cs_valid) begin
      cand_run_q <= cand_sum;
      dark_run_q <= dark_sum;
    end
  end

  // tile counters in a ring of one counter per tile column, whose head is the current column
  // a row of fewer tiles leaves the ring turned, so it is turned on to the first column in the line blanking
  // what that blanking turn writes lands in columns beyond the frame's width, which are never read
  assign realign = ~cs_valid & (position_q != '0);
  assign rotate = segment_end | realign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
    end else if (rotate) begin
      position_q <= position_q + COLUMN_BITS'(1);
    end
  end

  clock_gate u_counters_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_en),
    .gclk        (counters_clk)
  );

  always_ff @(posedge counters_clk) begin
    for (int index = 0; index < COLUMNS - 1; index++) begin
      cand_count_q[index] <= cand_count_q[index + 1];
      dark_count_q[index] <= dark_count_q[index + 1];
    end
    cand_count_q[COLUMNS - 1] <= cand_sum;
    dark_count_q[COLUMNS - 1] <= dark_sum;
  end

  ring_aligned : assert property (@(posedge clk) disable iff (!rst_n) cs_valid && tile_left |-> position_q == column);

  // tile record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trec_valid <= 1'b0;
    end else begin
      trec_valid <= tile_end;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (tile_end),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    frame_q <= cs_frame;
    tile_row_q <= cs_y[10:6];
    tile_column_q <= column;
    cand_total_q <= cand_sum;
    dark_total_q <= dark_sum;
  end

  // tile columns from 32 put their bit 5 in a bit that the 2,048-pixel format leaves 0
  assign trec_beat = {4'd3, frame_q, tile_row_q, tile_column_q[4:0], cand_total_q, dark_total_q,
                      (COLUMN_BITS > 5) ? tile_column_q[COLUMN_BITS-1] : 1'b0, 15'd0};

endmodule
