module linker_segment (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pixel_linked,
  input  logic             pixel_fresh,
  input  logic [8:0]       pixel_label,
  input  logic [kuduro_line::X_BITS-1:0] pixel_x,
  input  logic [10:0]      pixel_y,
  input  logic             pixel_strong,
  input  logic             row_done,
  input  logic [31:0]      row_merges,
  input  logic [31:0][8:0] merge_loser,
  input  logic [31:0][8:0] merge_winner,
  input  logic             readout_request,
  input  logic [8:0]       readout_label,
  output logic             readout_grant,
  output logic             read,
  output logic [8:0]       read_label,
  input  logic [62:0]      entry,
  output logic             write,
  output logic [8:0]       write_address,
  output logic [63:0]      write_entry,
  output logic             busy
);

  // entry fields below the merged flag: strong, length, xmin, xmax, ymin, ymax
  localparam int X_BITS = kuduro_line::X_BITS;
  localparam int LENGTH_BITS = 40 - 2 * X_BITS;
  localparam int RUN_BITS = X_BITS + 1;
  localparam logic [62:0] EMPTY = {1'b0, LENGTH_BITS'(0), {X_BITS{1'b1}}, X_BITS'(0), 11'h7ff, 11'd0};

  logic        write_valid;
  logic [8:0]  write_label;
  logic [63:0] write_data;

  // run start at the loop output
  logic        run_open;
  logic [8:0]  run_label;
  logic        run_start;
  logic        run_read;

  assign run_start = pixel_linked & (pixel_fresh | ~run_open | (pixel_label != run_label));

  // a read that would meet the pending write of its own label is left out, and the write is forwarded
  assign run_read = run_start & ~pixel_fresh & ~(write_valid & (write_label == pixel_label));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open <= 1'b0;
    end else if (row_done) begin
      run_open <= 1'b0;
    end else if (pixel_linked) begin
      run_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_linked) begin
      run_label <= pixel_label;
    end
  end

  // second run stage, while the stored entry is read
  logic        a2_linked;
  logic        a2_start;
  logic        a2_fresh;
  logic [8:0]  a2_label;
  logic [X_BITS-1:0] a2_x;
  logic [10:0] a2_y;
  logic        a2_strong;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a2_linked <= 1'b0;
    end else begin
      a2_linked <= pixel_linked;
    end
  end

  always_ff @(posedge clk) begin
    a2_start <= run_start;
    a2_fresh <= pixel_fresh;
    a2_label <= pixel_label;
    a2_x <= pixel_x;
    a2_y <= pixel_y;
    a2_strong <= pixel_strong;
  end

  // run accumulator
  logic        acc_valid;
  logic        acc_fold;
  logic [8:0]  acc_label;
  logic        acc_strong;
  logic [RUN_BITS-1:0] acc_length;
  logic [X_BITS-1:0] acc_first;
  logic [X_BITS-1:0] acc_last;
  logic [10:0] acc_y;
  logic [62:0] acc_stored;
  logic        history1_valid;
  logic [8:0]  history1_label;
  logic [62:0] history1_data;
  logic        history2_valid;
  logic [8:0]  history2_label;
  logic [62:0] history2_data;
  logic [62:0] stored_now;
  logic [62:0] stored;
  logic [62:0] run_delta;
  logic [62:0] run_total;
  logic        run_emit;
  logic        a2_opens;

  // the last two writes are newer than the read
  assign stored_now = (history1_valid && history1_label == acc_label) ? history1_data :
                      (history2_valid && history2_label == acc_label) ? history2_data :
                      entry;
  assign stored = acc_fold ? stored_now : acc_stored;
  assign run_delta = {acc_strong, LENGTH_BITS'(acc_length), acc_first, acc_last, acc_y, acc_y};

  linker_join u_run_join (
    .first  (stored),
    .second (run_delta),
    .joined (run_total)
  );

  assign a2_opens = a2_linked & a2_start;
  assign run_emit = acc_valid & (a2_opens | row_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_fold <= 1'b0;
    end else if (a2_opens) begin
      acc_valid <= 1'b1;
      acc_fold <= ~a2_fresh;
    end else begin
      acc_fold <= 1'b0;
      if (row_done) begin
        acc_valid <= 1'b0;
      end
    end
  end

  // a run opens or grows only on a linked pixel, and a fold follows an opening
  logic acc_clk;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (a2_linked | acc_fold),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (a2_opens) begin
      acc_label <= a2_label;
      acc_strong <= a2_strong;
      acc_length <= RUN_BITS'(1);
      acc_first <= a2_x;
      acc_last <= a2_x;
      acc_y <= a2_y;
      acc_stored <= EMPTY;
    end else begin
      acc_stored <= stored;
      if (a2_linked) begin
        acc_strong <= acc_strong | a2_strong;
        acc_length <= acc_length + RUN_BITS'(1);
        acc_last <= a2_x;
      end
    end
  end

  // run write-back and its history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else begin
      write_valid <= run_emit;
      history1_valid <= write_valid;
      history2_valid <= history1_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_label <= acc_label;
    write_data <= {1'b0, run_total};
    history1_label <= write_label;
    history1_data <= write_data[62:0];
    history2_label <= history1_label;
    history2_data <= history1_data;
  end

  // merges into one winner are applied in a row, so that a winner is read and written once
  logic        apply_active;
  logic [31:0] apply_todo;
  logic [31:0] apply_same;
  logic [31:0] apply_first;
  logic        apply_own;
  logic        apply_open;
  logic [8:0]  apply_winner;
  logic [31:0] same_first;
  logic [31:0] todo_first;
  logic [31:0] same_next;
  logic [8:0]  loser_pick;
  logic [8:0]  own_pick;
  logic [8:0]  winner_pick;

  // lowest set bit by a prefix OR, since a borrow chain is too slow for one cycle
  function automatic logic [31:0] lowest(input logic [31:0] vector);
    logic [31:0] below;
    below = vector;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~(below << 1);
  endfunction

  assign same_first = lowest(apply_same);
  assign todo_first = lowest(apply_todo);

  always_comb begin
    loser_pick = '0;
    own_pick = '0;
    winner_pick = '0;
    for (int index = 0; index < 32; index++) begin
      loser_pick = loser_pick | ({9{same_first[index]}} & merge_loser[index]);
      own_pick = own_pick | ({9{apply_first[index]}} & merge_loser[index]);
      winner_pick = winner_pick | ({9{todo_first[index]}} & merge_winner[index]);
      same_next[index] = apply_todo[index] & (merge_winner[index] == apply_winner);
    end
  end

  logic       issue_winner;
  logic       issue_loser;
  logic       issue_flush;
  logic [8:0] issue_label;
  logic [8:0] issue_target;

  // the winner's own merge follows its read, and meanwhile the other merges into it are found
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_own <= 1'b0;
      issue_winner <= 1'b0;
      issue_loser <= 1'b0;
      issue_flush <= 1'b0;
    end else begin
      issue_winner <= 1'b0;
      issue_loser <= 1'b0;
      issue_flush <= 1'b0;
      apply_own <= 1'b0;
      if (apply_active && !row_done) begin
        if (apply_own || |apply_same) begin
          issue_loser <= 1'b1;
        end else if (|apply_todo) begin
          issue_winner <= 1'b1;
          apply_own <= 1'b1;
        end else if (apply_open) begin
          issue_flush <= 1'b1;
        end
      end
    end
  end

  // merge list, clocked at the row end and while merges are applied
  logic apply_clk;

  clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (row_done | apply_active | ~rst_n),
    .test_enable (scan_en),
    .gclk        (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_active <= 1'b0;
      apply_todo <= '0;
      apply_same <= '0;
      apply_open <= 1'b0;
    end else if (row_done) begin
      apply_active <= 1'b1;
      apply_todo <= row_merges;
      apply_same <= '0;
      apply_open <= 1'b0;
    end else if (apply_own) begin
      apply_same <= same_next;
    end else if (|apply_same) begin
      apply_same <= apply_same & ~same_first;
      apply_todo <= apply_todo & ~same_first;
    end else if (|apply_todo) begin
      apply_todo <= apply_todo & ~todo_first;
      apply_open <= 1'b1;
    end else if (apply_open) begin
      apply_open <= 1'b0;
    end else begin
      apply_active <= 1'b0;
    end
  end

  // every pick is zero while the merge list and these registers are all zero, so the gate stays shut
  // then. It opens on any set bit, which keeps the registers exact from every state, reset or not.
  logic pick_clk;

  clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (|{apply_todo, apply_same, apply_first, apply_winner, issue_label, issue_target}),
    .test_enable (scan_en),
    .gclk        (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (apply_own) begin
      issue_label <= own_pick;
    end else if (|apply_same) begin
      issue_label <= loser_pick;
    end else begin
      issue_label <= winner_pick;
      apply_winner <= winner_pick;
      apply_first <= todo_first;
    end
    issue_target <= apply_winner;
  end

  // port A serves linking first, then merges, then readout
  logic        apply_read;

  assign apply_read = issue_winner | issue_loser;
  assign readout_grant = readout_request & ~run_read & ~apply_read;
  assign read = run_read | apply_read | readout_grant;
  assign read_label = run_read ? pixel_label : apply_read ? issue_label : readout_label;

  // merge data path, two edges behind the read
  logic       tag1_winner;
  logic       tag1_loser;
  logic       tag1_flush;
  logic [8:0] tag1_label;
  logic [8:0] tag1_target;
  logic       tag2_winner;
  logic       tag2_loser;
  logic       tag2_flush;
  logic [8:0] tag2_label;
  logic [8:0] tag2_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_winner <= 1'b0;
      tag1_loser <= 1'b0;
      tag1_flush <= 1'b0;
      tag2_winner <= 1'b0;
      tag2_loser <= 1'b0;
      tag2_flush <= 1'b0;
    end else begin
      tag1_winner <= issue_winner;
      tag1_loser <= issue_loser;
      tag1_flush <= issue_flush;
      tag2_winner <= tag1_winner;
      tag2_loser <= tag1_loser;
      tag2_flush <= tag1_flush;
    end
  end

  always_ff @(posedge clk) begin
    tag1_label <= issue_label;
    tag1_target <= issue_target;
    tag2_label <= tag1_label;
    tag2_target <= tag1_target;
  end

  logic        merged_valid;
  logic [8:0]  merged_label;
  logic [62:0] merged_entry;
  logic [62:0] merged_join;
  logic        apply_write;
  logic [8:0]  apply_write_label;
  logic [63:0] apply_write_data;

  linker_join u_merge_join (
    .first  (merged_entry),
    .second (entry),
    .joined (merged_join)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      apply_write <= 1'b0;
    end else if (tag2_winner) begin
      merged_valid <= 1'b1;
      apply_write <= merged_valid;
    end else if (tag2_loser) begin
      apply_write <= 1'b1;
    end else if (tag2_flush) begin
      merged_valid <= 1'b0;
      apply_write <= merged_valid;
    end else begin
      apply_write <= 1'b0;
    end
  end

  logic merged_clk;

  clock_gate u_merged_gate (
    .clk         (clk),
    .enable      (tag2_winner | tag2_loser),
    .test_enable (scan_en),
    .gclk        (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    if (tag2_winner) begin
      merged_label <= tag2_label;
      merged_entry <= entry;
    end else begin
      merged_entry <= merged_join;
    end
  end

  always_ff @(posedge clk) begin
    if (tag2_loser) begin
      apply_write_label <= tag2_label;
      apply_write_data <= {1'b1, 54'd0, tag2_target};
    end else begin
      apply_write_label <= merged_label;
      apply_write_data <= {1'b0, merged_entry};
    end
  end

  // port B
  assign write = write_valid | apply_write;
  assign write_address = write_valid ? write_label : apply_write_label;
  assign write_entry = write_valid ? write_data : apply_write_data;

  assign busy = apply_active | apply_read | issue_flush | tag1_winner | tag1_loser | tag1_flush |
                tag2_winner | tag2_loser | tag2_flush | merged_valid | apply_write;

  // merges finish in the blanking, before the next row links a pixel
  write_ports_apart : assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && apply_write));
  merges_before_row : assert property (@(posedge clk) disable iff (!rst_n) !(pixel_linked && busy));
  one_apply_per_row : assert property (@(posedge clk) disable iff (!rst_n) !(row_done && busy));

endmodule
