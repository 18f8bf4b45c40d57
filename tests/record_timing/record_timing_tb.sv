`timescale 1ns/1ps

module record_timing_tb;

  parameter int LINE_WIDTH = kuduro_line::PIXELS;

  localparam int PERIOD = LINE_WIDTH + 64;
  localparam int BOUND = 5 * PERIOD + 96;
  localparam int DRAIN_CYCLES = 6 * PERIOD;

  localparam int RESET_CYCLES = 40;
  localparam int START_CYCLES = 16;
  localparam int GAP_CYCLES = 20;
  localparam int GOOD_WIDTH = 64;
  localparam int GOOD_HEIGHT = 12;
  localparam int GOOD_PERIOD = GOOD_WIDTH + 64;
  localparam int BURST_FRAMES = 10;
  localparam int BURST_SPACING = 2;
  localparam int MAX_FRAMES = 32;
  localparam int REPORT_LIMIT = 40;
  localparam logic [15:0] LEVEL = 16'd30000;

  // ports
  logic        clk_pix = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_pix_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic [15:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic        mask_valid;
  logic        mask_bit;
  logic [8:0]  mask_label;
  logic        mask_sof;
  logic        mask_eol;
  logic        mask_eof;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  kuduro_mcd dut (
    .clk_pix    (clk_pix),
    .rst_pix_n  (rst_pix_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .pix_eof    (pix_eof),
    .mask_valid (mask_valid),
    .mask_bit   (mask_bit),
    .mask_label (mask_label),
    .mask_sof   (mask_sof),
    .mask_eol   (mask_eol),
    .mask_eof   (mask_eof),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  always begin
    #4.166 clk_pix = 1'b1;
    #4.167 clk_pix = 1'b0;
  end

  always #12.5 clk_reg = ~clk_reg;

  // frames driven, in acceptance order
  int          frame_total = 0;
  int          frame_sof [MAX_FRAMES];
  int          frame_deadline [MAX_FRAMES];
  int          frame_left [MAX_FRAMES];
  bit          frame_empty [MAX_FRAMES];
  bit          frame_bounded [MAX_FRAMES];
  bit          frame_overdue [MAX_FRAMES];

  int          cycle = 0;
  int          record_index = 0;
  int          drain_start = -1;
  int          last_expected_cycle = -1;
  bit          second_beat_due = 1'b0;
  int          errors = 0;
  int          record_beats = 0;
  int          frame_records = 0;
  int          mask_beats = 0;
  int          mask_frames = 0;
  int          smallest_margin = BOUND;
  int          smallest_frame = -1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [7:0] number_of(input int index);
    return index[7:0];
  endfunction

  function automatic int pending_index(input logic [7:0] number);
    for (int index = record_index; index < frame_total; index++)
      if (number_of(index) == number)
        return index;
    return -1;
  endfunction

  // the bound holds for a frame aborted in row 0 while every earlier frame that is not one has
  // no record left to send, since such frames' records leave one per cycle in frame order
  function automatic void add_frame(input bit empty, input int deadline);
    int index;
    index = frame_total;
    if (index >= MAX_FRAMES)
      $fatal(1, "more than %0d frames", MAX_FRAMES);
    frame_sof[index] = cycle;
    frame_deadline[index] = deadline;
    frame_left[index] = -1;
    frame_empty[index] = empty;
    frame_bounded[index] = empty;
    frame_overdue[index] = 1'b0;
    for (int earlier = 0; earlier < index; earlier++)
      if (!frame_empty[earlier] && frame_left[earlier] < 0)
        frame_bounded[index] = 1'b0;
    frame_total++;
  endfunction

  // record link

  function automatic void report_record(input int index);
    int after;
    after = cycle - frame_sof[index];
    if (frame_bounded[index]) begin
      $display("frame %3d  pix_sof %7d  left %7d  after %6d  bound %6d  margin %6d", number_of(index),
               frame_sof[index], cycle, after, BOUND, BOUND - after);
      if (BOUND - after < smallest_margin || smallest_frame < 0) begin
        smallest_margin = BOUND - after;
        smallest_frame = index;
      end
    end else begin
      $display("frame %3d  pix_sof %7d  left %7d  after %6d  bound      -  margin      -", number_of(index),
               frame_sof[index], cycle, after);
    end
  endfunction

  function automatic void take_frame_record(input logic [63:0] beat);
    int index;
    frame_records++;
    index = pending_index(beat[59:52]);
    if (index < 0) begin
      fail($sformatf("frame record %016h names frame %0d, which has no frame record due", beat, beat[59:52]));
      return;
    end

    // an earlier frame still due has lost its record, or it comes out of order
    for (int skipped = record_index; skipped < index; skipped++)
      fail($sformatf("frame %0d: frame %0d's record came first", number_of(skipped), beat[59:52]));
    record_index = index + 1;
    frame_left[index] = cycle;
    last_expected_cycle = cycle;
    report_record(index);

    if (beat[51] !== frame_empty[index])
      fail($sformatf("frame %0d: abort flag %b, expected %b", number_of(index), beat[51], frame_empty[index]));
    if (frame_empty[index] && beat[50:0] !== '0)
      fail($sformatf("frame %0d: frame record %016h has losses or other bits set", number_of(index), beat));
    if (!frame_empty[index] && beat[50:23] !== '0)
      fail($sformatf("frame %0d: frame record %016h has losses", number_of(index), beat));
    if (frame_bounded[index] && !frame_overdue[index] && cycle - frame_sof[index] > BOUND)
      fail($sformatf("frame %0d: frame record left %0d cycles after its pix_sof, bound %0d", number_of(index),
                     cycle - frame_sof[index], BOUND));
  endfunction

  function automatic void take_beat(input logic [63:0] beat);
    record_beats++;
    if (drain_start >= 0)
      fail($sformatf("record beat %016h, %0d cycles after the last expected frame record", beat,
                     cycle - last_expected_cycle));
    if (second_beat_due) begin
      second_beat_due = 1'b0;
      return;
    end
    case (beat[63:60])
      4'd1, 4'd2, 4'd3: begin
        second_beat_due = beat[63:60] == 4'd1;
        if (pending_index(beat[59:52]) < 0)
          fail($sformatf("record %016h of frame %0d, which has no frame record due", beat, beat[59:52]));
      end
      4'd4: take_frame_record(beat);
      default: fail($sformatf("record beat %016h has unknown type %0d", beat, beat[63:60]));
    endcase
  endfunction

  function automatic void check_deadlines();
    for (int index = record_index; index < frame_total; index++)
      if (!frame_overdue[index] && cycle > frame_deadline[index]) begin
        frame_overdue[index] = 1'b1;
        if (frame_bounded[index])
          fail($sformatf("frame %0d: no frame record within %0d cycles of its pix_sof in cycle %0d",
                         number_of(index), BOUND, frame_sof[index]));
        else
          fail($sformatf("frame %0d: no frame record by cycle %0d", number_of(index), frame_deadline[index]));
      end
  endfunction

  // outputs of this cycle, sampled half a cycle before the edge that takes them
  function automatic void watch();
    if (!rst_pix_n)
      return;
    if (rec_valid !== 1'b0 && rec_valid !== 1'b1)
      fail("rec_valid unknown");
    if (mask_valid !== 1'b0 && mask_valid !== 1'b1)
      fail("mask_valid unknown");
    if (rec_valid === 1'b1 && rec_ready)
      take_beat(rec_data);
    if (mask_valid === 1'b1) begin
      mask_beats++;
      if (mask_eof === 1'b1)
        mask_frames++;
    end
    check_deadlines();
  endfunction

  // pixel side

  task automatic drive(input logic valid, input logic sof, input logic eol, input logic eof);
    @(negedge clk_pix);
    cycle++;
    watch();
    pix_valid = valid;
    pix_sof = sof;
    pix_eol = eol;
    pix_eof = eof;
    pix_data = valid ? LEVEL : 16'd0;
  endtask

  task automatic idle_for(input int cycles);
    repeat (cycles) drive(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic good_frame();
    int last_pixel;
    last_pixel = cycle + 1 + (GOOD_HEIGHT - 1) * GOOD_PERIOD + GOOD_WIDTH - 1;
    for (int row = 0; row < GOOD_HEIGHT; row++) begin
      for (int x = 0; x < GOOD_WIDTH; x++) begin
        drive(1'b1, row == 0 && x == 0, x == GOOD_WIDTH - 1, row == GOOD_HEIGHT - 1 && x == GOOD_WIDTH - 1);
        if (row == 0 && x == 0)
          add_frame(1'b0, last_pixel + BOUND);
      end
      if (row < GOOD_HEIGHT - 1)
        idle_for(GOOD_PERIOD - GOOD_WIDTH);
    end
    drive(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // pix_sof with a pixel, then no pixel in column 1
  task automatic first_row_abort();
    drive(1'b1, 1'b1, 1'b0, 1'b0);
    add_frame(1'b1, cycle + BOUND);
    drive(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // every frame record due has left, or the last one is a line period past its deadline
  task automatic wait_records();
    while (record_index < frame_total && cycle <= frame_deadline[frame_total - 1] + PERIOD)
      drive(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  function automatic void finish_run();
    int seen;
    for (int index = record_index; index < frame_total; index++)
      if (!frame_overdue[index])
        fail($sformatf("frame %0d: no frame record", number_of(index)));
    if (second_beat_due)
      fail("a segment record ended after its first beat");
    if (mask_beats != GOOD_WIDTH * GOOD_HEIGHT)
      fail($sformatf("%0d mask beats, expected %0d from the one frame presented", mask_beats,
                     GOOD_WIDTH * GOOD_HEIGHT));

    seen = 0;
    for (int index = 0; index < frame_total; index++)
      if (frame_left[index] >= 0)
        seen++;
    $display("frames %0d, frame records %0d (%0d of the frames), record beats %0d, mask beats %0d",
             frame_total, frame_records, seen, record_beats, mask_beats);
    if (smallest_frame >= 0)
      $display("smallest margin %0d cycles, frame %0d", smallest_margin, number_of(smallest_frame));
    if (errors > REPORT_LIMIT)
      $display("%0d more errors not shown", errors - REPORT_LIMIT);
    if (errors == 0) begin
      $display("RECORD TIMING PASS");
      $finish;
    end
    $display("RECORD TIMING FAIL: %0d error%s", errors, errors == 1 ? "" : "s");
    $fatal(1);
  endfunction

  initial begin
    int good_end;

    $display("line width %0d, line period %0d, bound %0d cycles, drain %0d cycles, design line %0d",
             LINE_WIDTH, PERIOD, BOUND, DRAIN_CYCLES, kuduro_line::PIXELS);
    // a width beyond the design's own would loosen the bound
    if (LINE_WIDTH > kuduro_line::PIXELS)
      fail($sformatf("line width %0d is wider than the design's %0d", LINE_WIDTH, kuduro_line::PIXELS));

    // both resets act before the first clock edge
    #1;
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    idle_for(RESET_CYCLES);
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;
    idle_for(START_CYCLES);

    // a good frame, then a frame aborted in row 0 once its records have left and the block is idle
    good_frame();
    good_end = frame_deadline[0] + PERIOD;
    while ((record_index < frame_total || mask_frames == 0) && cycle <= good_end)
      drive(1'b0, 1'b0, 1'b0, 1'b0);
    if (mask_frames == 0)
      fail("the good frame's mask_eof never came");
    idle_for(GAP_CYCLES);
    first_row_abort();
    wait_records();
    idle_for(GAP_CYCLES);

    // burst from idle
    for (int index = 0; index < BURST_FRAMES; index++) begin
      first_row_abort();
      idle_for(BURST_SPACING - 2);
    end
    wait_records();
    idle_for(GAP_CYCLES);

    // one frame alone, the last input of the run
    first_row_abort();
    wait_records();
    if (last_expected_cycle < 0 || record_index < frame_total)
      last_expected_cycle = cycle;

    // nothing may follow
    drain_start = cycle;
    idle_for(DRAIN_CYCLES);
    finish_run();
  end

endmodule
