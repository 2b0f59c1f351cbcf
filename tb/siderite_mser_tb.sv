`timescale 1ns/1ps

module siderite_mser_tb;

  localparam int ENGINES = mser_pkg::ENGINE_COUNT;
  localparam int RING_BYTES = 17 * ENGINES;
  localparam int CASE_WORDS = 1 << 19;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_JOBS = 128;
  localparam int RESET_IDLE_CYCLES = 10;
  localparam int CROSSING_CYCLES = 24;
  localparam int STALL_LIMIT_CYCLES = 20000;
  localparam int QUIET_CYCLES = 200;
  // The detector takes pixels while two run-queue entries are free, so an engine that was idle at
  // the frame start keeps pix_tready high while the frame has begun at most 30 runs. The check
  // stops two runs short, for the pixels that the input's two registers hold.
  localparam int START_RUNS_UNSTALLED = 28;
  // The rate after an overflow is taken from the next row on, and allows for a row end of up to
  // 300 cycles and 31 queued runs that the merge unit may still owe for the rows before.
  localparam int LOSS_STALL_CYCLES = 400;

  localparam int JOB_CASE = 0;
  localparam int JOB_PEAKS = 1;
  localparam int MANGLE_NONE = 0;
  localparam int MANGLE_TLAST = 1;
  localparam int MANGLE_TUSER = 2;

  localparam int READY_RANDOM = 0;
  localparam int READY_BURSTS = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_MANUAL = 3;

  localparam logic [31:0] IDCODE = 32'h15D3_E001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // 17 ring bytes of one engine, byte b in bits [8b+7:8b]
  typedef logic [135:0] engine_config_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [8*ENGINES-1:0] pix_tdata;
  logic [ENGINES-1:0] pix_tvalid;
  logic [ENGINES-1:0] pix_tlast;
  logic [ENGINES-1:0] pix_tuser;
  logic [ENGINES-1:0] pix_tready;
  logic [64*ENGINES-1:0] out_tdata;
  logic [ENGINES-1:0] out_tvalid;
  logic [ENGINES-1:0] out_tlast;
  logic [ENGINES-1:0] out_tready;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_din = 8'h00;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic [7:0] ring_dout;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  siderite_mser dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tlast   (pix_tlast),
    .pix_tuser   (pix_tuser),
    .pix_tready  (pix_tready),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tready  (out_tready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_din    (ring_din),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_dout   (ring_dout),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // per-engine stream drive
  logic [7:0] drive_data [ENGINES];
  logic drive_valid [ENGINES];
  logic drive_last [ENGINES];
  logic drive_user [ENGINES];
  logic sink_ready [ENGINES];

  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      drive_data[e] = 8'h00;
      drive_valid[e] = 1'b0;
      drive_last[e] = 1'b0;
      drive_user[e] = 1'b0;
      sink_ready[e] = 1'b0;
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      pix_tdata[8*e +: 8] = drive_data[e];
      pix_tvalid[e] = drive_valid[e];
      pix_tlast[e] = drive_last[e];
      pix_tuser[e] = drive_user[e];
      out_tready[e] = sink_ready[e];
    end
  end

  // run options
  string test_name = "";
  string case_name = "";
  real period_ns = 6.25;
  int seed = 1;

  // Frame timing: the cycle in which each frame's end-of-frame beat is taken, against the cycles that
  // tests/cases/cycles.txt records for the same run on the RTL at its freeze (scripts/record_cycles.py writes
  // it from the bench's FRAME_CYCLE lines). The block's rate is part of its specification, so a change of
  // timing that leaves every value right still fails here; after a deliberate change of timing, record the
  // file again and review its difference.
  localparam string CYCLES_FILE = "tests/cases/cycles.txt";
  string run_key = "";
  longint recorded_cycle [string];
  int recorded_frames [ENGINES];
  bit recorded_run = 1'b0;
  // +record_cycles prints the cycles without comparing them, for scripts/record_cycles.py
  bit record_cycles = 1'b0;
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  // random numbers, own generator so that every simulator draws the same
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // clocks
  bit tck_enable = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk and tck start off the clk grid, so that no two edges meet
  initial begin
    #7.3;
    forever #25.0 ring_clk = ~ring_clk;
  end

  initial begin
    #11.1;
    forever begin
      #25.0;
      if (tck_enable)
        tck = ~tck;
    end
  end

  // case file
  logic [63:0] case_word [CASE_WORDS];
  int case_length = 0;

  int frame_count [ENGINES];
  int frame_pixels_at [ENGINES][MAX_FRAMES];
  int frame_width [ENGINES][MAX_FRAMES];
  int frame_height [ENGINES][MAX_FRAMES];
  int frame_expect_at [ENGINES][MAX_FRAMES];
  int frame_expect_count [ENGINES][MAX_FRAMES];
  bit frame_has_expect [ENGINES][MAX_FRAMES];
  bit frame_has_info [ENGINES][MAX_FRAMES];
  bit frame_lost [ENGINES][MAX_FRAMES];
  int frame_peak_nodes [ENGINES][MAX_FRAMES];
  int frame_peak_entries [ENGINES][MAX_FRAMES];
  int frame_peak_labels [ENGINES][MAX_FRAMES];
  int frame_loss_pixel [ENGINES][MAX_FRAMES];
  int frame_rest_pixel [ENGINES][MAX_FRAMES];
  engine_config_t frame_config [ENGINES][MAX_FRAMES];

  engine_config_t reset_config;

  function automatic engine_config_t config_image(logic [31:0] field [9]);
    engine_config_t image;
    image[15:0] = field[0][15:0];
    image[31:16] = field[1][15:0];
    image[55:32] = field[2][23:0];
    image[79:56] = field[3][23:0];
    image[103:80] = field[4][23:0];
    image[111:104] = field[5][7:0];
    image[119:112] = field[6][7:0];
    image[127:120] = field[7][7:0];
    image[135:128] = field[8][7:0];
    return image;
  endfunction

  function automatic void make_reset_config();
    logic [31:0] field [9];
    field[0] = 1024;
    field[1] = 1024;
    field[2] = 32;
    field[3] = 1048576;
    field[4] = 0;
    field[5] = 0;
    field[6] = 255;
    field[7] = 4;
    field[8] = 64;
    reset_config = config_image(field);
  endfunction

  task automatic load_case(string name);
    string path;
    int file;
    int at;
    int engine;
    int index;
    logic [63:0] word;
    logic [31:0] field [ENGINES][9];
    bit ended;

    path = {"tests/cases/", name, ".memh"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s not found", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < CASE_WORDS; i++)
      case_word[i] = 64'h0;
    $readmemh(path, case_word);

    for (int e = 0; e < ENGINES; e++) begin
      frame_count[e] = 0;
      field[e][0] = 1024;
      field[e][1] = 1024;
      field[e][2] = 32;
      field[e][3] = 1048576;
      field[e][4] = 0;
      field[e][5] = 0;
      field[e][6] = 255;
      field[e][7] = 4;
      field[e][8] = 64;
    end

    at = 0;
    ended = 1'b0;
    while (!ended && !failed) begin
      if (at >= CASE_WORDS) begin
        fail($sformatf("case %s has no END record", name));
        return;
      end
      word = case_word[at];
      engine = int'(word[51:48]);
      index = int'(word[47:32]);
      if (word[63:56] != 8'hFF && engine >= ENGINES) begin
        fail($sformatf("case %s word %0d names engine %0d", name, at, engine));
        return;
      end
      case (word[63:56])
        8'h01: begin
          if (word[47:40] > 8) begin
            fail($sformatf("case %s word %0d names field %0d", name, at, word[47:40]));
            return;
          end
          field[engine][word[47:40]] = word[31:0];
          at += 1;
        end
        8'h02: begin
          if (index != frame_count[engine] || index >= MAX_FRAMES) begin
            fail($sformatf("case %s word %0d: frame %0d of engine %0d out of order", name, at, index, engine));
            return;
          end
          frame_width[engine][index] = int'(word[31:16]);
          frame_height[engine][index] = int'(word[15:0]);
          frame_pixels_at[engine][index] = at + 1;
          frame_config[engine][index] = config_image(field[engine]);
          frame_has_expect[engine][index] = 1'b0;
          frame_has_info[engine][index] = 1'b0;
          frame_lost[engine][index] = 1'b0;
          frame_count[engine] += 1;
          at += 1 + (frame_width[engine][index] * frame_height[engine][index] + 7) / 8;
        end
        8'h03: begin
          if (index >= frame_count[engine] || word[31:0] == 0) begin
            fail($sformatf("case %s word %0d: bad EXPECT record", name, at));
            return;
          end
          frame_expect_at[engine][index] = at + 1;
          frame_expect_count[engine][index] = int'(word[31:0]);
          frame_has_expect[engine][index] = 1'b1;
          at += 1 + int'(word[31:0]);
        end
        8'h04: begin
          if (index >= frame_count[engine]) begin
            fail($sformatf("case %s word %0d: INFO for a missing frame", name, at));
            return;
          end
          frame_has_info[engine][index] = 1'b1;
          frame_lost[engine][index] = word[0];
          frame_loss_pixel[engine][index] = int'(word[31:8]);
          frame_rest_pixel[engine][index] = (frame_loss_pixel[engine][index] / frame_width[engine][index] + 1) * frame_width[engine][index];
          frame_peak_nodes[engine][index] = int'(case_word[at + 1]);
          frame_peak_entries[engine][index] = int'(case_word[at + 2]);
          frame_peak_labels[engine][index] = int'(case_word[at + 3]);
          at += 4;
        end
        8'hFF: begin
          ended = 1'b1;
          at += 1;
        end
        default: begin
          fail($sformatf("case %s word %0d: unknown record %016h", name, at, word));
          return;
        end
      endcase
    end
    case_length = at;

    for (int e = 0; e < ENGINES; e++)
      for (int f = 0; f < frame_count[e]; f++)
        if (!frame_has_expect[e][f] || !frame_has_info[e][f]) begin
          fail($sformatf("case %s: engine %0d frame %0d lacks its EXPECT or INFO record", name, e, f));
          return;
        end
    $display("case %s: %0d words, frames per engine%s", name, case_length, per_engine(frame_count));
  endtask

  // jobs: frames in the order an engine is sent them
  int job_count [ENGINES];
  int job_kind [ENGINES][MAX_JOBS];
  int job_frame [ENGINES][MAX_JOBS];
  int job_width [ENGINES][MAX_JOBS];
  int job_height [ENGINES][MAX_JOBS];
  logic [7:0] job_value [ENGINES][MAX_JOBS];
  int job_mangle [ENGINES][MAX_JOBS];
  int job_junk [ENGINES][MAX_JOBS];
  int job_sent_pixels [ENGINES][MAX_JOBS];
  longint job_first_cycle [ENGINES][MAX_JOBS];
  longint job_last_cycle [ENGINES][MAX_JOBS];
  longint job_loss_cycle [ENGINES][MAX_JOBS];
  engine_config_t job_config [ENGINES][MAX_JOBS];

  function automatic int add_case_job(int e, int f, int mangle, int junk);
    int j;
    j = job_count[e];
    if (j >= MAX_JOBS) begin
      fail("too many jobs");
      return 0;
    end
    job_kind[e][j] = JOB_CASE;
    job_frame[e][j] = f;
    job_width[e][j] = frame_width[e][f];
    job_height[e][j] = frame_height[e][f];
    job_value[e][j] = 8'h00;
    job_mangle[e][j] = mangle;
    job_junk[e][j] = junk;
    job_sent_pixels[e][j] = frame_width[e][f] * frame_height[e][f];
    job_loss_cycle[e][j] = -1;
    job_config[e][j] = frame_config[e][f];
    job_count[e] += 1;
    return j;
  endfunction

  function automatic int add_peaks_job(int e, int width, int height, logic [7:0] value, engine_config_t config_bytes);
    int j;
    j = job_count[e];
    if (j >= MAX_JOBS) begin
      fail("too many jobs");
      return 0;
    end
    job_kind[e][j] = JOB_PEAKS;
    job_frame[e][j] = -1;
    job_width[e][j] = width;
    job_height[e][j] = height;
    job_value[e][j] = value;
    job_mangle[e][j] = MANGLE_NONE;
    job_junk[e][j] = 0;
    job_sent_pixels[e][j] = width * height;
    job_loss_cycle[e][j] = -1;
    job_config[e][j] = config_bytes;
    job_count[e] += 1;
    return j;
  endfunction

  // One-pixel peaks 50 above the background in every sixteenth column, shifted by eight on
  // odd rows so that no two touch. Two rows of them take 129 labels, well within the table.
  function automatic logic [7:0] peak_pixel(logic [7:0] background, int x, int y);
    return x % 16 == (y % 2 == 0 ? 12 : 4) ? background + 8'd50 : background;
  endfunction

  function automatic int peak_row_runs(logic [7:0] background, int width, int y);
    int count = 1;
    for (int x = 1; x < width; x++)
      if (peak_pixel(background, x, y) != peak_pixel(background, x - 1, y))
        count += 1;
    return count;
  endfunction

  function automatic logic [7:0] job_pixel(int e, int j, int k);
    logic [63:0] word;
    if (job_kind[e][j] == JOB_PEAKS)
      return peak_pixel(job_value[e][j], k % job_width[e][j], k / job_width[e][j]);
    word = case_word[frame_pixels_at[e][job_frame[e][j]] + k / 8];
    return word[8 * (k % 8) +: 8];
  endfunction

  function automatic string job_label(int e, int j);
    string label;
    if (job_kind[e][j] == JOB_PEAKS)
      return $sformatf("engine %0d peaks %0dx%0d", e, job_width[e][j], job_height[e][j]);
    label = $sformatf("engine %0d frame %0d", e, job_frame[e][j]);
    if (job_mangle[e][j] == MANGLE_TLAST)
      label = {label, " (tlast error)"};
    if (job_mangle[e][j] == MANGLE_TUSER)
      label = {label, " (tuser error)"};
    return label;
  endfunction

  // configuration as the bench has written it
  // ring_flips counts the toggle's flips since ring_rst_n, one for leaving the reset and one an update
  int ring_flips = 0;
  bit toggle_flips_seen [2] = '{1'b0, 1'b0};
  engine_config_t held_config [ENGINES];
  longint config_ready_cycle [ENGINES];
  bit preload_hold [ENGINES];
  engine_config_t ring_content [ENGINES];
  int updates_in_frame = 0;
  int updates_back_to_back = 0;
  bit update_in_frame [ENGINES];
  realtime last_pixel_time [ENGINES];

  // cycle count and monitors
  longint cycle = 0;
  // set once power_up has asserted the resets: nothing the design drives before that is judged
  bit powered = 1'b0;
  int cycles_since_release = 0;
  bit reset_since_edge = 1'b0;
  longint last_transfer_cycle = 0;
  bit stall_watch = 1'b1;

  int jobs_started [ENGINES];
  int jobs_sent [ENGINES];
  bit engine_in_frame [ENGINES];
  bit driver_abort [ENGINES];
  int drivers_busy = 0;
  int pixels_accepted [ENGINES];
  longint first_accept_cycle [ENGINES];
  longint last_accept_cycle [ENGINES];

  // output checking
  // Frames in flight sit in a plain ring and not in a queue per engine, because Verilator 5.046
  // loses a queue's content in a one-element array when the index is a variable.
  int open_job [ENGINES][MAX_JOBS];
  int open_head [ENGINES];
  int open_tail [ENGINES];
  bit head_loaded [ENGINES];
  int run_set [ENGINES][logic [63:0]];
  int region_set [ENGINES][logic [127:0]];
  int expect_runs [ENGINES];
  int expect_regions [ENGINES];
  logic [63:0] expect_end [ENGINES];
  bit expect_lost [ENGINES];
  int received_runs [ENGINES];
  int received_regions [ENGINES];
  bit region_pending [ENGINES];
  logic [63:0] region_first [ENGINES];
  int frame_number [ENGINES];
  int frames_checked [ENGINES];

  function automatic string per_engine(int values [ENGINES]);
    string text = "";
    for (int e = 0; e < ENGINES; e++)
      text = {text, $sformatf(" %0d", values[e])};
    return text;
  endfunction

  function automatic int frames_open(int e);
    return open_tail[e] - open_head[e];
  endfunction

  function automatic int head_job(int e);
    return open_job[e][open_head[e] % MAX_JOBS];
  endfunction

  function automatic void open_frame(int e, int j);
    open_job[e][open_tail[e] % MAX_JOBS] = j;
    open_tail[e] += 1;
  endfunction

  function automatic int queued_frames();
    int total = 0;
    for (int e = 0; e < ENGINES; e++)
      total += frames_open(e);
    return total;
  endfunction

  function automatic int sum(int values [ENGINES]);
    int total = 0;
    for (int e = 0; e < ENGINES; e++)
      total += values[e];
    return total;
  endfunction
  longint beats_checked = 0;
  bit waiting_valid [ENGINES];
  logic [63:0] waiting_data [ENGINES];
  logic waiting_last [ENGINES];

  // memory BIST watch
  // From Update-DR an engine is armed. Its run starts within 8 cycles of the tck edge that leaves
  // Update-DR, in the cycle before pix_tready is first low after it was high, or at the eighth if
  // it was low throughout. The beat it offers then stays until it transfers, followed by its type
  // 3 beat if it is a type 2 beat, or the type 3 beat owed to a type 2 beat already out; nothing
  // else goes out, from the cycle pix_tready falls on.
  event bist_update;
  longint bist_leave_cycle = -1;
  bit bist_armed [ENGINES];
  bit bist_ready_seen [ENGINES];
  bit bist_watch [ENGINES];
  bit bist_kept [ENGINES];
  logic [63:0] bist_kept_beat [ENGINES];
  bit bist_owed [ENGINES];
  longint bist_start_cycle [ENGINES];
  longint bist_end_cycle [ENGINES];
  longint bist_fall_cycles [ENGINES];
  int bist_dropped [ENGINES];
  string bist_start_note [ENGINES];

  function automatic bit bist_running();
    for (int e = 0; e < ENGINES; e++)
      if (bist_armed[e] || bist_watch[e])
        return 1'b1;
    return 1'b0;
  endfunction

  // the first beat offered after a mark
  bit beat_watch [ENGINES];
  longint first_beat_cycle [ENGINES];

  // frame starts on an idle engine
  bit start_watch [ENGINES];
  int start_runs [ENGINES];
  int start_pixels [ENGINES];

  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      job_count[e] = 0;
      preload_hold[e] = 1'b0;
      update_in_frame[e] = 1'b0;
      last_pixel_time[e] = -1.0;
      config_ready_cycle[e] = 0;
      jobs_started[e] = 0;
      jobs_sent[e] = 0;
      engine_in_frame[e] = 1'b0;
      driver_abort[e] = 1'b0;
      pixels_accepted[e] = 0;
      first_accept_cycle[e] = -1;
      last_accept_cycle[e] = -1;
      open_head[e] = 0;
      open_tail[e] = 0;
      head_loaded[e] = 1'b0;
      region_pending[e] = 1'b0;
      frame_number[e] = 0;
      frames_checked[e] = 0;
      waiting_valid[e] = 1'b0;
      waiting_data[e] = 64'h0;
      waiting_last[e] = 1'b0;
      bist_armed[e] = 1'b0;
      bist_ready_seen[e] = 1'b0;
      bist_watch[e] = 1'b0;
      bist_kept[e] = 1'b0;
      bist_owed[e] = 1'b0;
      bist_start_cycle[e] = 0;
      bist_end_cycle[e] = 0;
      bist_fall_cycles[e] = -1;
      beat_watch[e] = 1'b0;
      first_beat_cycle[e] = -1;
      bist_dropped[e] = 0;
      start_watch[e] = 1'b0;
      start_runs[e] = 0;
      start_pixels[e] = 0;
    end
  end

  function automatic logic [63:0] run_beat(int y, int x_start, int x_end, logic [7:0] value);
    return {4'h1, 10'(y), 10'(x_start), 10'(x_end), 22'h0, value};
  endfunction

  function automatic void load_expected(int e);
    int j;
    int f;
    int at;
    int count;
    int i;
    logic [63:0] beat;
    logic [63:0] second;
    int x_start;

    j = head_job(e);
    run_set[e].delete();
    region_set[e].delete();
    expect_runs[e] = 0;
    expect_regions[e] = 0;
    received_runs[e] = 0;
    received_regions[e] = 0;
    expect_lost[e] = 1'b0;

    if (job_kind[e][j] == JOB_PEAKS) begin
      // with area_open 0 every run keeps its gray, and no region: a peak fails the growth test
      for (int y = 0; y * job_width[e][j] < job_sent_pixels[e][j]; y++) begin
        x_start = 0;
        for (int x = 1; x <= job_width[e][j]; x++)
          if (x == job_width[e][j] || peak_pixel(job_value[e][j], x, y) != peak_pixel(job_value[e][j], x_start, y)) begin
            run_set[e][run_beat(y, x_start, x - 1, peak_pixel(job_value[e][j], x_start, y))] = 1;
            expect_runs[e] += 1;
            x_start = x;
          end
      end
      expect_end[e] = {4'hF, 8'h00, 16'd0, 20'(expect_runs[e]), 13'd0, 3'b000};
    end else begin
      f = job_frame[e][j];
      at = frame_expect_at[e][f];
      count = frame_expect_count[e][f];
      i = 0;
      while (i < count - 1) begin
        beat = case_word[at + i];
        if (beat[63:60] == 4'h1) begin
          if (run_set[e].exists(beat))
            run_set[e][beat] += 1;
          else
            run_set[e][beat] = 1;
          expect_runs[e] += 1;
          i += 1;
        end else if (beat[63:60] == 4'h2 && i + 1 < count - 1 && case_word[at + i + 1][63:60] == 4'h3) begin
          second = case_word[at + i + 1];
          if (region_set[e].exists({beat, second}))
            region_set[e][{beat, second}] += 1;
          else
            region_set[e][{beat, second}] = 1;
          expect_regions[e] += 1;
          i += 2;
        end else begin
          fail($sformatf("case: %s expected beat %0d is %016h", job_label(e, j), i, beat));
          return;
        end
      end
      expect_end[e] = case_word[at + count - 1];
      expect_lost[e] = frame_lost[e][f];
      if (expect_end[e][63:60] != 4'hF) begin
        fail($sformatf("case: %s ends with %016h, not an end-of-frame beat", job_label(e, j), expect_end[e]));
        return;
      end
      if (!expect_lost[e] && (int'(expect_end[e][51:36]) != expect_regions[e] || int'(expect_end[e][35:16]) != expect_runs[e])) begin
        fail($sformatf("case: %s end-of-frame counts %0d/%0d disagree with its %0d regions and %0d runs",
                       job_label(e, j), expect_end[e][51:36], expect_end[e][35:16], expect_regions[e], expect_runs[e]));
        return;
      end
    end
    if (job_mangle[e][j] != MANGLE_NONE)
      expect_end[e][2] = 1'b1;
    head_loaded[e] = 1'b1;
  endfunction

  function automatic void read_recorded_cycles();
    int fd;
    int e;
    int n;
    longint c;
    string line;
    string key;
    for (int i = 0; i < ENGINES; i++)
      recorded_frames[i] = -1;
    fd = $fopen(CYCLES_FILE, "r");
    if (fd == 0) begin
      fail($sformatf("%s cannot be read", CYCLES_FILE));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%s %d %d %d", key, e, n, c) != 4 || e < -1 || e >= ENGINES || n < 0) begin
        fail($sformatf("%s: unreadable line: %s", CYCLES_FILE, line));
        break;
      end
      if (key != run_key)
        continue;
      recorded_run = 1'b1;
      if (e == -1) begin
        // "KEY -1 ENGINE FRAMES": the number of frames that ENGINE checks in this run
        if (n >= ENGINES) begin
          fail($sformatf("%s: unreadable line: %s", CYCLES_FILE, line));
          break;
        end
        recorded_frames[n] = int'(c);
      end else
        recorded_cycle[$sformatf("%0d/%0d", e, n)] = c;
    end
    $fclose(fd);
    if (!recorded_run)
      fail($sformatf("%s records no frame cycles for run %s", CYCLES_FILE, run_key));
    for (int i = 0; i < ENGINES && recorded_run; i++)
      if (recorded_frames[i] < 0)
        fail($sformatf("%s records no frame count for engine %0d in run %s", CYCLES_FILE, i, run_key));
  endfunction

  function automatic void check_frame_cycle(int e);
    string key;
    key = $sformatf("%0d/%0d", e, frames_checked[e]);
    $display("FRAME_CYCLE %s %0d %0d %0d", run_key, e, frames_checked[e], cycle);
    if (record_cycles)
      return;
    if (!recorded_cycle.exists(key))
      fail($sformatf("engine %0d frame %0d: end of frame in cycle %0d, and %s records no such frame for run %s",
                     e, frames_checked[e], cycle, CYCLES_FILE, run_key));
    else if (recorded_cycle[key] != cycle)
      fail($sformatf("engine %0d frame %0d: end of frame in cycle %0d, where %s records cycle %0d for run %s",
                     e, frames_checked[e], cycle, CYCLES_FILE, recorded_cycle[key], run_key));
  endfunction

  function automatic void check_end(int e, logic [63:0] beat);
    int j;
    longint rest;
    longint rest_cycles;
    j = head_job(e);
    if (beat[59:52] != 8'(frame_number[e])) begin
      fail($sformatf("%s: end-of-frame number %0d, expected %0d", job_label(e, j), beat[59:52], frame_number[e] % 256));
      return;
    end
    if (beat[15:3] != 13'd0) begin
      fail($sformatf("%s: end-of-frame reserved bits set in %016h", job_label(e, j), beat));
      return;
    end
    if (expect_lost[e]) begin
      if (int'(beat[51:36]) != received_regions[e] || int'(beat[35:16]) != received_runs[e]) begin
        fail($sformatf("%s (lost): end-of-frame counts %0d regions %0d runs, received %0d and %0d",
                       job_label(e, j), beat[51:36], beat[35:16], received_regions[e], received_runs[e]));
        return;
      end
      if (beat[2:0] != expect_end[e][2:0]) begin
        fail($sformatf("%s (lost): flags %03b, expected %03b", job_label(e, j), beat[2:0], expect_end[e][2:0]));
        return;
      end
      // rows after the overflow
      if (job_loss_cycle[e][j] >= 0) begin
        rest = job_sent_pixels[e][j] - frame_rest_pixel[e][job_frame[e][j]];
        rest_cycles = job_last_cycle[e][j] - job_loss_cycle[e][j] + 1;
        $display("%s (lost): %0d pixels of the rows after the overflow taken in %0d cycles", job_label(e, j), rest, rest_cycles);
        if (rest_cycles > rest + LOSS_STALL_CYCLES) begin
          fail($sformatf("%s (lost): %0d pixels of the rows after the overflow took %0d cycles, more than %0d stall cycles",
                         job_label(e, j), rest, rest_cycles, LOSS_STALL_CYCLES));
          return;
        end
      end
    end else begin
      if (received_runs[e] != expect_runs[e] || received_regions[e] != expect_regions[e]) begin
        fail($sformatf("%s: end of frame after %0d of %0d runs and %0d of %0d regions", job_label(e, j),
                       received_runs[e], expect_runs[e], received_regions[e], expect_regions[e]));
        return;
      end
      if (beat[51:0] != expect_end[e][51:0]) begin
        fail($sformatf("%s: end-of-frame beat %016h, expected %016h", job_label(e, j), beat,
                       {expect_end[e][63:60], 8'(frame_number[e]), expect_end[e][51:0]}));
        return;
      end
    end
    if (job_kind[e][j] == JOB_CASE)
      $display("%0d ns: %s checked, %0d runs %0d regions flags %03b %s, peaks: nodes %0d entries %0d labels %0d, %0d pixels a kilocycle",
               $time, job_label(e, j), received_runs[e], received_regions[e], beat[2:0],
               expect_lost[e] ? "lost" : "exact", frame_peak_nodes[e][job_frame[e][j]],
               frame_peak_entries[e][job_frame[e][j]], frame_peak_labels[e][job_frame[e][j]],
               (64'(job_sent_pixels[e][j]) * 1000) / 64'(job_last_cycle[e][j] - job_first_cycle[e][j] + 1));
    else
      $display("%0d ns: %s checked, %0d runs", $time, job_label(e, j), received_runs[e]);
    check_frame_cycle(e);
    open_head[e] += 1;
    head_loaded[e] = 1'b0;
    frame_number[e] += 1;
    frames_checked[e] += 1;
  endfunction

  function automatic void check_beat(int e, logic [63:0] beat, logic last);
    logic [127:0] pair;
    if (frames_open(e) == 0) begin
      fail($sformatf("engine %0d: beat %016h while no frame is open", e, beat));
      return;
    end
    if (!head_loaded[e])
      load_expected(e);
    if (failed)
      return;
    beats_checked += 1;
    if (last !== (beat[63:60] == 4'hF)) begin
      fail($sformatf("%s: out_tlast %b on beat %016h", job_label(e, head_job(e)), last, beat));
      return;
    end
    if (region_pending[e]) begin
      region_pending[e] = 1'b0;
      if (beat[63:60] != 4'h3) begin
        fail($sformatf("%s: type 2 beat %016h followed by %016h", job_label(e, head_job(e)), region_first[e], beat));
        return;
      end
      pair = {region_first[e], beat};
      if (!region_set[e].exists(pair) || region_set[e][pair] == 0) begin
        fail($sformatf("%s: region %016h %016h not expected", job_label(e, head_job(e)), region_first[e], beat));
        return;
      end
      region_set[e][pair] -= 1;
      received_regions[e] += 1;
      return;
    end
    case (beat[63:60])
      4'h1: begin
        if (!run_set[e].exists(beat) || run_set[e][beat] == 0) begin
          fail($sformatf("%s: run %016h not expected (row %0d, columns %0d to %0d, value %0d)",
                         job_label(e, head_job(e)), beat, beat[59:50], beat[49:40], beat[39:30], beat[7:0]));
          return;
        end
        run_set[e][beat] -= 1;
        received_runs[e] += 1;
      end
      4'h2: begin
        region_pending[e] = 1'b1;
        region_first[e] = beat;
      end
      4'hF: check_end(e, beat);
      default: fail($sformatf("%s: beat %016h of unknown type", job_label(e, head_job(e)), beat));
    endcase
  endfunction

  function automatic void flush_outputs();
    for (int e = 0; e < ENGINES; e++) begin
      open_head[e] = open_tail[e];
      head_loaded[e] = 1'b0;
      region_pending[e] = 1'b0;
      frame_number[e] = 0;
      waiting_valid[e] = 1'b0;
      start_watch[e] = 1'b0;
    end
  endfunction

  // The run drops every frame whose end-of-frame beat has not gone out, and the frame number
  // goes on from the end-of-frame beats written.
  function automatic void bist_complete(int e);
    bist_watch[e] = 1'b0;
    bist_end_cycle[e] = cycle;
    if (region_pending[e]) begin
      fail($sformatf("engine %0d: type 2 beat %016h went out and BIST completed in cycle %0d without its type 3 beat",
                     e, region_first[e], cycle));
      return;
    end
    if (bist_kept[e]) begin
      fail($sformatf("engine %0d: beat %016h, offered at the BIST start, had not transferred when the run completed",
                     e, bist_kept_beat[e]));
      return;
    end
    bist_dropped[e] = frames_open(e);
    open_head[e] = open_tail[e];
    head_loaded[e] = 1'b0;
  endfunction

  // rst_n drops open frames and untransferred beats
  always @(negedge rst_n) begin
    reset_since_edge = 1'b1;
    flush_outputs();
  end

  always @(posedge clk) begin
    cycle += 1;
    for (int e = 0; e < ENGINES && powered; e++) begin
      // no pixel in reset, in the idle cycles after it, or during BIST
      if ((rst_n !== 1'b1 || cycles_since_release < RESET_IDLE_CYCLES) && pix_tready[e] !== 1'b0)
        fail($sformatf("engine %0d: pix_tready %b in reset or %0d cycles after its release", e, pix_tready[e], cycles_since_release));
      if (rst_n === 1'b1 && cycles_since_release > RESET_IDLE_CYCLES && $isunknown({pix_tready[e], out_tvalid[e]}))
        fail($sformatf("engine %0d: pix_tready %b or out_tvalid %b unknown in cycle %0d, %0d cycles after reset", e, pix_tready[e], out_tvalid[e], cycle, cycles_since_release));
      if (bist_armed[e] && bist_leave_cycle >= 0 && pix_tready[e] !== 1'b0 && cycle - bist_leave_cycle > 9)
        fail($sformatf("engine %0d: pix_tready still high %0d clk cycles after the tck edge that leaves Update-DR of a BIST start",
                       e, cycle - bist_leave_cycle - 1));
      if (bist_armed[e] && bist_leave_cycle >= 0 && pix_tready[e] === 1'b1)
        bist_ready_seen[e] = 1'b1;
      if (bist_armed[e] && bist_leave_cycle >= 0 && pix_tready[e] === 1'b0
          && (bist_ready_seen[e] || cycle - bist_leave_cycle >= 9)) begin
        bist_armed[e] = 1'b0;
        bist_watch[e] = 1'b1;
        bist_start_cycle[e] = cycle;
        if (bist_ready_seen[e])
          bist_fall_cycles[e] = cycle - bist_leave_cycle;
        // the start is the cycle before, so the beat offered then and not taken is kept
        bist_kept[e] = waiting_valid[e];
        bist_kept_beat[e] = waiting_data[e];
        bist_owed[e] = bist_kept[e] ? waiting_data[e][63:60] == 4'h2 : region_pending[e];
        bist_start_note[e] = $sformatf("%0d cycles after its last pixel and %0d after Update-DR, %0d runs and %0d regions of the frame out, %s",
                                       cycle - last_accept_cycle[e], cycle - bist_leave_cycle - 1, received_runs[e], received_regions[e],
                                       bist_kept[e] ? $sformatf("beat %016h offered", bist_kept_beat[e]) : "no beat waiting");
      end
      if (bist_watch[e]) begin
        if (pix_tready[e] === 1'b1)
          bist_complete(e);
        else if (out_tvalid[e] === 1'b1) begin
          if (bist_kept[e])
            bist_kept[e] = !out_tready[e];
          else if (bist_owed[e] && out_tdata[64*e+60 +: 4] == 4'h3)
            bist_owed[e] = !out_tready[e];
          else
            fail($sformatf("engine %0d: beat %016h offered %0d cycles into BIST, after the beat that waited at its start and any type 3 beat owed",
                           e, out_tdata[64*e +: 64], cycle - bist_start_cycle[e]));
        end
      end
      if (beat_watch[e] && out_tvalid[e] === 1'b1) begin
        beat_watch[e] = 1'b0;
        first_beat_cycle[e] = cycle;
      end
      if (start_watch[e] && rst_n === 1'b1 && !bist_armed[e] && !bist_watch[e] && pix_tready[e] !== 1'b1
          && start_runs[e] <= START_RUNS_UNSTALLED)
        fail($sformatf("engine %0d: pix_tready %b in cycle %0d, %0d pixels into %s on an idle engine, with %0d runs taken",
                       e, pix_tready[e], cycle, start_pixels[e], job_label(e, head_job(e)), start_runs[e]));

      if (drive_valid[e] && pix_tready[e] === 1'b1) begin
        pixels_accepted[e] += 1;
        if (first_accept_cycle[e] < 0)
          first_accept_cycle[e] = cycle;
        last_accept_cycle[e] = cycle;
        last_transfer_cycle = cycle;
      end

      if (rst_n !== 1'b1) begin
        if (out_tvalid[e] !== 1'b0)
          fail($sformatf("engine %0d: out_tvalid %b during reset", e, out_tvalid[e]));
        waiting_valid[e] = 1'b0;
      end else begin
        if (waiting_valid[e] && !reset_since_edge) begin
          if (out_tvalid[e] !== 1'b1)
            fail($sformatf("engine %0d: out_tvalid fell before beat %016h transferred", e, waiting_data[e]));
          else if (out_tdata[64*e +: 64] !== waiting_data[e] || out_tlast[e] !== waiting_last[e])
            fail($sformatf("engine %0d: beat changed from %016h to %016h while waiting", e, waiting_data[e], out_tdata[64*e +: 64]));
        end
        if (out_tvalid[e] === 1'b1 && out_tready[e]) begin
          check_beat(e, out_tdata[64*e +: 64], out_tlast[e]);
          last_transfer_cycle = cycle;
        end
        waiting_valid[e] = out_tvalid[e] === 1'b1 && !out_tready[e];
        waiting_data[e] = out_tdata[64*e +: 64];
        waiting_last[e] = out_tlast[e];
      end
    end
    if (rst_n === 1'b1 && powered)
      cycles_since_release += 1;
    else
      cycles_since_release = 0;
    reset_since_edge = 1'b0;
    if (stall_watch && drivers_busy + queued_frames() > 0 && cycle - last_transfer_cycle > STALL_LIMIT_CYCLES)
      fail($sformatf("watchdog: no pixel or beat transferred for %0d cycles, pixels taken%s, frames checked%s",
                     STALL_LIMIT_CYCLES, per_engine(pixels_accepted), per_engine(frames_checked)));
  end

  // sink readiness, a pattern for each engine
  int ready_pattern [ENGINES];
  int ready_percent [ENGINES];
  int ready_high [ENGINES];
  int ready_low [ENGINES];
  int ready_count [ENGINES];

  function automatic void all_ready(int percent);
    for (int e = 0; e < ENGINES; e++) begin
      ready_pattern[e] = READY_RANDOM;
      ready_percent[e] = percent;
    end
  endfunction

  // READY_BURSTS is ready_high cycles ready and ready_low cycles not, READY_STALLS is ready
  // except for stalls of ready_low cycles that start with ready_percent per mille a cycle
  function automatic void set_ready(int e, int pattern, int percent, int high = 0, int low = 0);
    ready_pattern[e] = pattern;
    ready_percent[e] = percent;
    ready_high[e] = high;
    ready_low[e] = low;
    ready_count[e] = 0;
  endfunction

  initial
    all_ready(100);

  always @(posedge clk)
    for (int e = 0; e < ENGINES; e++)
      case (ready_pattern[e])
        READY_BURSTS: begin
          ready_count[e] = (ready_count[e] + 1) % (ready_high[e] + ready_low[e]);
          sink_ready[e] <= ready_count[e] < ready_high[e];
        end
        READY_STALLS: begin
          if (ready_count[e] > 0)
            ready_count[e] -= 1;
          else if (next_random() % 1000 < ready_percent[e])
            ready_count[e] = ready_low[e];
          sink_ready[e] <= ready_count[e] == 0;
        end
        READY_MANUAL: begin
        end
        default:
          sink_ready[e] <= ready_percent[e] >= 100 ? 1'b1 : chance(ready_percent[e]);
      endcase

  // overall watchdog
  longint watchdog_cycles = 0;

  always @(posedge clk)
    if (watchdog_cycles > 0 && cycle > watchdog_cycles)
      fail($sformatf("watchdog: run not finished after %0d cycles, pixels taken%s, frames checked%s",
                     cycle, per_engine(pixels_accepted), per_engine(frames_checked)));

  // inputs change only while clk is low, because Verilator runs nonblocking assignments of
  // initial processes at once and a change on the rising edge would race the flops
  task automatic low_phase();
    if (clk)
      @(negedge clk);
  endtask

  // driver settings for each engine
  // A driver waits start_delay cycles once its first frame's configuration is in place, and
  // holds before pixel pause_pixel of job pause_job (the job's length holds after its last
  // pixel) until pause_release is set.
  int input_gap [ENGINES];
  int start_delay [ENGINES];
  int pause_job [ENGINES];
  int pause_pixel [ENGINES];
  bit paused [ENGINES];
  bit pause_release = 1'b0;

  initial
    for (int e = 0; e < ENGINES; e++) begin
      input_gap[e] = 0;
      start_delay[e] = 0;
      pause_job[e] = -1;
      pause_pixel[e] = 0;
      paused[e] = 1'b0;
    end

  function automatic void all_gaps(int percent);
    for (int e = 0; e < ENGINES; e++)
      input_gap[e] = percent;
  endfunction

  task automatic hold_at(int e, int j, int k);
    if (j != pause_job[e] || k != pause_pixel[e] || pause_release)
      return;
    drive_valid[e] = 1'b0;
    paused[e] = 1'b1;
    while (!pause_release && !driver_abort[e])
      @(negedge clk);
    paused[e] = 1'b0;
  endtask

  function automatic bit all_paused();
    for (int e = 0; e < ENGINES; e++)
      if (pause_job[e] >= 0 && !paused[e])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_paused();
    while (!failed && !all_paused())
      @(posedge clk);
  endtask

  function automatic void clear_pauses();
    for (int e = 0; e < ENGINES; e++)
      pause_job[e] = -1;
    pause_release = 1'b0;
  endfunction

  // returns on the falling edge after the pixel was taken
  task automatic offer_pixel(int e, logic [7:0] value, logic user, logic last);
    bit taken;
    low_phase();
    while (input_gap[e] > 0 && chance(input_gap[e])) begin
      drive_valid[e] = 1'b0;
      @(negedge clk);
      if (driver_abort[e])
        return;
    end
    drive_data[e] = value;
    drive_user[e] = user;
    drive_last[e] = last;
    drive_valid[e] = 1'b1;
    do begin
      @(posedge clk);
      taken = pix_tready[e] === 1'b1;
      if (driver_abort[e])
        return;
      @(negedge clk);
    end while (!taken);
  endtask

  task automatic send_job(int e, int j);
    int width;
    int total;
    logic user;
    logic last;
    bit idle;
    realtime start_time;

    width = job_width[e][j];
    total = job_sent_pixels[e][j];
    low_phase();
    while (!(held_config[e] == job_config[e][j] && cycle >= config_ready_cycle[e] && !preload_hold[e]) && !driver_abort[e])
      @(negedge clk);
    for (; start_delay[e] > 0 && !driver_abort[e]; start_delay[e]--)
      @(negedge clk);

    for (int k = 0; k < job_junk[e][j] && !driver_abort[e]; k++)
      offer_pixel(e, 8'(next_random()), 1'b0, 1'(next_random()));
    if (driver_abort[e])
      return;

    start_time = $realtime;
    idle = frames_open(e) == 0;
    open_frame(e, j);
    for (int k = 0; k < total; k++) begin
      user = k == 0 || (job_mangle[e][j] == MANGLE_TUSER && k == 5);
      last = k % width == width - 1;
      if (job_mangle[e][j] == MANGLE_TLAST && k == width - 1)
        last = 1'b0;
      hold_at(e, j, k);
      offer_pixel(e, job_pixel(e, j, k), user, last);
      if (driver_abort[e]) begin
        engine_in_frame[e] = 1'b0;
        start_watch[e] = 1'b0;
        return;
      end
      if (k == 0) begin
        start_runs[e] = 0;
        start_watch[e] = idle;
      end
      if (k % width == 0 || job_pixel(e, j, k) != job_pixel(e, j, k - 1))
        start_runs[e] += 1;
      start_pixels[e] = k + 1;
      // the rate after an overflow is checked where neither the driver nor the sink holds the engine back
      if (job_kind[e][j] == JOB_CASE && frame_lost[e][job_frame[e][j]] && k == frame_rest_pixel[e][job_frame[e][j]]
          && input_gap[e] == 0 && ready_pattern[e] == READY_RANDOM && ready_percent[e] >= 100)
        job_loss_cycle[e][j] = cycle;
      if (k == 0) begin
        job_first_cycle[e][j] = cycle;
        if (update_in_frame[e] && start_time == last_pixel_time[e])
          updates_back_to_back += 1;
        update_in_frame[e] = 1'b0;
        jobs_started[e] = j + 1;
        engine_in_frame[e] = 1'b1;
      end
    end
    job_last_cycle[e][j] = cycle;
    last_pixel_time[e] = $realtime;
    start_watch[e] = 1'b0;
    drive_valid[e] = 1'b0;
    drive_user[e] = 1'b0;
    drive_last[e] = 1'b0;
    hold_at(e, j, total);
    engine_in_frame[e] = 1'b0;
    jobs_sent[e] += 1;
  endtask

  task automatic start_drivers(int first_job [ENGINES], int last_job [ENGINES]);
    for (int e = 0; e < ENGINES; e++) begin
      if (first_job[e] <= last_job[e]) begin
        drivers_busy += 1;
        fork
          automatic int engine = e;
          automatic int first = first_job[e];
          automatic int final_job = last_job[e];
          begin
            for (int j = first; j <= final_job && !failed && !driver_abort[engine]; j++)
              send_job(engine, j);
            drivers_busy -= 1;
          end
        join_none
      end
    end
  endtask

  task automatic wait_outputs_done();
    while (!failed && (drivers_busy > 0 || queued_frames() > 0))
      @(posedge clk);
  endtask

  // configuration ring
  // ring inputs change on the falling edge of ring_clk
  task automatic ring_shift_image(engine_config_t image [ENGINES], output logic [7:0] captured [RING_BYTES],
                                  input bit with_update = 1'b0);
    for (int s = RING_BYTES - 1; s >= 0; s--) begin
      @(negedge ring_clk);
      ring_din = image[s / 17][8 * (s % 17) +: 8];
      ring_shift = 1'b1;
      ring_update = with_update;
      @(posedge ring_clk);
      captured[RING_BYTES - 1 - s] = ring_dout;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      ring_content[e] = image[e];
  endtask

  function automatic void note_update();
    ring_flips += 1;
    for (int e = 0; e < ENGINES; e++)
      if (ring_content[e] != held_config[e]) begin
        held_config[e] = ring_content[e];
        config_ready_cycle[e] = cycle + CROSSING_CYCLES;
        if (engine_in_frame[e]) begin
          updates_in_frame += 1;
          update_in_frame[e] = 1'b1;
        end
      end
  endfunction

  task automatic ring_pulse_update();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    note_update();
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic ring_program(engine_config_t image [ENGINES]);
    logic [7:0] captured [RING_BYTES];
    ring_shift_image(image, captured);
    ring_pulse_update();
  endtask

  // shift the ring's own content through once more, so that nothing changes
  task automatic ring_readback();
    logic [7:0] captured [RING_BYTES];
    engine_config_t image [ENGINES];
    int s;
    for (int e = 0; e < ENGINES; e++)
      image[e] = ring_content[e];
    ring_shift_image(image, captured);
    for (int k = 0; k < RING_BYTES; k++) begin
      s = RING_BYTES - 1 - k;
      if (captured[k] !== image[s / 17][8 * (s % 17) +: 8]) begin
        fail($sformatf("ring readback: stage %0d (engine %0d byte %0d) reads %02h, written %02h",
                       s, s / 17, s % 17, captured[k], image[s / 17][8 * (s % 17) +: 8]));
        return;
      end
    end
    $display("%0d ns: ring read back through ring_dout, %0d bytes", $time, RING_BYTES);
  endtask

  // a configuration belongs to a frame, so an update that changes an engine waits until
  // the frame before the new one has taken its first pixel
  bit scheduler_stop = 1'b0;

  task automatic ring_scheduler();
    engine_config_t image [ENGINES];
    logic [7:0] captured [RING_BYTES];
    bit preload [ENGINES];
    int target [ENGINES];
    bit change;
    bit ready;
    int j;
    forever begin
      @(posedge ring_clk);
      if (scheduler_stop || failed)
        return;
      change = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        j = jobs_started[e];
        image[e] = held_config[e];
        preload[e] = 1'b0;
        target[e] = 0;
        if (j < job_count[e] && job_config[e][j] != held_config[e]) begin
          image[e] = job_config[e][j];
          change = 1'b1;
        end else if (j + 1 < job_count[e] && job_config[e][j + 1] != held_config[e]) begin
          image[e] = job_config[e][j + 1];
          preload[e] = 1'b1;
          target[e] = j + 1;
          change = 1'b1;
        end
      end
      if (!change)
        continue;
      for (int e = 0; e < ENGINES; e++)
        preload_hold[e] = preload[e];
      ring_shift_image(image, captured);
      for (int e = 0; e < ENGINES; e++)
        preload_hold[e] = 1'b0;
      do begin
        ready = 1'b1;
        for (int e = 0; e < ENGINES; e++)
          if (preload[e] && jobs_started[e] < target[e])
            ready = 1'b0;
        if (!ready)
          @(posedge ring_clk);
      end while (!ready && !failed);
      ring_pulse_update();
    end
  endtask

  // resets
  task automatic power_up();
    // A simulator models an asynchronous reset by its falling edge, so a register behind a clock gate that is
    // off keeps its start state through a reset that holds from time 0, where the reset synchronizer's output
    // starts low. rst_n is therefore released for two clk edges, which fill the synchronizer with ones, and
    // asserted again before the next edge: the engines' reset then falls once from any start state, and the
    // engines see no clock edge out of reset in between.
    repeat (2) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    powered = 1'b1;
    $asserton;
    // tck is still at this point, so the TAP resets only on a falling edge of trst_n
    #1;
    // the macro models judge BIST port accesses from here on, once the reset holds the BIST sequencers idle
    sram_bench_pkg::watch_armed = 1'b1;
    trst_n = 1'b0;
    #99.3;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    ring_flips = 1;
    repeat (3) @(posedge ring_clk);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      held_config[e] = reset_config;
      ring_content[e] = reset_config;
      config_ready_cycle[e] = cycle + RESET_IDLE_CYCLES + CROSSING_CYCLES;
    end
  endtask

  // test access port
  task automatic tap_step(logic mode, logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from and back to Run-Test/Idle
  task automatic tap_scan_ir(logic [3:0] value, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, value[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_scan_dr(int length, logic [63:0] value, output logic [63:0] captured);
    logic unused;
    captured = 64'h0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, value[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_scan_ir(code, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("TAP: instruction register captured %04b, the two low bits must be 01", captured));
  endtask

  task automatic tap_check_idcode(string when);
    logic [63:0] captured;
    tap_scan_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("TAP: IDCODE %08h %s, expected %08h", captured[31:0], when, IDCODE));
  endtask

  task automatic tap_check_bypass(logic [3:0] code);
    logic [63:0] pattern;
    logic [63:0] captured;
    pattern = {32'h0, next_random()};
    tap_instruction(code);
    tap_scan_dr(17, pattern, captured);
    if (captured[16:0] !== {pattern[15:0], 1'b0})
      fail($sformatf("TAP: instruction %04b shifted %05h for %05h, not a one-bit bypass", code, captured[16:0], pattern[16:0]));
  endtask

  task automatic tap_status(output logic [2*ENGINES-1:0] status);
    logic [63:0] captured;
    tap_scan_dr(2 * ENGINES, 64'h0, captured);
    status = captured[2*ENGINES-1:0];
  endtask

  // scene throughput
  function automatic int job_runs(int e, int j);
    int count = 0;
    for (int k = 0; k < job_sent_pixels[e][j]; k++)
      if (k % job_width[e][j] == 0 || job_pixel(e, j, k) != job_pixel(e, j, k - 1))
        count += 1;
    return count;
  endfunction

  function automatic int slowest_rate();
    int rate;
    int lowest;
    int runs;
    longint cycles;
    lowest = 1 << 30;
    for (int e = 0; e < ENGINES; e++)
      if (pixels_accepted[e] > 0) begin
        cycles = last_accept_cycle[e] - first_accept_cycle[e] + 1;
        rate = int'((64'(pixels_accepted[e]) * 1000) / 64'(cycles));
        runs = 0;
        for (int j = 0; j < job_count[e]; j++)
          runs += job_runs(e, j);
        $display("engine %0d: %0d pixels in %0d cycles, %0d pixels a kilocycle, %0d runs, %.2f pixels a run",
                 e, pixels_accepted[e], cycles, rate, runs, real'(pixels_accepted[e]) / real'(runs));
        if (rate < lowest)
          lowest = rate;
      end
    return lowest;
  endfunction

  function automatic void clear_pixel_counts();
    for (int e = 0; e < ENGINES; e++) begin
      pixels_accepted[e] = 0;
      first_accept_cycle[e] = -1;
      last_accept_cycle[e] = -1;
    end
  endfunction

  function automatic longint job_pixels(int e);
    longint total;
    total = 0;
    for (int j = 0; j < job_count[e]; j++)
      total += job_sent_pixels[e][j] + job_junk[e][j];
    return total;
  endfunction

  function automatic void set_watchdog(longint extra);
    longint longest;
    longest = 0;
    for (int e = 0; e < ENGINES; e++)
      if (job_pixels(e) > longest)
        longest = job_pixels(e);
    watchdog_cycles = cycle + 200000 + 64 * longest + extra;
    if ($value$plusargs("watchdog_cycles=%d", longest))
      watchdog_cycles = longest;
  endfunction

  // every run that only sends its case's frames
  task automatic run_case(int junk, bit mangle);
    int first [ENGINES];
    int last [ENGINES];
    int smallest;
    for (int e = 0; e < ENGINES; e++)
      for (int f = 0; f < frame_count[e]; f++)
        void'(add_case_job(e, f, MANGLE_NONE, junk));
    // framing errors on each engine's smallest exact frame
    if (mangle)
      for (int e = 0; e < ENGINES; e++) begin
        smallest = -1;
        for (int f = 0; f < frame_count[e]; f++)
          if (!frame_lost[e][f] && (smallest < 0 || frame_width[e][f] * frame_height[e][f] < frame_width[e][smallest] * frame_height[e][smallest]))
            smallest = f;
        if (smallest >= 0) begin
          void'(add_case_job(e, smallest, MANGLE_TLAST, junk));
          void'(add_case_job(e, smallest, MANGLE_TUSER, junk));
        end
      end
    set_watchdog(0);
    for (int e = 0; e < ENGINES; e++) begin
      first[e] = 0;
      last[e] = job_count[e] - 1;
    end
    clear_pixel_counts();
    fork
      ring_scheduler();
    join_none
    start_drivers(first, last);
    wait_outputs_done();
    scheduler_stop = 1'b1;
  endtask

  task automatic run_throughput(bit scene);
    int rate;
    for (int e = 0; e < ENGINES; e++)
      for (int f = 0; f < frame_count[e]; f++)
        if (frame_lost[e][f])
          fail($sformatf("case: engine %0d frame %0d of this run exceeds the engine's capacity", e, f));
    all_ready(100);
    all_gaps(0);
    // The scene engines start 131 cycles apart, so that none works in step with another.
    if (scene)
      for (int e = 0; e < ENGINES; e++)
        start_delay[e] = 131 * e;
    run_case(0, 1'b0);
    if (failed)
      return;
    // The sign-off judges the figure against its goal, so a slow scene still passes here.
    rate = slowest_rate();
    if (scene)
      $display("FIGURE scene_pixels_per_kcycle %0d", rate);
  endtask

  task automatic run_config();
    engine_config_t held_image [ENGINES];
    engine_config_t other_image [ENGINES];
    logic [7:0] captured [RING_BYTES];
    int first [ENGINES];
    int last [ENGINES];
    all_gaps(0);
    for (int e = 0; e < ENGINES; e++)
      set_ready(e, READY_RANDOM, e % 2 == 0 ? 100 : 60);
    run_case(0, 1'b0);
    if (failed)
      return;
    $display("configuration updates inside a frame: %0d, followed by a back-to-back frame: %0d",
             updates_in_frame, updates_back_to_back);
    if (updates_back_to_back == 0)
      fail("no configuration update landed inside a frame that was followed back to back by the next");
    @(posedge ring_clk);
    ring_readback();
    if (failed)
      return;

    // ring_update together with ring_shift changes nothing, so every engine's last frame comes out again
    for (int e = 0; e < ENGINES; e++) begin
      held_image[e] = held_config[e];
      other_image[e] = job_count[e] > 0 && job_config[e][0] != held_config[e] ? job_config[e][0] : reset_config;
    end
    ring_shift_image(other_image, captured, 1'b1);
    ring_shift_image(held_image, captured);
    for (int e = 0; e < ENGINES; e++) begin
      first[e] = add_case_job(e, job_frame[e][job_count[e] - 1], MANGLE_NONE, 0);
      last[e] = first[e];
    end
    start_drivers(first, last);
    wait_outputs_done();
  endtask

  task automatic release_pauses();
    pause_release = 1'b1;
    for (int e = 0; e < ENGINES; e++)
      while (paused[e])
        @(negedge clk);
    clear_pauses();
  endtask

  // Each engine is held at a phase of its own when a reset comes: inside a row, at the end
  // of its second row, after the frame's last pixel, and three pixels into the frame.
  function automatic void set_phases(int job [ENGINES], int round);
    int width;
    int total;
    for (int e = 0; e < ENGINES; e++) begin
      width = job_width[e][job[e]];
      total = job_sent_pixels[e][job[e]];
      pause_job[e] = job[e];
      case ((e + round) % 4)
        0: pause_pixel[e] = total / 2 + width / 3;
        1: pause_pixel[e] = 2 * width;
        2: pause_pixel[e] = total;
        default: pause_pixel[e] = 3;
      endcase
    end
  endfunction

  // every engine's frame cut by rst_n and sent again
  task automatic interrupt_with_rst_n(int job_cut [ENGINES], int job_again [ENGINES], int round);
    int first [ENGINES];
    int last [ENGINES];
    all_ready(50);
    for (int e = 0; e < ENGINES; e++) begin
      first[e] = job_cut[e];
      last[e] = job_cut[e];
      pixels_accepted[e] = 0;
    end
    set_phases(job_cut, round);
    start_drivers(first, last);

    // A held engine's sink stops at once, so its beats are still waiting when rst_n falls.
    while (!failed && !all_paused()) begin
      for (int e = 0; e < ENGINES; e++)
        if (paused[e])
          set_ready(e, READY_RANDOM, 0);
      @(posedge clk);
    end

    // assert between edges
    all_ready(0);
    repeat (4) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    $display("%0d ns: rst_n asserted, pixels taken%s, %0d engines have a beat waiting",
             $time, per_engine(pixels_accepted), $countones(out_tvalid));
    for (int e = 0; e < ENGINES; e++)
      driver_abort[e] = 1'b1;
    while (drivers_busy > 0)
      @(posedge clk);
    clear_pauses();
    for (int e = 0; e < ENGINES; e++) begin
      driver_abort[e] = 1'b0;
      first[e] = job_again[e];
      last[e] = job_again[e];
    end
    all_ready(100);
    start_drivers(first, last);
    repeat (5) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    $display("%0d ns: rst_n released with a pixel offered and the sink ready", $time);
    wait_outputs_done();
  endtask

  task automatic run_reset_clk();
    engine_config_t image [ENGINES];
    int cut [ENGINES];
    int again [ENGINES];
    for (int e = 0; e < ENGINES; e++)
      if (frame_count[e] < 2) begin
        fail($sformatf("case: engine %0d needs two frames", e));
        return;
      end
    for (int e = 0; e < ENGINES; e++) begin
      cut[e] = add_case_job(e, 0, MANGLE_NONE, 0);
      again[e] = add_case_job(e, 0, MANGLE_NONE, 0);
      void'(add_case_job(e, 1, MANGLE_NONE, 0));
      void'(add_case_job(e, 1, MANGLE_NONE, 0));
    end
    set_watchdog(0);

    // after one update
    for (int e = 0; e < ENGINES; e++)
      image[e] = job_config[e][cut[e]];
    ring_program(image);
    interrupt_with_rst_n(cut, again, 0);
    if (failed)
      return;

    // after two updates
    for (int e = 0; e < ENGINES; e++) begin
      image[e] = job_config[e][cut[e] + 2];
      cut[e] += 2;
      again[e] += 2;
    end
    ring_program(image);
    interrupt_with_rst_n(cut, again, 1);

    // updates around the first load after rst_n, each followed by the frame they configure
    for (int offset = -1; offset <= 3 && !failed; offset++)
      update_at_first_load(offset, offset % 2 == 0 ? 1 : 0);
  endtask

  // After rst_n the clk side first loads on the fifth clk edge, two for the reset synchronizer and
  // three of its own. ring_clk's period is eight of clk, so an update's ring_clk edge comes just
  // before the ninth clk edge after the ring_clk edge ahead of it. rst_n rises so that the load
  // comes offset clk edges after that ninth edge: with 0 the update lands in the clk period before
  // the load, with 1 and 2 in the two periods before that, with 3 while the engines are still in
  // reset, and with -1 just after the load.
  task automatic update_at_first_load(int offset, int f);
    engine_config_t image [ENGINES];
    logic [7:0] captured [RING_BYTES];
    int first [ENGINES];
    int last [ENGINES];
    // an update that changes nothing first, where needed, so that the toggle's next flip falls
    if (ring_flips % 2 == 0)
      ring_pulse_update();
    for (int e = 0; e < ENGINES; e++)
      image[e] = frame_config[e][f];
    ring_shift_image(image, captured);

    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(posedge ring_clk);
    fork
      ring_pulse_update();
    join_none
    repeat (4 + offset) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    $display("%0d ns: rst_n released, the first load %0d clk edges after the first clk edge behind the update", $time, offset);

    for (int e = 0; e < ENGINES; e++) begin
      first[e] = add_case_job(e, f, MANGLE_NONE, 0);
      last[e] = first[e];
    end
    start_drivers(first, last);
    wait_outputs_done();
  endtask

  // ring_rst_n alone, mid-frame, each engine at another point of its frame. The next frame
  // runs on the reset values and so is 1024 x 1024: three rows of one-pixel peaks show the
  // width and, with area_open 0, every run released at once with its own gray. rst_n then
  // drops that frame, because a whole one would take a million cycles.
  task automatic interrupt_with_ring_rst_n(int job_cut, int job_peaks, engine_config_t next_image [ENGINES], int round);
    logic [7:0] captured [RING_BYTES];
    int first [ENGINES];
    int last [ENGINES];
    bit reset_image;
    bit zero_image;
    bit released;
    int s;
    engine_config_t inverse_image [ENGINES];
    int two_rows [ENGINES];
    bit rises;

    // The held configuration takes the inverse of every reset value just before ring_rst_n,
    // so a held bit that the reset misses changes the next frame.
    for (int e = 0; e < ENGINES; e++)
      inverse_image[e] = ~reset_config;
    ring_shift_image(inverse_image, captured);

    all_ready(70);
    for (int e = 0; e < ENGINES; e++) begin
      first[e] = job_cut;
      last[e] = job_peaks;
      pixels_accepted[e] = 0;
      pause_job[e] = job_cut;
      pause_pixel[e] = job_sent_pixels[e][job_cut] * ((e + round) % ENGINES + 1) / (ENGINES + 2);
    end
    start_drivers(first, last);
    wait_paused();
    release_pauses();

    // The clk side loads an update on the third clk edge after it, behind the toggle's two
    // synchronizer stages. ring_rst_n falls inside the clk period before that edge, 1 ns
    // before it in round 0 and 1 ns after the second edge in round 2.
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    note_update();
    rises = ring_flips % 2 == 1;
    toggle_flips_seen[rises] = 1'b1;
    repeat (2) @(posedge clk);
    #(round == 0 ? period_ns - 1.0 : 1.0);
    ring_rst_n = 1'b0;
    ring_flips = 0;
    $display("%0d ns: ring_rst_n asserted before the clk edge that loads an update whose toggle flip %s, pixels taken%s",
             $time, rises ? "rises" : "falls", per_engine(pixels_accepted));
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (3) @(posedge ring_clk);
    #17.0;
    ring_rst_n = 1'b1;
    ring_flips = 1;
    for (int e = 0; e < ENGINES; e++) begin
      held_config[e] = reset_config;
      config_ready_cycle[e] = cycle + 8 * 3 + CROSSING_CYCLES;
    end

    // a marker byte on the first two edges, which the ring must ignore
    ring_din = 8'hA5;
    ring_shift = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_shift_image(next_image, captured);
    reset_image = 1'b1;
    zero_image = 1'b1;
    for (int k = 0; k < RING_BYTES; k++) begin
      s = RING_BYTES - 1 - k;
      if (captured[k] !== reset_config[8 * (s % 17) +: 8])
        reset_image = 1'b0;
      if (captured[k] !== 8'h00)
        zero_image = 1'b0;
    end
    if (!reset_image && !zero_image) begin
      fail($sformatf("ring after ring_rst_n: stages 1 and 0 read %02h %02h, and the whole ring is neither reset values nor zero (A5 is the ignored shift)",
                     captured[RING_BYTES - 2], captured[RING_BYTES - 1]));
      return;
    end
    $display("%0d ns: ring stages read %s after ring_rst_n, with the two shifts after release ignored",
             $time, reset_image ? "the reset values" : "zero");

    for (int e = 0; e < ENGINES; e++)
      two_rows[e] = peak_row_runs(job_value[e][job_peaks], job_width[e][job_peaks], 0)
                    + peak_row_runs(job_value[e][job_peaks], job_width[e][job_peaks], 1);
    while (!failed && drivers_busy > 0)
      @(posedge clk);
    repeat (4096) begin
      released = 1'b1;
      for (int e = 0; e < ENGINES; e++)
        if (!(frames_open(e) == 1 && head_job(e) == job_peaks && head_loaded[e] && received_runs[e] >= two_rows[e]))
          released = 1'b0;
      if (released)
        break;
      @(posedge clk);
    end
    if (!released) begin
      fail($sformatf("after ring_rst_n the next frame did not release the %0d runs of its first two rows (%s, %0d runs)",
                     two_rows[0], job_label(0, head_job(0)), received_runs[0]));
      return;
    end
    $display("%0d ns: the frame after ring_rst_n runs 1024 wide with area_open 0", $time);

    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // after one update, then after two, each counted from the ring's own reset
  task automatic run_reset_ring();
    engine_config_t image [ENGINES];
    engine_config_t next_image [ENGINES];
    int first [ENGINES];
    int last [ENGINES];
    for (int e = 0; e < ENGINES; e++)
      if (frame_count[e] < 2) begin
        fail($sformatf("case: engine %0d needs two frames", e));
        return;
      end
    for (int e = 0; e < ENGINES; e++) begin
      void'(add_case_job(e, 0, MANGLE_NONE, 0));
      void'(add_peaks_job(e, 1024, 1024, 8'(100 + e), reset_config));
      job_sent_pixels[e][1] = 3 * 1024;
      void'(add_case_job(e, 1, MANGLE_NONE, 0));
      void'(add_peaks_job(e, 1024, 1024, 8'(120 + e), reset_config));
      job_sent_pixels[e][3] = 3 * 1024;
      void'(add_case_job(e, 0, MANGLE_NONE, 0));
    end
    set_watchdog(0);

    for (int e = 0; e < ENGINES; e++) begin
      image[e] = job_config[e][0];
      next_image[e] = job_config[e][2];
    end
    ring_program(image);
    interrupt_with_ring_rst_n(0, 1, next_image, 0);
    if (failed)
      return;

    ring_program(image);
    ring_program(next_image);
    interrupt_with_ring_rst_n(2, 3, image, 2);
    if (failed)
      return;
    if (!toggle_flips_seen[0] || !toggle_flips_seen[1]) begin
      fail("ring_rst_n must follow one update whose toggle flip rises and one whose flip falls");
      return;
    end

    ring_pulse_update();
    ring_readback();
    for (int e = 0; e < ENGINES; e++) begin
      first[e] = 4;
      last[e] = 4;
    end
    start_drivers(first, last);
    wait_outputs_done();
  endtask


  // memory BIST as the macros saw it
  localparam int ENGINE_MACROS = 5;

  function automatic string macro_name(int n);
    case (n)
      0: return "u_node_bank0";
      1: return "u_node_bank1";
      2: return "u_node_bank2";
      3: return "u_run_ram";
      default: return "u_line_ram";
    endcase
  endfunction

  int march_before [sram_bench_pkg::MOST_MACROS];
  int wrong_reads_before [sram_bench_pkg::MOST_MACROS];

  function automatic void march_mark();
    for (int m = 0; m < sram_bench_pkg::macro_count; m++) begin
      march_before[m] = sram_bench_pkg::march_passes[m];
      wrong_reads_before[m] = sram_bench_pkg::march_wrong_reads[m];
    end
  endfunction

  function automatic bit has_fault(int m);
    for (int f = 0; f < sram_bench_pkg::fault_count; f++)
      if (sram_bench_pkg::hosts_fault(m, f))
        return 1'b1;
    return 1'b0;
  endfunction

  // Every macro of every engine took exactly one more whole March C- on its BIST port, and
  // read back what March C- expects unless a fault is planted in it.
  function automatic void march_check(string when);
    int m;
    int wrong;
    if (sram_bench_pkg::macro_count != ENGINE_MACROS * ENGINES) begin
      fail($sformatf("%0d SRAM models report, %0d expected, so the macros do not run on the models in tb/models",
                     sram_bench_pkg::macro_count, ENGINE_MACROS * ENGINES));
      return;
    end
    for (int e = 0; e < ENGINES; e++)
      for (int n = 0; n < ENGINE_MACROS; n++) begin
        m = sram_bench_pkg::find_macro(e, macro_name(n));
        if (m < 0)
          fail($sformatf("engine %0d %s: no SRAM model reports for it", e, macro_name(n)));
        else if (sram_bench_pkg::march_error[m] != "")
          fail($sformatf("engine %0d %s: BIST port out of March C- order %s: %s", e, macro_name(n), when,
                         sram_bench_pkg::march_error[m]));
        else if (sram_bench_pkg::march_passes[m] != march_before[m] + 1)
          fail($sformatf("engine %0d %s: %0d whole March C- runs at its BIST port %s, one expected (%0d accesses, %0d cut short)",
                         e, macro_name(n), sram_bench_pkg::march_passes[m] - march_before[m], when,
                         sram_bench_pkg::march_accesses[m], sram_bench_pkg::march_cuts[m]));
        if (failed)
          return;
        wrong = sram_bench_pkg::march_wrong_reads[m] - wrong_reads_before[m];
        if (has_fault(m) && wrong == 0)
          fail($sformatf("engine %0d %s: every read of BIST %s came back right despite the planted fault", e, macro_name(n), when));
        else if (!has_fault(m) && wrong > 0)
          fail($sformatf("engine %0d %s: %0d wrong reads in BIST %s", e, macro_name(n), wrong, when));
        else if (wrong > 0)
          $display("engine %0d %s: %0d wrong reads in BIST %s, as its fault makes them", e, macro_name(n), wrong, when);
        if (failed)
          return;
      end
    m = sram_bench_pkg::find_macro(0, macro_name(0));
    $display("%0d ns: BIST %s: each of the %0d macros took one whole March C- in element order, background %h, and read back right unless faulty",
             $time, when, ENGINE_MACROS * ENGINES, sram_bench_pkg::march_background[m]);
  endfunction

  // an engine with a planted fault must fail, the others pass
  function automatic logic [2*ENGINES-1:0] expected_status();
    logic [2*ENGINES-1:0] status;
    status = {ENGINES{2'b11}};
    for (int f = 0; f < sram_bench_pkg::fault_count; f++)
      if (sram_bench_pkg::fault_engine[f] < ENGINES)
        status[2 * sram_bench_pkg::fault_engine[f] + 1] = 1'b0;
    return status;
  endfunction

  // A fault that no model took, or that never changed a cell, leaves BIST nothing to find.
  function automatic void fault_check();
    if (sram_bench_pkg::plan_error != "") begin
      fail(sram_bench_pkg::plan_error);
      return;
    end
    for (int f = 0; f < sram_bench_pkg::fault_count; f++) begin
      if (sram_bench_pkg::fault_hosts[f] != 1)
        fail($sformatf("fault %s: %0d SRAM models took it, one expected", sram_bench_pkg::fault_text(f),
                       sram_bench_pkg::fault_hosts[f]));
      else if (sram_bench_pkg::fault_acts[f] == 0)
        fail($sformatf("fault %s never changed a cell", sram_bench_pkg::fault_text(f)));
      else
        $display("fault %s: %0d cell changes", sram_bench_pkg::fault_text(f), sram_bench_pkg::fault_acts[f]);
      if (failed)
        return;
    end
  endfunction

  // frames of the tap case, in the same order on every engine
  localparam int TAP_RANDOM = 0;
  localparam int TAP_GRAY = 1;
  localparam int TAP_PEAKS = 2;
  localparam int TAP_TEXTURE = 3;
  localparam int TAP_SHORT = 4;
  localparam int TAP_RAMP = 6;
  localparam int TAP_FRAMES = 7;

  bit junk_stop = 1'b0;
  int junk_busy = 0;
  int junk_taken [ENGINES];

  // From Update-DR every engine is offered a pixel without pix_tuser in every cycle. The pixels
  // taken before its run starts still belong to the cut frame, so they continue job j from pixel k
  // (k < 0 for none) and its beats stay those of the whole frame. The rest are random.
  task automatic offer_junk(int e, int j, int k);
    int phase;
    phase = 0;
    junk_taken[e] = 0;
    @(bist_update);
    while (!junk_stop && !failed) begin
      low_phase();
      if (phase == 0 && bist_watch[e])
        phase = 1;
      else if (phase == 1 && !bist_watch[e])
        phase = 2;
      drive_valid[e] = 1'b1;
      drive_user[e] = 1'b0;
      if (phase == 0 && k >= 0) begin
        drive_data[e] = job_pixel(e, j, k);
        drive_last[e] = k % job_width[e][j] == job_width[e][j] - 1;
      end else begin
        drive_data[e] = 8'(next_random());
        drive_last[e] = 1'(next_random());
      end
      @(posedge clk);
      if (pix_tready[e] === 1'b1 && phase == 0 && k >= 0)
        k = k + 1 < job_width[e][j] * job_height[e][j] ? k + 1 : -1;
      else if (pix_tready[e] === 1'b1 && phase == 2)
        junk_taken[e] += 1;
      @(negedge clk);
    end
    drive_valid[e] = 1'b0;
    drive_last[e] = 1'b0;
    junk_busy -= 1;
  endtask

  task automatic start_junk(int job [ENGINES], int next_pixel [ENGINES]);
    junk_stop = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      junk_busy += 1;
      fork
        automatic int engine = e;
        automatic int j = job[e];
        automatic int k = next_pixel[e];
        offer_junk(engine, j, k);
      join_none
    end
  endtask

  task automatic stop_junk();
    repeat (64) @(posedge clk);
    junk_stop = 1'b1;
    while (junk_busy > 0)
      @(posedge clk);
    for (int e = 0; e < ENGINES; e++)
      if (!failed && junk_taken[e] == 0)
        fail($sformatf("engine %0d: took none of the pixels without pix_tuser offered after BIST", e));
  endtask

  // Update-DR with MBIST_START selected; a 0 starts nothing and takes the same tck edges
  task automatic tap_start_bist(logic value = 1'b1);
    logic unused;
    if (value)
      march_mark();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, value, unused);
    tap_step(1'b1, 1'b0, unused);
    bist_leave_cycle = -1;
    if (value) begin
      for (int e = 0; e < ENGINES; e++)
        bist_armed[e] = 1'b1;
      -> bist_update;
    end
    tap_step(1'b0, 1'b0, unused);
    bist_leave_cycle = cycle;
    for (int e = 0; e < ENGINES; e++)
      bist_ready_seen[e] = pix_tready[e] === 1'b1;
  endtask

  function automatic void bist_ended(string when);
    for (int e = 0; e < ENGINES && !failed; e++)
      if (bist_armed[e])
        fail($sformatf("engine %0d: pix_tready never fell after Update-DR started BIST %s", e, when));
      else if (bist_watch[e])
        fail($sformatf("engine %0d: pix_tready still low after BIST %s reported done", e, when));
      else if (bist_end_cycle[e] - bist_start_cycle[e] < 6 * 256)
        fail($sformatf("engine %0d: BIST %s ended after %0d cycles, too short for March C- over 256 words", e, when,
                       bist_end_cycle[e] - bist_start_cycle[e]));
      else
        $display("engine %0d: BIST %s: started %s; pix_tready low for %0d cycles, %0d frames dropped", e, when,
                 bist_start_note[e], bist_end_cycle[e] - bist_start_cycle[e], bist_dropped[e]);
  endfunction

  task automatic bist_finish(string when);
    logic [2*ENGINES-1:0] status;
    int polls;
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_status(status);
      polls += 1;
    end while ((status & {ENGINES{2'b01}}) !== {ENGINES{2'b01}} && polls < 4000 && !failed);
    $display("%0d ns: BIST %s: status %b after %0d reads", $time, when, status, polls);
    if (sram_bench_pkg::fault_count > 0)
      fault_check();
    if (failed)
      return;
    if (status !== expected_status())
      fail($sformatf("TAP: BIST status %b, expected %b (every engine done, and passed unless a fault is planted in it)",
                     status, expected_status()));
    march_check(when);
    repeat (4) @(posedge clk);
    bist_ended(when);
  endtask

  task automatic ring_program_frames(int f);
    engine_config_t image [ENGINES];
    for (int e = 0; e < ENGINES; e++)
      image[e] = frame_config[e][f];
    ring_program(image);
  endtask

  task automatic wait_drivers();
    while (!failed && drivers_busy > 0)
      @(posedge clk);
  endtask

  // one job a frame on every engine, sent and checked
  task automatic send_frames(int f, int count = 1);
    int first [ENGINES];
    int last [ENGINES];
    for (int e = 0; e < ENGINES; e++) begin
      first[e] = job_count[e];
      for (int n = 0; n < count; n++)
        last[e] = add_case_job(e, f + n, MANGLE_NONE, 0);
    end
    start_drivers(first, last);
    wait_outputs_done();
  endtask

  // Each engine is cut at another point: inside rows 1, 4 and 12, and at the end of row 7.
  function automatic int cut_pixels(int e);
    case (e % 4)
      0: return 40;
      1: return 150;
      2: return 8 * 32;
      default: return 400;
    endcase
  endfunction

  // Each engine's frame stops after cut[e] pixels, the starts staggered so that all stop together.
  // The start's scan begins start_after cycles later, or once the instruction is loaded (-1).
  task automatic bist_in_frame(int cut [ENGINES], int start_after, bit trst_during, string when);
    int job [ENGINES];
    int latest;
    logic [2*ENGINES-1:0] status;
    logic [63:0] unused;
    latest = 0;
    for (int e = 0; e < ENGINES; e++)
      if (cut[e] > latest)
        latest = cut[e];
    for (int e = 0; e < ENGINES; e++) begin
      job[e] = add_case_job(e, TAP_PEAKS, MANGLE_NONE, 0);
      job_sent_pixels[e][job[e]] = cut[e];
      start_delay[e] = latest - cut[e];
    end
    if (start_after >= 0)
      tap_instruction(IR_MBIST_START);
    start_drivers(job, job);
    wait_drivers();
    start_junk(job, cut);
    stall_watch = 1'b0;
    if (start_after < 0)
      tap_instruction(IR_MBIST_START);
    else
      repeat (start_after) @(posedge clk);
    tap_start_bist();
    if (!trst_during)
      bist_finish(when);
    else begin
      tap_instruction(IR_MBIST_STATUS);
      tap_status(status);
      if ((status & {ENGINES{2'b01}}) !== '0)
        fail($sformatf("TAP: BIST status %b just after a new start, done must clear", status));
      @(negedge tck);
      #7.0;
      trst_n = 1'b0;
      repeat (3) @(posedge tck);
      #9.0;
      trst_n = 1'b1;
      $display("%0d ns: trst_n pulsed during BIST", $time);
      tap_step(1'b0, 1'b0, unused[0]);
      tap_check_idcode("after trst_n during BIST");
      while (!failed && bist_running())
        @(posedge clk);
      tap_instruction(IR_MBIST_STATUS);
      tap_status(status);
      if (status !== {ENGINES{2'b11}})
        fail($sformatf("TAP: BIST status %b after trst_n during the run, every engine must be done and pass", status));
      march_check(when);
      repeat (4) @(posedge clk);
      bist_ended(when);
    end
    stop_junk();
    stall_watch = 1'b1;
  endtask

  int sinks_held = 0;

  // The sink takes every beat offered until one of type kind waits, after skip beats.
  task automatic hold_sink_at(int e, logic [3:0] kind, int skip);
    int passed;
    passed = 0;
    set_ready(e, READY_MANUAL, 0);
    forever begin
      @(negedge clk);
      if (failed)
        return;
      if (out_tvalid[e] === 1'b1 && out_tdata[64*e+60 +: 4] == kind && passed >= skip)
        break;
      sink_ready[e] = out_tvalid[e] === 1'b1;
      @(posedge clk);
      if (out_tvalid[e] === 1'b1 && sink_ready[e])
        passed += 1;
    end
    sink_ready[e] = 1'b0;
    sinks_held += 1;
  endtask

  task automatic raise_sink_after(int e, int delay);
    while (!failed && !bist_watch[e])
      @(posedge clk);
    repeat (delay) @(posedge clk);
    set_ready(e, READY_RANDOM, 100);
  endtask

  // Short-run frames with the sink held, so that on each engine a beat of its own type waits with
  // others behind it: a type 2 beat, a run beat, the type 3 beat of a pair whose type 2 beat went
  // out, and an end-of-frame beat with the next frame's runs behind it.
  task automatic bist_with_beats_waiting();
    int first [ENGINES];
    int last [ENGINES];
    logic [3:0] kind [ENGINES];
    ring_program_frames(TAP_SHORT);
    tap_instruction(IR_MBIST_START);
    for (int e = 0; e < ENGINES; e++) begin
      first[e] = add_case_job(e, TAP_SHORT, MANGLE_NONE, 0);
      last[e] = first[e];
      case (e % 4)
        0: kind[e] = 4'h2;
        1: begin
          kind[e] = 4'h1;
          pause_job[e] = first[e];
          pause_pixel[e] = 40;
        end
        2: kind[e] = 4'h3;
        default: begin
          kind[e] = 4'hF;
          last[e] = add_case_job(e, TAP_SHORT + 1, MANGLE_NONE, 0);
          pause_job[e] = last[e];
          pause_pixel[e] = 24;
        end
      endcase
    end
    start_drivers(first, last);
    sinks_held = 0;
    for (int e = 0; e < ENGINES; e++)
      fork
        automatic int engine = e;
        hold_sink_at(engine, kind[engine], kind[engine] == 4'h1 ? 6 : 0);
      join_none
    while (!failed && sinks_held < ENGINES)
      @(posedge clk);
    wait_paused();
    repeat (40) @(posedge clk);
    stall_watch = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      fork
        automatic int engine = e;
        raise_sink_after(engine, 10 + 190 * (engine % 4) / 3);
      join_none
    tap_start_bist();
    bist_finish("with beats waiting");
    for (int e = 0; e < ENGINES; e++) begin
      driver_abort[e] = 1'b1;
      if (!failed && bist_kept_beat[e][63:60] != kind[e])
        fail($sformatf("engine %0d: beat %016h waited at the BIST start, where the sink held a type %0h beat", e,
                       bist_kept_beat[e], kind[e]));
    end
    wait_drivers();
    clear_pauses();
    for (int e = 0; e < ENGINES; e++) begin
      driver_abort[e] = 1'b0;
      drive_valid[e] = 1'b0;
    end
    stall_watch = 1'b1;
  endtask

  // The ramp's frame end writes 249 region pairs with the sink always ready. The engines
  // start their frames stagger cycles apart, so each takes the BIST start at another point. The
  // frames start on the tck grid, so that start_after moves every start by exactly its cycles.
  task automatic bist_at_frame_end(int stagger, int start_after);
    int job [ENGINES];
    int sent;
    for (int e = 0; e < ENGINES; e++) begin
      job[e] = add_case_job(e, TAP_RAMP, MANGLE_NONE, 0);
      start_delay[e] = stagger * (ENGINES - 1 - e);
    end
    tap_instruction(IR_MBIST_START);
    sent = jobs_sent[0];
    @(posedge tck);
    @(negedge clk);
    start_drivers(job, job);
    while (!failed && jobs_sent[0] == sent)
      @(posedge clk);
    stall_watch = 1'b0;
    repeat (start_after) @(posedge clk);
    tap_start_bist();
    bist_finish($sformatf("%0d cycles after the ramp's end on engine 0", start_after));
    stall_watch = 1'b1;
  endtask

  // A type 2 beat waits in every output register when rst_n falls, and the line's configuration
  // is in the ring for the first load after it.
  task automatic reset_with_region_waiting(engine_config_t line_image [ENGINES]);
    int job [ENGINES];
    ring_program_frames(TAP_SHORT);
    for (int e = 0; e < ENGINES; e++)
      job[e] = add_case_job(e, TAP_SHORT, MANGLE_NONE, 0);
    start_drivers(job, job);
    sinks_held = 0;
    for (int e = 0; e < ENGINES; e++)
      fork
        automatic int engine = e;
        hold_sink_at(engine, 4'h2, 0);
      join_none
    while (!failed && sinks_held < ENGINES)
      @(posedge clk);
    ring_program(line_image);
    for (int e = 0; e < ENGINES && !failed; e++)
      if (out_tvalid[e] !== 1'b1 || out_tdata[64*e+60 +: 4] != 4'h2)
        fail($sformatf("engine %0d: out_tvalid %b with beat %016h before rst_n, a type 2 beat must wait", e, out_tvalid[e],
                       out_tdata[64*e +: 64]));

    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      driver_abort[e] = 1'b1;
    wait_drivers();
    for (int e = 0; e < ENGINES; e++) begin
      driver_abort[e] = 1'b0;
      drive_valid[e] = 1'b0;
    end
    all_ready(100);
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    while (!failed && pix_tready !== {ENGINES{1'b1}} && cycles_since_release < 100)
      @(posedge clk);
  endtask

  // The 16 x 1 line comes delay[e] cycles after a tck edge, and Update-DR six tck edges after it.
  task automatic line_and_update(engine_config_t line_image [ENGINES], int delay [ENGINES], logic start);
    int job [ENGINES];
    tap_instruction(IR_MBIST_START);
    for (int e = 0; e < ENGINES; e++) begin
      job[e] = add_peaks_job(e, 16, 1, 8'(60 + e), line_image[e]);
      start_delay[e] = delay[e];
      beat_watch[e] = 1'b1;
    end
    @(posedge tck);
    fork
      begin
        @(negedge clk);
        start_drivers(job, job);
      end
    join_none
    tap_start_bist(start);
  endtask

  // BIST starts after rst_n, in the cycle in which the first beat of a line is in the region
  // filter's register and not yet in the output register, on engine 1, and a cycle earlier, one
  // later and two later on engines 0, 2 and 3. That cycle is the one before out_tvalid first rises
  // in a pass without BIST, which the bench sees in the cycle after it, as it sees pix_tready's
  // fall. The beat must not go out, although a type 2 beat waited before the reset.
  task automatic bist_after_reset();
    engine_config_t line_image [ENGINES];
    int delay [ENGINES];
    longint first_beat [ENGINES];
    for (int e = 0; e < ENGINES; e++) begin
      line_image[e] = reset_config;
      line_image[e][15:0] = 16'd16;
      line_image[e][31:16] = 16'd1;
      delay[e] = 0;
      if (bist_fall_cycles[e] < 0)
        fail($sformatf("engine %0d: no BIST start with pix_tready high before, so its delay is unknown", e));
    end
    if (failed)
      return;

    reset_with_region_waiting(line_image);
    line_and_update(line_image, delay, 1'b0);
    wait_outputs_done();
    for (int e = 0; e < ENGINES; e++) begin
      first_beat[e] = first_beat_cycle[e] - bist_leave_cycle;
      delay[e] = int'(bist_fall_cycles[e] - first_beat[e]) - (e - 1);
      $display("engine %0d: first beat of the line %0d cycles after Update-DR, BIST falls %0d after it, line sent %0d cycles later",
               e, first_beat[e], bist_fall_cycles[e], delay[e]);
      if (!failed && (first_beat_cycle[e] < 0 || delay[e] < 0))
        fail($sformatf("engine %0d: the line's first beat cannot be put %0d cycles before the BIST start", e, e - 1));
    end
    if (failed)
      return;

    reset_with_region_waiting(line_image);
    stall_watch = 1'b0;
    line_and_update(line_image, delay, 1'b1);
    bist_finish("after rst_n, on a line's first beat");
    stall_watch = 1'b1;
    for (int e = 0; e < ENGINES && !failed; e++)
      if (bist_start_cycle[e] - bist_leave_cycle != bist_fall_cycles[e])
        fail($sformatf("engine %0d: pix_tready fell %0d cycles after Update-DR, not %0d, so the start missed its cycle",
                       e, bist_start_cycle[e] - bist_leave_cycle, bist_fall_cycles[e]));
  endtask

  task automatic run_tap();
    logic [2*ENGINES-1:0] status;
    int cut [ENGINES];

    for (int e = 0; e < ENGINES; e++)
      if (frame_count[e] < TAP_FRAMES) begin
        fail($sformatf("case: engine %0d has %0d frames, the tap run takes %0d", e, frame_count[e], TAP_FRAMES));
        return;
      end
    set_watchdog(400000);
    all_ready(100);
    tck_enable = 1'b1;

    tap_reset();
    tap_check_idcode("after trst_n");
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0110);
    tap_instruction(IR_IDCODE);
    tap_check_idcode("selected by its code");
    tap_instruction(IR_MBIST_STATUS);
    tap_status(status);
    for (int e = 0; e < ENGINES; e++)
      if (status[2*e] !== 1'b0)
        fail($sformatf("TAP: engine %0d reports BIST done before any start", e));

    // BIST cuts a frame, and the pixels after it are dropped
    ring_program_frames(TAP_PEAKS);
    for (int e = 0; e < ENGINES; e++)
      cut[e] = cut_pixels(e);
    bist_in_frame(cut, -1, 1'b0, "during a frame");

    // planted faults end the run here, since the engines are no longer expected to work
    if (sram_bench_pkg::fault_count > 0) begin
      if (!failed)
        $display("%0d ns: BIST reports the planted faults", $time);
      return;
    end
    send_frames(TAP_PEAKS, 2);
    if (failed)
      return;

    // BIST at row ends that compact a store of waiting runs, with trst_n during it
    for (int e = 0; e < ENGINES; e++)
      cut[e] = (4 + e % 4) * 32;
    bist_in_frame(cut, 0, 1'b1, "at a row end, trst_n during it");
    send_frames(TAP_PEAKS);
    if (failed)
      return;

    bist_with_beats_waiting();
    send_frames(TAP_SHORT);
    if (failed)
      return;

    ring_program_frames(TAP_RAMP);
    // The pairs leave every 7 cycles. Starts 351 cycles apart take four phases of that in a
    // round, and the second round, 256 cycles later, the other three.
    bist_at_frame_end(351, 800);
    bist_at_frame_end(351, 1056);
    send_frames(TAP_RAMP);
    if (failed)
      return;

    // an idle engine takes a frame of one gray without a stall
    ring_program_frames(TAP_GRAY);
    send_frames(TAP_GRAY);
    for (int e = 0; e < ENGINES && !failed; e++)
      if (job_last_cycle[e][job_count[e] - 1] - job_first_cycle[e][job_count[e] - 1] + 1 != job_sent_pixels[e][job_count[e] - 1])
        fail($sformatf("engine %0d: the %0d pixels of a frame of one gray took %0d cycles with the source always valid",
                       e, job_sent_pixels[e][job_count[e] - 1],
                       job_last_cycle[e][job_count[e] - 1] - job_first_cycle[e][job_count[e] - 1] + 1));

    bist_after_reset();
    if (failed)
      return;
    ring_program_frames(TAP_RANDOM);
    send_frames(TAP_RANDOM);
    if (failed)
      return;

    // rst_n clears done
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (RESET_IDLE_CYCLES + 10) @(posedge clk);
    tap_status(status);
    if ((status & {ENGINES{2'b01}}) !== '0)
      fail($sformatf("TAP: BIST status %b after rst_n, done must clear", status));
    if (failed)
      return;

    // Test mode opens every clock gate, so the BIST controllers now see every clk edge while
    // idle. They must stay idle, and the engines must work as before.
    @(negedge clk);
    test_mode = 1'b1;
    repeat (100) @(posedge clk);
    tap_status(status);
    if ((status & {ENGINES{2'b01}}) !== '0)
      fail($sformatf("TAP: BIST status %b with test_mode high and no start, done must stay clear", status));
    send_frames(TAP_RANDOM);
    $display("%0d ns: frame checked with test_mode high", $time);
  endtask


  // Engine 0 keeps each run's settings as they were with one engine, and the others
  // take a sink pattern and input gaps of their own.
  function automatic void engine_settings();
    for (int e = 0; e < ENGINES; e++)
      case (test_name)
        "backpressure":
          case (e % 4)
            0: begin set_ready(e, READY_RANDOM, 50); input_gap[e] = 40; end
            1: begin set_ready(e, READY_BURSTS, 0, 3, 5); input_gap[e] = 10; end
            2: begin set_ready(e, READY_STALLS, 4, 0, 300); input_gap[e] = 60; end
            default: begin set_ready(e, READY_BURSTS, 0, 1, 1); input_gap[e] = 25; end
          endcase
        "overflow", "sizes":
          case (e % 4)
            0: begin set_ready(e, READY_RANDOM, 100); input_gap[e] = 0; end
            1: begin set_ready(e, READY_RANDOM, 100); input_gap[e] = 10; end
            2: begin set_ready(e, READY_RANDOM, 85); input_gap[e] = 0; end
            default: begin set_ready(e, READY_BURSTS, 0, 7, 1); input_gap[e] = 5; end
          endcase
        "directed":
          case (e % 4)
            0: begin set_ready(e, READY_RANDOM, 90); input_gap[e] = 5; end
            1: begin set_ready(e, READY_RANDOM, 70); input_gap[e] = 15; end
            2: begin set_ready(e, READY_STALLS, 2, 0, 150); input_gap[e] = 0; end
            default: begin set_ready(e, READY_RANDOM, 100); input_gap[e] = 0; end
          endcase
        "random":
          case (e % 4)
            0: begin set_ready(e, READY_RANDOM, 80); input_gap[e] = 10; end
            1: begin set_ready(e, READY_RANDOM, 95); input_gap[e] = 30; end
            2: begin set_ready(e, READY_BURSTS, 0, 2, 2); input_gap[e] = 0; end
            default: begin set_ready(e, READY_RANDOM, 60); input_gap[e] = 5; end
          endcase
        default: begin
        end
      endcase
  endfunction

  // main sequence
  initial begin
    // The design's own assertions judge it only from the reset of power_up on: from a random start state the
    // engines can run a few clk edges before their reset first falls, and nothing they do then is judged.
    $assertoff;
    make_reset_config();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
    end
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h2545_f491;
    if (random_state == 0)
      random_state = 32'h2545_f491;
    if (!$value$plusargs("case=%s", case_name))
      case (test_name)
        "reset_clk", "reset_ring": case_name = "resets";
        default: case_name = test_name;
      endcase
    $display("test %s, case %s, seed %0d, clk period %.3f ns", test_name, case_name, seed, period_ns);
    sram_bench_pkg::read_plan();
    run_key = test_name;
    if ($test$plusargs("seed="))
      run_key = $sformatf("%s,seed=%0d", run_key, seed);
    if (sram_bench_pkg::fault_count > 0)
      run_key = {run_key, ",faults"};
    record_cycles = $test$plusargs("record_cycles");
    if (!record_cycles)
      read_recorded_cycles();
    if (sram_bench_pkg::plan_error != "")
      fail(sram_bench_pkg::plan_error);
    if (sram_bench_pkg::fault_count > 0 && test_name != "tap")
      fail("+sram_fault is for +test=tap");
    for (int f = 0; f < sram_bench_pkg::fault_count; f++)
      $display("fault planted: %s", sram_bench_pkg::fault_text(f));

    load_case(case_name);
    power_up();

    engine_settings();
    if (!failed)
      case (test_name)
        "workload": run_throughput(1'b0);
        "scene": run_throughput(1'b1);
        "backpressure": run_case(3, 1'b0);
        "config": run_config();
        "reset_clk": run_reset_clk();
        "reset_ring": run_reset_ring();
        "overflow", "sizes", "random": run_case(0, 1'b0);
        "directed": run_case(2, 1'b1);
        "tap": run_tap();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

    // every engine has had frames of its own, unless planted faults stopped the run after BIST
    if (sram_bench_pkg::fault_count == 0)
      for (int e = 0; e < ENGINES && !failed; e++)
        if (frames_checked[e] == 0)
          fail($sformatf("engine %0d: no frame checked in this run", e));

    // a beat after the last frame fails as a beat with no frame open
    repeat (QUIET_CYCLES) @(posedge clk);
    for (int e = 0; e < ENGINES; e++) begin
      $display("FRAME_CYCLE %s -1 %0d %0d", run_key, e, frames_checked[e]);
      if (!failed && !record_cycles && frames_checked[e] != recorded_frames[e])
        fail($sformatf("engine %0d: %0d frames checked, where %s records %0d for run %s", e, frames_checked[e],
                       CYCLES_FILE, recorded_frames[e], run_key));
    end
    if (!failed) begin
      $display("%0d frames (by engine%s) and %0d beats checked in %0d cycles", sum(frames_checked),
               per_engine(frames_checked), beats_checked, cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
