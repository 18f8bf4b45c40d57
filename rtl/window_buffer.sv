module window_buffer #(
  parameter bit PACKED = 1'b0,
  parameter int WORD_BITS = kuduro_line::X_BITS - 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        active,
  input  logic [1:0]  phase_next,
  input  logic        read_issue,
  input  logic [WORD_BITS-1:0] read_word,
  input  logic        write_issue,
  input  logic [WORD_BITS-1:0] write_word,
  input  logic [15:0] stream,
  input  logic [63:0] cascade,
  output logic [63:0] rdata,
  output logic [15:0] tap
);

  logic        read_q;
  logic        write_q;
  logic        write_next;
  logic        read_start;
  logic [WORD_BITS-1:0] addr_q;
  logic [1:0]  read_delay;
  logic [63:0] wdata;
  logic [1:0]  phase;

  // read-before-write schedule. A frame start straight after an abort moves the slot phase,
  // so a read that would follow a read or meet a write is dropped.
  assign read_start = read_issue & active & ~read_q & ~write_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q     <= 1'b0;
      write_q    <= 1'b0;
      read_delay <= '0;
    end else begin
      read_q     <= read_start;
      write_q    <= write_next;
      read_delay <= active ? {read_delay[0], read_q} : 2'b00;
    end
  end

  generate
    if (PACKED) begin : g_packed
      logic [47:0] pack;

      // a packed buffer writes each word in the slot after its last pixel
      assign write_next = write_issue & active;

      always_ff @(posedge clk) begin
        if (read_start) begin
          addr_q <= read_word;
        end else if (write_issue & active) begin
          addr_q <= write_word;
        end
      end

      always_ff @(posedge clk) begin
        pack <= {stream, pack[47:16]};
      end

      assign wdata = {stream, pack};
    end else begin : g_cascade
      // the word read here three cycles ago goes to the same address of the next buffer
      assign write_next = read_delay[1];

      always_ff @(posedge clk) begin
        if (read_start) begin
          addr_q <= read_word;
        end
      end

      assign wdata = cascade;
    end
  endgenerate

  sram_line #(
    .READ_CYCLES (2)
  ) u_sram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .read      (read_q),
    .write     (write_q),
    .addr      (addr_q),
    .wdata     (wdata),
    .rdata     (rdata)
  );

  // tap select, equal to the lead column's phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // serialise the held word, one pixel a cycle
  always_ff @(posedge clk) begin
    tap <= rdata[16 * phase +: 16];
  end

  access_phase : assert property (@(posedge clk) disable iff (!rst_n) !(read_q && write_q));

endmodule
