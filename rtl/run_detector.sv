module run_detector
  import mser_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic flush,

  input logic pixel_valid,
  output logic pixel_ready,
  input logic [7:0] pixel_gray,
  input logic [9:0] pixel_x,
  input logic [9:0] pixel_y,
  input logic pixel_row_end,
  input logic pixel_frame_start,
  input logic pixel_frame_end,
  input logic framing_error,
  input config_t frame_config,

  output logic run_valid,
  output run_t run,
  input logic run_take,
  output config_t next_config,
  output logic next_config_valid,
  input logic config_take,
  output logic queue_empty
);

  localparam int DEPTH = RUN_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  run_t queue [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0] count;

  logic open;
  logic [9:0] open_x_start;
  logic [7:0] open_gray;
  logic [9:0] open_row;
  logic open_frame_start;
  logic capture_pending;

  logic accept;
  logic ends_open;
  logic continues;
  run_t closed_run;
  run_t final_run;
  logic push_closed;
  logic push_final;
  logic [POINTER_BITS:0] push_count;

  // A frame start waits while the frame before still offers its configuration.
  // Frame starts are at least 16 pixels apart, so none meets a capture.
  assign pixel_ready = (count <= (POINTER_BITS+1)'(DEPTH - 2))
    && !(pixel_frame_start && next_config_valid);
  assign accept = pixel_valid && pixel_ready;

  assign continues = open && (pixel_gray == open_gray) && !pixel_frame_start;
  assign ends_open = open && !continues;

  always_comb begin
    closed_run.row = open_row;
    closed_run.x_start = open_x_start;
    closed_run.x_end = pixel_x - 10'd1;
    closed_run.gray = open_gray;
    closed_run.row_end = 1'b0;
    closed_run.frame_start = open_frame_start;
    closed_run.frame_end = 1'b0;
    closed_run.framing_error = 1'b0;

    final_run.row = pixel_y;
    final_run.x_start = continues ? open_x_start : pixel_x;
    final_run.x_end = pixel_x;
    final_run.gray = pixel_gray;
    final_run.row_end = 1'b1;
    final_run.frame_start = continues ? open_frame_start : pixel_frame_start;
    final_run.frame_end = pixel_frame_end;
    final_run.framing_error = framing_error;
  end

  assign push_closed = accept && ends_open;
  assign push_final = accept && pixel_row_end;
  assign push_count = (POINTER_BITS+1)'(push_closed) + (POINTER_BITS+1)'(push_final);

  assign run_valid = (count != '0);
  assign run = queue[head];
  assign queue_empty = (count == '0);

  always_ff @(posedge clk) begin
    if (push_closed) begin
      queue[tail] <= closed_run;
    end
    if (push_final) begin
      queue[push_closed ? tail + POINTER_BITS'(1) : tail] <= final_run;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      open <= 1'b0;
      open_x_start <= '0;
      open_gray <= 8'd0;
      open_row <= '0;
      open_frame_start <= 1'b0;
      capture_pending <= 1'b0;
      next_config <= CONFIG_RESET;
      next_config_valid <= 1'b0;
    end else if (flush) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      open <= 1'b0;
      capture_pending <= 1'b0;
      next_config_valid <= 1'b0;
    end else begin
      tail <= tail + POINTER_BITS'(push_count);
      if (run_take) begin
        head <= head + POINTER_BITS'(1);
      end
      count <= count + push_count - (POINTER_BITS+1)'(run_take);

      if (accept) begin
        if (pixel_row_end) begin
          open <= 1'b0;
        end else begin
          open <= 1'b1;
        end
        if (!continues) begin
          open_x_start <= pixel_x;
          open_gray <= pixel_gray;
          open_row <= pixel_y;
          open_frame_start <= pixel_frame_start;
        end
      end

      // the frame's configuration is valid on the cycle after its first pixel
      capture_pending <= accept && pixel_frame_start;
      if (capture_pending) begin
        next_config <= frame_config;
        next_config_valid <= 1'b1;
      end else if (config_take) begin
        next_config_valid <= 1'b0;
      end
    end
  end

endmodule
