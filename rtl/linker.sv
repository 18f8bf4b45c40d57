module linker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        cs_valid,
  input  logic        cs_sof,
  input  logic        cs_eol,
  input  logic        cs_eof,
  input  logic        cs_abort,
  input  logic [kuduro_line::X_BITS-1:0] cs_x,
  input  logic [10:0] cs_y,
  input  logic [7:0]  cs_frame,
  input  logic        cs_cand,
  input  logic        cs_strong,
  input  logic [2:0]  cs_bin,
  output logic        mask_valid,
  output logic        mask_bit,
  output logic [8:0]  mask_label,
  output logic        mask_sof,
  output logic        mask_eol,
  output logic        mask_eof,
  output logic        lrec_valid,
  output logic        lrec_two,
  output logic [63:0] lrec_beat0,
  output logic [63:0] lrec_beat1,
  input  logic        lrec_ready,
  output logic        label_loss,
  output logic        merge_loss
);

  // candidate stream, stage 1
  logic        s1_valid;
  logic        s1_sof;
  logic        s1_eol;
  logic        s1_eof;
  logic        s1_abort;
  logic        s1_cand;
  logic        s1_strong;
  logic [2:0]  s1_bin;
  logic [kuduro_line::X_BITS-1:0] s1_x;
  logic [10:0] s1_y;
  logic [7:0]  s1_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sof <= 1'b0;
      s1_eol <= 1'b0;
      s1_eof <= 1'b0;
      s1_cand <= 1'b0;
    end else begin
      s1_valid <= cs_valid;
      s1_sof <= cs_valid & cs_sof;
      s1_eol <= cs_valid & cs_eol;
      s1_eof <= cs_eof;
      s1_cand <= cs_valid & cs_cand;
    end
  end

  always_ff @(posedge clk) begin
    s1_abort <= cs_abort;
    s1_strong <= cs_strong;
    s1_bin <= cs_bin;
    s1_x <= cs_x;
    s1_y <= cs_y;
    s1_frame <= cs_frame;
  end

  // entry x + 1 of the row above arrives with pixel x
  logic        link_read;
  logic [kuduro_line::X_BITS-3:0] link_read_addr;
  logic        link_write;
  logic [kuduro_line::X_BITS-3:0] link_write_addr;
  logic [63:0] link_wdata;
  logic [63:0] link_rdata;
  logic [1:0]  next_slot;
  logic [13:0] above_next;
  logic [13:0] above_right;
  logic [13:0] above_mid;
  logic [13:0] above_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_read <= 1'b0;
    end else begin
      link_read <= cs_valid & (cs_x[1:0] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    link_read_addr <= cs_x[kuduro_line::X_BITS-1:2] + (kuduro_line::X_BITS-2)'(1);
  end

  assign next_slot = cs_x[1:0] + 2'd1;

  always_comb begin
    case (next_slot)
      2'd0: above_next = link_rdata[13:0];
      2'd1: above_next = link_rdata[27:14];
      2'd2: above_next = link_rdata[41:28];
      default: above_next = link_rdata[55:42];
    endcase
  end

  always_ff @(posedge clk) begin
    above_right <= above_next;
    above_mid <= above_right;
    above_left <= above_mid;
  end

  sram_line #(
    .READ_CYCLES (1)
  ) u_link (
    .clk       (clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .read      (link_read),
    .write     (link_write),
    .addr      (link_write ? link_write_addr : link_read_addr),
    .wdata     (link_wdata),
    .rdata     (link_rdata)
  );

  // qualification and choice of the upper neighbour, stage 2
  logic        s2_valid;
  logic        s2_sof;
  logic        s2_eof;
  logic        s2_eol;
  logic        s2_cand;
  logic        s2_strong;
  logic [2:0]  s2_bin;
  logic [kuduro_line::X_BITS-1:0] s2_x;
  logic [10:0] s2_y;
  logic        s2_left_ok;
  logic        s2_up_ok;
  logic [8:0]  s2_up_label;
  logic        left_close;
  logic        up_close;
  logic        up_left_close;
  logic        up_right_close;
  logic        up_ok;
  logic        up_left_ok;
  logic        up_right_ok;

  linker_qualify u_qualify_left (
    .bin_a    (s1_bin),
    .strong_a (s1_strong),
    .bin_b    (s2_bin),
    .strong_b (s2_strong),
    .link     (left_close)
  );

  linker_qualify u_qualify_up (
    .bin_a    (s1_bin),
    .strong_a (s1_strong),
    .bin_b    (above_mid[11:9]),
    .strong_b (above_mid[13]),
    .link     (up_close)
  );

  linker_qualify u_qualify_up_left (
    .bin_a    (s1_bin),
    .strong_a (s1_strong),
    .bin_b    (above_left[11:9]),
    .strong_b (above_left[13]),
    .link     (up_left_close)
  );

  linker_qualify u_qualify_up_right (
    .bin_a    (s1_bin),
    .strong_a (s1_strong),
    .bin_b    (above_right[11:9]),
    .strong_b (above_right[13]),
    .link     (up_right_close)
  );

  assign up_ok = up_close & above_mid[12];
  assign up_left_ok = up_left_close & above_left[12];
  assign up_right_ok = up_right_close & above_right[12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_sof <= 1'b0;
      s2_eol <= 1'b0;
      s2_eof <= 1'b0;
      s2_cand <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_sof <= s1_sof;
      s2_eol <= s1_eol;
      s2_eof <= s1_eof;
      s2_cand <= s1_cand;
    end
  end

  always_ff @(posedge clk) begin
    s2_strong <= s1_strong;
    s2_bin <= s1_bin;
    s2_x <= s1_x;
    s2_y <= s1_y;
    s2_left_ok <= left_close & s2_cand;
    s2_up_ok <= up_ok | up_left_ok | up_right_ok;
    s2_up_label <= up_ok ? above_mid[8:0] : up_left_ok ? above_left[8:0] : above_right[8:0];
  end

  // translation through the last row's merges, stage 3
  logic [31:0]      pend_valid;
  logic [31:0][8:0] pend_loser;
  logic [31:0][8:0] pend_winner;
  logic [5:0]       pend_count;
  logic [31:0]      last_valid;
  logic [31:0][8:0] last_loser;
  logic [31:0][8:0] last_winner;
  logic [8:0]       up_after_last;
  logic             s3_valid;
  logic             s3_sof;
  logic             s3_eol;
  logic             s3_eof;
  logic             s3_cand;
  logic             s3_strong;
  logic [2:0]       s3_bin;
  logic [kuduro_line::X_BITS-1:0]  s3_x;
  logic [10:0]      s3_y;
  logic             s3_left_ok;
  logic             s3_up_ok;
  logic [8:0]       s3_up_label;

  linker_translate u_last_row (
    .valid   (last_valid),
    .loser   (last_loser),
    .winner  (last_winner),
    .label   (s2_up_label),
    .current (up_after_last)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_sof <= 1'b0;
      s3_eol <= 1'b0;
      s3_eof <= 1'b0;
      s3_cand <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_sof <= s2_sof;
      s3_eol <= s2_eol;
      s3_eof <= s2_eof;
      s3_cand <= s2_cand;
    end
  end

  always_ff @(posedge clk) begin
    s3_strong <= s2_strong;
    s3_bin <= s2_bin;
    s3_x <= s2_x;
    s3_y <= s2_y;
    s3_left_ok <= s2_left_ok;
    s3_up_ok <= s2_up_ok;
    s3_up_label <= up_after_last;
  end

  // translation through this row's merges, stage 4
  logic [8:0]  up_after_pend;
  logic        s4_valid;
  logic        s4_sof;
  logic        s4_eol;
  logic        s4_eof;
  logic        s4_cand;
  logic        s4_strong;
  logic [2:0]  s4_bin;
  logic [kuduro_line::X_BITS-1:0] s4_x;
  logic [10:0] s4_y;
  logic        s4_left_ok;
  logic        s4_up_ok;
  logic [8:0]  s4_up_label;
  logic        s4_up_repeat;
  logic [31:0] s4_redirect;
  logic [31:0] redirect;

  linker_translate u_this_row (
    .valid   (pend_valid),
    .loser   (pend_loser),
    .winner  (pend_winner),
    .label   (s3_up_label),
    .current (up_after_pend)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_sof <= 1'b0;
      s4_eol <= 1'b0;
      s4_eof <= 1'b0;
      s4_cand <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_sof <= s3_sof;
      s4_eol <= s3_eol;
      s4_eof <= s3_eof;
      s4_cand <= s3_cand;
    end
  end

  // entries whose winner the next merge would redirect
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      redirect[index] = pend_valid[index] & (pend_winner[index] == up_after_pend);
    end
  end

  // redirects are zero while no merge is pending, so the gate opens only while one is pending or a
  // redirect is still held, which keeps s4_redirect exact from every state.
  logic redirect_clk;

  clock_gate u_redirect_gate (
    .clk         (clk),
    .enable      (|{pend_valid, s4_redirect}),
    .test_enable (scan_en),
    .gclk        (redirect_clk)
  );

  always_ff @(posedge redirect_clk) begin
    s4_redirect <= redirect;
  end

  // a merge by the pixel now in the loop can only have lost the upper label of that pixel
  always_ff @(posedge clk) begin
    s4_strong <= s3_strong;
    s4_bin <= s3_bin;
    s4_x <= s3_x;
    s4_y <= s3_y;
    s4_left_ok <= s3_left_ok;
    s4_up_ok <= s3_up_ok;
    s4_up_label <= up_after_pend;
    s4_up_repeat <= (up_after_pend == s4_up_label);
  end

  // label loop, stage 5
  logic        s5_valid;
  logic        s5_sof;
  logic        s5_eol;
  logic        s5_eof;
  logic        s5_linked;
  logic        s5_fresh;
  logic        s5_merged;
  logic        s5_strong;
  logic [2:0]  s5_bin;
  logic [kuduro_line::X_BITS-1:0] s5_x;
  logic [10:0] s5_y;
  logic [8:0]  s5_label;
  logic [8:0]  next_label;
  logic        labels_full;
  logic        take_left;
  logic        take_up;
  logic        bypass;
  logic [8:0]  up_current;
  logic        need_label;
  logic        allocate;
  logic        refuse;
  logic        merge_wanted;
  logic        merge_record;
  logic        merge_lost;
  logic        pend_full;

  assign pend_full = pend_count[5];
  assign take_left = s4_cand & s4_left_ok & s5_linked;
  assign take_up = s4_cand & s4_up_ok;
  assign bypass = s4_up_repeat & s5_merged;
  assign up_current = bypass ? s5_label : s4_up_label;
  assign need_label = s4_cand & ~take_left & ~take_up;
  assign allocate = need_label & ~labels_full;
  assign refuse = need_label & labels_full;
  assign merge_wanted = take_left & take_up & ~bypass & (s4_up_label != s5_label);
  assign merge_record = merge_wanted & ~pend_full;
  assign merge_lost = merge_wanted & pend_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_sof <= 1'b0;
      s5_eol <= 1'b0;
      s5_eof <= 1'b0;
      s5_linked <= 1'b0;
      s5_merged <= 1'b0;
      s5_fresh <= 1'b0;
      label_loss <= 1'b0;
      merge_loss <= 1'b0;
      next_label <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_sof <= s4_sof;
      s5_eol <= s4_eol;
      s5_eof <= s4_eof;
      s5_linked <= take_left | take_up | allocate;
      s5_merged <= merge_record;
      s5_fresh <= allocate;
      label_loss <= refuse;
      merge_loss <= merge_lost;
      next_label <= next_label + {8'd0, allocate};
    end
  end

  always_ff @(posedge clk) begin
    s5_strong <= s4_strong;
    s5_bin <= s4_bin;
    s5_x <= s4_x;
    s5_y <= s4_y;
    s5_label <= take_left ? s5_label : take_up ? up_current : next_label;
  end

  // row end, when the loop holds column W - 4 past the last candidate
  logic row_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done <= 1'b0;
    end else begin
      row_done <= s1_eol;
    end
  end

  // pending merges, redirected so that every winner is current
  // the gate opens on every pixel that links both ways, which covers merge_record without its label compare
  logic merge_clk;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (row_done | (take_left & take_up) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= '0;
      pend_count <= '0;
      last_valid <= '0;
    end else if (row_done) begin
      last_valid <= pend_valid;
      pend_valid <= '0;
      pend_count <= '0;
    end else if (merge_record) begin
      pend_valid[pend_count[4:0]] <= 1'b1;
      pend_count <= pend_count + 6'd1;
    end
  end

  // table entries load through clock gates, which saves a hold multiplexer on each of their bits
  logic        last_clk;
  logic [31:0] loser_load;
  logic [31:0] winner_load;
  logic [31:0] loser_clk;
  logic [31:0] winner_clk;

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (row_done),
    .test_enable (scan_en),
    .gclk        (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_loser <= pend_loser;
    last_winner <= pend_winner;
  end

  // the redirect match was taken a cycle early, which is safe because an entry that the
  // previous merge changed already holds the winner of this one
  for (genvar index = 0; index < 32; index++) begin : pending_entry
    assign loser_load[index] = merge_record & (pend_count[4:0] == 5'(index));
    assign winner_load[index] = merge_record & ((pend_count[4:0] == 5'(index)) | s4_redirect[index]);

    clock_gate u_loser_gate (
      .clk         (clk),
      .enable      (loser_load[index]),
      .test_enable (scan_en),
      .gclk        (loser_clk[index])
    );

    clock_gate u_winner_gate (
      .clk         (clk),
      .enable      (winner_load[index]),
      .test_enable (scan_en),
      .gclk        (winner_clk[index])
    );

    logic [8:0] loser;
    logic [8:0] winner;

    always_ff @(posedge loser_clk[index]) begin
      loser <= s4_up_label;
    end

    always_ff @(posedge winner_clk[index]) begin
      winner <= s5_label;
    end

    assign pend_loser[index] = loser;
    assign pend_winner[index] = winner;
  end

  // labels not yet read out
  logic [9:0] labels_used;
  logic [9:0] labels_used_next;
  logic       label_free;

  assign labels_used_next = labels_used + {9'd0, allocate} - {9'd0, label_free};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      labels_used <= '0;
      labels_full <= 1'b0;
    end else begin
      labels_used <= labels_used_next;
      labels_full <= (labels_used_next == 10'd512);
    end
  end

  // frame counters
  logic [9:0] frame_labels;
  logic [9:0] frame_label_losses;
  logic [9:0] frame_merge_losses;
  logic [7:0] frame_number;
  logic       frame_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_labels <= '0;
      frame_label_losses <= '0;
      frame_merge_losses <= '0;
    end else if (s4_sof | (s4_eof & ~s4_valid)) begin
      frame_labels <= '0;
      frame_label_losses <= '0;
      frame_merge_losses <= '0;
    end else begin
      frame_labels <= frame_labels + {9'd0, allocate};
      if (refuse && frame_label_losses != 10'h3ff) begin
        frame_label_losses <= frame_label_losses + 10'd1;
      end
      if (merge_lost && frame_merge_losses != 10'h3ff) begin
        frame_merge_losses <= frame_merge_losses + 10'd1;
      end
    end
  end

  // a frame's number and abort flag travel with its end, since the ends of frames aborted in their first row can
  // come in successive cycles
  logic [8:0] s2_end;
  logic [8:0] s3_end;
  logic [8:0] s4_end;

  always_ff @(posedge clk) begin
    s2_end <= {s1_abort, s1_frame};
    s3_end <= s2_end;
    s4_end <= s3_end;
    if (s4_eof) begin
      frame_number <= s4_end[7:0];
      frame_abort <= s4_end[8];
    end
  end

  // row above for the next row
  logic [13:0]      link_entry;
  logic [2:0][13:0] link_pack;

  assign link_entry = {s5_strong, s5_linked, s5_bin, s5_linked ? s5_label : 9'd0};
  assign link_write = s5_valid & (s5_x[1:0] == 2'd3);
  assign link_write_addr = s5_x[kuduro_line::X_BITS-1:2];
  assign link_wdata = {8'd0, link_entry, link_pack[2], link_pack[1], link_pack[0]};

  always_ff @(posedge clk) begin
    if (s5_valid && s5_x[1:0] != 2'd3) begin
      link_pack[s5_x[1:0]] <= link_entry;
    end
  end

  // segment table and readout
  logic        table_busy;
  logic        readout_request;
  logic [8:0]  readout_label;
  logic        readout_grant;
  logic        seg_read;
  logic [8:0]  seg_read_label;
  logic [63:0] entry;
  logic        seg_write;
  logic [8:0]  seg_write_label;
  logic [63:0] seg_write_entry;

  linker_segment u_segment (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pixel_linked    (s5_linked),
    .pixel_fresh     (s5_fresh),
    .pixel_label     (s5_label),
    .pixel_x         (s5_x),
    .pixel_y         (s5_y),
    .pixel_strong    (s5_strong),
    .row_done        (row_done),
    .row_merges      (pend_valid),
    .merge_loser     (last_loser),
    .merge_winner    (last_winner),
    .readout_request (readout_request),
    .readout_label   (readout_label),
    .readout_grant   (readout_grant),
    .read            (seg_read),
    .read_label      (seg_read_label),
    .entry           (entry[62:0]),
    .write           (seg_write),
    .write_address   (seg_write_label),
    .write_entry     (seg_write_entry),
    .busy            (table_busy)
  );

  // SEG1 holds the upper half of each entry
  sram_2p_512x32 u_seg0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .read       (seg_read),
    .read_addr  (seg_read_label),
    .rdata      (entry[31:0]),
    .write      (seg_write),
    .write_addr (seg_write_label),
    .wdata      (seg_write_entry[31:0])
  );

  sram_2p_512x32 u_seg1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .read       (seg_read),
    .read_addr  (seg_read_label),
    .rdata      (entry[63:32]),
    .write      (seg_write),
    .write_addr (seg_write_label),
    .wdata      (seg_write_entry[63:32])
  );

  linker_readout u_readout (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .frame_done         (s5_eof),
    .frame_empty        (~s5_valid),
    .frame_labels       (frame_labels),
    .frame_number       (frame_number),
    .frame_abort        (frame_abort),
    .frame_label_losses (frame_label_losses),
    .frame_merge_losses (frame_merge_losses),
    .table_busy         (table_busy),
    .read_request       (readout_request),
    .read_label         (readout_label),
    .read_grant         (readout_grant),
    .entry              (entry),
    .lrec_valid         (lrec_valid),
    .lrec_two           (lrec_two),
    .lrec_beat0         (lrec_beat0),
    .lrec_beat1         (lrec_beat1),
    .lrec_ready         (lrec_ready),
    .label_free         (label_free)
  );

  // mask output, stages 6 and 7
  logic       s6_valid;
  logic       s6_sof;
  logic       s6_eol;
  logic       s6_eof;
  logic       s6_bit;
  logic [8:0] s6_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_sof <= 1'b0;
      s6_eol <= 1'b0;
      s6_eof <= 1'b0;
      s6_bit <= 1'b0;
      s6_label <= '0;
      mask_valid <= 1'b0;
      mask_sof <= 1'b0;
      mask_eol <= 1'b0;
      mask_eof <= 1'b0;
      mask_bit <= 1'b0;
      mask_label <= '0;
    end else begin
      s6_valid <= s5_valid;
      s6_sof <= s5_sof;
      s6_eol <= s5_eol;
      s6_eof <= s5_eof & s5_valid;
      s6_bit <= s5_linked;
      s6_label <= s5_linked ? s5_label : 9'd0;
      mask_valid <= s6_valid;
      mask_sof <= s6_sof;
      mask_eol <= s6_eol;
      mask_eof <= s6_eof;
      mask_bit <= s6_bit;
      mask_label <= s6_label;
    end
  end

  // invariants
  logic [31:0] winner_was_lost;
  logic [31:0] loser_was_lost;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      winner_was_lost[index] = pend_valid[index] & (pend_loser[index] == s5_label);
      loser_was_lost[index] = pend_valid[index] & (pend_loser[index] == s4_up_label);
    end
  end

  winner_never_lost : assert property (@(posedge clk) disable iff (!rst_n) merge_record |-> (winner_was_lost == '0));
  loser_lost_once : assert property (@(posedge clk) disable iff (!rst_n) merge_record |-> (loser_was_lost == '0));
  readout_behind_allocation : assert property (@(posedge clk) disable iff (!rst_n) !(label_free && labels_used == 10'd0));
  labels_bounded : assert property (@(posedge clk) disable iff (!rst_n) labels_used <= 10'd512);
  link_port_apart : assert property (@(posedge clk) disable iff (!rst_n) !(link_read && link_write));
  merge_inside_row : assert property (@(posedge clk) disable iff (!rst_n) !(row_done && merge_record));

endmodule
