module linker_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_done,
  input  logic [9:0]  frame_labels,
  input  logic [7:0]  frame_number,
  input  logic        frame_abort,
  input  logic [9:0]  frame_label_losses,
  input  logic [9:0]  frame_merge_losses,
  input  logic        table_busy,
  output logic        read_request,
  output logic [8:0]  read_label,
  input  logic        read_grant,
  input  logic [63:0] entry,
  output logic        lrec_valid,
  output logic        lrec_two,
  output logic [63:0] lrec_beat0,
  output logic [63:0] lrec_beat1,
  input  logic        lrec_ready,
  output logic        label_free
);

  // finished frames with their label count, number, abort flag and losses
  logic [3:0][38:0] queue;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_fill;
  logic [38:0]      head;
  logic [1:0]       queue_last;
  logic             queue_pop;

  assign head = queue[queue_head];
  assign queue_last = queue_tail - 2'd1;

  // a fifth finished frame gives its labels to the fourth and loses its frame record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
    end else begin
      if (frame_done && queue_fill != 3'd4) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_fill <= queue_fill + {2'd0, frame_done && queue_fill != 3'd4} - {2'd0, queue_pop};
    end
  end

  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (frame_done),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_fill != 3'd4) begin
      queue[queue_tail] <= {frame_labels, frame_number, frame_abort, frame_label_losses, frame_merge_losses};
    end else begin
      queue[queue_last][38:29] <= queue[queue_last][38:29] + frame_labels;
    end
  end

  // label records in allocation order, then the frame record
  logic       active;
  logic [9:0] remaining;
  logic       flight1;
  logic       flight2;
  logic       record_frame;
  logic       taken;
  logic [7:0] active_frame;

  assign taken = lrec_valid & lrec_ready;
  assign read_request = active & (remaining != 10'd0) & ~flight1 & ~flight2 & ~lrec_valid;
  assign queue_pop = taken & record_frame;
  assign label_free = taken & ~record_frame;
  assign active_frame = head[28:21];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      remaining <= '0;
      read_label <= '0;
      flight1 <= 1'b0;
      flight2 <= 1'b0;
      lrec_valid <= 1'b0;
      record_frame <= 1'b0;
    end else begin
      flight1 <= read_grant;
      flight2 <= flight1;
      if (!active) begin
        if (queue_fill != 3'd0 && !table_busy) begin
          active <= 1'b1;
          remaining <= head[38:29];
        end
      end else if (taken) begin
        lrec_valid <= 1'b0;
        if (record_frame) begin
          active <= 1'b0;
        end else begin
          remaining <= remaining - 10'd1;
          read_label <= read_label + 9'd1;
        end
      end else if (flight2) begin
        lrec_valid <= 1'b1;
        record_frame <= 1'b0;
      end else if (remaining == 10'd0 && !flight1 && !lrec_valid) begin
        lrec_valid <= 1'b1;
        record_frame <= 1'b1;
      end
    end
  end

  // record beats
  // the gate opens for every beat load and also in reset, where it lets the reset values in without a falling edge
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      ((active & (flight2 | ~lrec_valid)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      lrec_two <= 1'b0;
      lrec_beat0 <= '0;
      lrec_beat1 <= '0;
    end else if (active && !taken && flight2) begin
      if (entry[63]) begin
        lrec_two <= 1'b0;
        lrec_beat0 <= {4'd2, active_frame, read_label, entry[8:0], 34'd0};
        lrec_beat1 <= '0;
      end else begin
        lrec_two <= 1'b1;
        lrec_beat0 <= {4'd1, active_frame, read_label, entry[62], 18'(entry[61:22 + 2 * kuduro_line::X_BITS]), 24'd0};
        // x beyond 2,047 puts its bit 11 in bits that the 2,048-pixel format leaves 0
        lrec_beat1 <= {entry[22 + kuduro_line::X_BITS +: 11], entry[22 +: 11], entry[21:0],
                       (kuduro_line::X_BITS > 11) ? {entry[21 + 2 * kuduro_line::X_BITS], entry[21 + kuduro_line::X_BITS]} : 2'b00, 18'd0};
      end
    end else if (active && !taken && !flight1 && !lrec_valid && remaining == 10'd0) begin
      lrec_two <= 1'b0;
      lrec_beat0 <= {4'd4, active_frame, head[20], head[19:0], 31'd0};
      lrec_beat1 <= '0;
    end
  end

  read_on_request : assert property (@(posedge clk) disable iff (!rst_n) read_grant |-> read_request);

endmodule
