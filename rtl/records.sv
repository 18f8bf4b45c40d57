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
  logic                   lrec_ready_q;
  logic                   rec_valid_q;
  logic [63:0]            rec_data_q;
  logic [7:0]             losses_q;
  logic                   record_loss_q;
  logic                   tile_push;
  logic                   tile_drop;
  logic                   linker_push;
  logic                   frame_record;
  logic [63:0]            linker_first;
  logic [3:0]             linker_slot;
  logic [3:0]             second_slot;
  logic [1:0]             push_count;
  logic                   pop;
  logic [4:0]             count_next;
  logic                   fifo_clk;

  // admission
  // the linker is held off while fewer than three beats are free, so a tile record always finds room while rec_ready is high
  // lrec_ready leaves out this cycle's pop, which keeps rec_ready's late input off that path
  assign tile_push = trec_valid & ~count_q[4];
  assign tile_drop = trec_valid & count_q[4];
  assign linker_push = lrec_valid & lrec_ready_q;
  assign push_count = {1'b0, tile_push} + (linker_push ? (lrec_two ? 2'd2 : 2'd1) : 2'd0);
  assign pop = (count_q != 5'd0) & (~rec_valid_q | rec_ready);
  assign count_next = count_q + {3'd0, push_count} - {4'd0, pop};

  // record-loss field of the frame record
  assign frame_record = lrec_beat0[63:60] == 4'd4;
  assign linker_first = frame_record ? {lrec_beat0[63:31], losses_q, lrec_beat0[22:0]} : lrec_beat0;

  // fifo storage
  assign linker_slot = write_ptr_q + {3'd0, tile_push};
  assign second_slot = linker_slot + 4'd1;

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (tile_push | linker_push),
    .test_enable (scan_en),
    .gclk        (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (tile_push && write_ptr_q == index[3:0]) begin
        beat_q[index] <= trec_beat;
      end else if (linker_push && linker_slot == index[3:0]) begin
        beat_q[index] <= linker_first;
      end else if (linker_push && lrec_two && second_slot == index[3:0]) begin
        beat_q[index] <= lrec_beat1;
      end
    end
  end

  // pointers, fill level and loss count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      lrec_ready_q <= 1'b0;
      losses_q <= '0;
      record_loss_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + {2'd0, push_count};
      read_ptr_q <= read_ptr_q + {3'd0, pop};
      count_q <= count_next;
      lrec_ready_q <= count_q + {3'd0, push_count} <= LINKER_LIMIT;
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

  always_ff @(posedge clk) begin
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
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) count_q + {3'd0, push_count} <= FULL);
  no_underflow : assert property (@(posedge clk) disable iff (!rst_n) pop |-> count_q != 5'd0);
  linker_leaves_room : assert property (@(posedge clk) disable iff (!rst_n) linker_push |-> count_q <= LINKER_LIMIT);
  hold_while_stalled : assert property (@(posedge clk) disable iff (!rst_n) rec_valid && !rec_ready |=> rec_valid && $stable(rec_data));

endmodule
