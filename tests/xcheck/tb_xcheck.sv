`timescale 1ns/1ps

module tb_xcheck;

  localparam realtime PIX_HALF_NS = 4.1665;
  localparam realtime REG_HALF_NS = 12.5;
  localparam realtime RESET_START_NS = 1.0;
  localparam realtime IDLE_START_NS = 20.0;
  localparam realtime RESET_LENGTH_NS = 200.0;
  localparam int      SETTLE_CYCLES = 8;
  localparam int      RUN_CYCLES = 400;
  localparam int      ACK_TIMEOUT = 64;

  logic        clk_pix = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_pix_n = 1'bx;
  logic        rst_reg_n = 1'bx;
  logic        pix_valid = 1'bx;
  logic [15:0] pix_data = 'x;
  logic        pix_sof = 1'bx;
  logic        pix_eol = 1'bx;
  logic        pix_eof = 1'bx;
  logic        rec_ready = 1'bx;
  logic        reg_req = 1'bx;
  logic        reg_write = 1'bx;
  logic [5:0]  reg_addr = 'x;
  logic [15:0] reg_wdata = 'x;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 'x;

  wire         mask_valid;
  wire         mask_bit;
  wire  [8:0]  mask_label;
  wire         mask_sof;
  wire         mask_eol;
  wire         mask_eof;
  wire         rec_valid;
  wire  [63:0] rec_data;
  wire         reg_ack;
  wire  [15:0] reg_rdata;
  wire  [7:0]  scan_out;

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

  always #(PIX_HALF_NS) clk_pix = ~clk_pix;
  always #(REG_HALF_NS) clk_reg = ~clk_reg;

  // control outputs, sampled on the falling edge of either clock once the resets have settled
  bit      checking = 1'b0;
  int      samples = 0;
  int      unknown_samples = 0;
  int      failures = 0;
  realtime first_unknown = -1.0;
  string   first_signals;

  // outputs named in +left_out, a comma-separated list in which a bus name stands for all its bits, are
  // counted apart and reported, not checked
  string left_out_list = "";
  int    left_out_unknown[string];

  initial void'($value$plusargs("left_out=%s", left_out_list));

  function automatic bit left_out(string name);
    string bus;
    int    start;
    bus = name;
    for (int index = 0; index < name.len(); index++)
      if (name.getc(index) == "[") begin
        bus = name.substr(0, index - 1);
        break;
      end
    start = 0;
    for (int index = 0; index <= left_out_list.len(); index++)
      if (index == left_out_list.len() || left_out_list.getc(index) == ",") begin
        if (index > start && left_out_list.substr(start, index - 1) inside {name, bus})
          return 1'b1;
        start = index + 1;
      end
    return 1'b0;
  endfunction

  function automatic void control(string name, logic value, inout string names);
    if (left_out(name)) begin
      if (!left_out_unknown.exists(name))
        left_out_unknown[name] = 0;
      if ($isunknown(value))
        left_out_unknown[name]++;
    end else if ($isunknown(value)) begin
      names = {names, " ", name};
    end
  endfunction

  function automatic string unknown_controls();
    string names;
    names = "";
    control("mask_valid", mask_valid, names);
    control("mask_sof", mask_sof, names);
    control("mask_eol", mask_eol, names);
    control("mask_eof", mask_eof, names);
    control("mask_bit", mask_bit, names);
    control("rec_valid", rec_valid, names);
    control("reg_ack", reg_ack, names);
    for (int index = 0; index < 8; index++)
      control($sformatf("scan_out[%0d]", index), scan_out[index], names);
    return names;
  endfunction

  task automatic sample(input string clock);
    string names;
    if (!checking)
      return;
    samples++;
    names = unknown_controls();
    if (names != "") begin
      unknown_samples++;
      if (first_unknown < 0) begin
        first_unknown = $realtime;
        first_signals = {clock, ":", names};
      end
    end
  endtask

  always @(negedge clk_pix) sample("clk_pix");
  always @(negedge clk_reg) sample("clk_reg");

  string register_names[logic [5:0]] = '{
    6'h00: "ID", 6'h01: "CONTROL", 6'h02: "LOW", 6'h03: "HIGH", 6'h04: "DARK", 6'h08: "STATUS",
    6'h09: "PROTOCOL_ERRORS", 6'h0A: "LABEL_LOSSES", 6'h0B: "MERGE_LOSSES", 6'h0C: "RECORD_LOSSES", 6'h0D: "FRAMES"
  };

  // four-phase read on clk_reg
  task automatic register_read(input logic [5:0] address, output logic [15:0] data, output bit answered);
    int waited;
    @(negedge clk_reg);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    answered = 1'b0;
    data = 'x;
    for (waited = 0; waited < ACK_TIMEOUT && reg_ack !== 1'b1; waited++)
      @(negedge clk_reg);
    if (reg_ack !== 1'b1)
      return;
    data = reg_rdata;
    reg_req = 1'b0;
    for (waited = 0; waited < ACK_TIMEOUT && reg_ack !== 1'b0; waited++)
      @(negedge clk_reg);
    answered = reg_ack === 1'b0;
  endtask

  initial begin
    logic [15:0] id;
    logic [15:0] status;
    logic [15:0] value;
    bit          answered;
    string       values;

    // both resets at their minimum length before the first clock edge, the mode pins at 0, the other inputs
    // unknown until shortly after
    #(RESET_START_NS);
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    #(IDLE_START_NS - RESET_START_NS);
    pix_valid = 1'b0;
    pix_data = '0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_eof = 1'b0;
    rec_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;
    #(RESET_START_NS + RESET_LENGTH_NS - IDLE_START_NS);
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk_pix);
    checking = 1'b1;

    repeat (40) @(posedge clk_pix);
    register_read(6'h00, id, answered);
    if (!answered) begin
      $display("XCHECK FAIL: no handshake on the ID read");
      failures++;
    end else if (id !== 16'h4D43) begin
      $display("XCHECK FAIL: ID read 0x%04h, expected 0x4d43", id);
      failures++;
    end
    register_read(6'h08, status, answered);
    if (!answered || $isunknown(status)) begin
      $display("XCHECK FAIL: STATUS read %s 0x%04h", answered ? "gave" : "unanswered,", status);
      failures++;
    end

    // the rest of the register map, each read known after reset
    values = "";
    foreach (register_names[address]) begin
      if (address inside {6'h00, 6'h08})
        continue;
      register_read(address, value, answered);
      values = {values, $sformatf(" %s 0x%04h", register_names[address], value)};
      if (!answered) begin
        $display("XCHECK FAIL: no handshake on the %s read", register_names[address]);
        failures++;
      end else if ($isunknown(value)) begin
        $display("XCHECK FAIL: %s read 0x%04h", register_names[address], value);
        failures++;
      end
    end
    $display("XCHECK READ:%s", values);

    repeat (RUN_CYCLES) @(posedge clk_pix);
    checking = 1'b0;

    if (unknown_samples != 0) begin
      $display("XCHECK FAIL: %0d of %0d samples unknown, first at %0.3f ns on %s", unknown_samples, samples,
               first_unknown, first_signals);
      failures++;
    end
    foreach (left_out_unknown[name])
      $display("XCHECK LEFT OUT: %s unknown in %0d of %0d samples", name, left_out_unknown[name], samples);
    if (failures == 0)
      $display("XCHECK PASS: %0d samples known, ID 0x%04h, STATUS 0x%04h", samples, id, status);
    else
      $error("XCHECK FAIL: %0d checks", failures);
    $finish;
  end

endmodule
