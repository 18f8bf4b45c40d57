module regs #(
  parameter int PIXELS = 2048
) (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        sof_accepted,
  input  logic        idle,
  input  logic        protocol_error,
  input  logic        label_loss,
  input  logic        merge_loss,
  input  logic        record_loss,
  output logic [12:0] low_threshold,
  output logic [12:0] high_threshold,
  output logic [15:0] dark_threshold
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_LOW = 6'h02;
  localparam logic [5:0] ADDR_HIGH = 6'h03;
  localparam logic [5:0] ADDR_DARK = 6'h04;
  localparam logic [5:0] ADDR_STATUS = 6'h08;
  localparam logic [5:0] ADDR_PROTOCOL_ERRORS = 6'h09;
  localparam logic [5:0] ADDR_LABEL_LOSSES = 6'h0A;
  localparam logic [5:0] ADDR_MERGE_LOSSES = 6'h0B;
  localparam logic [5:0] ADDR_RECORD_LOSSES = 6'h0C;
  localparam logic [5:0] ADDR_FRAMES = 6'h0D;
  localparam logic [5:0] ADDR_LINE_LIMIT = 6'h0E;

  localparam logic [15:0] BLOCK_ID = 16'h4D43;
  // the largest line on levels that take lines over 2,048 pixels; a free address on the block
  localparam logic [15:0] LINE_LIMIT = (PIXELS > 2048) ? 16'(PIXELS) : 16'd0;
  localparam logic [12:0] LOW_RESET = 13'h0300;
  localparam logic [12:0] HIGH_RESET = 13'h0400;
  localparam logic [15:0] DARK_RESET = 16'h1000;

  logic        req_in_q;
  logic        write_in_q;
  logic [5:0]  addr_in_q;
  logic [15:0] wdata_in_q;
  logic        req_q;
  logic        write_hold_q;
  logic [5:0]  addr_hold_q;
  logic [15:0] wdata_hold_q;
  logic        ack_sync;
  logic        capture;
  logic        ack_q;
  logic [15:0] rdata_q;

  logic        req_sync;
  logic        take;
  logic        pending_q;
  logic        write_pix_q;
  logic [5:0]  addr_pix_q;
  logic [15:0] wdata_pix_q;
  logic        ack_pix_q;
  logic        serve;
  logic        write_now;
  logic        setting_write;
  logic        apply;
  logic        done;
  logic        low_load;
  logic        pair_load;
  logic        dark_load;
  logic        status_clear;
  logic        settings_clk;
  logic [12:0] low_hold_q;
  logic [12:0] low_active_q;
  logic [12:0] high_q;
  logic [15:0] dark_q;
  logic        error_q;
  logic [15:0] protocol_errors_q;
  logic [15:0] label_losses_q;
  logic [15:0] merge_losses_q;
  logic [15:0] record_losses_q;
  logic [15:0] frames_q;
  logic [15:0] read_value;
  logic [15:0] rdata_pix_q;

  // port registers
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_in_q <= 1'b0;
    end else begin
      req_in_q <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    write_in_q <= reg_write;
    addr_in_q <= reg_addr;
    wdata_in_q <= reg_wdata;
  end

  // request capture
  // a new request waits until the pixel side has dropped its previous acknowledge
  assign capture = req_in_q & ~req_q & ~ack_sync;

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk_reg),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_hold_q <= write_in_q;
    addr_hold_q <= addr_in_q;
    wdata_hold_q <= wdata_in_q;
  end

  // four-phase request and acknowledge
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_q <= req_q ? ~(ack_q & ~req_in_q) : capture;
      ack_q <= req_q & req_in_q & (ack_q | ack_sync);
    end
  end

  sync_2ff u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (ack_pix_q),
    .q     (ack_sync)
  );

  // read data, loaded as the acknowledge arrives
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (req_q & ack_sync & ~ack_q),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= rdata_pix_q;
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  sync_2ff u_req_sync (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .d     (req_q),
    .q     (req_sync)
  );

  // request copies, taken once the request has passed the synchroniser
  assign take = req_sync & ~ack_pix_q & ~pending_q;

  logic take_clk;

  clock_gate u_take_gate (
    .clk         (clk_pix),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (take_clk)
  );

  always_ff @(posedge take_clk) begin
    write_pix_q <= write_hold_q;
    addr_pix_q <= addr_hold_q;
    wdata_pix_q <= wdata_hold_q;
  end

  // request service
  // a setting write waits for a frame start or idle, and is dropped if the request falls first
  assign serve = req_sync & pending_q;
  assign write_now = serve & write_pix_q;
  assign setting_write = (addr_pix_q == ADDR_CONTROL) | (addr_pix_q == ADDR_HIGH) | (addr_pix_q == ADDR_DARK);
  assign apply = sof_accepted | idle;
  assign done = serve & (~write_pix_q | ~setting_write | apply);

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pending_q <= 1'b0;
      ack_pix_q <= 1'b0;
    end else begin
      pending_q <= req_sync & ~done & (pending_q | take);
      ack_pix_q <= req_sync & (ack_pix_q | done);
    end
  end

  // setting registers
  assign low_load = write_now & (addr_pix_q == ADDR_LOW);
  assign pair_load = write_now & (addr_pix_q == ADDR_HIGH) & apply;
  assign dark_load = write_now & (addr_pix_q == ADDR_DARK) & apply;

  // the gate also opens in reset, so that a simulation whose reset shows no falling edge at time zero still loads the reset values
  clock_gate u_settings_gate (
    .clk         (clk_pix),
    .enable      (low_load | pair_load | dark_load | ~rst_pix_n),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      low_hold_q <= LOW_RESET;
      low_active_q <= LOW_RESET;
      high_q <= HIGH_RESET;
      dark_q <= DARK_RESET;
    end else begin
      if (low_load) begin
        low_hold_q <= wdata_pix_q[12:0];
      end
      if (pair_load) begin
        low_active_q <= low_hold_q;
        high_q <= wdata_pix_q[12:0];
      end
      if (dark_load) begin
        dark_q <= wdata_pix_q;
      end
    end
  end

  assign low_threshold = low_active_q;
  assign high_threshold = high_q;
  assign dark_threshold = dark_q;

  // status and counters
  assign status_clear = write_now & (addr_pix_q == ADDR_STATUS) & wdata_pix_q[0];

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      error_q <= 1'b0;
    end else begin
      error_q <= protocol_error | (error_q & ~status_clear);
    end
  end

  // counters, on a gate that also opens in reset like the settings gate
  logic counters_clk;

  clock_gate u_counters_gate (
    .clk         (clk_pix),
    .enable      (protocol_error | label_loss | merge_loss | record_loss | sof_accepted | ~rst_pix_n),
    .test_enable (scan_en),
    .gclk        (counters_clk)
  );

  always_ff @(posedge counters_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      protocol_errors_q <= '0;
      label_losses_q <= '0;
      merge_losses_q <= '0;
      record_losses_q <= '0;
      frames_q <= '0;
    end else begin
      if (protocol_error & ~&protocol_errors_q) begin
        protocol_errors_q <= protocol_errors_q + 16'd1;
      end
      if (label_loss & ~&label_losses_q) begin
        label_losses_q <= label_losses_q + 16'd1;
      end
      if (merge_loss & ~&merge_losses_q) begin
        merge_losses_q <= merge_losses_q + 16'd1;
      end
      if (record_loss & ~&record_losses_q) begin
        record_losses_q <= record_losses_q + 16'd1;
      end
      if (sof_accepted) begin
        frames_q <= frames_q + 16'd1;
      end
    end
  end

  // read mux
  always_comb begin
    case (addr_pix_q)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_LOW: read_value = {3'b000, low_hold_q};
      ADDR_HIGH: read_value = {3'b000, high_q};
      ADDR_DARK: read_value = dark_q;
      ADDR_STATUS: read_value = {14'd0, ~idle, error_q};
      ADDR_PROTOCOL_ERRORS: read_value = protocol_errors_q;
      ADDR_LABEL_LOSSES: read_value = label_losses_q;
      ADDR_MERGE_LOSSES: read_value = merge_losses_q;
      ADDR_RECORD_LOSSES: read_value = record_losses_q;
      ADDR_FRAMES: read_value = frames_q;
      ADDR_LINE_LIMIT: read_value = LINE_LIMIT;
      default: read_value = 16'd0;
    endcase
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk_pix),
    .enable      (serve & ~write_pix_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_pix_q <= read_value;
  end

  // handshake checks
  no_capture_under_ack : assert property (@(posedge clk_reg) disable iff (!rst_reg_n) capture |-> !ack_sync);
  hold_stable : assert property (@(posedge clk_reg) disable iff (!rst_reg_n) req_q && $past(req_q) |-> $stable(addr_hold_q) && $stable(wdata_hold_q) && $stable(write_hold_q));
  ack_under_req : assert property (@(posedge clk_reg) disable iff (!rst_reg_n) ack_q |-> req_q);
  rdata_stable : assert property (@(posedge clk_reg) disable iff (!rst_reg_n) ack_q && $past(ack_q) |-> $stable(rdata_q));
  settings_at_frame_start : assert property (@(posedge clk_pix) disable iff (!rst_pix_n) !$stable({low_active_q, high_q, dark_q}) |-> $past(apply));

endmodule
