module pixel_input
  import mser_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [7:0] pix_tdata,
  input logic pix_tvalid,
  input logic pix_tlast,
  input logic pix_tuser,
  output logic pix_tready,
  input logic enable,
  input logic flush,
  input config_t config_held,
  output logic pixel_valid,
  input logic pixel_ready,
  output logic [7:0] pixel_gray,
  output logic [9:0] pixel_x,
  output logic [9:0] pixel_y,
  output logic pixel_row_end,
  output logic pixel_frame_start,
  output logic pixel_frame_end,
  output logic framing_error,
  output config_t frame_config
);

  logic accept;
  logic head_valid;
  logic [7:0] head_gray;
  logic head_last;
  logic head_user;
  logic skid_valid;
  logic [7:0] skid_gray;
  logic skid_last;
  logic skid_user;
  logic head_pop;
  logic skid_may_fill;

  assign accept = pix_tvalid && pix_tready;

  // Two entries behind a registered ready. The pins reach the head and skid
  // registers through one mux whose select is a register, to keep the input
  // path inside the engine's 0.95 ns: an empty skid entry takes the pins in
  // every cycle, and only skid_valid says whether it holds a pixel. The
  // flush is folded into register terms of the two valid flags.
  logic head_free;
  logic head_fill;
  logic head_hold;
  logic skid_fill;

  assign head_free = !head_valid || head_pop;
  assign head_fill = head_free && !flush;
  assign head_hold = !head_free && !flush && head_valid;
  assign skid_fill = !head_free && !flush;

  // Ready falls when the skid entry may fill, counting a pixel offered to a
  // high pix_tready as taken, so pix_tvalid reaches no path into pix_tready.
  // With the source always valid this is exact, and otherwise ready can fall
  // for a cycle while the head waits.
  assign skid_may_fill = !head_free && (skid_valid || pix_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_gray <= '0;
      head_last <= 1'b0;
      head_user <= 1'b0;
      skid_valid <= 1'b0;
      skid_gray <= '0;
      skid_last <= 1'b0;
      skid_user <= 1'b0;
      pix_tready <= 1'b0;
    end else begin
      if (head_free) begin
        if (skid_valid) begin
          head_gray <= skid_gray;
          head_last <= skid_last;
          head_user <= skid_user;
        end else begin
          head_gray <= pix_tdata;
          head_last <= pix_tlast;
          head_user <= pix_tuser;
        end
      end else if (!skid_valid) begin
        skid_gray <= pix_tdata;
        skid_last <= pix_tlast;
        skid_user <= pix_tuser;
      end
      head_valid <= (head_fill && (skid_valid || accept)) || head_hold;
      skid_valid <= skid_fill && (skid_valid || accept);
      pix_tready <= enable && !skid_may_fill;
    end
  end

  // A frame takes its configuration as its first pixel is accepted at the
  // port. The snapshot follows config_held until a pixel with pix_tuser is
  // accepted and then holds until that pixel leaves the head, so the pins
  // drive only the pending flag and not the snapshot enables.
  // The flush is folded into the two register terms, so the pins pass the
  // same gates as without it.
  config_t start_config;
  logic start_pending;
  logic head_user_pop;
  logic start_free;
  logic start_kept;

  assign head_user_pop = head_pop && head_user;
  assign start_free = !flush && (!start_pending || head_user_pop);
  assign start_kept = !flush && start_pending && !head_user_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_config <= CONFIG_RESET;
      start_pending <= 1'b0;
    end else begin
      if (!start_pending || head_user_pop) begin
        start_config <= config_held;
      end
      start_pending <= (accept && pix_tuser && start_free) || start_kept;
    end
  end

  // framing
  logic frame_open;
  logic [9:0] width_last;
  logic [9:0] height_last;
  logic error_seen;
  logic opens_frame;
  logic row_end;
  logic pixel_error;
  config_t opening_config;
  logic [9:0] opening_width_last;
  logic [9:0] opening_height_last;

  // A pixel with pix_tuser that found the snapshot taken by an earlier one
  // can only open a frame after a framing error, and then takes the current
  // configuration.
  assign opening_config = start_pending ? start_config : config_held;
  assign opening_width_last = 10'(opening_config.width - 11'd1);
  assign opening_height_last = 10'(opening_config.height - 11'd1);

  // Widths are at least 16, so the first pixel of a frame never ends a row.
  // Outside a frame pixel_x is 0 and width_last at least 15, which keeps the
  // compare low for the frame-start pixel without a select.
  assign opens_frame = !frame_open && head_user;
  assign row_end = (pixel_x == width_last);
  assign pixel_error = (head_last != row_end) || (frame_open && head_user);

  assign pixel_valid = head_valid && (frame_open || head_user);
  assign head_pop = head_valid && (pixel_ready || !pixel_valid);
  assign pixel_gray = head_gray;
  assign pixel_row_end = row_end;
  assign pixel_frame_start = opens_frame;
  assign pixel_frame_end = row_end && (pixel_y == height_last);
  assign framing_error = error_seen || pixel_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      pixel_x <= '0;
      pixel_y <= '0;
      width_last <= 10'(CONFIG_RESET.width - 11'd1);
      height_last <= 10'(CONFIG_RESET.height - 11'd1);
      error_seen <= 1'b0;
      frame_config <= CONFIG_RESET;
    end else if (flush) begin
      frame_open <= 1'b0;
      pixel_x <= '0;
      pixel_y <= '0;
      error_seen <= 1'b0;
    end else if (pixel_valid && pixel_ready) begin
      if (opens_frame) begin
        frame_config <= opening_config;
        width_last <= opening_width_last;
        height_last <= opening_height_last;
      end
      if (pixel_frame_end) begin
        frame_open <= 1'b0;
        error_seen <= 1'b0;
        pixel_x <= '0;
        pixel_y <= '0;
      end else begin
        frame_open <= 1'b1;
        error_seen <= error_seen || pixel_error;
        if (row_end) begin
          pixel_x <= '0;
          pixel_y <= pixel_y + 10'd1;
        end else begin
          pixel_x <= pixel_x + 10'd1;
        end
      end
    end
  end

endmodule
