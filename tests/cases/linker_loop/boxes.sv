(* blackbox *)
module sram_1p_512x64 #(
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
endmodule

(* blackbox *)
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
endmodule
