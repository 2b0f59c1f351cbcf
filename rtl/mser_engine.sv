module mser_engine
  import mser_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic scan_en,
  input logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out,
  input logic [7:0] pix_tdata,
  input logic pix_tvalid,
  input logic pix_tlast,
  input logic pix_tuser,
  output logic pix_tready,
  output logic [63:0] out_tdata,
  output logic out_tvalid,
  output logic out_tlast,
  input logic out_tready,
  input config_t config_held,
  input logic config_loaded,
  input logic bist_start,
  output logic bist_done,
  output logic bist_pass
);

  // memory test
  logic bist_clk;
  logic bist_running;
  logic bist_enable;
  logic bist_write;
  logic bist_read;
  logic [7:0] bist_address;
  logic [63:0] bist_data;
  logic [31:0] node_bank0_data;
  logic [31:0] node_bank1_data;
  logic [31:0] node_bank2_data;
  logic [31:0] run_store_data;
  logic [63:0] line_data;
  logic flush;

  clock_gate u_bist_clock_gate (
    .clk(clk),
    .enable(bist_start || bist_running),
    .test_enable(scan_en || test_mode),
    .gated_clk(bist_clk)
  );

  engine_bist u_engine_bist (
    .clk(bist_clk),
    .rst_n(rst_n),
    .start(bist_start),
    .running(bist_running),
    .done(bist_done),
    .pass(bist_pass),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .node_bank0_data(node_bank0_data),
    .node_bank1_data(node_bank1_data),
    .node_bank2_data(node_bank2_data),
    .run_store_data(run_store_data),
    .line_data(line_data)
  );

  // a test run drops the frame in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= bist_start || bist_running;
    end
  end

  // pixels
  logic pixel_valid;
  logic pixel_ready;
  logic [7:0] pixel_gray;
  logic [9:0] pixel_x;
  logic [9:0] pixel_y;
  logic pixel_row_end;
  logic pixel_frame_start;
  logic pixel_frame_end;
  logic framing_error;
  config_t input_config;

  pixel_input u_pixel_input (
    .clk(clk),
    .rst_n(rst_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .pix_tready(pix_tready),
    .enable(config_loaded && !flush),
    .flush(flush),
    .config_held(config_held),
    .pixel_valid(pixel_valid),
    .pixel_ready(pixel_ready),
    .pixel_gray(pixel_gray),
    .pixel_x(pixel_x),
    .pixel_y(pixel_y),
    .pixel_row_end(pixel_row_end),
    .pixel_frame_start(pixel_frame_start),
    .pixel_frame_end(pixel_frame_end),
    .framing_error(framing_error),
    .frame_config(input_config)
  );

  // runs
  logic run_valid;
  run_t run;
  logic run_take;
  config_t next_config;
  logic next_config_valid;
  logic config_take;
  logic queue_empty;

  run_detector u_run_detector (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .pixel_valid(pixel_valid),
    .pixel_ready(pixel_ready),
    .pixel_gray(pixel_gray),
    .pixel_x(pixel_x),
    .pixel_y(pixel_y),
    .pixel_row_end(pixel_row_end),
    .pixel_frame_start(pixel_frame_start),
    .pixel_frame_end(pixel_frame_end),
    .framing_error(framing_error),
    .frame_config(input_config),
    .run_valid(run_valid),
    .run(run),
    .run_take(run_take),
    .next_config(next_config),
    .next_config_valid(next_config_valid),
    .config_take(config_take),
    .queue_empty(queue_empty)
  );

  // row above
  logic line_request_valid;
  logic line_request_write;
  logic [7:0] line_request_address;
  logic [63:0] line_request_data;
  logic [63:0] line_request_mask;
  logic line_read_valid;

  line_buffer u_line_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .request_valid(line_request_valid),
    .request_write(line_request_write),
    .request_address(line_request_address),
    .request_data(line_request_data),
    .request_mask(line_request_mask),
    .read_valid(line_read_valid),
    .read_data(line_data),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data)
  );

  // node table and its users
  config_t frame_config;
  logic allocate_enable;
  logic [7:0] allocate_label;
  logic [7:0] allocate_level;
  logic allocate_decided;
  logic link_enable;
  logic [7:0] link_child;
  logic [7:0] link_parent;
  logic alias_enable;
  logic [7:0] alias_from;
  logic [7:0] alias_to;
  logic decided_enable;
  logic [7:0] decided_label;
  logic discard_enable;
  logic [7:0] discard_label;
  logic walk_request_enable;
  logic [7:0] walk_request_label;
  logic row_free;
  logic table_clear;
  logic [255:0] closing;
  logic [7:0] port_a_label;
  logic [7:0] port_a_parent;
  logic [7:0] port_a_level;
  logic port_a_decided;
  logic port_a_alias;
  logic port_a_closing;
  logic [7:0] port_c_label;
  logic [7:0] port_c_parent;
  logic port_c_alias;
  logic [7:0] port_b_label;
  logic [7:0] port_b_parent;
  logic [7:0] port_b_level;
  logic port_b_decided;
  logic port_b_alias;
  logic [255:0] valid_vector;
  logic [255:0] alias_vector;
  logic free_valid;
  logic [7:0] free_label;
  logic free_settling;
  logic walk_enable;
  logic walk_busy;
  logic walk_running;
  logic command_valid;
  node_command_t command;
  logic command_ready;
  logic attribute_busy;
  logic discard_held;
  logic ready_enable;
  logic [7:0] ready_label;
  logic judge_valid;
  judge_t judge;

  logic merge_walk_enable;
  logic [7:0] merge_port_a_label;
  logic [7:0] merge_port_b_label;
  logic merge_command_valid;
  node_command_t merge_command;
  logic closure_active;
  logic closure_walk_enable;
  logic [7:0] closure_port_a_label;
  logic [7:0] closure_port_b_label;
  logic closure_command_valid;
  node_command_t closure_command;
  logic compact_active;
  logic [7:0] compact_port_label;

  // each user holds its port labels at zero while another one reads
  assign port_a_label = compact_port_label | closure_port_a_label | merge_port_a_label;
  assign port_b_label = closure_port_b_label | merge_port_b_label;
  assign command_valid = closure_active ? closure_command_valid : merge_command_valid;
  assign command = closure_active ? closure_command : merge_command;
  assign walk_enable = closure_active ? closure_walk_enable : merge_walk_enable;

  node_table u_node_table (
    .clk(clk),
    .rst_n(rst_n),
    .clear(table_clear || flush),
    .allocate_enable(allocate_enable),
    .allocate_label(allocate_label),
    .allocate_level(allocate_level),
    .allocate_decided(allocate_decided),
    .link_enable(link_enable),
    .link_child(link_child),
    .link_parent(link_parent),
    .alias_enable(alias_enable),
    .alias_from(alias_from),
    .alias_to(alias_to),
    .decided_enable(decided_enable),
    .decided_label(decided_label),
    .discard_enable(discard_enable),
    .discard_label(discard_label),
    .walk_request_enable(walk_request_enable),
    .walk_request_label(walk_request_label),
    .row_free(row_free),
    .closing(closing),
    .port_a_label(port_a_label),
    .port_a_parent(port_a_parent),
    .port_a_level(port_a_level),
    .port_a_decided(port_a_decided),
    .port_a_alias(port_a_alias),
    .port_a_closing(port_a_closing),
    .port_c_label(port_c_label),
    .port_c_parent(port_c_parent),
    .port_c_alias(port_c_alias),
    .port_b_label(port_b_label),
    .port_b_parent(port_b_parent),
    .port_b_level(port_b_level),
    .port_b_decided(port_b_decided),
    .port_b_alias(port_b_alias),
    .valid_vector(valid_vector),
    .alias_vector(alias_vector),
    .free_valid(free_valid),
    .free_label(free_label),
    .free_settling(free_settling),
    .walk_enable(walk_enable),
    .walk_busy(walk_busy),
    .walk_running(walk_running),
    .area_open(frame_config.area_open),
    .command_valid(command_valid),
    .command(command),
    .command_ready(command_ready),
    .attribute_busy(attribute_busy),
    .discard_held(discard_held),
    .ready_enable(ready_enable),
    .ready_label(ready_label),
    .judge_valid(judge_valid),
    .judge(judge),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bank0_data(node_bank0_data),
    .bank1_data(node_bank1_data),
    .bank2_data(node_bank2_data)
  );

  logic touched_enable;
  logic [7:0] touched_label;
  logic release_valid;
  logic [9:0] release_row;
  logic [9:0] release_x_start;
  logic [9:0] release_x_end;
  logic [7:0] release_value;
  logic release_ready;
  logic handoff_ready;
  logic release_handoff_ready;
  logic store_valid;
  logic [9:0] store_row;
  logic [9:0] store_x_start;
  logic [9:0] store_x_end;
  logic [7:0] store_label;
  logic store_ready;
  logic frame_lost;
  logic node_overflow;
  logic row_end_valid;
  logic row_end_frame;
  logic row_end_lost;
  logic row_end_framing_error;
  logic [9:0] row_end_row;
  logic row_end_done;
  logic merge_idle;
  logic node_write;

  merge_unit u_merge_unit (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .run_valid(run_valid),
    .run(run),
    .run_take(run_take),
    .next_config(next_config),
    .next_config_valid(next_config_valid),
    .config_take(config_take),
    .frame_config(frame_config),
    .line_request_valid(line_request_valid),
    .line_request_write(line_request_write),
    .line_request_address(line_request_address),
    .line_request_data(line_request_data),
    .line_request_mask(line_request_mask),
    .line_read_valid(line_read_valid),
    .line_read_data(line_data),
    .allocate_enable(allocate_enable),
    .allocate_label(allocate_label),
    .allocate_level(allocate_level),
    .allocate_decided(allocate_decided),
    .link_enable(link_enable),
    .link_child(link_child),
    .link_parent(link_parent),
    .alias_enable(alias_enable),
    .alias_from(alias_from),
    .alias_to(alias_to),
    .decided_enable(decided_enable),
    .decided_label(decided_label),
    .discard_enable(discard_enable),
    .discard_label(discard_label),
    .walk_request_enable(walk_request_enable),
    .walk_request_label(walk_request_label),
    .port_a_label(merge_port_a_label),
    .port_a_parent(port_a_parent),
    .port_a_level(port_a_level),
    .port_a_decided(port_a_decided),
    .port_a_alias(port_a_alias),
    .port_c_label(port_c_label),
    .port_c_parent(port_c_parent),
    .port_c_alias(port_c_alias),
    .port_b_label(merge_port_b_label),
    .port_b_parent(port_b_parent),
    .port_b_level(port_b_level),
    .port_b_decided(port_b_decided),
    .port_b_alias(port_b_alias),
    .free_valid(free_valid),
    .free_label(free_label),
    .free_settling(free_settling),
    .walk_enable(merge_walk_enable),
    .walk_busy(walk_busy),
    .walk_running(walk_running),
    .command_valid(merge_command_valid),
    .command(merge_command),
    .command_ready(command_ready),
    .attribute_busy(attribute_busy),
    .discard_held(discard_held),
    .touched_enable(touched_enable),
    .touched_label(touched_label),
    .release_valid(release_valid),
    .release_row(release_row),
    .release_x_start(release_x_start),
    .release_x_end(release_x_end),
    .release_value(release_value),
    .release_ready(release_ready),
    .handoff_ready(handoff_ready),
    .release_handoff_ready(release_handoff_ready),
    .store_valid(store_valid),
    .store_row(store_row),
    .store_x_start(store_x_start),
    .store_x_end(store_x_end),
    .store_label(store_label),
    .store_ready(store_ready),
    .frame_lost(frame_lost),
    .node_overflow(node_overflow),
    .row_end_valid(row_end_valid),
    .row_end_frame(row_end_frame),
    .row_end_lost(row_end_lost),
    .row_end_framing_error(row_end_framing_error),
    .row_end_row(row_end_row),
    .row_end_done(row_end_done),
    .idle(merge_idle),
    .node_write(node_write)
  );

  // row end
  logic judge_credit;
  logic judge_issue;
  logic compact_prefetch;
  logic compact_start;
  logic compact_frame;
  logic compact_done;
  logic end_request;
  logic end_done;

  closure_scan u_closure_scan (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .row_end_valid(row_end_valid),
    .row_end_frame(row_end_frame),
    .row_end_lost(row_end_lost),
    .row_end_row(row_end_row),
    .row_end_done(row_end_done),
    .touched_enable(touched_enable),
    .touched_label(touched_label),
    .valid_vector(valid_vector),
    .alias_vector(alias_vector),
    .closing(closing),
    .active(closure_active),
    .port_a_label(closure_port_a_label),
    .port_a_parent(port_a_parent),
    .port_a_level(port_a_level),
    .port_a_decided(port_a_decided),
    .port_b_label(closure_port_b_label),
    .port_b_parent(port_b_parent),
    .port_b_level(port_b_level),
    .port_b_decided(port_b_decided),
    .command_valid(closure_command_valid),
    .command(closure_command),
    .command_ready(command_ready),
    .attribute_busy(attribute_busy),
    .ready_enable(ready_enable),
    .ready_label(ready_label),
    .walk_enable(closure_walk_enable),
    .walk_busy(walk_busy),
    .judge_credit(judge_credit),
    .judge_issue(judge_issue),
    .compact_prefetch(compact_prefetch),
    .compact_start(compact_start),
    .compact_frame(compact_frame),
    .compact_done(compact_done),
    .row_free(row_free),
    .table_clear(table_clear),
    .end_request(end_request),
    .end_done(end_done)
  );

  // regions, run store and output
  logic [63:0] beat_data;
  logic beat_last;
  logic beat_valid;
  logic beat_ready;
  logic end_dropped;

  region_filter u_region_filter (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .frame_config(frame_config),
    .judge_valid(judge_valid),
    .judge(judge),
    .judge_issue(judge_issue),
    .judge_credit(judge_credit),
    .release_valid(release_valid),
    .release_row(release_row),
    .release_x_start(release_x_start),
    .release_x_end(release_x_end),
    .release_value(release_value),
    .release_ready(release_ready),
    .handoff_ready(handoff_ready),
    .release_handoff_ready(release_handoff_ready),
    .store_valid(store_valid),
    .store_row(store_row),
    .store_x_start(store_x_start),
    .store_x_end(store_x_end),
    .store_label(store_label),
    .store_ready(store_ready),
    .node_overflow(node_overflow),
    .frame_lost(frame_lost),
    .compact_prefetch(compact_prefetch),
    .compact_start(compact_start),
    .compact_frame(compact_frame),
    .compact_done(compact_done),
    .compact_active(compact_active),
    .port_label(compact_port_label),
    .port_parent(port_a_parent),
    .port_level(port_a_level),
    .port_decided(port_a_decided),
    .port_alias(port_a_alias),
    .port_closing(port_a_closing),
    .end_request(end_request),
    .end_framing_error(row_end_framing_error),
    .end_done(end_done),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .end_dropped(end_dropped),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .run_store_data(run_store_data)
  );

