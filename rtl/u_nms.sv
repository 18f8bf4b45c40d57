module u_nms (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         idle,
  input  logic [kuduro_line::X_BITS:0] lead,
  input  logic [1:0]   phase_next,
  input  logic [12:0]  response,
  input  logic [2:0]   bin,
  input  logic [143:0] column,
  input  logic [12:0]  low_threshold,
  input  logic [12:0]  high_threshold,
  input  logic [15:0]  dark_threshold,
  input  logic         mark_valid,
  input  logic         mark_sof,
  input  logic         mark_eol,
  input  logic         mark_eof,
  input  logic         mark_abort,
  input  logic         mark_last_row,
  input  logic         mark_margin,
  input  logic [kuduro_line::X_BITS-1:0] mark_x,
  input  logic [10:0]  mark_y,
  input  logic [7:0]   mark_frame,
  output logic         cs_valid,
  output logic         cs_sof,
  output logic         cs_eol,
  output logic         cs_eof,
  output logic         cs_abort,
  output logic         cs_last_row,
  output logic [kuduro_line::X_BITS-1:0] cs_x,
  output logic [10:0]  cs_y,
  output logic [7:0]   cs_frame,
  output logic         cs_cand,
  output logic         cs_strong,
  output logic [2:0]   cs_bin,
  output logic         cs_dark
);

  logic [5:0][kuduro_line::X_BITS-2:0] word_history;
  logic             read_issue;
  logic             write_issue;
  logic [15:0]      entry;
  logic [63:0]      rdata_row1;
  logic [63:0]      rdata_row2;
  logic [15:0]      tap_row1;
  logic [15:0]      tap_row2;

  // responses around the centre, indexed [dy + 1][dx + 1]
  logic [2:0][2:0][15:0] around;
  logic [2:0][1:0][15:0] around_q;
  logic [1:0]            direction;
  logic [12:0]           centre;
  logic [12:0]           ahead;
  logic [12:0]           behind;

  logic        survives_q;
  logic        above_low_q;
  logic        above_high_q;
  logic [2:0]  bin_q;

  logic [2:0][15:0] pixel_column;
  logic [2:0][15:0] pixel_centre;
  logic [2:0][15:0] pixel_left;
  logic [16:0]      dark_limit;
  logic             dark_found;
  logic [16:0]      dark_delay;

  // response rows follow the window schedule sixteen cycles later
  logic history_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (idle | (lead[1:0] == 2'd0) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_history <= '0;
    end else if (idle) begin
      word_history <= '0;
    end else begin
      word_history <= {word_history[4:0], ~lead[kuduro_line::X_BITS], lead[kuduro_line::X_BITS-1:2]};
    end
  end

  assign read_issue  = (lead[1:0] == 2'd0) & word_history[3][kuduro_line::X_BITS-2];
  assign write_issue = (lead[1:0] == 2'd3) & word_history[5][kuduro_line::X_BITS-2];
  assign entry       = {response, bin};

  window_buffer #(.PACKED(1'b1)) u_nms0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .active      (~idle),
    .phase_next  (phase_next),
    .read_issue  (read_issue),
    .read_word   (word_history[3][kuduro_line::X_BITS-3:0]),
    .write_issue (write_issue),
    .write_word  (word_history[5][kuduro_line::X_BITS-3:0]),
    .stream      (entry),
    .cascade     (64'd0),
    .rdata       (rdata_row1),
    .tap         (tap_row1)
  );

  window_buffer #(.PACKED(1'b0)) u_nms1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .active      (~idle),
    .phase_next  (phase_next),
    .read_issue  (read_issue),
    .read_word   (word_history[3][kuduro_line::X_BITS-3:0]),
    .write_issue (1'b0),
    .write_word  ('0),
    .stream      (16'd0),
    .cascade     (rdata_row1),
    .rdata       (rdata_row2),
    .tap         (tap_row2)
  );

  // 3 x 3 responses
  always_ff @(posedge clk) begin
    around_q[0] <= {around_q[0][0], tap_row2};
    around_q[1] <= {around_q[1][0], tap_row1};
    around_q[2] <= {around_q[2][0], entry};
  end

  always_comb begin
    for (int dy = 0; dy < 3; dy++) begin
      around[dy][0] = around_q[dy][1];
      around[dy][1] = around_q[dy][0];
    end
    around[0][2] = tap_row2;
    around[1][2] = tap_row1;
    around[2][2] = entry;
  end

  // suppression across the ridge
  assign centre    = around[1][1][15:3];
  assign direction = 2'((around[1][1][2:0] + 3'd1) >> 1);

  always_comb begin
    case (direction)
      2'd0: begin
        ahead  = around[1][2][15:3];
        behind = around[1][0][15:3];
      end
      2'd1: begin
        ahead  = around[2][2][15:3];
        behind = around[0][0][15:3];
      end
      2'd2: begin
        ahead  = around[2][1][15:3];
        behind = around[0][1][15:3];
      end
      default: begin
        ahead  = around[2][0][15:3];
        behind = around[0][2][15:3];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    survives_q   <= (centre > behind) & (centre >= ahead);
    above_low_q  <= centre >= low_threshold;
    above_high_q <= centre >= high_threshold;
    bin_q        <= around[1][1][2:0];
  end

  // isolated dark pixel from window rows 2 to 4
  assign pixel_column = column[32 +: 48];

  always_ff @(posedge clk) begin
    pixel_centre <= pixel_column;
    pixel_left   <= pixel_centre;
    dark_limit   <= 17'(pixel_column[1]) + 17'(dark_threshold);
  end

  always_comb begin
    dark_found = 1'b1;
    for (int row = 0; row < 3; row++) begin
      dark_found = dark_found & (dark_limit < 17'(pixel_left[row])) & (dark_limit < 17'(pixel_column[row]));
    end
    dark_found = dark_found & (dark_limit < 17'(pixel_centre[0])) & (dark_limit < 17'(pixel_centre[2]));
  end

  always_ff @(posedge clk) begin
    dark_delay <= {dark_delay[15:0], dark_found};
  end

  // candidate stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_valid    <= 1'b0;
      cs_sof      <= 1'b0;
      cs_eol      <= 1'b0;
      cs_eof      <= 1'b0;
      cs_abort    <= 1'b0;
      cs_last_row <= 1'b0;
      cs_x        <= '0;
      cs_y        <= '0;
      cs_frame    <= '0;
      cs_cand     <= 1'b0;
      cs_strong   <= 1'b0;
      cs_bin      <= '0;
      cs_dark     <= 1'b0;
    end else begin
      cs_valid    <= mark_valid;
      cs_sof      <= mark_sof;
      cs_eol      <= mark_eol;
      cs_eof      <= mark_eof;
      cs_abort    <= mark_abort;
      cs_last_row <= mark_last_row;
      cs_x        <= mark_x;
      cs_y        <= mark_y;
      cs_frame    <= mark_frame;
      cs_cand     <= survives_q & above_low_q & ~mark_margin;
      cs_strong   <= survives_q & above_high_q & above_low_q & ~mark_margin;
      cs_bin      <= mark_margin ? 3'd0 : bin_q;
      cs_dark     <= dark_delay[16] & ~mark_margin;
    end
  end

endmodule
