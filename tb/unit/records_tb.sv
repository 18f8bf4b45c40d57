`timescale 1ns / 1ps

module records_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        lrec_valid = 1'b0;
  logic        lrec_two = 1'b0;
  logic [63:0] lrec_beat0 = '0;
  logic [63:0] lrec_beat1 = '0;
  logic        lrec_ready;
  logic        trec_valid = 1'b0;
  logic [63:0] trec_beat = '0;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 1'b0;
  logic        record_loss;

  int          errors = 0;
  int          seed = 1;
  int          mode = 0;
  bit          sources_on = 1'b0;
  bit          tiles_on = 1'b0;
  int          cycle = 0;
  int          tile_spread = 60;

  // what went in and what came out, per phase
  logic [63:0] linker_first[$];
  logic [63:0] linker_second[$];
  bit          linker_two[$];
  int          linker_taken_at[$];
  logic [63:0] tile_sent[$];
  int          tile_sent_at[$];
  logic [63:0] out_beats[$];
  int          loss_pulses = 0;
  int          linker_index = 0;
  int          link_sequence = 0;
  int          tile_sequence = 0;
  bit          hold_valid = 1'b0;
  logic [63:0] held_data;

  always #4.1665 clk = ~clk;

  records dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .lrec_valid  (lrec_valid),
    .lrec_two    (lrec_two),
    .lrec_beat0  (lrec_beat0),
    .lrec_beat1  (lrec_beat1),
    .lrec_ready  (lrec_ready),
    .trec_valid  (trec_valid),
    .trec_beat   (trec_beat),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .record_loss (record_loss)
  );

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // link monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (rec_valid) begin
        fail("rec_valid high in reset");
      end
      hold_valid <= 1'b0;
    end else begin
      if (hold_valid && !(rec_valid && rec_data === held_data)) begin
        fail("beat not held while rec_ready was low");
      end
      hold_valid <= rec_valid && !rec_ready;
      held_data <= rec_data;
      if (rec_valid && rec_ready) begin
        out_beats.push_back(rec_data);
      end
      if (record_loss) begin
        loss_pulses++;
      end
      if (lrec_valid && lrec_ready) begin
        linker_taken_at.push_back(cycle);
      end
    end
  end

  // linker source: whole records, held until taken
  initial begin
    forever begin
      @(negedge clk);
      if (lrec_valid && linker_taken_at.size() > linker_index) begin
        linker_index++;
        lrec_valid = 1'b0;
      end
      if (!lrec_valid && sources_on && ($urandom % 4) != 0) begin
        int kind;
        logic [63:0] first;
        logic [63:0] second;
        kind = $urandom % 10;
        link_sequence++;
        second = {4'hE, 28'(link_sequence), $urandom};
        if (kind < 5) begin
          first = {4'd1, 8'(link_sequence), 9'(link_sequence), 1'b0, 18'(link_sequence), 24'd0};
        end else if (kind < 8) begin
          first = {4'd2, 8'(link_sequence), 9'(link_sequence), 9'(link_sequence >> 9), 34'd0};
        end else begin
          first = {4'd4, 8'(link_sequence), 1'b0, 10'(link_sequence), 10'd0, 8'd0, 23'(link_sequence)};
        end
        lrec_valid = 1'b1;
        lrec_two = kind < 5;
        lrec_beat0 = first;
        lrec_beat1 = second;
        linker_first.push_back(first);
        linker_second.push_back(second);
        linker_two.push_back(kind < 5);
      end
    end
  end

  // tile source: pulses at least four cycles apart
  initial begin
    forever begin
      @(negedge clk);
      trec_valid = 1'b0;
      if (tiles_on) begin
        repeat (3 + $urandom % tile_spread) @(negedge clk);
        if (tiles_on) begin
          tile_sequence++;
          trec_valid = 1'b1;
          trec_beat = {4'd3, 8'(tile_sequence), 10'(tile_sequence), 13'(tile_sequence), 13'(tile_sequence >> 13), 16'd0};
          tile_sent.push_back(trec_beat);
          tile_sent_at.push_back(cycle);
        end
      end
    end
  end

  // receiver
  initial begin
    int stretch;
    stretch = 0;
    forever begin
      @(negedge clk);
      case (mode)
        0: rec_ready = 1'b1;
        1: rec_ready = ($urandom % 2) == 0;
        2: begin
          stretch = (stretch + 1) % 400;
          rec_ready = stretch >= 350;
        end
        3: rec_ready = ~rec_ready;
        5: rec_ready = 1'b0;
        default: rec_ready = ($urandom % 10) != 0;
      endcase
    end
  end

  // compare the output with the two sources
  task automatic analyse(input string name, input bit expect_no_drop);
    int link_at;
    int tile_at;
    int dropped;
    int losses;
    int frames;
    int drop_times[$];
    int beat;
    link_at = 0;
    tile_at = 0;
    dropped = 0;
    frames = 0;
    beat = 0;
    // tile records first, to find every drop
    foreach (out_beats[index]) begin
      if (out_beats[index][63:60] == 4'd3) begin
        while (tile_at < tile_sent.size() && tile_sent[tile_at] !== out_beats[index]) begin
          drop_times.push_back(tile_sent_at[tile_at]);
          tile_at++;
          dropped++;
        end
        if (tile_at == tile_sent.size()) begin
          fail($sformatf("%s: tile record %016h out of order or unknown", name, out_beats[index]));
          break;
        end
        tile_at++;
      end
    end
    for (int index = tile_at; index < tile_sent.size(); index++) begin
      drop_times.push_back(tile_sent_at[index]);
      dropped++;
    end

    // then the linker's records, whole and in order
    while (beat < out_beats.size()) begin
      logic [63:0] got;
      logic [63:0] want;
      got = out_beats[beat];
      if (got[63:60] == 4'd3) begin
        beat++;
        continue;
      end
      if (link_at >= linker_first.size()) begin
        fail($sformatf("%s: linker beat %016h not sent", name, got));
        break;
      end
      want = linker_first[link_at];
      if (want[63:60] == 4'd4) begin
        losses = 0;
        while (drop_times.size() > 0 && drop_times[0] < linker_taken_at[link_at]) begin
          void'(drop_times.pop_front());
          losses++;
        end
        want[30:23] = (losses > 255) ? 8'd255 : 8'(losses);
        frames++;
      end
      if (got !== want) begin
        fail($sformatf("%s: linker beat %016h, expected %016h", name, got, want));
      end
      if (linker_two[link_at]) begin
        if (beat + 1 >= out_beats.size() || out_beats[beat + 1] !== linker_second[link_at]) begin
          fail($sformatf("%s: second beat of record %0d not next", name, link_at));
        end
        beat++;
      end
      link_at++;
      beat++;
    end
    if (link_at != linker_first.size()) begin
      fail($sformatf("%s: %0d linker records missing", name, linker_first.size() - link_at));
    end
    if (dropped != loss_pulses) begin
      fail($sformatf("%s: %0d tile records dropped, %0d record_loss pulses", name, dropped, loss_pulses));
    end
    if (expect_no_drop && dropped != 0) begin
      fail($sformatf("%s: %0d tile records dropped with rec_ready high", name, dropped));
    end
    $display("%s: %0d beats, %0d linker records (%0d frame records), %0d tile records, %0d dropped",
             name, out_beats.size(), link_at, frames, tile_sent.size(), dropped);
  endtask

  task automatic clear_logs();
    linker_first.delete();
    linker_second.delete();
    linker_two.delete();
    linker_taken_at.delete();
    tile_sent.delete();
    tile_sent_at.delete();
    out_beats.delete();
    loss_pulses = 0;
    linker_index = 0;
  endtask

  // one phase: sources run, then a closing frame record and a drain
  task automatic phase(input string name, input int ready_mode, input int cycles);
    mode = ready_mode;
    sources_on = 1'b1;
    tiles_on = 1'b1;
    repeat (cycles) @(negedge clk);
    tiles_on = 1'b0;
    sources_on = 1'b0;
    wait (!lrec_valid);
    @(negedge clk);
    lrec_valid = 1'b1;
    lrec_two = 1'b0;
    lrec_beat0 = {4'd4, 8'hFF, 52'd0};
    linker_first.push_back(lrec_beat0);
    linker_second.push_back('0);
    linker_two.push_back(1'b0);
    mode = 0;
    repeat (200) @(negedge clk);
    analyse(name, ready_mode == 0);
    clear_logs();
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    #1;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    phase("rec_ready high", 0, 20000);
    phase("rec_ready random", 1, 20000);
    phase("rec_ready low in long stretches", 2, 20000);
    phase("rec_ready alternating", 3, 20000);
    phase("rec_ready mostly high", 4, 20000);
    tile_spread = 1;
    phase("tile records four cycles apart, rec_ready high", 0, 20000);
    phase("tile records four cycles apart, rec_ready random", 1, 20000);
    tile_spread = 60;

    // more than 255 drops before one frame record
    mode = 5;
    tiles_on = 1'b1;
    repeat (12000) @(negedge clk);
    tiles_on = 1'b0;
    @(negedge clk);
    lrec_valid = 1'b1;
    lrec_two = 1'b0;
    lrec_beat0 = {4'd4, 8'hFE, 52'd0};
    linker_first.push_back(lrec_beat0);
    linker_second.push_back('0);
    linker_two.push_back(1'b0);
    repeat (20) @(negedge clk);
    mode = 0;
    repeat (200) @(negedge clk);
    analyse("saturating loss count", 1'b0);
    clear_logs();

    // reset in mid-stream, then a clean phase
    mode = 1;
    sources_on = 1'b1;
    tiles_on = 1'b1;
    repeat (3000) @(negedge clk);
    rst_n = 1'b0;
    sources_on = 1'b0;
    tiles_on = 1'b0;
    #200;
    lrec_valid = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    clear_logs();
    repeat (100) @(negedge clk);
    if (out_beats.size() != 0) begin
      fail("beats after reset with no input");
    end
    phase("after reset", 1, 10000);

    $display("%0d errors", errors);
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
