`timescale 1ns/1ps

module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 20.0;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire        mask_valid;
  wire        mask_bit;
  wire  [8:0] mask_label;
  wire        mask_sof;
  wire        mask_eol;
  wire        mask_eof;
  wire        rec_valid;
  wire [63:0] rec_data;
  wire        reg_ack;
  wire [15:0] reg_rdata;

  // both clocks on one 40 ns clock, resets inactive, shift mode
  kuduro_mcd dut (
    .clk_pix    (clock),
    .rst_pix_n  (1'b1),
    .clk_reg    (clock),
    .rst_reg_n  (1'b1),
    .pix_valid  (1'b0),
    .pix_data   (16'h0000),
    .pix_sof    (1'b0),
    .pix_eol    (1'b0),
    .pix_eof    (1'b0),
    .mask_valid (mask_valid),
    .mask_bit   (mask_bit),
    .mask_label (mask_label),
    .mask_sof   (mask_sof),
    .mask_eol   (mask_eol),
    .mask_eof   (mask_eof),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (6'h00),
    .reg_wdata  (16'h0000),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int    length [CHAINS];
  string clock_name [CHAINS];
  bit    stream [CHAINS][];
  int    mismatches [CHAINS];
  int    unknowns [CHAINS];
  int    first_mismatch [CHAINS];
  int    first_one [CHAINS];
  bit    seen_zero [CHAINS];

  // chain list written by the flow: index, clock, length, first and last flop
  task automatic read_chain_list(input string path);
    int    file;
    int    index;
    int    count;
    int    fields;
    string first;
    string last;
    string name;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open chain list %s", path);
    foreach (length[chain])
      length[chain] = 0;
    count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %s %d %s %s\n", index, name, count, first, last);
      if (fields != 5)
        break;
      if (index < 0 || index >= CHAINS)
        $fatal(1, "chain index %0d out of range in %s", index, path);
      length[index] = count;
      clock_name[index] = name;
    end
    $fclose(file);
    foreach (length[chain])
      if (length[chain] < 1)
        $fatal(1, "chain %0d missing from %s", chain, path);
  endtask

  function automatic bit [31:0] xorshift(input bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    string     path;
    int        longest;
    int        flush;
    int        total;
    int        cycles;
    int        index;
    int        failed;
    bit [31:0] state;

    if (!$value$plusargs("chain_list=%s", path))
      $fatal(1, "no +chain_list=FILE given");
    read_chain_list(path);

    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];

    // stream per chain: zeros, ones, then a pseudo-random pattern, each run longer than any chain
    flush = longest + 16;
    total = 3 * flush;
    cycles = total + longest;
    foreach (stream[chain]) begin
      stream[chain] = new[total];
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      for (int bit_index = 0; bit_index < total; bit_index++) begin
        if (bit_index < flush) begin
          stream[chain][bit_index] = 1'b0;
        end else if (bit_index < 2 * flush) begin
          stream[chain][bit_index] = 1'b1;
        end else begin
          state = xorshift(state);
          stream[chain][bit_index] = state[16];
        end
      end
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_mismatch[chain] = -1;
      first_one[chain] = -1;
      seen_zero[chain] = 1'b0;
    end

    // scan_in changes on the falling edge, scan_out is sampled on the next falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < total ? stream[chain][cycle] : 1'b0;
      #(HALF_PERIOD_NS) clock = 1'b1;
      #(HALF_PERIOD_NS) clock = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] === 1'b0)
          seen_zero[chain] = 1'b1;
        if (scan_out[chain] === 1'b1 && seen_zero[chain] && first_one[chain] < 0)
          first_one[chain] = cycle;

        // the bit that entered at cycle - length + 1 is at the chain's end now
        index = cycle - length[chain] + 1;
        if (index < 0 || index >= total)
          continue;
        if (scan_out[chain] !== stream[chain][index]) begin
          mismatches[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
            unknowns[chain]++;
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = cycle;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // the first one of the flush shows the length that the netlist really has
      string measured;
      measured = first_one[chain] < 0 ? "none" : $sformatf("%0d", first_one[chain] - flush + 1);
      if (mismatches[chain] == 0) begin
        $display("SCAN PASS chain %0d %s: length %0d, measured %s", chain, clock_name[chain], length[chain],
                 measured);
      end else begin
        $display("SCAN FAIL chain %0d %s: length %0d, measured %s, %0d mismatches (%0d unknown) from cycle %0d",
                 chain, clock_name[chain], length[chain], measured, mismatches[chain], unknowns[chain],
                 first_mismatch[chain]);
        failed++;
      end
    end

    if (failed == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
