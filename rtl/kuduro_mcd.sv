module kuduro_mcd #(
  parameter int NUM_SCALES = 2
) (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,

  output logic        mask_valid,
  output logic        mask_bit,
  output logic [8:0]  mask_label,
  output logic        mask_sof,
  output logic        mask_eol,
  output logic        mask_eof,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        rst_pix_sync_n;
  logic        rst_reg_sync_n;

  logic [15:0] pixel;
  logic [kuduro_line::X_BITS:0] lead;
  logic [1:0]  phase_next;
  logic        sof_accepted;
  logic        idle;
  logic        protocol_error;
  logic        mark_valid;
  logic        mark_sof;
  logic        mark_eol;
  logic        mark_eof;
  logic        mark_abort;
  logic        mark_last_row;
  logic        mark_margin;
  logic [kuduro_line::X_BITS-1:0] mark_x;
  logic [10:0] mark_y;
  logic [7:0]  mark_frame;

  logic [143:0] column;
  logic [NUM_SCALES-1:0][20:0] dxx;
  logic [NUM_SCALES-1:0][20:0] dyy;
  logic [NUM_SCALES-1:0][20:0] dxy;
  logic [12:0] response;
  logic [2:0]  bin;

  logic        cs_valid;
  logic        cs_sof;
  logic        cs_eol;
  logic        cs_eof;
  logic        cs_abort;
  logic        cs_last_row;
  logic [kuduro_line::X_BITS-1:0] cs_x;
  logic [10:0] cs_y;
  logic [7:0]  cs_frame;
  logic        cs_cand;
  logic        cs_strong;
  logic [2:0]  cs_bin;
  logic        cs_dark;

  logic [12:0] low_threshold;
  logic [12:0] high_threshold;
  logic [15:0] dark_threshold;

  logic        lrec_valid;
  logic        lrec_two;
  logic [63:0] lrec_beat0;
  logic [63:0] lrec_beat1;
  logic        lrec_ready;
  logic        trec_valid;
  logic [63:0] trec_beat;
  logic        label_loss;
  logic        merge_loss;
  logic        record_loss;

  // reset synchronisers
  reset_sync u_pix_reset (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_pix_sync_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // pixel input and line grid
  u_pixin u_pixin (
    .clk            (clk_pix),
    .rst_n          (rst_pix_sync_n),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .pix_eof        (pix_eof),
    .pixel          (pixel),
    .lead           (lead),
    .phase_next     (phase_next),
    .sof_accepted   (sof_accepted),
    .idle           (idle),
    .protocol_error (protocol_error),
    .mark_valid     (mark_valid),
    .mark_sof       (mark_sof),
    .mark_eol       (mark_eol),
    .mark_eof       (mark_eof),
    .mark_abort     (mark_abort),
    .mark_last_row  (mark_last_row),
    .mark_margin    (mark_margin),
    .mark_x         (mark_x),
    .mark_y         (mark_y),
    .mark_frame     (mark_frame)
  );

  // line buffers and window column
  u_window u_window (
    .clk        (clk_pix),
    .rst_n      (rst_pix_sync_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .active     (~idle),
    .lead       (lead),
    .phase_next (phase_next),
    .pixel      (pixel),
    .column     (column)
  );

  // hessian bank
  u_hessian #(
    .NUM_SCALES (NUM_SCALES)
  ) u_hessian (
    .clk    (clk_pix),
    .column (column),
    .dxx    (dxx),
    .dyy    (dyy),
    .dxy    (dxy)
  );

  // ridge response and orientation
  u_ridge #(
    .NUM_SCALES (NUM_SCALES)
  ) u_ridge (
    .clk      (clk_pix),
    .dxx      (dxx),
    .dyy      (dyy),
    .dxy      (dxy),
    .response (response),
    .bin      (bin)
  );

  // suppression, thresholds and candidate stream
  u_nms u_nms (
    .clk            (clk_pix),
    .rst_n          (rst_pix_sync_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .idle           (idle),
    .lead           (lead),
    .phase_next     (phase_next),
    .response       (response),
    .bin            (bin),
    .column         (column),
    .low_threshold  (low_threshold),
    .high_threshold (high_threshold),
    .dark_threshold (dark_threshold),
    .mark_valid     (mark_valid),
    .mark_sof       (mark_sof),
    .mark_eol       (mark_eol),
    .mark_eof       (mark_eof),
    .mark_abort     (mark_abort),
    .mark_last_row  (mark_last_row),
    .mark_margin    (mark_margin),
    .mark_x         (mark_x),
    .mark_y         (mark_y),
    .mark_frame     (mark_frame),
    .cs_valid       (cs_valid),
    .cs_sof         (cs_sof),
    .cs_eol         (cs_eol),
    .cs_eof         (cs_eof),
    .cs_abort       (cs_abort),
    .cs_last_row    (cs_last_row),
    .cs_x           (cs_x),
    .cs_y           (cs_y),
    .cs_frame       (cs_frame),
    .cs_cand        (cs_cand),
    .cs_strong      (cs_strong),
    .cs_bin         (cs_bin),
    .cs_dark        (cs_dark)
  );

  // labels, segment table and mask
  linker u_linker (
    .clk        (clk_pix),
    .rst_n      (rst_pix_sync_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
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

  // tile statistics
  stats #(
    .PIXELS (kuduro_line::PIXELS)
  ) u_stats (
    .clk         (clk_pix),
    .rst_n       (rst_pix_sync_n),
    .scan_en     (scan_en),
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

  // record fifo and link
  records u_records (
    .clk         (clk_pix),
    .rst_n       (rst_pix_sync_n),
    .scan_en     (scan_en),
    .lrec_valid  (lrec_valid),
    .lrec_two    (lrec_two),
    .lrec_beat0  (lrec_beat0),
    .lrec_beat1  (lrec_beat1),
    .lrec_ready  (lrec_ready),
    .trec_valid  (trec_valid),
    .trec_beat   (trec_beat),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .record_loss (record_loss)
  );

  // register port and register file
  regs #(
    .PIXELS (kuduro_line::PIXELS)
  ) u_regs (
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_sync_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_sync_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .sof_accepted   (sof_accepted),
    .idle           (idle),
    .protocol_error (protocol_error),
    .label_loss     (label_loss),
    .merge_loss     (merge_loss),
    .record_loss    (record_loss),
    .low_threshold  (low_threshold),
    .high_threshold (high_threshold),
    .dark_threshold (dark_threshold)
  );

  // chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
