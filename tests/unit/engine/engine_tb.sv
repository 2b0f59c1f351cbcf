`timescale 1ns / 1ps

module engine_tb;
  import mser_pkg::*;

  localparam int WORDS = 1 << 21;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] pix_tdata = 8'd0;
  logic pix_tvalid = 1'b0;
  logic pix_tlast = 1'b0;
  logic pix_tuser = 1'b0;
  logic pix_tready;
  logic [63:0] out_tdata;
  logic out_tvalid;
  logic out_tlast;
  logic out_tready = 1'b1;
  config_t config_held = CONFIG_RESET;
  logic bist_done;
  logic bist_pass;

  always #3.125 clk = !clk;

  mser_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .pix_tready(pix_tready),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tready(out_tready),
    .config_held(config_held),
    .config_loaded(1'b1),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_pass(bist_pass)
  );

  // case file
  logic [63:0] words [WORDS];

  typedef struct {
    config_t settings;
    int width;
    int height;
    int pixel_word;
    int expect_word;
    int expect_count;
    bit lost;
    int stream_runs;
    int stream_regions;
  } frame_t;

  frame_t frames [$];
  string case_path;
  int gap_percent;
  int stall_percent;
  int seed;
  int engine;
  int errors = 0;
  longint first_pixel_cycle = -1;
  longint last_pixel_cycle = 0;
  longint pixels_taken = 0;
  longint cycle = 0;

  longint merge_cycles [32];
  longint closure_cycles [16];
  longint compaction_cycles [8];
  longint next_staged = 0;
  longint next_own = 0;
  longint next_scanning = 0;
  longint next_left = 0;
  longint finish_walk = 0;
  longint finish_busy = 0;
  longint loop_starts = 0;
  longint loop_starts_root = 0;
  longint finish_undecided = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    merge_cycles[dut.u_merge_unit.state]++;
    closure_cycles[dut.u_closure_scan.state]++;
    compaction_cycles[dut.u_region_filter.compact_state]++;
    if (dut.u_merge_unit.state == 6) begin
      if (dut.walk_running) finish_walk++;
      else if (!dut.port_a_decided) finish_undecided++;
      else if (dut.attribute_busy) finish_busy++;
    end
    if (dut.u_merge_unit.state == 2) begin
      if (dut.u_merge_unit.staged_valid) begin
        next_staged++;
        if (dut.u_merge_unit.staged_own) next_own++;
      end else if (dut.u_merge_unit.left_pending) next_left++;
      else if (!dut.u_merge_unit.scan_done) next_scanning++;
      if (dut.u_merge_unit.state_next == 5) begin
        loop_starts++;
        if (dut.u_merge_unit.node_z_next == 0) loop_starts_root++;
      end
    end
  end

  task automatic profile();
    $write("merge states:");
    foreach (merge_cycles[i]) if (merge_cycles[i] != 0) $write(" %0d:%0d", i, merge_cycles[i]);
    $write("\nclosure states:");
    foreach (closure_cycles[i]) if (closure_cycles[i] != 0) $write(" %0d:%0d", i, closure_cycles[i]);
    $write("\ncompaction states:");
    foreach (compaction_cycles[i]) if (compaction_cycles[i] != 0) $write(" %0d:%0d", i, compaction_cycles[i]);
    $write("\nfinish: walking %0d, undecided %0d, busy %0d", finish_walk, finish_undecided,
           finish_busy);
    $write("\nnext: staged %0d (own %0d), left %0d, scanning %0d\n", next_staged, next_own,
           next_left, next_scanning);
    $write("loops: %0d started, %0d of them from a root\n", loop_starts, loop_starts_root);
  endtask

  function automatic logic [31:0] clamp(input logic [31:0] value, input logic [31:0] lowest,
                                        input logic [31:0] highest);
    if (value < lowest) return lowest;
    if (value > highest) return highest;
    return value;
  endfunction

  task automatic parse();
    int index = 0;
    config_t settings = CONFIG_RESET;
    forever begin
      logic [63:0] word = words[index];
      logic [7:0] kind = word[63:56];
      bit mine = (int'(word[51:48]) == engine);
      if (kind == 8'h02 && !mine) begin
        index += 1 + (int'(word[31:16]) * int'(word[15:0]) + 7) / 8;
      end else if (kind == 8'h03 && !mine) begin
        index += 1 + int'(word[31:0]);
      end else if (kind == 8'h04 && !mine) begin
        index += 4;
      end else if (kind != 8'hFF && !mine) begin
        index += 1;
      end else if (kind == 8'h01) begin
        logic [31:0] value = word[31:0];
        unique case (word[47:40])
          8'd0: settings.width = 11'(clamp(value & 32'h7FF, 16, 1024));
          8'd1: settings.height = 11'(clamp(value & 32'h7FF, 1, 1024));
          8'd2: settings.area_min = value[20:0];
          8'd3: settings.area_max = value[20:0];
          8'd4: settings.area_open = value[20:0];
          8'd5: settings.level_min = value[7:0];
          8'd6: settings.level_max = value[7:0];
          8'd7: settings.stability_step = value[7:0];
          8'd8: settings.growth_max = value[7:0];
          default: $fatal(1, "unknown field %0d", word[47:40]);
        endcase
        index++;
      end else if (kind == 8'h02) begin
        frame_t frame;
        frame.settings = settings;
        frame.width = int'(word[31:16]);
        frame.height = int'(word[15:0]);
        frame.pixel_word = index + 1;
        frame.expect_word = -1;
        frame.lost = 1'b0;
        frame.stream_runs = -1;
        frame.stream_regions = -1;
        frames.push_back(frame);
        index += 1 + (frame.width * frame.height + 7) / 8;
      end else if (kind == 8'h03) begin
        frames[frames.size() - 1].expect_word = index + 1;
        frames[frames.size() - 1].expect_count = int'(word[31:0]);
        index += 1 + int'(word[31:0]);
      end else if (kind == 8'h04) begin
        frames[frames.size() - 1].lost = word[0];
        index += 4;
      end else if (kind == 8'h05) begin
        frames[frames.size() - 1].stream_runs = int'(word[31:16]);
        frames[frames.size() - 1].stream_regions = int'(word[15:0]);
        index += 1;
      end else if (kind == 8'hFF) begin
        break;
      end else begin
        $fatal(1, "bad record %h at word %0d", word, index);
      end
    end
  endtask

  // pixel driver
  task automatic drive();
    foreach (frames[f]) begin
      int total = frames[f].width * frames[f].height;
      int runs = 0;
      longint frame_first = -1;
      longint frame_cycles;
      logic [7:0] previous = 8'd0;
      config_held = frames[f].settings;
      for (int k = 0; k < total; k++) begin
        logic [63:0] word = words[frames[f].pixel_word + k / 8];
        logic [7:0] pixel = word[8 * (k % 8) +: 8];
        if (k % frames[f].width == 0 || pixel != previous) runs++;
        previous = pixel;
        while ($urandom_range(99) < gap_percent) begin
          pix_tvalid <= 1'b0;
          @(posedge clk);
        end
        pix_tvalid <= 1'b1;
        pix_tdata <= pixel;
        pix_tuser <= (k == 0);
        pix_tlast <= ((k % frames[f].width) == frames[f].width - 1);
        @(posedge clk);
        while (!pix_tready) begin
          @(posedge clk);
        end
        pixels_taken++;
        if (first_pixel_cycle < 0) first_pixel_cycle = cycle;
        if (frame_first < 0) frame_first = cycle;
        last_pixel_cycle = cycle;
      end
      pix_tvalid <= 1'b0;
      frame_cycles = last_pixel_cycle - frame_first + 1;
      $write("frame %0d rate: %0d pixels, %0d cycles, %0d runs, %0d.%02d pixels a run, ", f, total,
             frame_cycles, runs, total / runs, 100 * total / runs % 100);
      $display("%0d.%02d cycles a run, %0d pixels a kilocycle", frame_cycles / runs,
               100 * frame_cycles / runs % 100, 1000 * total / frame_cycles);
    end
    pix_tvalid <= 1'b0;
  endtask

  // output checker
  task automatic check_frame(int f, logic [63:0] received [$]);
    int expected_counts [logic [63:0]];
    int received_runs = 0;
    int received_regions = 0;
    logic [63:0] end_beat;
    logic [63:0] expected_end;
    int bad = 0;
    end_beat = received.pop_back();
    expected_end = words[frames[f].expect_word + frames[f].expect_count - 1];
    for (int i = 0; i < frames[f].expect_count - 1; i++) begin
      expected_counts[words[frames[f].expect_word + i]]++;
    end
    foreach (received[i]) begin
      logic [3:0] kind = received[i][63:60];
      if (kind == BEAT_RUN) received_runs++;
      if (kind == BEAT_REGION) begin
        received_regions++;
        if (i + 1 >= received.size() || received[i + 1][63:60] != BEAT_BOX) begin
          $display("frame %0d: region beat without its box beat", f);
          bad++;
        end
      end
      if (!expected_counts.exists(received[i]) || expected_counts[received[i]] == 0) begin
        if (bad < 8) $display("frame %0d: unexpected beat %h", f, received[i]);
        bad++;
      end else begin
        expected_counts[received[i]]--;
      end
    end
    if (!frames[f].lost) begin
      foreach (expected_counts[beat]) begin
        if (expected_counts[beat] != 0) begin
          if (bad < 16) $display("frame %0d: missing beat %h", f, beat);
          bad++;
        end
      end
      if (end_beat != expected_end) begin
        $display("frame %0d: end beat %h, expected %h", f, end_beat, expected_end);
        bad++;
      end
    end else begin
      if (end_beat[2:0] != expected_end[2:0] || end_beat[59:52] != expected_end[59:52]
          || end_beat[51:36] != 16'(received_regions) || end_beat[35:16] != 20'(received_runs)) begin
        $display("frame %0d: lost frame end beat %h, expected flags of %h, %0d regions %0d runs",
                 f, end_beat, expected_end, received_regions, received_runs);
        bad++;
      end
      // the streaming rules fix how many beats precede the overflow
      if (frames[f].stream_runs >= 0 && (received_runs != frames[f].stream_runs
          || received_regions != frames[f].stream_regions)) begin
        $display("frame %0d: lost after %0d runs and %0d regions, the model gives %0d and %0d",
                 f, received_runs, received_regions, frames[f].stream_runs, frames[f].stream_regions);
        bad++;
      end
    end
    if (end_beat[63:60] != BEAT_END) begin
      $display("frame %0d: last beat is not an end beat", f);
      bad++;
    end
    $display("frame %0d %0dx%0d: %0d beats, %0d runs, %0d regions, %s", f, frames[f].width,
             frames[f].height, received.size(), received_runs, received_regions,
             bad == 0 ? "ok" : "FAILED");
    errors += bad;
  endtask

  task automatic monitor();
    foreach (frames[f]) begin
      logic [63:0] received [$];
      forever begin
        @(posedge clk);
        if (out_tvalid && out_tready) begin
          received.push_back(out_tdata);
          if (out_tlast) break;
        end else if (out_tlast && out_tvalid && out_tdata[63:60] != BEAT_END) begin
          $display("tlast on a beat that is not an end beat");
          errors++;
        end
      end
      check_frame(f, received);
    end
  endtask

  always @(posedge clk) begin
    out_tready <= ($urandom_range(99) >= stall_percent);
  end

  initial begin
    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case given");
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("engine=%d", engine)) engine = 0;
    void'($urandom(seed));
    $readmemh(case_path, words);
    parse();
    $display("%0d frames from %s", frames.size(), case_path);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    fork
      drive();
      monitor();
    join
    $display("pixels %0d over %0d cycles: %0d pixels per kilocycle", pixels_taken,
             last_pixel_cycle - first_pixel_cycle + 1,
             1000 * pixels_taken / (last_pixel_cycle - first_pixel_cycle + 1));
    profile();
    if (frames.size() == 0) begin
      $fatal(1, "ENGINE FAIL no frames for engine %0d", engine);
    end else if (errors == 0) begin
      $display("ENGINE PASS");
    end else begin
      $fatal(1, "ENGINE FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    longint limit;
    if (!$value$plusargs("timeout=%d", limit)) limit = 2000000;
    repeat (limit) @(posedge clk);
    $display("merge state %0d, closure state %0d, compaction state %0d, queue %0d",
             dut.u_merge_unit.state, dut.u_closure_scan.state,
             dut.u_region_filter.compact_state, dut.u_run_detector.count);
    $display("ENGINE FAIL timeout");
    $fatal(1, "timeout");
  end

endmodule
