`timescale 1ns / 1ps

module stats_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cs_valid = 1'b0;
  logic        cs_eol = 1'b0;
  logic        cs_last_row = 1'b0;
  logic [10:0] cs_x = '0;
  logic [10:0] cs_y = '0;
  logic [7:0]  cs_frame = '0;
  logic        cs_cand = 1'b0;
  logic        cs_dark = 1'b0;
  logic        trec_valid;
  logic [63:0] trec_beat;

  int          errors = 0;
  int          records_seen = 0;
  int          seed = 1;
  logic [63:0] expected[$];
  bit          compare = 1'b1;
  bit          arm_reset = 1'b0;
  bit          squash = 1'b0;

  always #4.1665 clk = ~clk;

  stats dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .cs_valid    (cs_valid),
    .cs_eol      (cs_eol),
    .cs_last_row (cs_last_row),
    .cs_x        (cs_x),
    .cs_y        (cs_y),
    .cs_frame    (cs_frame),
    .cs_cand     (cs_cand),
    .cs_dark     (cs_dark),
    .trec_valid  (trec_valid),
    .trec_beat   (trec_beat)
  );

  // record checker
  always @(posedge clk) begin
    if (rst_n && trec_valid) begin
      records_seen++;
      if (compare) begin
        if (expected.size() == 0) begin
          errors++;
          $display("FAIL %0t: unexpected tile record %016h", $time, trec_beat);
        end else begin
          logic [63:0] want;
          want = expected.pop_front();
          if (trec_beat !== want) begin
            errors++;
            $display("FAIL %0t: tile record %016h, expected %016h", $time, trec_beat, want);
          end
        end
      end
    end
  end

  task automatic idle_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      cs_valid = 1'b0;
      cs_eol = 1'b0;
      cs_last_row = 1'b0;
      cs_cand = 1'b0;
      cs_dark = 1'b0;
    end
  endtask

  // one frame on the candidate stream, stopped after abort_row rows if that is below height
  task automatic frame(input int width, input int height, input int frame_number, input int density,
                       input int abort_row = -1, input int abort_column = 0);
    int cand_count[32][32];
    int dark_count[32][32];
    int rows;
    rows = (abort_row >= 0) ? abort_row : height;
    foreach (cand_count[row, column]) begin
      cand_count[row][column] = 0;
      dark_count[row][column] = 0;
    end
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        bit cand;
        bit dark;
        if (y == abort_row && x == abort_column) begin
          idle_cycles(1);
          return;
        end
        cand = ($urandom % 100) < density;
        dark = ($urandom % 100) < density / 2;
        @(negedge clk);
        cs_valid = !squash;
        cs_x = 11'(x);
        cs_y = 11'(y);
        cs_frame = 8'(frame_number);
        cs_eol = x == width - 1;
        cs_last_row = y == rows - 1;
        cs_cand = cand;
        cs_dark = dark;
        cand_count[y / 64][x / 64] += int'(cand);
        dark_count[y / 64][x / 64] += int'(dark);
        if (abort_row < 0 && (x % 64 == 63 || x == width - 1) && (y % 64 == 63 || y == height - 1)) begin
          expected.push_back({4'd3, 8'(frame_number), 5'(y / 64), 5'(x / 64),
                              13'(cand_count[y / 64][x / 64]), 13'(dark_count[y / 64][x / 64]), 16'd0});
        end
      end
      idle_cycles(64);
    end
  endtask

  task automatic settle();
    idle_cycles(10);
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL %0t: %0d tile records missing", $time, expected.size());
      expected.delete();
    end
  endtask

  initial begin
    int frame_number;
    int widths[8];
    int heights[8];
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    widths = '{132, 16, 2048, 196, 64, 1000, 60, 2044};
    heights = '{70, 1, 65, 130, 64, 3, 129, 2};

    #1;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    frame_number = 0;

    // frames whose sizes are and are not multiples of 64, back to back
    for (int index = 0; index < 8; index++) begin
      frame(widths[index], heights[index], frame_number, 30);
      frame_number++;
      settle();
    end

    // full tiles: every pixel a candidate and dark
    frame(128, 128, frame_number, 200);
    frame_number++;
    settle();

    // an aborted frame mid-row, then a clean frame
    compare = 1'b0;
    frame(200, 140, frame_number, 50, 100, 77);
    frame_number++;
    idle_cycles(5 * (200 + 64));
    compare = 1'b1;
    expected.delete();
    frame(200, 140, frame_number, 50);
    frame_number++;
    settle();

    // reset in mid-frame, then a clean frame
    compare = 1'b0;
    arm_reset = 1'b1;
    frame(300, 90, frame_number, 50, 80, 150);
    squash = 1'b0;
    frame_number++;
    idle_cycles(20);
    compare = 1'b1;
    expected.delete();
    frame(300, 90, 0, 50);
    settle();

    $display("%0d tile records, %0d errors", records_seen, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // reset pulse in mid-frame, after which the rest of the frame is not presented
  initial begin
    wait (arm_reset);
    repeat (3000) @(negedge clk);
    squash = 1'b1;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
