module u_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         active,
  input  logic [kuduro_line::X_BITS:0] lead,
  input  logic [1:0]   phase_next,
  input  logic [15:0]  pixel,
  output logic [143:0] column
);

  localparam int WORD_BITS = kuduro_line::X_BITS - 2;

  logic         read_issue;
  logic [WORD_BITS-1:0] read_word;
  logic         write_issue;
  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS:0]   lead_word;
  logic [15:0]  newest;
  logic [7:0][63:0] rdata;
  logic [7:0][15:0] tap;

  // reads at phase 0 of the lead column, packed writes at phase 3
  assign lead_word   = lead[WORD_BITS+2:2];
  assign read_issue  = (lead[1:0] == 2'd0) & ~lead[WORD_BITS+2];
  assign read_word   = lead[WORD_BITS+1:2];
  assign write_issue = (lead[1:0] == 2'd3) & (lead_word != '0) & (lead_word <= (WORD_BITS+1)'(kuduro_line::PIXELS / 4));
  assign write_word  = WORD_BITS'(lead_word - (WORD_BITS+1)'(1));

  always_ff @(posedge clk) begin
    newest <= pixel;
  end

  // west column: LB0 to LB5
  window_buffer #(.PACKED(1'b1)) u_lb0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .active      (active),
    .phase_next  (phase_next),
    .read_issue  (read_issue),
    .read_word   (read_word),
    .write_issue (write_issue),
    .write_word  (write_word),
    .stream      (newest),
    .cascade     (64'd0),
    .rdata       (rdata[0]),
    .tap         (tap[0])
  );

  for (genvar k = 1; k < 8; k++) begin : g_buffer
    // A buffer that the floorplan sets apart from the one before it is packed again from that buffer's
    // pixel stream, which takes 16 wires across the gap instead of the 64 of a word
    window_buffer #(.PACKED(kuduro_line::REPACKED[k])) u_lb (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_mode   (scan_mode),
      .scan_en     (scan_en),
      .active      (active),
      .phase_next  (phase_next),
      .read_issue  (read_issue),
      .read_word   (read_word),
      .write_issue (write_issue),
      .write_word  (write_word),
      .stream      (tap[k - 1]),
      .cascade     (rdata[k - 1]),
      .rdata       (rdata[k]),
      .tap         (tap[k])
    );
  end

  // window column, oldest row first
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      column[16 * i +: 16] = tap[7 - i];
    end
    column[143:128] = newest;
  end

endmodule
