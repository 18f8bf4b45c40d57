module u_pixin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,
  output logic [15:0] pixel,
  output logic [kuduro_line::X_BITS:0] lead,
  output logic [1:0]  phase_next,
  output logic        sof_accepted,
  output logic        idle,
  output logic        protocol_error,
  output logic        mark_valid,
  output logic        mark_sof,
  output logic        mark_eol,
  output logic        mark_eof,
  output logic        mark_abort,
  output logic        mark_last_row,
  output logic        mark_margin,
  output logic [kuduro_line::X_BITS-1:0] mark_x,
  output logic [10:0] mark_y,
  output logic [7:0]  mark_frame
);

  localparam int FIELDS = 12;

  // line grid in columns of the largest line and its blanking
  localparam int COLUMN_BITS = kuduro_line::X_BITS + 1;
  localparam logic [COLUMN_BITS-1:0] WIDTH_LAST = COLUMN_BITS'(kuduro_line::PIXELS - 1);
  localparam logic [COLUMN_BITS-1:0] WIDTH_MARGIN = COLUMN_BITS'(kuduro_line::PIXELS - 5);
  localparam logic [COLUMN_BITS-1:0] PERIOD_LAST = COLUMN_BITS'(kuduro_line::PIXELS + 63);

  // row descriptor fields
  localparam int PRESENTED = 0;
  localparam int FIRST     = 1;
  localparam int LAST      = 2;
  localparam int ABORT     = 3;

  logic [2:0]  startup;
  logic        started;
  logic        in_valid;
  logic        in_sof;
  logic        in_eol;
  logic        in_eof;
  logic        accepted;
  logic [COLUMN_BITS-1:0] column;
  logic [COLUMN_BITS-1:0] period_last;
  logic [COLUMN_BITS-1:0] width_last;
  logic [COLUMN_BITS-1:0] width_margin;
  logic        width_known;
  logic        first_row;
  logic        in_frame;
  logic        row_open;
  logic        locked;
  logic [7:0]  frame_count;
  logic [2:0]  frames_open;

  logic [4:0][FIELDS-1:0] descriptor;
  logic [4:0][FIELDS-1:0] descriptor_next;
  logic [FIELDS-1:0]      new_row;

  logic [16:0]       start_delay;
  logic [16:0][FIELDS-1:0] start_row;
  logic [FIELDS-1:0] out_row;
  logic [COLUMN_BITS-1:0] out_x;
  logic [10:0]       out_y;
  logic              out_bottom;
  logic              frame_done;
  logic [7:0]        done_delay;

  logic accept;
  logic idle_now;
  logic grid_point;
  logic in_row;
  logic eol_allowed;
  logic row_limit;
  logic refused_sof;
  logic frame_error;
  logic error;
  logic row_end;
  logic frame_end;
  logic abort_empty;
  logic out_valid;
  logic out_end;
  logic out_empty;

  // frame start, decided at the ports. A frame that ends without a presented row leaves the
  // block idle for the very next cycle.
  assign idle_now = idle | (abort_empty & (frames_open == 3'd1) & ~frame_done & (done_delay == 8'd0));
  assign accept   = started & pix_valid & pix_sof & (idle_now | ((column == period_last) & ~in_frame & ~locked));

  // the input is ignored for six cycles after the synchronised reset, so that with the two-flop
  // synchroniser a frame start is taken from the 9th rising edge after rst_pix_n rises
  assign started = (startup == 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= '0;
    end else if (!started) begin
      startup <= startup + 3'd1;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    pixel <= pix_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
      in_eol   <= 1'b0;
      in_eof   <= 1'b0;
      accepted <= 1'b0;
    end else begin
      in_valid <= pix_valid & started;
      in_sof   <= pix_sof;
      in_eol   <= pix_eol;
      in_eof   <= pix_eof;
      accepted <= accept;
    end
  end

  // line grid, with the lead column four cycles ahead for the buffer schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column     <= '0;
      lead       <= COLUMN_BITS'(4);
      grid_point <= 1'b1;
    end else if (accept) begin
      column     <= '0;
      lead       <= COLUMN_BITS'(4);
      grid_point <= 1'b1;
    end else begin
      column     <= (column == period_last) ? '0 : column + COLUMN_BITS'(1);
      lead       <= (lead == period_last) ? '0 : lead + COLUMN_BITS'(1);
      grid_point <= (column == period_last);
    end
  end

  // Each line buffer registers its own copy of the lead column's phase for the tap select, so that one
  // flag does not drive the taps of all ten buffers across the die.
  assign phase_next = accept ? 2'd0 : ((lead == period_last) ? 2'd0 : lead[1:0] + 2'd1);

  // checks on the registered sample
  assign in_row      = (grid_point & in_frame) | row_open;
  // the first row may end at any allowed width, which must match the grid's when it is known
  assign eol_allowed = first_row ? ((column[1:0] == 2'd3) & (column >= COLUMN_BITS'(15)) & ~column[COLUMN_BITS-1] & (~width_known | (column == width_last)))
                                 : (column == width_last);
  assign row_limit   = first_row ? (column == COLUMN_BITS'(kuduro_line::PIXELS)) : (column == width_last);
  assign refused_sof = in_valid & in_sof & ~accepted;

  assign frame_error = in_frame & (refused_sof
                                 | (in_row & ~in_valid)
                                 | (in_row & in_valid & in_eol & ~eol_allowed)
                                 | (in_row & in_valid & ~in_eol & row_limit)
                                 | (in_row & grid_point & row_open)
                                 | (in_row & in_valid & in_eof & ~in_eol)
                                 | (~in_row & in_valid));
  assign error       = frame_error | (refused_sof & ~locked & ~in_frame);
  assign row_end     = in_row & in_valid & in_eol & ~frame_error;
  assign frame_end   = row_end & in_eof;
  assign abort_empty = frame_error & (grid_point ? accepted : (in_row & descriptor[0][FIRST]));

  // frame and row state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame       <= 1'b0;
      first_row      <= 1'b0;
      row_open       <= 1'b0;
      locked         <= 1'b0;
      frame_count    <= '0;
      sof_accepted   <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      in_frame       <= accept | (in_frame & ~frame_error & ~frame_end);
      first_row      <= accept | (first_row & ~row_end & ~frame_error);
      row_open       <= in_row & in_valid & ~in_eol & ~frame_error;
      locked         <= ~accept & (locked | error);
      frame_count    <= frame_count + 8'(accepted);
      sof_accepted   <= accept;
      protocol_error <= error;
    end
  end

  // width from the first row of a frame started while idle
  // the gate opens on any frame start at the ports and on any row end while the width is unknown
  logic width_clk;

  clock_gate u_width_gate (
    .clk         (clk),
    .enable      ((pix_valid & pix_sof) | (in_valid & in_eol & ~width_known) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (width_clk)
  );

  always_ff @(posedge width_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_known  <= 1'b0;
      width_last   <= WIDTH_LAST;
      width_margin <= WIDTH_MARGIN;
      period_last  <= PERIOD_LAST;
    end else if (accept & idle_now) begin
      width_known  <= 1'b0;
      width_last   <= WIDTH_LAST;
      width_margin <= WIDTH_MARGIN;
      period_last  <= PERIOD_LAST;
    end else if (row_end & ~width_known) begin
      width_known  <= 1'b1;
      width_last   <= column;
      width_margin <= column - COLUMN_BITS'(4);
      period_last  <= column + COLUMN_BITS'(64);
    end
  end

  // row descriptors, pushed at every grid point, with an abort marking the last presented row
  always_comb begin
    new_row            = '0;
    new_row[PRESENTED] = in_frame & ~frame_error;
    new_row[FIRST]     = accepted;
    new_row[11:4]      = accepted ? frame_count : descriptor[0][11:4];

    descriptor_next = descriptor;
    if (grid_point) begin
      descriptor_next = {descriptor[3:0], new_row};
      if (frame_error & ~accepted) begin
        descriptor_next[1][LAST]  = 1'b1;
        descriptor_next[1][ABORT] = 1'b1;
      end
    end else if (frame_error & in_row) begin
      descriptor_next[0][PRESENTED] = 1'b0;
      if (!descriptor[0][FIRST]) begin
        descriptor_next[1][LAST]  = 1'b1;
        descriptor_next[1][ABORT] = 1'b1;
      end
    end else if (frame_error) begin
      descriptor_next[0][LAST]  = 1'b1;
      descriptor_next[0][ABORT] = 1'b1;
    end else if (frame_end) begin
      descriptor_next[0][LAST] = 1'b1;
    end
  end

  logic descriptor_clk;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (grid_point | frame_error | frame_end | ~rst_n),
    .test_enable (scan_en),
    .gclk        (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor <= '0;
    end else begin
      descriptor <= descriptor_next;
    end
  end

  // row descriptors taken 5P + 18 cycles after their grid point
  // Each grid point carries the descriptor that it moves out of the queue, five grid points after its push, along the
  // delay line, so that every descriptor is taken once and in order even where grid points come closer than the delay:
  // after a frame aborted in its first row the block is idle at once, and each accepted pix_sof restarts the grid.
  // the delay line is clocked only while it holds a grid point or takes one
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (grid_point | (|start_delay) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[15:0], grid_point};
    end
  end

  // no reset: a stage is read only where start_delay holds a grid point
  always_ff @(posedge start_clk) begin
    start_row <= {start_row[15:0], descriptor[4]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_row     <= '0;
      out_x       <= '0;
      out_y       <= '0;
      out_bottom  <= 1'b0;
    end else begin
      if (start_delay[16]) begin
        out_row    <= start_row[16];
        out_x      <= '0;
        // the four rows after a presented row are in the queue, whose grid points are a line period apart
        out_bottom <= start_row[16][LAST] | descriptor[4][LAST] | descriptor[3][LAST] | descriptor[2][LAST] | descriptor[1][LAST];
        if (start_row[16][FIRST]) begin
          out_y <= '0;
        end else if (start_row[16][PRESENTED]) begin
          out_y <= out_y + 11'd1;
        end
      end else begin
        out_x <= out_x + COLUMN_BITS'(1);
        // a frame start from idle may shorten the width while the last row ends
        if (out_end) begin
          out_row[PRESENTED] <= 1'b0;
          out_row[LAST]      <= 1'b0;
        end
      end
    end
  end

  assign out_valid = out_row[PRESENTED] & (out_x <= width_last);
  // a frame aborted in its first row leaves a row descriptor that is first but not presented, whose frame end is
  // marked without a pixel in the row's first cycle, in order with the other frames' ends
  assign out_empty = out_row[FIRST] & ~out_row[PRESENTED] & (out_x == '0);
  assign out_end   = out_row[PRESENTED] & out_row[LAST] & (out_x == width_last);

  // candidate stream marks, one stage ahead of the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid    <= 1'b0;
      mark_sof      <= 1'b0;
      mark_eol      <= 1'b0;
      mark_eof      <= 1'b0;
      mark_abort    <= 1'b0;
      mark_last_row <= 1'b0;
      mark_margin   <= 1'b1;
      mark_x        <= '0;
      mark_y        <= '0;
      mark_frame    <= '0;
    end else begin
      mark_valid    <= out_valid;
      mark_sof      <= out_valid & out_row[FIRST] & (out_x == '0);
      mark_eol      <= out_valid & (out_x == width_last);
      mark_eof      <= out_end | out_empty;
      mark_abort    <= (out_end & out_row[ABORT]) | out_empty;
      mark_last_row <= out_valid & out_row[LAST];
      mark_margin   <= ~out_valid | (out_x < COLUMN_BITS'(5)) | (out_x >= width_margin) | (out_y < 11'd5) | out_bottom;
      mark_x        <= out_x[COLUMN_BITS-2:0];
      mark_y        <= out_y;
      mark_frame    <= out_row[11:4];
    end
  end

  // idle from the cycle after the last mask beat of the last frame, or at once when a frame
  // that presents no row was the only one open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done  <= 1'b0;
      done_delay  <= '0;
      frames_open <= '0;
      idle        <= 1'b1;
    end else begin
      frame_done  <= out_end;
      done_delay  <= {done_delay[6:0], frame_done};
      frames_open <= frames_open + 3'(accept) - 3'(out_end) - 3'(abort_empty);
      if (accept) begin
        idle <= 1'b0;
      end else if (done_delay[7] & (frames_open == 3'd0)) begin
        idle <= 1'b1;
      end else if (idle_now) begin
        idle <= 1'b1;
      end
    end
  end

  // frames of one row each, back to back, keep at most six open
  frames_in_flight : assert property (@(posedge clk) disable iff (!rst_n) frames_open <= 3'd6);

endmodule
