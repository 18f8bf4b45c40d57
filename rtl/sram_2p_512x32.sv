module sram_2p_512x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata,
  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] wdata
);

  logic [31:0] dout;
  logic        read_d1;
  logic        capture_clk;
  logic [31:0] rdata_q;

  // port A reads, port B writes; both held off in test
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read & ~scan_mode),
    .A_WEN       (1'b0),
    .A_REN       (read & ~scan_mode),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write & ~scan_mode),
    .B_WEN       (write & ~scan_mode),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  always_ff @(posedge clk) begin
    read_d1 <= read;
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_d1),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  // output register at the macro's pins
  always_ff @(posedge capture_clk) begin
    rdata_q <= dout;
  end

  assign rdata = rdata_q;

  // the two ports never meet on one address
  port_collision : assert property (@(posedge clk) !(read && write && read_addr == write_addr && !scan_mode));

endmodule
