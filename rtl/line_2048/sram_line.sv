module sram_line #(
  parameter int READ_CYCLES = 1
) (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        access;
  logic [63:0] dout;
  logic        read_d1;
  logic        read_d2;
  logic        capture;
  logic        capture_clk;
  logic [63:0] rdata_q;

  // enables held low in test, so that shifting never drives the macro
  assign access = (read | write) & ~scan_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (write & ~scan_mode),
    .A_REN       (read & ~write & ~scan_mode),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read strobes for the capture register
  always_ff @(posedge clk) begin
    read_d1 <= read & ~write;
    read_d2 <= read_d1;
  end

  assign capture = (READ_CYCLES == 2) ? read_d2 : read_d1;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  // output register at the macro's pins
  always_ff @(posedge capture_clk) begin
    rdata_q <= dout;
  end

  assign rdata = rdata_q;

  // a two-cycle read needs a quiet cycle after it: the timing exception rests on this
  read_gap : assert property (@(posedge clk) (READ_CYCLES == 2 && read && !write && !scan_mode) |=> !read);

endmodule
