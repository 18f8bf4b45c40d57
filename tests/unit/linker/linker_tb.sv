`timescale 1ns / 1ps

module linker_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cs_valid = 1'b0;
  logic        cs_sof = 1'b0;
  logic        cs_eol = 1'b0;
  logic        cs_eof = 1'b0;
  logic        cs_abort = 1'b0;
  logic [10:0] cs_x = '0;
  logic [10:0] cs_y = '0;
  logic [7:0]  cs_frame = '0;
  logic        cs_cand = 1'b0;
  logic        cs_strong = 1'b0;
  logic [2:0]  cs_bin = '0;
  logic        mask_valid;
  logic        mask_bit;
  logic [8:0]  mask_label;
  logic        mask_sof;
  logic        mask_eol;
  logic        mask_eof;
  logic        lrec_valid;
  logic        lrec_two;
  logic [63:0] lrec_beat0;
  logic [63:0] lrec_beat1;
  logic        lrec_ready = 1'b1;
  logic        label_loss;
  logic        merge_loss;

  linker dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .cs_valid   (cs_valid),
    .cs_sof     (cs_sof),
    .cs_eol     (cs_eol),
    .cs_eof     (cs_eof),
    .cs_abort   (cs_abort),
    .cs_x       (cs_x),
    .cs_y       (cs_y),
    .cs_frame   (cs_frame),
    .cs_cand    (cs_cand),
    .cs_strong  (cs_strong),
    .cs_bin     (cs_bin),
    .mask_valid (mask_valid),
    .mask_bit   (mask_bit),
    .mask_label (mask_label),
    .mask_sof   (mask_sof),
    .mask_eol   (mask_eol),
    .mask_eof   (mask_eof),
    .lrec_valid (lrec_valid),
    .lrec_two   (lrec_two),
    .lrec_beat0 (lrec_beat0),
    .lrec_beat1 (lrec_beat1),
    .lrec_ready (lrec_ready),
    .label_loss (label_loss),
    .merge_loss (merge_loss)
  );

  always #4.1665 clk = ~clk;

  logic [63:0] stream [0:400000];
  logic [15:0] mask_expected [0:300000];
  logic [63:0] records_expected [0:20000];
  logic [31:0] settings [0:6];
  int          sent_edge [0:300000];
  string       folder;
  int          cycles;
  int          pixels;
  int          records;
  int          reset_cycle;
  int          edges = 0;
  int          pixels_sent = 0;
  int          pixels_seen = 0;
  int          records_seen = 0;
  int          label_losses = 0;
  int          merge_losses = 0;
  int          errors = 0;
  int          ready_low_for = 0;
  int          seed = 1;
  int          busy_for = 0;
  int          busy_longest = 0;
  bit          checking;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // time left for the next row after the merges of a row
  always @(posedge clk) begin
    busy_for = dut.u_segment.busy ? busy_for + 1 : 0;
    busy_longest = (busy_for > busy_longest) ? busy_for : busy_longest;
  end

  // outputs are sampled at the falling edge, where no update races them
  task automatic check();
    if (!checking || !rst_n) begin
      return;
    end

    if ($isunknown({mask_valid, mask_bit, mask_label, mask_sof, mask_eol, mask_eof, lrec_valid, label_loss, merge_loss}) ||
        (lrec_valid && $isunknown({lrec_two, lrec_beat0, lrec_beat1}))) begin
      $display("unknown output after edge %0d", edges);
      errors++;
    end
    if (label_loss) begin
      label_losses++;
    end
    if (merge_loss) begin
      merge_losses++;
    end

    // one beat exactly seven stages after its pixel
    if (mask_valid) begin
      if (edges - sent_edge[pixels_seen] != 7) begin
        $display("pixel %0d: mask beat %0d edges after the candidate", pixels_seen, edges - sent_edge[pixels_seen]);
        errors++;
      end
      if ({mask_sof, mask_eol, mask_eof, 3'b000, mask_bit, mask_label} != mask_expected[pixels_seen]) begin
        $display("pixel %0d: marks %b%b%b bit %b label %0d, expected %h", pixels_seen, mask_sof, mask_eol, mask_eof,
                 mask_bit, mask_label, mask_expected[pixels_seen]);
        errors++;
      end
      pixels_seen++;
    end else if (mask_bit || mask_label != '0 || mask_sof || mask_eol || mask_eof) begin
      $display("mask outputs not 0 without a beat after edge %0d", edges);
      errors++;
    end

    if (lrec_valid && lrec_ready) begin
      if (lrec_two != records_expected[3 * records_seen][0] || lrec_beat0 != records_expected[3 * records_seen + 1] ||
          (lrec_two && lrec_beat1 != records_expected[3 * records_seen + 2])) begin
        $display("record %0d: %b %h %h, expected %h %h %h", records_seen, lrec_two, lrec_beat0, lrec_beat1,
                 records_expected[3 * records_seen], records_expected[3 * records_seen + 1],
                 records_expected[3 * records_seen + 2]);
        errors++;
      end
      records_seen++;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = ".";
    end
    void'($value$plusargs("seed=%d", seed));
    $readmemh({folder, "/stream.hex"}, stream);
    $readmemh({folder, "/mask.hex"}, mask_expected);
    $readmemh({folder, "/records.hex"}, records_expected);
    $readmemh({folder, "/config.hex"}, settings);
    cycles = settings[0];
    pixels = settings[1];
    records = settings[2];
    reset_cycle = settings[6];
    checking = (reset_cycle == 0);
    void'($urandom(seed));

    #1 rst_n = 1'b0;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // reset in the middle of the stream
      if (reset_cycle != 0 && cycle == reset_cycle) begin
        rst_n = 1'b0;
      end
      if (reset_cycle != 0 && cycle == reset_cycle + 24) begin
        rst_n = 1'b1;
        checking = 1'b1;
        pixels_sent = 0;
      end

      cs_valid = stream[cycle][0];
      cs_sof = stream[cycle][1];
      cs_eol = stream[cycle][2];
      cs_eof = stream[cycle][3];
      cs_abort = stream[cycle][4];
      cs_cand = stream[cycle][5];
      cs_strong = stream[cycle][6];
      cs_bin = stream[cycle][9:7];
      cs_x = stream[cycle][20:10];
      cs_y = stream[cycle][31:21];
      cs_frame = stream[cycle][39:32];
      if (cs_valid) begin
        sent_edge[pixels_sent] = edges;
        pixels_sent++;
      end

      // record link held low for stretches, and at random
      if (settings[3] != 0) begin
        if (ready_low_for > 0) begin
          ready_low_for--;
          lrec_ready = 1'b0;
        end else if ($urandom % 500 == 0) begin
          ready_low_for = 100 + $urandom % 900;
          lrec_ready = 1'b0;
        end else begin
          lrec_ready = ($urandom % 2) == 1;
        end
      end

      check();
    end

    if (pixels_seen != pixels) begin
      $display("%0d mask beats of %0d", pixels_seen, pixels);
      errors++;
    end
    if (records_seen != records) begin
      $display("%0d records of %0d", records_seen, records);
      errors++;
    end
    if (label_losses != settings[4] || merge_losses != settings[5]) begin
      $display("loss pulses %0d and %0d, expected %0d and %0d", label_losses, merge_losses, settings[4], settings[5]);
      errors++;
    end
    $display("%s: %0d mask beats, %0d records, merges applied in at most %0d cycles, %0d errors", folder, pixels_seen,
             records_seen, busy_longest, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
