module linker_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_done,
  input  logic        frame_empty,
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
  logic [3:0][11:0] run;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_fill;
  logic [38:0]      head;
  logic [11:0]      head_run;
  logic [1:0]       queue_last;
  logic [7:0]       last_next;
  logic             queue_pop;
  logic             advance;
  logic             follow;
  logic             push;
  logic             lose;

  assign head = queue[queue_head];
  assign head_run = run[queue_head];
  assign queue_last = queue_tail - 2'd1;
  assign last_next = queue[queue_last][28:21] + run[queue_last][7:0] + 8'd1;

  // Each entry also counts a run of frames aborted in their first row that follow its frame in number order: they have
  // no labels and no losses, and their frame records follow the entry's own, one per cycle while the link takes them.
  // Such a frame joins the last entry's run unless that entry's frame record is leaving with an empty run.
  assign follow = frame_done & frame_empty & (queue_fill != 3'd0) & ~(queue_pop & (queue_fill == 3'd1))
                & (frame_number == last_next) & (run[queue_last] != '1);
  assign push = frame_done & ~follow & (queue_fill != 3'd4);
  // a fifth finished frame gives its labels to the fourth and loses its frame record
  assign lose = frame_done & ~follow & (queue_fill == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_fill <= queue_fill + {2'd0, push} - {2'd0, queue_pop};
    end
  end

  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (frame_done | advance),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (push) begin
      queue[queue_tail] <= {frame_labels, frame_number, frame_abort, frame_label_losses, frame_merge_losses};
      run[queue_tail] <= '0;
    end
    if (lose) begin
      queue[queue_last][38:29] <= queue[queue_last][38:29] + frame_labels;
    end
    // the head's next frame of its run takes the entry's place: no labels, aborted, no losses
    if (advance) begin
      queue[queue_head] <= {10'd0, head[28:21] + 8'd1, 1'b1, 20'd0};
    end
    if (advance | follow) begin
      if (advance & follow & (queue_last == queue_head)) begin
        run[queue_head] <= head_run;
      end else begin
        if (advance) begin
          run[queue_head] <= head_run - 12'd1;
        end
        if (follow) begin
          run[queue_last] <= run[queue_last] + 12'd1;
        end
      end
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
  assign queue_pop = taken & record_frame & (head_run == '0);
  assign advance = taken & record_frame & (head_run != '0);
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
        lrec_valid <= advance;
        if (record_frame) begin
          active <= advance;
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
    .enable      ((active & (flight2 | ~lrec_valid)) | advance | ~rst_n),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      lrec_two <= 1'b0;
      lrec_beat0 <= '0;
      lrec_beat1 <= '0;
    end else if (advance) begin
      lrec_two <= 1'b0;
      lrec_beat0 <= {4'd4, head[28:21] + 8'd1, 1'b1, 51'd0};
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