`ifndef SYNTHESIS
  // run latency
  // A run pushed while nothing is pending reaches its attribute write four
  // edges after the push, which is six after the port takes its last pixel
  // when the next pixel follows at once.
  localparam int RUN_WRITE_EDGES = 4;
  logic run_pushed;
  logic latency_watch;
  logic [2:0] latency_count;
  logic [7:0] latency_label;

  assign run_pushed = u_run_detector.push_closed || u_run_detector.push_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_watch <= 1'b0;
      latency_count <= '0;
      latency_label <= 8'd0;
    end else if (run_pushed && queue_empty && merge_idle && !attribute_busy && free_valid
                 && !frame_lost && !flush && u_merge_unit.writer_idle
                 && !(u_run_detector.push_closed && u_run_detector.push_final)
                 && !(u_run_detector.push_closed ? u_run_detector.closed_run.frame_start
                      : u_run_detector.final_run.frame_start)) begin
      latency_watch <= 1'b1;
      latency_count <= 3'd1;
    end else if (latency_watch) begin
      latency_count <= latency_count + 3'd1;
      if (latency_count == 3'd1) begin
        latency_label <= command.target;
      end
      if (u_node_table.write_enable && u_node_table.write_address == latency_label) begin
        latency_watch <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (latency_watch) begin
      assert (latency_count != 3'd1 || node_write)
        else $error("run latency: no attribute update issued the edge after the push");
      assert (latency_count < 3'(RUN_WRITE_EDGES)
              || (u_node_table.write_enable && u_node_table.write_address == latency_label))
        else $error("run latency: no attribute write %0d edges after the push", RUN_WRITE_EDGES);
    end
  end
`endif

  output_stream u_output_stream (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .end_dropped(end_dropped),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tready(out_tready)
  );

  // The chains are stitched in the engine's layout, which reads scan_in and
  // drives scan_out.
  assign scan_out = '0;

endmodule
