`timescale 1ns / 1ps

module regs_tb;

  localparam logic [12:0] LOW_RESET = 13'h0300;
  localparam logic [12:0] HIGH_RESET = 13'h0400;
  localparam logic [15:0] DARK_RESET = 16'h1000;

  logic        clk_pix = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_pix_raw_n = 1'b1;
  logic        rst_reg_raw_n = 1'b1;
  logic        rst_pix_n;
  logic        rst_reg_n;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        sof_accepted = 1'b0;
  logic        idle = 1'b1;
  logic        protocol_error = 1'b0;
  logic        label_loss = 1'b0;
  logic        merge_loss = 1'b0;
  logic        record_loss = 1'b0;
  logic [12:0] low_threshold;
  logic [12:0] high_threshold;
  logic [15:0] dark_threshold;

  bit          host_abort = 1'b0;
  bit          started = 1'b0;
  int          errors = 0;
  int          checks = 0;
  real         reg_phase_ns = 3.0;

  always #4.1665 clk_pix = ~clk_pix;

  initial begin
    if ($value$plusargs("reg_phase_ns=%f", reg_phase_ns)) begin
    end
    #(reg_phase_ns);
    forever #12.5 clk_reg = ~clk_reg;
  end

  reset_sync u_pix_reset (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_raw_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_pix_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_raw_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_reg_n)
  );

  regs dut (
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .scan_en        (1'b0),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .sof_accepted   (sof_accepted),
    .idle           (idle),
    .protocol_error (protocol_error),
    .label_loss     (label_loss),
    .merge_loss     (merge_loss),
    .record_loss    (record_loss),
    .low_threshold  (low_threshold),
    .high_threshold (high_threshold),
    .dark_threshold (dark_threshold)
  );

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // settings change only at an edge that samples sof_accepted or idle
  logic [41:0] settings_seen;
  logic        apply_seen;

  always @(posedge clk_pix) begin
    if (rst_pix_n && settings_seen !== {low_threshold, high_threshold, dark_threshold}) begin
      check(apply_seen, "settings changed without sof_accepted or idle");
    end
    settings_seen <= {low_threshold, high_threshold, dark_threshold};
    apply_seen <= sof_accepted | idle | !rst_pix_n;
  end

  // no acknowledge while the register side is in reset
  always @(posedge clk_reg) begin
    if (started && !rst_reg_n && reg_ack) begin
      check(1'b0, "reg_ack high in reset");
    end
  end

  // host side of the four-phase port
  task automatic access(input bit write, input logic [5:0] addr, input logic [15:0] wdata,
                        output logic [15:0] rdata, output bit acked, input int limit = 400);
    @(negedge clk_reg);
    reg_addr = addr;
    reg_write = write;
    reg_wdata = wdata;
    reg_req = 1'b1;
    acked = 1'b0;
    rdata = 'x;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(negedge clk_reg);
      if (host_abort) begin
        break;
      end
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
        break;
      end
    end
    reg_req = 1'b0;
    reg_addr = 'x;
    reg_wdata = 'x;
    reg_write = 1'bx;
    if (acked) begin
      for (int cycle = 0; cycle < limit; cycle++) begin
        @(negedge clk_reg);
        if (!reg_ack) begin
          break;
        end
      end
      check(!reg_ack, "reg_ack did not fall");
    end
  endtask

  task automatic write_reg(input logic [5:0] addr, input logic [15:0] wdata);
    logic [15:0] unused;
    bit acked;
    access(1'b1, addr, wdata, unused, acked);
    check(acked, $sformatf("write 0x%02h not acknowledged", addr));
  endtask

  task automatic read_check(input logic [5:0] addr, input logic [15:0] expected);
    logic [15:0] rdata;
    bit acked;
    access(1'b0, addr, 16'h0000, rdata, acked);
    check(acked, $sformatf("read 0x%02h not acknowledged", addr));
    check(rdata === expected, $sformatf("read 0x%02h gave %04h, expected %04h", addr, rdata, expected));
  endtask

  task automatic pix_pulse(ref logic signal, input int cycles = 1);
    @(negedge clk_pix);
    signal = 1'b1;
    repeat (cycles) @(negedge clk_pix);
    signal = 1'b0;
  endtask

  task automatic reset_both();
    rst_pix_raw_n = 1'b0;
    rst_reg_raw_n = 1'b0;
    reg_req = 1'b0;
    #250;
    rst_pix_raw_n = 1'b1;
    rst_reg_raw_n = 1'b1;
    repeat (10) @(negedge clk_reg);
  endtask

  function automatic logic [15:0] expected_reset(input logic [5:0] addr);
    case (addr)
      6'h00: return 16'h4D43;
      6'h02: return {3'd0, LOW_RESET};
      6'h03: return {3'd0, HIGH_RESET};
      6'h04: return DARK_RESET;
      6'h08: return {14'd0, ~idle, 1'b0};
      default: return 16'h0000;
    endcase
  endfunction

  // register map after reset, and writes to read-only or unlisted addresses
  task automatic test_map();
    for (int addr = 0; addr < 64; addr++) begin
      read_check(addr[5:0], expected_reset(addr[5:0]));
    end
    for (int addr = 0; addr < 64; addr++) begin
      if (addr != 2 && addr != 3 && addr != 4 && addr != 8) begin
        write_reg(addr[5:0], 16'hFFFF);
      end
    end
    for (int addr = 0; addr < 64; addr++) begin
      read_check(addr[5:0], expected_reset(addr[5:0]));
    end
    check(low_threshold == LOW_RESET && high_threshold == HIGH_RESET && dark_threshold == DARK_RESET, "settings after reset");
  endtask

  // settings applied at once while idle, and LOW_THRESHOLD held until HIGH_THRESHOLD
  task automatic test_idle_writes();
    idle = 1'b1;
    write_reg(6'h04, 16'hBEEF);
    check(dark_threshold == 16'hBEEF, "DARK_THRESHOLD applied while idle");
    read_check(6'h04, 16'hBEEF);
    write_reg(6'h02, 16'hF123);
    check(low_threshold == LOW_RESET, "LOW_THRESHOLD alone changes nothing");
    read_check(6'h02, 16'h1123);
    write_reg(6'h03, 16'hE456);
    check(low_threshold == 13'h1123 && high_threshold == 13'h0456, "pair applied while idle");
    read_check(6'h03, 16'h0456);
    write_reg(6'h01, 16'hFFFF);
    read_check(6'h01, 16'h0000);
  endtask

  // a setting write during a frame waits for sof_accepted
  task automatic test_frame_writes();
    logic [15:0] rdata;
    bit acked;
    time applied_at;
    time acked_at;

    @(negedge clk_pix);
    idle = 1'b0;

    // LOW alone is acknowledged at once and only moves the holding register
    write_reg(6'h02, 16'h0033);
    check(low_threshold == 13'h1123, "LOW_THRESHOLD held during a frame");
    read_check(6'h02, 16'h0033);

    // HIGH waits, then the pair moves together at the frame start
    fork
      begin
        access(1'b1, 6'h03, 16'h0077, rdata, acked, 2000);
        acked_at = $time;
      end
      begin
        repeat (300) @(negedge clk_pix);
        check(!reg_ack && high_threshold == 13'h0456 && low_threshold == 13'h1123, "HIGH_THRESHOLD waits for a frame start");
        pix_pulse(sof_accepted);
        applied_at = $time;
        check(high_threshold == 13'h0077 && low_threshold == 13'h0033, "pair applied at sof_accepted");
      end
    join
    check(acked, "HIGH_THRESHOLD write acknowledged after the frame start");
    check(acked_at > applied_at, "acknowledge follows the application");

    // DARK and CONTROL wait in the same way
    fork
      access(1'b1, 6'h04, 16'h1234, rdata, acked, 2000);
      begin
        repeat (100) @(negedge clk_pix);
        check(dark_threshold == 16'hBEEF, "DARK_THRESHOLD waits");
        pix_pulse(sof_accepted);
      end
    join
    check(acked && dark_threshold == 16'h1234, "DARK_THRESHOLD applied at sof_accepted");
    fork
      access(1'b1, 6'h01, 16'h0001, rdata, acked, 2000);
      begin
        repeat (100) @(negedge clk_pix);
        check(!reg_ack, "CONTROL waits");
        pix_pulse(sof_accepted);
      end
    join
    check(acked, "CONTROL acknowledged at sof_accepted");
    read_check(6'h01, 16'h0000);

    // a frame that goes idle applies the waiting write
    fork
      access(1'b1, 6'h04, 16'h4321, rdata, acked, 2000);
      begin
        repeat (100) @(negedge clk_pix);
        idle = 1'b1;
      end
    join
    check(acked && dark_threshold == 16'h4321, "DARK_THRESHOLD applied when idle");

    // status busy bit follows idle
    read_check(6'h08, 16'h0000);
    @(negedge clk_pix);
    idle = 1'b0;
    read_check(6'h08, 16'h0002);
  endtask

  // a write that reaches the pixel side in the cycle of sof_accepted applies from that frame
  task automatic test_same_cycle_sof();
    logic [15:0] rdata;
    bit acked;
    idle = 1'b0;
    fork
      access(1'b1, 6'h04, 16'h5A5A, rdata, acked, 2000);
      begin
        @(negedge clk_pix);
        while (!dut.serve) @(negedge clk_pix);
        sof_accepted = 1'b1;
        @(negedge clk_pix);
        sof_accepted = 1'b0;
        check(dark_threshold == 16'h5A5A, "write meeting sof_accepted applies from that frame");
      end
    join
    check(acked, "same-cycle write acknowledged");
  endtask

  // counters, sticky error, same-cycle events
  task automatic test_counters();
    logic [15:0] rdata;
    bit acked;
    int frames_before;

    repeat (5) pix_pulse(protocol_error);
    repeat (3) pix_pulse(label_loss);
    repeat (2) pix_pulse(merge_loss);
    repeat (7) pix_pulse(record_loss);
    read_check(6'h09, 16'd5);
    read_check(6'h0A, 16'd3);
    read_check(6'h0B, 16'd2);
    read_check(6'h0C, 16'd7);
    read_check(6'h08, {14'd0, ~idle, 1'b1});

    // write 1 clears the sticky error, write 0 does not
    write_reg(6'h08, 16'h0000);
    read_check(6'h08, {14'd0, ~idle, 1'b1});
    write_reg(6'h08, 16'h0001);
    read_check(6'h08, {14'd0, ~idle, 1'b0});

    // clear and a new error in one cycle keep the bit set
    pix_pulse(protocol_error);
    fork
      write_reg(6'h08, 16'h0001);
      begin
        @(negedge clk_pix);
        while (!dut.serve) @(negedge clk_pix);
        protocol_error = 1'b1;
        @(negedge clk_pix);
        protocol_error = 1'b0;
      end
    join
    read_check(6'h08, {14'd0, ~idle, 1'b1});
    read_check(6'h09, 16'd7);

    // a read and an increment in one cycle return the value before it
    for (int which = 0; which < 5; which++) begin
      logic [5:0] addr;
      addr = (which == 4) ? 6'h0D : 6'h09 + which[5:0];
      fork
        access(1'b0, addr, 16'h0000, rdata, acked);
        begin
          @(negedge clk_pix);
          while (!dut.serve) @(negedge clk_pix);
          case (which)
            0: protocol_error = 1'b1;
            1: label_loss = 1'b1;
            2: merge_loss = 1'b1;
            3: record_loss = 1'b1;
            default: sof_accepted = 1'b1;
          endcase
          frames_before = dut.frames_q;
          @(negedge clk_pix);
          {protocol_error, label_loss, merge_loss, record_loss, sof_accepted} = '0;
        end
      join
      case (which)
        0: check(rdata == 16'd7, $sformatf("PROTOCOL_ERRORS read with increment gave %0d", rdata));
        1: check(rdata == 16'd3, $sformatf("LABEL_LOSSES read with increment gave %0d", rdata));
        2: check(rdata == 16'd2, $sformatf("MERGE_LOSSES read with increment gave %0d", rdata));
        3: check(rdata == 16'd7, $sformatf("RECORD_LOSSES read with increment gave %0d", rdata));
        default: check(rdata == 16'(frames_before), $sformatf("FRAMES read with increment gave %0d", rdata));
      endcase
    end
    read_check(6'h09, 16'd8);
    read_check(6'h0A, 16'd4);
    read_check(6'h0B, 16'd3);
    read_check(6'h0C, 16'd8);

    // saturation, and FRAMES wraps
    @(negedge clk_pix);
    {protocol_error, label_loss, merge_loss, record_loss} = '1;
    repeat (65540) @(negedge clk_pix);
    {protocol_error, label_loss, merge_loss, record_loss} = '0;
    read_check(6'h09, 16'hFFFF);
    read_check(6'h0A, 16'hFFFF);
    read_check(6'h0B, 16'hFFFF);
    read_check(6'h0C, 16'hFFFF);
    frames_before = dut.frames_q;
    @(negedge clk_pix);
    sof_accepted = 1'b1;
    repeat (65537) @(negedge clk_pix);
    sof_accepted = 1'b0;
    read_check(6'h0D, 16'(frames_before + 1));
  endtask

  // one access with a reset of one side at a given offset from the request
  // the host is reset with rst_reg_n and drops its request, unless hold_request is set
  task automatic reset_trial(input bit pixel_side, input bit write, input logic [5:0] addr,
                             input logic [15:0] value, input real offset_ns, input bit hold_request,
                             output logic [15:0] rdata, output bit acked);
    acked = 1'b0;
    fork
      access(write, addr, value, rdata, acked, 600);
      begin
        @(negedge clk_reg);
        #(offset_ns);
        if (pixel_side) begin
          rst_pix_raw_n = 1'b0;
          #200;
          rst_pix_raw_n = 1'b1;
        end else begin
          rst_reg_raw_n = 1'b0;
          if (!hold_request) begin
            host_abort = 1'b1;
            reg_req = 1'b0;
          end
          #200;
          rst_reg_raw_n = 1'b1;
          host_abort = 1'b0;
        end
      end
    join
    repeat (12) @(negedge clk_reg);
  endtask

  task automatic test_reset_sweeps();
    logic [15:0] rdata;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [12:0] old_low_hold;
    bit acked;
    int trials = 0;
    int kept_old = 0;
    int took_new = 0;
    int read_acked = 0;
    int pix_reset_values = 0;

    idle = 1'b1;

    // clk_reg reset across a write and a read, host reset with it
    for (int step = 0; step < 160; step++) begin
      real offset_ns;
      offset_ns = step * 2.5;
      old_value = dark_threshold;
      new_value = old_value ^ 16'hA5C3 ^ 16'(step);
      old_low_hold = dut.low_hold_q;
      reset_trial(1'b0, 1'b1, 6'h04, new_value, offset_ns, 1'b0, rdata, acked);
      check(dark_threshold == old_value || dark_threshold == new_value,
            $sformatf("reg reset at %0.1f ns in a write left %04h (old %04h, new %04h)", offset_ns, dark_threshold, old_value, new_value));
      check(dut.low_hold_q == old_low_hold && low_threshold == 13'h0033 && high_threshold == 13'h0077,
            $sformatf("reg reset at %0.1f ns in a write touched another register", offset_ns));
      read_check(6'h04, dark_threshold);
      if (dark_threshold == old_value) begin
        kept_old++;
      end else begin
        took_new++;
      end

      old_value = dut.frames_q;
      reset_trial(1'b0, 1'b0, 6'h0D, 16'h0000, offset_ns, 1'b0, rdata, acked);
      if (acked) begin
        read_acked++;
        check(rdata == old_value, $sformatf("reg reset at %0.1f ns in a read returned %04h", offset_ns, rdata));
      end
      read_check(6'h0D, old_value);
      trials += 2;
    end

    // clk_reg reset with the host holding its request: served after the reset
    for (int step = 0; step < 160; step++) begin
      real offset_ns;
      offset_ns = step * 2.5;
      new_value = 16'h1000 + 16'(step);
      reset_trial(1'b0, 1'b1, 6'h04, new_value, offset_ns, 1'b1, rdata, acked);
      check(acked && dark_threshold == new_value, $sformatf("held write across reg reset at %0.1f ns", offset_ns));
      reset_trial(1'b0, 1'b0, 6'h04, 16'h0000, offset_ns, 1'b1, rdata, acked);
      check(acked && rdata == new_value, $sformatf("held read across reg reset at %0.1f ns gave %04h", offset_ns, rdata));
      trials += 2;
    end

    // clk_pix reset across a write and a read: the request is served after the reset
    for (int step = 0; step < 160; step++) begin
      real offset_ns;
      offset_ns = step * 2.5;
      new_value = 16'h2000 + 16'(step);
      reset_trial(1'b1, 1'b1, 6'h04, new_value, offset_ns, 1'b1, rdata, acked);
      check(acked, $sformatf("write across pix reset at %0.1f ns not acknowledged", offset_ns));
      check(dark_threshold == new_value || dark_threshold == DARK_RESET,
            $sformatf("pix reset at %0.1f ns in a write left %04h", offset_ns, dark_threshold));
      check(high_threshold == HIGH_RESET && low_threshold == LOW_RESET, "pix reset clears the settings");
      read_check(6'h04, dark_threshold);
      if (dark_threshold == DARK_RESET) begin
        pix_reset_values++;
      end

      repeat (3) pix_pulse(sof_accepted);
      reset_trial(1'b1, 1'b0, 6'h0D, 16'h0000, offset_ns, 1'b1, rdata, acked);
      check(acked && (rdata == 16'd3 || rdata == 16'd0), $sformatf("pix reset at %0.1f ns in a read gave %04h", offset_ns, rdata));
      read_check(6'h0D, 16'd0);
      trials += 2;
    end
    $display("reset trials: %0d, reg reset in a write: %0d kept the old value, %0d took the new; reads acknowledged: %0d; pix reset left the reset value: %0d",
             trials, kept_old, took_new, read_acked, pix_reset_values);
  endtask

  // clk_reg reset while a setting write waits for a frame start: the write is dropped
  task automatic test_reset_waiting_write();
    logic [15:0] rdata;
    bit acked;

    idle = 1'b0;
    write_reg(6'h02, 16'h0011);
    fork
      access(1'b1, 6'h03, 16'h0222, rdata, acked, 2000);
      begin
        repeat (40) @(negedge clk_reg);
        rst_reg_raw_n = 1'b0;
        host_abort = 1'b1;
        reg_req = 1'b0;
        #200;
        rst_reg_raw_n = 1'b1;
        host_abort = 1'b0;
      end
    join
    repeat (10) @(negedge clk_reg);
    pix_pulse(sof_accepted);
    repeat (10) @(negedge clk_reg);
    check(!reg_ack, "dropped write gives no acknowledge");
    check(high_threshold == HIGH_RESET && low_threshold == LOW_RESET, "dropped write keeps the old pair");
    read_check(6'h03, {3'd0, HIGH_RESET});
    read_check(6'h02, 16'h0011);

    // the next write goes through normally
    fork
      access(1'b1, 6'h03, 16'h0333, rdata, acked, 2000);
      begin
        repeat (60) @(negedge clk_pix);
        pix_pulse(sof_accepted);
      end
    join
    check(acked && high_threshold == 13'h0333 && low_threshold == 13'h0011, "write after a dropped one");

    // clk_pix reset while a write waits: served after the reset, from reset values
    fork
      access(1'b1, 6'h04, 16'h0444, rdata, acked, 2000);
      begin
        repeat (40) @(negedge clk_reg);
        rst_pix_raw_n = 1'b0;
        #200;
        idle = 1'b1;
        rst_pix_raw_n = 1'b1;
      end
    join
    check(acked && dark_threshold == 16'h0444 && high_threshold == HIGH_RESET, "waiting write served after pix reset");
  endtask

  initial begin
    #1;
    reset_both();
    started = 1'b1;
    test_map();
    test_idle_writes();
    test_frame_writes();
    test_same_cycle_sof();
    test_counters();
    idle = 1'b1;
    test_reset_sweeps();
    reset_both();
    test_reset_waiting_write();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
