`timescale 1ns/1ps
module pixel_input_tb;
  import mser_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [7:0] pix_tdata = '0;
  logic pix_tvalid = 1'b0;
  logic pix_tlast = 1'b0;
  logic pix_tuser = 1'b0;
  logic pix_tready;
  logic enable = 1'b0;
  logic flush = 1'b0;
  config_t config_held = CONFIG_RESET;
  logic pixel_valid;
  logic pixel_ready = 1'b0;
  logic [7:0] pixel_gray;
  logic [9:0] pixel_x;
  logic [9:0] pixel_y;
  logic pixel_row_end;
  logic pixel_frame_start;
  logic pixel_frame_end;
  logic framing_error;
  config_t frame_config;

  pixel_input dut (.*);

  always #5 clk = !clk;

  int errors = 0;
  int valid_percent = 100;
  int ready_percent = 100;
  int enable_off_percent = 0;

  task automatic fail(input string what);
    $display("FAIL %s", what);
    errors++;
  endtask

  typedef struct {
    logic [7:0] gray;
    logic last;
    logic user;
    logic start_of_frame;
    config_t frame_settings;
  } item_t;

  typedef struct {
    logic [7:0] gray;
    logic [9:0] x;
    logic [9:0] y;
    logic row_end;
    logic frame_start;
    logic frame_end;
    logic error;
    config_t frame_settings;
  } expected_t;

  item_t stimulus[$];
  expected_t expected[$];
  int frames_built = 0;
  int error_frames = 0;

  function automatic config_t random_config(input int width, input int height);
    config_t value;
    value = CONFIG_RESET;
    value.width = 11'(width);
    value.height = 11'(height);
    value.area_min = 21'($urandom);
    value.level_max = 8'($urandom);
    return value;
  endfunction

  // one frame of stimulus, sometimes with dropped pixels ahead and one
  // framing error inside
  task automatic build_frame();
    int width = $urandom_range(40, 16);
    int height = $urandom_range(4, 1);
    int count = width * height;
    int fault = $urandom_range(9);
    int position = $urandom_range(count - 4, 3);
    config_t settings = random_config(width, height);
    item_t item;
    repeat ($urandom_range(3) == 0 ? $urandom_range(3, 1) : 0) begin
      item = '{gray: 8'($urandom), last: 1'($urandom), user: 1'b0, start_of_frame: 1'b0, frame_settings: settings};
      stimulus.push_back(item);
    end
    for (int i = 0; i < count; i++) begin
      item.gray = 8'($urandom);
      item.last = (i % width) == width - 1;
      item.user = (i == 0);
      item.start_of_frame = (i == 0);
      item.frame_settings = settings;
      if (fault == 0 && i == position) item.last = !item.last;
      if (fault == 1 && i == position) item.user = 1'b1;
      stimulus.push_back(item);
    end
    frames_built++;
    if (fault < 2) error_frames++;
  endtask

  // The source holds a pixel until it transfers, sets the frame's
  // configuration as its first pixel is offered, and disturbs it afterwards.
  item_t current;
  logic offering = 1'b0;
  config_t accepted_config[$];
  logic accepted_user[$];

  always @(posedge clk) begin
    if (rst_n && pix_tvalid && pix_tready) begin
      offering <= 1'b0;
      accepted_config.push_back(config_held);
    end
  end

  always @(negedge clk) begin
    if (!offering || !pix_tvalid) begin
      if (!offering && stimulus.size() != 0 && $urandom_range(99) < valid_percent) begin
        current = stimulus.pop_front();
        offering <= 1'b1;
        pix_tvalid <= 1'b1;
        pix_tdata <= current.gray;
        pix_tlast <= current.last;
        pix_tuser <= current.user;
        if (current.start_of_frame) config_held <= current.frame_settings;
      end else if (!offering) begin
        pix_tvalid <= 1'b0;
        pix_tdata <= 8'($urandom);
        pix_tlast <= 1'($urandom);
        pix_tuser <= 1'($urandom);
      end
    end
    if (!current.start_of_frame && $urandom_range(99) < 5) begin
      config_held <= random_config($urandom_range(1024, 16), $urandom_range(1024, 1));
    end
    pixel_ready <= ($urandom_range(99) < ready_percent);
    enable <= !($urandom_range(99) < enable_off_percent);
  end

  always @(negedge clk) begin
    if (offering && pix_tvalid === 1'b0) fail("source dropped tvalid");
  end

  // reference framing on the accepted pixels
  logic model_open = 1'b0;
  int model_x;
  int model_y;
  logic model_error;
  config_t model_config;
  item_t accepted_items[$];

  always @(posedge clk) begin
    if (rst_n && pix_tvalid && pix_tready) begin
      accepted_items.push_back(current);
    end
  end

  always @(negedge clk) begin
    item_t item;
    config_t taken;
    expected_t entry;
    while (accepted_items.size() != 0) begin
      item = accepted_items.pop_front();
      taken = accepted_config.pop_front();
      if (!model_open && !item.user) continue;
      entry.frame_start = !model_open;
      if (!model_open) begin
        model_open = 1'b1;
        model_x = 0;
        model_y = 0;
        model_error = 1'b0;
        model_config = taken;
      end else if (item.user) begin
        model_error = 1'b1;
      end
      entry.gray = item.gray;
      entry.x = 10'(model_x);
      entry.y = 10'(model_y);
      entry.row_end = model_x == int'(model_config.width) - 1;
      if (item.last != entry.row_end) model_error = 1'b1;
      entry.frame_end = entry.row_end && model_y == int'(model_config.height) - 1;
      entry.error = model_error;
      entry.frame_settings = model_config;
      expected.push_back(entry);
      if (entry.frame_end) model_open = 1'b0;
      else if (entry.row_end) begin
        model_x = 0;
        model_y++;
      end else model_x++;
    end
  end

  // sink
  logic was_waiting = 1'b0;
  logic [31:0] waiting_fields;
  logic enable_seen = 1'b0;
  longint pixels_out = 0;
  int frames_out = 0;
  int errors_out = 0;
  config_t previous_config = CONFIG_RESET;
  logic frame_started = 1'b0;

  always @(posedge clk) begin
    logic [31:0] fields;
    expected_t entry;
    fields = {pixel_gray, pixel_x, pixel_y, pixel_row_end, pixel_frame_start, pixel_frame_end, framing_error};
    if (rst_n) begin
      if (!enable_seen && pix_tready) fail("pix_tready high a cycle after enable fell");
      if (was_waiting && (!pixel_valid || fields != waiting_fields)) fail("pixel changed before it was taken");
      if (!frame_started && frame_config != previous_config) fail("frame_config changed without a frame start");
      frame_started = 1'b0;
      if (pixel_valid && pixel_ready) begin
        if (expected.size() == 0) fail("pixel out with none expected");
        else begin
          entry = expected.pop_front();
          if (pixel_gray != entry.gray || pixel_x != entry.x || pixel_y != entry.y
              || pixel_row_end != entry.row_end || pixel_frame_start != entry.frame_start
              || pixel_frame_end != entry.frame_end || (pixel_frame_end && framing_error != entry.error)) begin
            fail($sformatf("pixel %0d: gray %0d x %0d y %0d row_end %b start %b end %b error %b, expected %0d %0d %0d %b %b %b %b",
              pixels_out, pixel_gray, pixel_x, pixel_y, pixel_row_end, pixel_frame_start, pixel_frame_end, framing_error,
              entry.gray, entry.x, entry.y, entry.row_end, entry.frame_start, entry.frame_end, entry.error));
          end
          if (!entry.frame_start && frame_config != entry.frame_settings) begin
            fail($sformatf("pixel %0d: frame_config is not its frame's configuration", pixels_out));
          end
          frame_started = entry.frame_start;
          if (pixel_frame_end) begin
            frames_out++;
            if (framing_error) errors_out++;
          end
        end
        pixels_out++;
      end
    end
    previous_config = frame_config;
    was_waiting = pixel_valid && !pixel_ready;
    waiting_fields = fields;
    enable_seen = enable;
  end

  task automatic run_phase(input int frames, input int valid_pct, input int ready_pct, input int enable_off_pct);
    valid_percent = valid_pct;
    ready_percent = ready_pct;
    enable_off_percent = enable_off_pct;
    repeat (frames) build_frame();
    wait (stimulus.size() == 0 && !offering);
    repeat (20) @(posedge clk);
  endtask

  longint accepted_before;
  longint cycles_before;
  longint accepted_count = 0;
  longint cycle_count = 0;
  always @(posedge clk) begin
    cycle_count++;
    if (pix_tvalid && pix_tready) accepted_count++;
  end

  initial begin
    #2;
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;

    // full rate: frames back to back, sink always ready
    run_phase(1, 100, 100, 0);
    while (stimulus.size() < 300) build_frame();
    @(negedge clk);
    accepted_before = accepted_count;
    cycles_before = cycle_count;
    repeat (200) @(negedge clk);
    if (accepted_count - accepted_before != 200) fail($sformatf("full rate: %0d pixels in 200 cycles", accepted_count - accepted_before));
    wait (stimulus.size() == 0 && !offering);

    run_phase(60, 70, 60, 0);
    run_phase(60, 95, 30, 0);
    run_phase(60, 40, 95, 0);
    run_phase(60, 90, 80, 5);

    repeat (50) @(posedge clk);
    if (expected.size() != 0) fail($sformatf("%0d pixels never came out", expected.size()));
    if (frames_out == 0 || errors_out == 0) fail("no frames or no framing errors seen");
    $display("random tvalid and tready: %0d frames, %0d with framing errors, %0d pixels", frames_out, errors_out, pixels_out);
    if (errors == 0) $display("PASS pixel_input");
    else $fatal(1, "pixel_input: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "pixel_input: timeout");
  end

endmodule
