module records (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lrec_valid,
  input  logic        lrec_two,
  input  logic [63:0] lrec_beat0,
  input  logic [63:0] lrec_beat1,
  output logic        lrec_ready,
  input  logic        trec_valid,
  input  logic [63:0] trec_beat,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  output logic        record_loss
);

  localparam int DEPTH = 16;
  localparam logic [4:0] FULL = 5'd16;
  localparam logic [4:0] LINKER_LIMIT = 5'd13;

  logic [DEPTH-1:0][63:0] beat_q;
  logic [3:0]             write_ptr_q;
  logic [3:0]             read_ptr_q;
  logic [4:0]             count_q;
  logic                   second_valid_q;
  logic [63:0]            second_q;
  logic                   tile_valid_q;
  logic [63:0]            tile_q;
  logic                   lrec_ready_q;
  logic                   rec_valid_q;
  logic [63:0]            rec_data_q;
  logic [7:0]             losses_q;
  logic                   record_loss_q;
  logic                   linker_push;
  logic                   tile_direct;
  logic                   tile_wait;
  logic                   tile_write;
  logic                   tile_drop;
  logic                   frame_record;
  logic [63:0]            linker_first;
  logic                   write;
  logic [63:0]            write_data;
  logic                   pop;
  logic [4:0]             count_written;
  logic                   second_next;
  logic                   tile_next;
  logic                   fifo_clk;
  logic                   second_clk;
  logic                   tile_clk;
  logic                   output_clk;

  // write port, one beat per cycle
  // a segment record's second beat waits one cycle in second_q, and a tile record that meets a linker beat waits in tile_q
  assign linker_push = lrec_valid & lrec_ready_q;
  assign tile_direct = trec_valid & ~second_valid_q & ~tile_valid_q & ~linker_push;
  assign tile_wait = trec_valid & ~tile_direct;
  assign tile_write = tile_direct | (tile_valid_q & ~second_valid_q);
  assign tile_drop = tile_write & count_q[4];
  assign write = second_valid_q | linker_push | (tile_write & ~count_q[4]);

  // record-loss field of the frame record
  assign frame_record = lrec_beat0[63:60] == 4'd4;
  assign linker_first = frame_record ? {lrec_beat0[63:31], losses_q, lrec_beat0[22:0]} : lrec_beat0;

  always_comb begin
    if (second_valid_q) begin
      write_data = second_q;
    end else if (tile_valid_q) begin
      write_data = tile_q;
    end else if (linker_push) begin
      write_data = linker_first;
    end else begin
      write_data = trec_beat;
    end
  end

  // waiting beats
  assign second_next = linker_push & lrec_two;
  assign tile_next = tile_wait | (tile_valid_q & second_valid_q);

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_next),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_wait),
    .test_enable (scan_en),
    .gclk        (tile_clk)
  );

  always_ff @(posedge second_clk) begin
    second_q <= lrec_beat1;
  end

  always_ff @(posedge tile_clk) begin
    tile_q <= trec_beat;
  end

  // fifo storage
  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gclk        (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    beat_q[write_ptr_q] <= write_data;
  end

  // pointers, fill level and admission
  // the linker is taken only with three beats free (its two and a tile record), so a tile record never finds the fifo full while rec_ready is high
  // lrec_ready leaves out this cycle's pop, which keeps rec_ready's late input off that path
  assign pop = (count_q != 5'd0) & (~rec_valid_q | rec_ready);
  assign count_written = count_q + {4'd0, write};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      second_valid_q <= 1'b0;
      tile_valid_q <= 1'b0;
      lrec_ready_q <= 1'b0;
      losses_q <= '0;
      record_loss_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + {3'd0, write};
      read_ptr_q <= read_ptr_q + {3'd0, pop};
      count_q <= count_written - {4'd0, pop};
      second_valid_q <= second_next;
      tile_valid_q <= tile_next;
      lrec_ready_q <= ~second_next & ~tile_next & (count_written <= LINKER_LIMIT);
      if (linker_push & frame_record) begin
        losses_q <= '0;
      end else if (tile_drop & ~&losses_q) begin
        losses_q <= losses_q + 8'd1;
      end
      record_loss_q <= tile_drop;
    end
  end

  // output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid_q <= 1'b0;
    end else if (~rec_valid_q | rec_ready) begin
      rec_valid_q <= count_q != 5'd0;
    end
  end

  // the gate opens whenever the fifo holds a beat, which covers pop and keeps rec_ready off the gate's enable
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (count_q != 5'd0),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (pop) begin
      rec_data_q <= beat_q[read_ptr_q];
    end
  end

  assign lrec_ready = lrec_ready_q;
  assign rec_valid = rec_valid_q;
  assign rec_data = rec_data_q;
  assign record_loss = record_loss_q;

  // fifo and link checks
  fill_bound : assert property (@(posedge clk) disable iff (!rst_n) count_q <= FULL);
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) write |-> count_q < FULL);
  no_underflow : assert property (@(posedge clk) disable iff (!rst_n) pop |-> count_q != 5'd0);
  linker_leaves_room : assert property (@(posedge clk) disable iff (!rst_n) linker_push |-> count_q <= LINKER_LIMIT);
  tile_wait_free : assert property (@(posedge clk) disable iff (!rst_n) trec_valid |-> !tile_valid_q);
  hold_while_stalled : assert property (@(posedge clk) disable iff (!rst_n) rec_valid && !rec_ready |=> rec_valid && $stable(rec_data));

endmodule
