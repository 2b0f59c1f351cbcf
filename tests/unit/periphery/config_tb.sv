`timescale 1ns/1ps
module config_tb;
  import mser_pkg::*;

  parameter int ENGINES = 4;
  localparam int STAGES = 17 * ENGINES;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [8*ENGINES-1:0] pix_tdata = '0;
  logic [ENGINES-1:0] pix_tvalid = '0;
  logic [ENGINES-1:0] pix_tlast = '0;
  logic [ENGINES-1:0] pix_tuser = '0;
  logic [ENGINES-1:0] pix_tready;
  logic [64*ENGINES-1:0] out_tdata;
  logic [ENGINES-1:0] out_tvalid;
  logic [ENGINES-1:0] out_tlast;
  logic [ENGINES-1:0] out_tready = '1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_din = '0;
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
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  siderite_mser #(
    .ENGINES(ENGINES)
  ) dut (.*);

  always #3.125 clk = !clk;
  always #25 ring_clk = !ring_clk;

  int errors = 0;

  task automatic fail(input string what);
    $display("FAIL %s", what);
    errors++;
  endtask

  // register map of one engine, written from the byte table
  typedef logic [7:0] engine_bytes_t [17];
  typedef logic [7:0] ring_bytes_t [STAGES];

  function automatic engine_bytes_t to_bytes(input int width, input int height, input int area_min,
      input int area_max, input int area_open, input int level_min, input int level_max,
      input int step, input int growth);
    engine_bytes_t b;
    b[0] = 8'(width);
    b[1] = 8'(width >> 8);
    b[2] = 8'(height);
    b[3] = 8'(height >> 8);
    b[4] = 8'(area_min);
    b[5] = 8'(area_min >> 8);
    b[6] = 8'(area_min >> 16);
    b[7] = 8'(area_max);
    b[8] = 8'(area_max >> 8);
    b[9] = 8'(area_max >> 16);
    b[10] = 8'(area_open);
    b[11] = 8'(area_open >> 8);
    b[12] = 8'(area_open >> 16);
    b[13] = 8'(level_min);
    b[14] = 8'(level_max);
    b[15] = 8'(step);
    b[16] = 8'(growth);
    return b;
  endfunction

  function automatic config_t expected_config(input engine_bytes_t b);
    config_t c;
    int width = int'({b[1], b[0]}) & 16'h07FF;
    int height = int'({b[3], b[2]}) & 16'h07FF;
    c.width = 11'(width < 16 ? 16 : width > 1024 ? 1024 : width);
    c.height = 11'(height < 1 ? 1 : height > 1024 ? 1024 : height);
    c.area_min = 21'({b[6], b[5], b[4]});
    c.area_max = 21'({b[9], b[8], b[7]});
    c.area_open = 21'({b[12], b[11], b[10]});
    c.level_min = b[13];
    c.level_max = b[14];
    c.stability_step = b[15];
    c.growth_max = b[16];
    return c;
  endfunction

  function automatic engine_bytes_t random_bytes();
    engine_bytes_t b;
    for (int i = 0; i < 17; i++) b[i] = 8'($urandom);
    return b;
  endfunction

  engine_bytes_t reset_bytes;
  ring_bytes_t written;
  ring_bytes_t readback;

  // Shifts a whole ring image in, engine E-1 byte 16 first, and returns the
  // bytes that came out of ring_dout, in stage order.
  task automatic ring_write(input ring_bytes_t image, output ring_bytes_t previous);
    for (int i = STAGES - 1; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_din = image[i];
      #1;
      previous[i] = ring_dout;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  task automatic ring_pulse_update();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  function automatic ring_bytes_t image_of(input engine_bytes_t engine [ENGINES]);
    ring_bytes_t image;
    for (int n = 0; n < ENGINES; n++) begin
      for (int b = 0; b < 17; b++) image[17 * n + b] = engine[n][b];
    end
    return image;
  endfunction

  config_t engine_configs [ENGINES];
  for (genvar n = 0; n < ENGINES; n++) begin : g_probe
    assign engine_configs[n] = dut.g_engine[n].u_engine.config_held;
  end

  function automatic config_t engine_config(input int n);
    return engine_configs[n];
  endfunction

  task automatic expect_configs(input engine_bytes_t engine [ENGINES], input string what);
    for (int n = 0; n < ENGINES; n++) begin
      if (engine_config(n) != expected_config(engine[n])) begin
        fail($sformatf("%s: engine %0d has %h, expected %h", what, n, engine_config(n), expected_config(engine[n])));
      end
    end
  endtask

  // Every value that the clk side shows must be a whole written image,
  // never a mix of two.
  config_t allowed [ENGINES][$];
  config_t shown [ENGINES];
  int loads = 0;
  int load_times[$];
  int update_time;

  function automatic logic is_allowed(input int n, input config_t value);
    foreach (allowed[n][i]) begin
      if (allowed[n][i] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (dut.u_config_sync.load && dut.engine_rst_n) begin
      loads++;
      load_times.push_back(cycles_since_reset);
    end
    for (int n = 0; n < ENGINES; n++) begin
      if (engine_config(n) != shown[n]) begin
        shown[n] = engine_config(n);
        if (!is_allowed(n, shown[n])) fail($sformatf("engine %0d shows a value never written: %h", n, shown[n]));
      end
    end
  end

  task automatic allow(input engine_bytes_t engine [ENGINES]);
    for (int n = 0; n < ENGINES; n++) allowed[n].push_back(expected_config(engine[n]));
  endtask

  // pix_tready after rst_n rises
  int cycles_since_reset = 0;
  int first_ready = -1;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_since_reset <= 0;
      first_ready <= -1;
    end else begin
      cycles_since_reset <= cycles_since_reset + 1;
      if (pix_tready[0] && first_ready < 0) first_ready <= cycles_since_reset;
    end
  end

  task automatic pulse_rst_n(input string what);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (first_ready >= 0);
    if (first_ready < 10) fail($sformatf("%s: pix_tready rose %0d cycles after rst_n", what, first_ready));
  endtask

  task automatic ring_reset(input string what);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // a frame on engine 0; beats carry width and height of the frame
  task automatic send_frame(input int width, input int height);
    for (int i = 0; i < width * height; i++) begin
      @(negedge clk);
      pix_tvalid[0] = 1'b1;
      pix_tdata[7:0] = 8'(i);
      pix_tuser[0] = (i == 0);
      pix_tlast[0] = (i % width) == width - 1;
      do @(posedge clk); while (!pix_tready[0]);
    end
    @(negedge clk);
    pix_tvalid[0] = 1'b0;
  endtask

  int beats_checked = 0;
  int beat_width_expected = 0;
  int beat_height_expected = 0;
  always @(posedge clk) begin
    if (out_tvalid[0] && out_tready[0] && !out_tdata[63]) begin
      if (out_tdata[18:8] != 11'(beat_height_expected) || out_tdata[29:19] != 11'(beat_width_expected)) begin
        fail($sformatf("beat x %0d y %0d with width %0d height %0d, expected %0d %0d", out_tdata[47:38], out_tdata[57:48], out_tdata[29:19], out_tdata[18:8],
          beat_width_expected, beat_height_expected));
      end
      beats_checked++;
    end
  end

  engine_bytes_t first [ENGINES];
  engine_bytes_t second [ENGINES];
  engine_bytes_t third [ENGINES];
  engine_bytes_t defaults [ENGINES];
  engine_bytes_t clamps [ENGINES];
  engine_bytes_t clamp_cases [8];
  int clamp_width [8] = '{16, 1024, 16, 1024, 16, 1024, 16, 17};
  int clamp_height [8] = '{1, 1024, 1, 1024, 1, 1024, 1023, 2};
  engine_bytes_t short_frame [ENGINES];
  ring_bytes_t image;
  int load_mark;
  int loaded_at;

  initial begin
    reset_bytes = to_bytes(1024, 1024, 32, 1048576, 0, 0, 255, 4, 64);
    for (int n = 0; n < ENGINES; n++) begin
      defaults[n] = reset_bytes;
      first[n] = random_bytes();
      second[n] = random_bytes();
      third[n] = random_bytes();
      short_frame[n] = random_bytes();
    end
    // width, height: 0 and 0, 2047 and 2047, used bits only, one above
    // the range, the limits, one below and above them
    clamp_cases[0] = to_bytes(0, 0, 1, 2, 3, 4, 5, 6, 7);
    clamp_cases[1] = to_bytes(2047, 2047, 0, 0, 0, 0, 0, 0, 0);
    clamp_cases[2] = to_bytes(16'hF80F, 16'hF800, 0, 0, 0, 0, 0, 0, 0);
    clamp_cases[3] = to_bytes(1025, 1025, 16'hFFFF, 24'hFFFFFF, 0, 0, 0, 0, 0);
    clamp_cases[4] = to_bytes(16, 1, 0, 0, 0, 0, 0, 0, 0);
    clamp_cases[5] = to_bytes(1024, 1024, 0, 0, 0, 0, 0, 0, 0);
    clamp_cases[6] = to_bytes(15, 1023, 0, 0, 0, 0, 0, 0, 0);
    clamp_cases[7] = to_bytes(17, 2, 0, 0, 0, 0, 0, 0, 0);
    allow(defaults);
    allow(first);
    allow(second);
    allow(third);

    // resets start high so that their falling edges reach the flops
    #5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #100;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #200;
    rst_n = 1'b1;
    wait (first_ready >= 0);
    if (first_ready < 10) fail($sformatf("pix_tready rose %0d cycles after rst_n", first_ready));
    expect_configs(defaults, "reset values");

    // readback of the reset image while the first image goes in
    ring_write(image_of(first), readback);
    if (readback != image_of(defaults)) fail("ring readback of the reset values");
    repeat (10) @(posedge clk);
    expect_configs(defaults, "shift without update");
    load_mark = loads;
    ring_pulse_update();
    repeat (6) @(posedge clk);
    expect_configs(first, "first update");
    if (loads != load_mark + 1) fail($sformatf("%0d loads for one update", loads - load_mark));

    // ring_update together with ring_shift does nothing
    @(negedge ring_clk);
    ring_shift = 1'b1;
    ring_update = 1'b1;
    ring_din = 8'hA5;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    repeat (20) @(posedge clk);
    expect_configs(first, "update with shift");
    ring_write(image_of(first), readback);
    if (readback[0] != 8'hA5) fail("byte shifted with an update lost");

    // clamping of width and height after the used bits are taken
    for (int i = 0; i < 8; i += ENGINES) begin
      for (int n = 0; n < ENGINES; n++) clamps[n] = clamp_cases[(i + n) % 8];
      allow(clamps);
      ring_write(image_of(clamps), readback);
      ring_pulse_update();
      repeat (6) @(posedge clk);
      expect_configs(clamps, $sformatf("clamping, cases %0d to %0d", i, i + ENGINES - 1));
      for (int n = 0; n < ENGINES; n++) begin
        if (engine_config(n).width != 11'(clamp_width[(i + n) % 8]) || engine_config(n).height != 11'(clamp_height[(i + n) % 8]))
          fail($sformatf("clamp case %0d: %0d x %0d", (i + n) % 8, engine_config(n).width, engine_config(n).height));
      end
    end

    // updates back to back on consecutive ring_clk edges
    ring_write(image_of(second), readback);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (10) @(posedge clk);
    expect_configs(second, "back-to-back updates");

    // rst_n alone after an odd and an even number of updates
    pulse_rst_n("rst_n after updates");
    expect_configs(second, "rst_n alone keeps the ring configuration");
    ring_write(image_of(first), readback);
    ring_pulse_update();
    pulse_rst_n("rst_n after one more update");
    expect_configs(first, "rst_n alone after one update");
    ring_write(image_of(second), readback);
    ring_pulse_update();
    ring_write(image_of(first), readback);
    ring_pulse_update();
    pulse_rst_n("rst_n after two more updates");
    expect_configs(first, "rst_n alone after two updates");

    // A toggle change inside the stable window loads again. rst_n rises
    // 30 ns before the ring_clk edge that takes the update, so the first
    // load takes the old image and the toggle change arrives inside the
    // window.
    ring_write(image_of(third), readback);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge ring_clk);
    #20;
    load_times.delete();
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    update_time = cycles_since_reset;
    @(negedge ring_clk);
    ring_update = 1'b0;
    @(posedge dut.config_loaded);
    loaded_at = cycles_since_reset;
    expect_configs(third, "change in the stable window");
    if (load_times.size() < 2 || load_times[0] >= update_time || load_times[load_times.size()-1] <= update_time)
      fail($sformatf("loads at %p around an update at cycle %0d", load_times, update_time));
    // load_times holds the count before each load edge, loaded_at the count
    // after the edge that sets config_loaded, the seventh after the load
    else if (loaded_at != load_times[load_times.size()-1] + 8)
      fail($sformatf("config_loaded at cycle %0d, last load at %0d", loaded_at, load_times[load_times.size()-1]));
    $display("window: update at cycle %0d, loads at %p, config_loaded at %0d", update_time, load_times, loaded_at);

    // ring_rst_n alone: reset values reach the engines from the next frame
    // on, and the frame in progress keeps its own
    short_frame[0] = to_bytes(16, 3, 32, 1000, 0, 0, 255, 4, 64);
    allow(short_frame);
    ring_write(image_of(short_frame), readback);
    ring_pulse_update();
    repeat (10) @(posedge clk);
    expect_configs(short_frame, "short_frame frame configuration");
    beat_width_expected = 16;
    beat_height_expected = 3;
    fork
      send_frame(16, 3);
      begin
        repeat (20) @(posedge clk);
        ring_reset("ring_rst_n in a frame");
      end
    join
    repeat (20) @(posedge clk);
    expect_configs(defaults, "ring_rst_n alone");
    if (dut.config_loaded !== 1'b1) fail("config_loaded dropped on ring_rst_n");

    // shifts on the first two ring_clk edges after ring_rst_n are ignored
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_shift = 1'b1;
    ring_din = 8'h11;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_din = 8'h22;
    @(negedge ring_clk);
    ring_din = 8'h33;
    @(negedge ring_clk);
    ring_din = 8'h44;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_write(image_of(defaults), readback);
    if (readback[0] != 8'h44 || readback[1] != reset_bytes[0])
      fail($sformatf("shifts after ring_rst_n: stage 0 %h stage 1 %h", readback[0], readback[1]));

    // rst_n alone in mid-frame, with the next pixel offered through the
    // reset, and the frame after it takes the ring configuration again
    ring_write(image_of(short_frame), readback);
    ring_pulse_update();
    repeat (10) @(posedge clk);
    fork
      send_frame(16, 3);
      begin
        repeat (20) @(posedge clk);
        pulse_rst_n("rst_n in a frame");
      end
    join
    expect_configs(short_frame, "rst_n in a frame");
    send_frame(16, 3);
    repeat (50) @(posedge clk);
    if (beats_checked < 60) fail($sformatf("only %0d beats checked", beats_checked));
    $display("random images and traffic: %0d loads, %0d beats checked", loads, beats_checked);

    if (errors == 0) $display("PASS config");
    else $fatal(1, "config: %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "config: timeout");
  end

endmodule
