`timescale 1ns/1ps

module tb_kuduro_mcd;

  localparam int PIXEL_DEPTH = 1 << 19;
  localparam int MASK_DEPTH = 1 << 19;
  localparam int SEGMENT_DEPTH = 1 << 16;
  localparam int TILE_DEPTH = 1 << 14;
  localparam int FRAME_DEPTH = 1 << 10;
  localparam int EVENT_DEPTH = 1 << 14;
  localparam int CONFIG_DEPTH = 16;

  localparam int RESET_LEAD = 16;
  localparam int RESET_MIN_CYCLES = 40;
  localparam longint RESET_MIN_PS = 300000;
  localparam longint REG_PERIOD_PS = 25000;
  localparam longint REG_HALF_PS = 12500;
  localparam real EVENT_DELAY_NS = 0.001;
  localparam real RESET_START_NS = 1.0;

  localparam int DRAIN_CYCLES = 1000;
  localparam int RECORD_WAIT_CYCLES = 40000;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int REPORT_LIMIT = 16;

  localparam logic [63:0] MARKER = 64'hFFFF_FFFF_FFFF_FFFF;

  localparam int HOST_IDLE = 0;
  localparam int HOST_WAIT_ACK = 1;
  localparam int HOST_WAIT_LOW = 2;

  // ports
  logic        clk_pix = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_pix_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic [15:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic        mask_valid;
  logic        mask_bit;
  logic [8:0]  mask_label;
  logic        mask_sof;
  logic        mask_eol;
  logic        mask_eof;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  kuduro_mcd dut (
    .clk_pix    (clk_pix),
    .rst_pix_n  (rst_pix_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .pix_eof    (pix_eof),
    .mask_valid (mask_valid),
    .mask_bit   (mask_bit),
    .mask_label (mask_label),
    .mask_sof   (mask_sof),
    .mask_eol   (mask_eol),
    .mask_eof   (mask_eof),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case files
  logic [31:0] config_word [CONFIG_DEPTH];
  logic [19:0] pixel_trace [PIXEL_DEPTH];
  logic [63:0] mask_expected [MASK_DEPTH];
  logic [63:0] segment_file [SEGMENT_DEPTH];
  logic [63:0] segment_expected [SEGMENT_DEPTH];
  logic [63:0] tile_file [TILE_DEPTH];
  logic [63:0] tile_expected [TILE_DEPTH];
  logic [63:0] frame_expected [FRAME_DEPTH];
  logic [63:0] event_word [EVENT_DEPTH];

  string  test_name = "";
  int     pixel_count = 0;
  int     mask_count = 0;
  int     segment_count = 0;
  int     tile_count = 0;
  int     frame_count = 0;
  int     event_count = 0;
  logic [31:0] skipped_frames = '0;
  bit     measure_figures = 1'b0;

  // timing
  real    period_ns = 8.333;
  longint period_ps = 8333;
  longint pix_high_ps = 4167;
  longint pix_low_ps = 4166;
  longint reg_phase_ps = 0;
  longint cycle0_ps = 0;
  longint reg_first_ps = 0;
  int     reset_cycles = RESET_MIN_CYCLES;
  bit     setup_done = 1'b0;
  bit     finished = 1'b0;

  // run state, pixel side
  int     cycle = 0;
  longint event_now_ps = 0;
  longint pix_reset_until_ps = 0;
  longint reg_reset_until_ps = 0;
  longint reg_reset_start_ps = 0;
  int     event_index = 0;
  int     pix_reset_count = 0;
  int     ready_low_until = 0;
  int     ready_random_until = 0;
  logic [15:0] ready_lfsr = 16'hACE1;
  int     watchdog_limit = 0;
  int     drain_start = -1;
  int     last_record_cycle = 0;

  // expected streams
  int     mask_index = 0;
  int     segment_index = 0;
  int     tile_index = 0;
  int     frame_index = 0;
  int     segment_expected_count = 0;
  int     tile_expected_count = 0;

  // record link
  bit     stall_pending = 1'b0;
  logic [63:0] stall_data = '0;
  bit     second_beat_due = 1'b0;
  bit     second_beat_skipped = 1'b0;

  // register host
  int     host_state = HOST_IDLE;
  int     host_index = 0;
  bit     host_cut = 1'b0;
  bit     host_check = 1'b0;
  logic [15:0] host_expected = '0;
  logic [15:0] host_alternative = '0;
  bit     host_has_alternative = 1'b0;
  logic [15:0] host_read_data = '0;
  bit     host_read_held = 1'b0;
  longint reg_now_ps = 0;
  logic   previous_ack = 1'b0;
  bit     reg_reset_since_sample = 1'b0;
  int     accesses_done = 0;
  int     accesses_dropped = 0;

  // results
  int     mismatches = 0;
  int     mask_beats = 0;
  int     record_beats = 0;
  int     first_pixel_cycle = -1;
  int     last_mask_cycle = -1;
  int     largest_latency = -1;

  function automatic void mismatch(input string text);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic longint cycle_start_ps(input int trace_cycle);
    return cycle0_ps + longint'(trace_cycle) * period_ps;
  endfunction

  function automatic longint now_in_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic bit frame_skipped(input logic [7:0] frame_number);
    return frame_number < 8'd32 && skipped_frames[frame_number[4:0]];
  endfunction

  function automatic string describe_beat(input logic [63:0] beat);
    if (beat === MARKER)
      return "reset marker";
    return $sformatf("%016h", beat);
  endfunction

  // case loading

  function automatic bit load_words(input string name, input int count);
    string path;
    path = {"tests/cases/", test_name, "/", name, ".hex"};
    if (count == 0)
      return 1'b1;
    if (!file_exists(path)) begin
      $display("case file %s is missing", path);
      return 1'b0;
    end
    case (name)
      "pixels": $readmemh(path, pixel_trace);
      "mask":   $readmemh(path, mask_expected);
      "seg":    $readmemh(path, segment_file);
      "tile":   $readmemh(path, tile_file);
      "frame":  $readmemh(path, frame_expected);
      "events": $readmemh(path, event_word);
      default:  return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // beats of skipped frames are left out here, so that the streams
  // compare in order; the markers stay
  function automatic void filter_segments();
    int index;
    logic [63:0] beat;
    int beats;
    index = 0;
    segment_expected_count = 0;
    while (index < segment_count) begin
      beat = segment_file[index];
      beats = (beat !== MARKER && beat[63:60] == 4'd1) ? 2 : 1;
      if (beat === MARKER || !frame_skipped(beat[59:52])) begin
        for (int k = 0; k < beats && index + k < segment_count; k++) begin
          segment_expected[segment_expected_count] = segment_file[index + k];
          segment_expected_count++;
        end
      end
      index += beats;
    end
  endfunction

  function automatic void filter_tiles();
    tile_expected_count = 0;
    for (int index = 0; index < tile_count; index++) begin
      if (tile_file[index] === MARKER || !frame_skipped(tile_file[index][59:52])) begin
        tile_expected[tile_expected_count] = tile_file[index];
        tile_expected_count++;
      end
    end
  endfunction

  function automatic bit load_case();
    string path;
    bit ok;
    path = {"tests/cases/", test_name, "/config.hex"};
    if (!file_exists(path)) begin
      $display("case file %s is missing", path);
      return 1'b0;
    end
    for (int k = 0; k < CONFIG_DEPTH; k++)
      config_word[k] = '0;
    $readmemh(path, config_word);

    pixel_count = int'(config_word[0]);
    mask_count = int'(config_word[1]);
    segment_count = int'(config_word[2]);
    tile_count = int'(config_word[3]);
    frame_count = int'(config_word[4]);
    event_count = int'(config_word[5]);
    reg_phase_ps = longint'(config_word[6]);
    skipped_frames = config_word[7];
    measure_figures = config_word[8] == 32'd1;

    if (pixel_count > PIXEL_DEPTH || mask_count > MASK_DEPTH || segment_count > SEGMENT_DEPTH ||
        tile_count > TILE_DEPTH || frame_count > FRAME_DEPTH || event_count > EVENT_DEPTH) begin
      $display("case %s is larger than the testbench's arrays", test_name);
      return 1'b0;
    end

    ok = load_words("pixels", pixel_count);
    ok &= load_words("mask", mask_count);
    ok &= load_words("seg", segment_count);
    ok &= load_words("tile", tile_count);
    ok &= load_words("frame", frame_count);
    ok &= load_words("events", event_count);
    if (!ok)
      return 1'b0;

    filter_segments();
    filter_tiles();
    return 1'b1;
  endfunction

  // setup and clocks

  initial begin
    longint reset_ps;
    int phase_override;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));

    if (!load_case()) begin
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("reg_phase_ps=%d", phase_override))
      reg_phase_ps = longint'(phase_override);
    if (reg_phase_ps < 0 || reg_phase_ps >= REG_PERIOD_PS) begin
      $display("clk_reg phase %0d ps is outside 0 to 24999", reg_phase_ps);
      $display("BENCH FAIL");
      $finish;
    end

    period_ps = longint'(period_ns * 1000.0);
    pix_high_ps = (period_ps + 1) / 2;
    pix_low_ps = period_ps - pix_high_ps;

    // both resets stay low for at least 40 cycles and 300 ns
    reset_ps = RESET_MIN_PS;
    reset_cycles = int'((reset_ps + period_ps - 1) / period_ps);
    if (reset_cycles < RESET_MIN_CYCLES)
      reset_cycles = RESET_MIN_CYCLES;

    cycle = -(reset_cycles + RESET_LEAD) - 1;
    cycle0_ps = pix_low_ps + longint'(reset_cycles) * period_ps + longint'(RESET_LEAD) * period_ps;
    reg_first_ps = (cycle0_ps + reg_phase_ps) % REG_PERIOD_PS;
    if (reg_first_ps == 0)
      reg_first_ps = REG_PERIOD_PS;
    pix_reset_until_ps = cycle_start_ps(-RESET_LEAD) + longint'(EVENT_DELAY_NS * 1000.0);
    reg_reset_until_ps = pix_reset_until_ps;
    reg_reset_start_ps = longint'(RESET_START_NS * 1000.0);

    watchdog_limit = pixel_count;
    for (int index = 0; index < mask_count; index++)
      if (mask_expected[index] !== MARKER &&
          int'(mask_expected[index][63:40]) + int'(mask_expected[index][39:24]) > watchdog_limit)
        watchdog_limit = int'(mask_expected[index][63:40]) + int'(mask_expected[index][39:24]);
    for (int index = 0; index < event_count; index++)
      if (int'(event_word[index][63:32]) > watchdog_limit)
        watchdog_limit = int'(event_word[index][63:32]);
    watchdog_limit += WATCHDOG_CYCLES;

    for (int index = 0; index < mask_count; index++)
      if (mask_expected[index] !== MARKER) begin
        first_pixel_cycle = int'(mask_expected[index][63:40]);
        break;
      end

    $display("test %s: %0d trace cycles, %0d mask beats, %0d segment, %0d tile and %0d frame beats, %0d events",
             test_name, pixel_count, mask_count, segment_expected_count, tile_expected_count,
             frame_count, event_count);
    $display("clk_pix %0d ps, clk_reg %0d ps at phase %0d ps", period_ps, REG_PERIOD_PS, reg_phase_ps);
    setup_done = 1'b1;
  end

  // both resets fall before the first clock edge, so that the asynchronous
  // resets act from the start in four-state simulation too
  initial begin
    #(RESET_START_NS);
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  initial begin
    wait (setup_done);
    #(real'(pix_low_ps) / 1000.0);
    forever begin
      clk_pix = 1'b1;
      #(real'(pix_high_ps) / 1000.0);
      clk_pix = 1'b0;
      #(real'(pix_low_ps) / 1000.0);
    end
  end

  initial begin
    wait (setup_done);
    #(real'(reg_first_ps) / 1000.0);
    forever begin
      clk_reg = 1'b1;
      #(real'(REG_HALF_PS) / 1000.0);
      clk_reg = 1'b0;
      #(real'(REG_HALF_PS) / 1000.0);
    end
  end

  // reset markers: what is left of each prefix may be missing, and a stream
  // without a marker ahead is left as it is
  function automatic int after_marker(input int index, input int count, input int stream);
    for (int position = index; position < count; position++) begin
      case (stream)
        0: if (mask_expected[position] === MARKER) return position + 1;
        1: if (segment_expected[position] === MARKER) return position + 1;
        2: if (tile_expected[position] === MARKER) return position + 1;
        default: if (frame_expected[position] === MARKER) return position + 1;
      endcase
    end
    return index;
  endfunction

  function automatic void skip_to_marker();
    mask_index = after_marker(mask_index, mask_count, 0);
    segment_index = after_marker(segment_index, segment_expected_count, 1);
    tile_index = after_marker(tile_index, tile_expected_count, 2);
    frame_index = after_marker(frame_index, frame_count, 3);
    second_beat_due = 1'b0;
    stall_pending = 1'b0;
  endfunction

  // mask stream

  function automatic void check_mask_beat();
    logic [63:0] expected;
    int due;
    logic [3:0] marks;

    marks = {mask_sof, mask_eol, mask_eof, mask_bit};
    mask_beats++;
    if (mask_index >= mask_count || mask_expected[mask_index] === MARKER) begin
      mismatch($sformatf("unexpected mask beat (sof %b eol %b eof %b bit %b label %0d)",
                         mask_sof, mask_eol, mask_eof, mask_bit, mask_label));
      return;
    end

    expected = mask_expected[mask_index];
    due = int'(expected[63:40]) + int'(expected[39:24]);
    if (cycle != due)
      mismatch($sformatf("mask beat %0d for the pixel of cycle %0d came in cycle %0d, expected %0d",
                         mask_index, expected[63:40], cycle, due));
    if ({mask_sof, mask_eol, mask_eof} !== expected[15:13])
      mismatch($sformatf("mask beat %0d marks sof/eol/eof %b%b%b, expected %b",
                         mask_index, mask_sof, mask_eol, mask_eof, expected[15:13]));
    if (!expected[23] && (mask_bit !== expected[12] || mask_label !== expected[8:0]))
      mismatch($sformatf("mask beat %0d bit %b label %0d, expected bit %b label %0d",
                         mask_index, mask_bit, mask_label, expected[12], expected[8:0]));

    if (cycle - int'(expected[63:40]) > largest_latency)
      largest_latency = cycle - int'(expected[63:40]);
    last_mask_cycle = cycle;
    mask_index++;
  endfunction

  function automatic void check_mask();
    logic [63:0] expected;
    if (rst_pix_n === 1'b0 && mask_valid !== 1'b0)
      mismatch("mask_valid not low during rst_pix_n");
    if (mask_valid === 1'b1) begin
      check_mask_beat();
    end else if (mask_valid === 1'b0) begin
      if ({mask_bit, mask_label, mask_sof, mask_eol, mask_eof} !== '0)
        mismatch($sformatf("mask outputs not 0 while mask_valid is low (bit %b label %h marks %b%b%b)",
                           mask_bit, mask_label, mask_sof, mask_eol, mask_eof));
    end else begin
      mismatch("mask_valid unknown");
    end

    while (mask_index < mask_count && mask_expected[mask_index] !== MARKER) begin
      expected = mask_expected[mask_index];
      if (int'(expected[63:40]) + int'(expected[39:24]) >= cycle)
        break;
      mismatch($sformatf("mask beat %0d for the pixel of cycle %0d missing, due in cycle %0d",
                         mask_index, expected[63:40], int'(expected[63:40]) + int'(expected[39:24])));
      mask_index++;
    end
  endfunction

  // record link

  function automatic void compare_record(input string stream, input logic [63:0] beat,
                                         input logic [63:0] expected, input bit has_expected,
                                         input int index, input logic [63:0] compare_mask);
    if (!has_expected)
      mismatch($sformatf("unexpected %s beat %016h", stream, beat));
    else if ((beat & compare_mask) !== (expected & compare_mask))
      mismatch($sformatf("%s beat %0d is %016h, expected %s", stream, index, beat, describe_beat(expected)));
  endfunction

  function automatic void take_record_beat(input logic [63:0] beat);
    logic [63:0] expected;
    bit has_expected;
    record_beats++;
    last_record_cycle = cycle;

    if (second_beat_due) begin
      second_beat_due = 1'b0;
      if (second_beat_skipped)
        return;
      has_expected = segment_index < segment_expected_count && segment_expected[segment_index] !== MARKER;
      expected = has_expected ? segment_expected[segment_index] : '0;
      compare_record("segment", beat, expected, has_expected, segment_index, '1);
      if (has_expected)
        segment_index++;
      return;
    end

    case (beat[63:60])
      4'd1, 4'd2: begin
        if (beat[63:60] == 4'd1) begin
          second_beat_due = 1'b1;
          second_beat_skipped = frame_skipped(beat[59:52]);
        end
        if (frame_skipped(beat[59:52]))
          return;
        has_expected = segment_index < segment_expected_count && segment_expected[segment_index] !== MARKER;
        expected = has_expected ? segment_expected[segment_index] : '0;
        compare_record("segment", beat, expected, has_expected, segment_index, '1);
        if (has_expected)
          segment_index++;
      end
      4'd3: begin
        if (frame_skipped(beat[59:52]))
          return;
        has_expected = tile_index < tile_expected_count && tile_expected[tile_index] !== MARKER;
        expected = has_expected ? tile_expected[tile_index] : '0;
        compare_record("tile", beat, expected, has_expected, tile_index, '1);
        if (has_expected)
          tile_index++;
      end
      4'd4: begin
        has_expected = frame_index < frame_count && frame_expected[frame_index] !== MARKER;
        expected = has_expected ? frame_expected[frame_index] : '0;
        // a skipped frame's record is checked for type, frame number and abort flag
        compare_record("frame", beat, expected, has_expected, frame_index,
                       frame_skipped(beat[59:52]) ? 64'hFFF8_0000_0000_0000 : '1);
        if (has_expected)
          frame_index++;
      end
      default: mismatch($sformatf("record beat %016h has unknown type %0d", beat, beat[63:60]));
    endcase
  endfunction

  function automatic void check_record_hold(input logic valid, input logic [63:0] data);
    if (rst_pix_n === 1'b0 && valid !== 1'b0)
      mismatch("rec_valid not low during rst_pix_n");
    if (valid !== 1'b0 && valid !== 1'b1)
      mismatch("rec_valid unknown");
    if (stall_pending && (valid !== 1'b1 || data !== stall_data))
      mismatch($sformatf("record beat %016h not held while rec_ready was low (now valid %b data %016h)",
                         stall_data, valid, data));
  endfunction

  // events on the pixel side

  function automatic void apply_events(input int event_cycle);
    logic [63:0] word;
    int duration;
    longint both_ps;
    while (event_index < event_count && int'(event_word[event_index][63:32]) <= event_cycle) begin
      word = event_word[event_index];
      duration = int'(word[15:0]);
      case (word[31:28])
        4'd0, 4'd1, 4'd2, 4'd3: ;
        4'd4: begin
          rst_pix_n = 1'b0;
          if (event_now_ps + longint'(duration) * period_ps > pix_reset_until_ps)
            pix_reset_until_ps = event_now_ps + longint'(duration) * period_ps;
          pix_reset_count++;
          skip_to_marker();
        end
        4'd5, 4'd6: begin
          rst_reg_n = 1'b0;
          reg_reset_start_ps = event_now_ps;
          reg_reset_since_sample = 1'b1;
          if (host_state == HOST_WAIT_ACK)
            host_cut = 1'b1;
          if (event_now_ps + longint'(duration) * REG_PERIOD_PS > reg_reset_until_ps)
            reg_reset_until_ps = event_now_ps + longint'(duration) * REG_PERIOD_PS;
          if (word[31:28] == 4'd6) begin
            // the pixel side is released on the clk_pix edge nearest to the
            // end, so that three cycles stand for one clk_reg cycle
            both_ps = (longint'(duration) * REG_PERIOD_PS + period_ps / 2) / period_ps * period_ps;
            rst_pix_n = 1'b0;
            if (event_now_ps + both_ps > pix_reset_until_ps)
              pix_reset_until_ps = event_now_ps + both_ps;
            pix_reset_count++;
            skip_to_marker();
          end
        end
        4'd7: begin
          if (event_cycle + duration > ready_low_until)
            ready_low_until = event_cycle + duration;
        end
        4'd8: begin
          if (event_cycle + duration > ready_random_until)
            ready_random_until = event_cycle + duration;
        end
        default: mismatch($sformatf("event %0d has unknown kind %0d", event_index, word[31:28]));
      endcase
      event_index++;
    end
  endfunction

  function automatic void drive_pixel();
    logic [19:0] word;
    word = (cycle >= 0 && cycle < pixel_count) ? pixel_trace[cycle] : '0;
    pix_valid = word[19];
    pix_sof = word[18];
    pix_eol = word[17];
    pix_eof = word[16];
    pix_data = word[15:0];
  endfunction

  function automatic void drive_ready();
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    rec_ready = !(cycle < ready_low_until) && !(cycle < ready_random_until && ready_lfsr[0]);
  endfunction

  // end of run

  function automatic bit host_done();
    int index;
    index = host_index;
    while (index < event_count && !(event_word[index][31:28] inside {4'd1, 4'd2, 4'd3}))
      index++;
    return host_state == HOST_IDLE && index >= event_count;
  endfunction

  function automatic void report_missing(input string stream, input int index, input int count,
                                         input logic [63:0] first);
    if (index < count)
      mismatch($sformatf("%0d %s beats never came, the first %s", count - index, stream, describe_beat(first)));
  endfunction

  function automatic void finish_run();
    finished = 1'b1;
    if (mask_index < mask_count)
      report_missing("mask", mask_index, mask_count, mask_expected[mask_index]);
    if (segment_index < segment_expected_count)
      report_missing("segment", segment_index, segment_expected_count, segment_expected[segment_index]);
    if (tile_index < tile_expected_count)
      report_missing("tile", tile_index, tile_expected_count, tile_expected[tile_index]);
    if (frame_index < frame_count)
      report_missing("frame", frame_index, frame_count, frame_expected[frame_index]);
    if (second_beat_due)
      mismatch("a segment record ended after its first beat");

    $display("mask beats %0d, record beats %0d, register accesses %0d (%0d cut by rst_reg_n), pixel resets %0d",
             mask_beats, record_beats, accesses_done, accesses_dropped, pix_reset_count);
    if (measure_figures && first_pixel_cycle >= 0 && last_mask_cycle >= 0) begin
      $display("FIGURE stream_cycles %0d", last_mask_cycle - first_pixel_cycle + 1);
      $display("FIGURE mask_latency_cycles %0d", largest_latency);
    end
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      if (mismatches > REPORT_LIMIT)
        $display("%0d more mismatches not shown", mismatches - REPORT_LIMIT);
      $display("BENCH FAIL: %0d mismatches", mismatches);
    end
    $finish;
  endfunction

  function automatic void check_end();
    bit stimulus_done;
    bit records_done;
    stimulus_done = cycle >= pixel_count && event_index >= event_count && host_done() &&
                    rst_pix_n && rst_reg_n;
    records_done = segment_index >= segment_expected_count && tile_index >= tile_expected_count &&
                   frame_index >= frame_count && !second_beat_due;
    if (stimulus_done && mask_index >= mask_count) begin
      if (records_done) begin
        if (drain_start < 0)
          drain_start = cycle;
        if (cycle >= drain_start + DRAIN_CYCLES)
          finish_run();
      end else if (cycle - last_record_cycle > RECORD_WAIT_CYCLES) begin
        finish_run();
      end
    end
    if (!finished && cycle > watchdog_limit) begin
      mismatch($sformatf("watchdog: run still going after cycle %0d (%s)", watchdog_limit,
                         host_state != HOST_IDLE ? "a register access waits" : "records or events wait"));
      finish_run();
    end
  endfunction

  // resets and the other events start just after the edge that opens their
  // cycle, so that the outputs of that cycle are already held low

  always @(posedge clk_pix) begin
    if (setup_done && !finished) begin
      #(EVENT_DELAY_NS);
      event_now_ps = now_in_ps();
      if (event_now_ps >= pix_reset_until_ps)
        rst_pix_n = 1'b1;
      apply_events(cycle + 1);
    end
  end

  // pixel clock: sample the outputs of this cycle, then drive its inputs

  always @(negedge clk_pix) begin
    logic        sampled_valid;
    logic [63:0] sampled_data;
    if (setup_done && !finished) begin
      cycle++;
      sampled_valid = rec_valid;
      sampled_data = rec_data;

      if (cycle >= -RESET_LEAD) begin
        check_mask();
        check_record_hold(sampled_valid, sampled_data);
      end

      drive_pixel();
      drive_ready();

      stall_pending = 1'b0;
      if (rst_pix_n && cycle >= -RESET_LEAD && sampled_valid === 1'b1) begin
        if (rec_ready)
          take_record_beat(sampled_data);
        else begin
          stall_pending = 1'b1;
          stall_data = sampled_data;
        end
      end

      check_end();
    end
  end

  // register host on clk_reg

  function automatic void host_start();
    logic [63:0] word;
    while (host_index < event_count && !(event_word[host_index][31:28] inside {4'd1, 4'd2, 4'd3}))
      host_index++;
    if (host_index >= event_count || previous_ack !== 1'b0)
      return;
    word = event_word[host_index];
    if (reg_now_ps < cycle_start_ps(int'(word[63:32])))
      return;

    reg_addr = word[27:22];
    reg_write = word[31:28] == 4'd1;
    reg_wdata = word[31:28] == 4'd1 ? word[15:0] : 16'h0000;
    reg_req = 1'b1;
    host_cut = 1'b0;
    host_read_held = 1'b0;
    host_check = word[31:28] == 4'd3 || (word[31:28] == 4'd2 && word[16]);
    host_expected = word[15:0];
    host_has_alternative = word[31:28] == 4'd3 && host_index + 1 < event_count &&
                           event_word[host_index + 1][31:28] == 4'd0;
    host_alternative = host_has_alternative ? event_word[host_index + 1][15:0] : 16'h0000;
    host_state = HOST_WAIT_ACK;
  endfunction

  function automatic void host_step(input logic ack, input logic [15:0] rdata);
    if (host_state == HOST_WAIT_LOW && ack === 1'b0) begin
      host_state = HOST_IDLE;
      host_index++;
    end else if (host_state == HOST_WAIT_ACK) begin
      if (host_cut) begin
        reg_req = 1'b0;
        accesses_dropped++;
        host_state = HOST_WAIT_LOW;
      end else if (ack === 1'b1) begin
        if (!reg_write && host_check && rdata !== host_expected &&
            !(host_has_alternative && rdata === host_alternative))
          mismatch($sformatf("register 0x%02h read 0x%04h, expected 0x%04h%s", reg_addr, rdata,
                             host_expected,
                             host_has_alternative ? $sformatf(" or 0x%04h", host_alternative) : ""));
        host_read_data = rdata;
        host_read_held = !reg_write;
        reg_req = 1'b0;
        accesses_done++;
        host_state = HOST_WAIT_LOW;
      end
    end
    if (host_state == HOST_IDLE)
      host_start();
  endfunction

  always @(negedge clk_reg) begin
    logic        ack;
    logic [15:0] rdata;
    if (setup_done && !finished) begin
      reg_now_ps = now_in_ps();
      ack = reg_ack;
      rdata = reg_rdata;

      if (rst_reg_n === 1'b0 && reg_now_ps > reg_reset_start_ps) begin
        if (ack !== 1'b0)
          mismatch("reg_ack not low during rst_reg_n");
      end else if (reg_now_ps > reg_reset_until_ps) begin
        if (ack !== 1'b0 && ack !== 1'b1)
          mismatch("reg_ack unknown");
        if (ack === 1'b1 && previous_ack === 1'b0 && reg_req === 1'b0)
          mismatch("reg_ack rose without reg_req");
        if (ack === 1'b0 && previous_ack === 1'b1 && reg_req === 1'b1 && !reg_reset_since_sample)
          mismatch("reg_ack fell while reg_req was high");
        if (ack === 1'b1 && previous_ack === 1'b1 && host_read_held && rdata !== host_read_data)
          mismatch($sformatf("reg_rdata changed from 0x%04h to 0x%04h while reg_ack was high",
                             host_read_data, rdata));
      end
      previous_ack = ack;
      reg_reset_since_sample = 1'b0;

      if (reg_now_ps >= reg_reset_until_ps)
        rst_reg_n = 1'b1;
      host_step(ack, rdata);
    end
  end

endmodule
