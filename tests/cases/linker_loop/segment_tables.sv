// the segment unit of 2c0e39a and later, with SEG0 and SEG1 wired as the linker wires them,
// behind the ports of the earlier segment unit that held its own tables
module segment_tables (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             scan_en,
  input  logic             pixel_linked,
  input  logic             pixel_fresh,
  input  logic [8:0]       pixel_label,
  input  logic [10:0]      pixel_x,
  input  logic [10:0]      pixel_y,
  input  logic             pixel_strong,
  input  logic             row_done,
  input  logic [31:0]      row_merges,
  input  logic [31:0][8:0] merge_loser,
  input  logic [31:0][8:0] merge_winner,
  input  logic             readout_request,
  input  logic [8:0]       readout_label,
  output logic             readout_grant,
  output logic [63:0]      entry,
  output logic             busy
);

  logic        seg_read;
  logic [8:0]  seg_read_label;
  logic        seg_write;
  logic [8:0]  seg_write_label;
  logic [63:0] seg_write_entry;

  linker_segment u_segment (
    .clk             (clk),
    .rst_n           (rst_n),
    .pixel_linked    (pixel_linked),
    .pixel_fresh     (pixel_fresh),
    .pixel_label     (pixel_label),
    .pixel_x         (pixel_x),
    .pixel_y         (pixel_y),
    .pixel_strong    (pixel_strong),
    .row_done        (row_done),
    .row_merges      (row_merges),
    .merge_loser     (merge_loser),
    .merge_winner    (merge_winner),
    .readout_request (readout_request),
    .readout_label   (readout_label),
    .readout_grant   (readout_grant),
    .read            (seg_read),
    .read_label      (seg_read_label),
    .entry           (entry[62:0]),
    .write           (seg_write),
    .write_address   (seg_write_label),
    .write_entry     (seg_write_entry),
    .busy            (busy)
  );

  sram_2p_512x32 u_seg0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .read       (seg_read),
    .read_addr  (seg_read_label),
    .rdata      (entry[31:0]),
    .write      (seg_write),
    .write_addr (seg_write_label),
    .wdata      (seg_write_entry[31:0])
  );

  sram_2p_512x32 u_seg1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .read       (seg_read),
    .read_addr  (seg_read_label),
    .rdata      (entry[63:32]),
    .write      (seg_write),
    .write_addr (seg_write_label),
    .wdata      (seg_write_entry[63:32])
  );

endmodule
