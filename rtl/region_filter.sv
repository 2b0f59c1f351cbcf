module region_filter
  import mser_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic flush,
  input config_t frame_config,

  input logic judge_valid,
  input judge_t judge,
  input logic judge_issue,
  output logic judge_credit,

  input logic release_valid,
  input logic [9:0] release_row,
  input logic [9:0] release_x_start,
  input logic [9:0] release_x_end,
  input logic [7:0] release_value,
  output logic release_ready,

  output logic handoff_ready,
  output logic release_handoff_ready,
  input logic store_valid,
  input logic [9:0] store_row,
  input logic [9:0] store_x_start,
  input logic [9:0] store_x_end,
  input logic [7:0] store_label,
  output logic store_ready,
  input logic node_overflow,
  output logic frame_lost,

  input logic compact_prefetch,
  input logic compact_start,
  input logic compact_frame,
  output logic compact_done,
  output logic compact_active,
  output logic [7:0] port_label,
  input logic [7:0] port_parent,
  input logic [7:0] port_level,
  input logic port_decided,
  input logic port_alias,
  input logic port_closing,

  input logic end_request,
  input logic end_framing_error,
  output logic end_done,

  output logic [63:0] beat_data,
  output logic beat_last,
  output logic beat_valid,
  input logic beat_ready,
  input logic end_dropped,

  input logic bist_enable,
  input logic bist_write,
  input logic bist_read,
  input logic [7:0] bist_address,
  input logic [63:0] bist_data,
  output logic [31:0] run_store_data
);

  localparam int REGION_DEPTH = 4;

  // run store entries
  // header: bit 31 set, row in [9:0]; run: x_start [29:20], x_end [19:10], label [7:0]
  logic [8:0] store_count;
  logic header_written;
  logic node_overflow_flag;
  logic store_overflow_flag;
  logic read_enable;
  logic [7:0] read_address;
  logic [31:0] read_word;
  logic write_enable;
  logic [7:0] write_address;
  logic [31:0] write_word;

  assign frame_lost = node_overflow_flag || store_overflow_flag;

  sram_2p_256x32 u_run_ram (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_word),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_word),
    .write_mask({32{1'b1}}),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data[31:0])
  );

  assign run_store_data = read_word;

  // compaction
  typedef enum logic [2:0] {
    COMPACT_IDLE,
    COMPACT_NEXT,
    COMPACT_RESOLVE,
    COMPACT_EMIT,
    COMPACT_DONE
  } compact_state_t;

  compact_state_t compact_state;
  logic [8:0] read_index;
  logic [8:0] write_index;
  logic [8:0] fetch_index;
  logic [2:0] fetch_flight;
  logic [31:0] fetched [4];
  logic [2:0] fetched_count;
  logic [2:0] fetch_pending;
  logic fetch_issue;
  logic fetch_first;
  logic fetch_pop;
  logic [31:0] fetched_word;
  logic last_entry;
  logic header_hold;
  logic [9:0] entry_row;
  logic [9:0] entry_x_start;
  logic [9:0] entry_x_end;
  logic [7:0] entry_label;
  logic [7:0] entry_value;
  logic compact_beat_valid;
  logic compact_beat_taken;
  logic resolve_emit;
  logic resolve_climb;
  logic resolve_keep;
  logic keep_direct;
  logic [7:0] keep_address;
  logic emit_taken;
  logic pop_last;
  compact_state_t pop_next;

  assign compact_done = (compact_state == COMPACT_DONE);

  // The port selects are registered from the next state and are both low
  // outside a compaction, so the engine can OR this label with the others.
  compact_state_t compact_next;
  logic read_fetched;
  logic read_entry;

  always_comb begin
    compact_next = compact_state;
    unique case (compact_state)
      COMPACT_IDLE: begin
        if (compact_start) begin
          compact_next = (store_count == '0) ? COMPACT_DONE : COMPACT_NEXT;
        end
      end
      COMPACT_NEXT: begin
        if (fetch_pop) begin
          compact_next = pop_next;
        end
      end
      COMPACT_RESOLVE: begin
        if (resolve_emit) begin
          compact_next = COMPACT_EMIT;
        end else if (!resolve_climb) begin
          compact_next = last_entry ? COMPACT_DONE : COMPACT_NEXT;
        end
      end
      COMPACT_EMIT: begin
        if (compact_beat_taken) begin
          compact_next = last_entry ? COMPACT_DONE : fetch_pop ? pop_next : COMPACT_NEXT;
        end
      end
      COMPACT_DONE: begin
        compact_next = COMPACT_IDLE;
      end
      default: compact_next = COMPACT_IDLE;
    endcase
  end

  // Both selects are written out from the state, so only the entry select
  // waits on the table read, and only through the resolve test.
  logic fetch_next;
  logic resolve_next;

  // The emit state also shows the next entry on the port, so an entry can
  // leave the queue on the cycle the run beat before it is taken.
  always_comb begin
    fetch_next = 1'b0;
    unique case (compact_state)
      COMPACT_IDLE: fetch_next = compact_start && (store_count != '0);
      COMPACT_NEXT: fetch_next = !fetch_pop || ((fetched_word[31] || resolve_emit || keep_direct) && !pop_last);
      COMPACT_EMIT: begin
        if (!compact_beat_taken) begin
          fetch_next = !last_entry;
        end else if (fetch_pop) begin
          fetch_next = (fetched_word[31] || resolve_emit || keep_direct) && !pop_last;
        end else begin
          fetch_next = !last_entry;
        end
      end
      COMPACT_RESOLVE: fetch_next = (resolve_emit || resolve_keep) && !last_entry;
      default: fetch_next = 1'b0;
    endcase
  end

  assign resolve_next = !resolve_emit && resolve_climb
    && ((fetch_pop && !fetched_word[31]) || compact_state == COMPACT_RESOLVE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fetched <= 1'b0;
      read_entry <= 1'b0;
    end else if (flush) begin
      read_fetched <= 1'b0;
      read_entry <= 1'b0;
    end else begin
      read_fetched <= fetch_next;
      read_entry <= resolve_next;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (read_fetched == (compact_state == COMPACT_NEXT || (compact_state == COMPACT_EMIT && !last_entry))
              && read_entry == (compact_state == COMPACT_RESOLVE))
        else $error("region filter: port selects disagree with the state");
    end
  end
`endif

  assign port_label = ({8{read_fetched}} & fetched_word[7:0]) | ({8{read_entry}} & entry_label);
  assign compact_beat_valid = (compact_state == COMPACT_EMIT);

  // entries are read up to four ahead of the one in work, into a queue that
  // shifts on each pop, so the entry in front is a register for the port
  assign fetch_pending = fetched_count + 3'(fetch_flight[0]) + 3'(fetch_flight[1])
    + 3'(fetch_flight[2]);
  assign fetch_issue = compact_active && (compact_state != COMPACT_DONE)
    && (fetch_index != store_count) && (fetch_pending < 3'd4);
  // The first entry is read on the edge that starts the prefetch, which the
  // closure scan asks for as the row end begins. No run is appended while
  // the row end runs, so the store holds still until the compaction.
  assign fetch_first = (compact_state == COMPACT_IDLE) && !compact_active
    && (compact_prefetch || compact_start) && (store_count != '0);
  assign emit_taken = (compact_state == COMPACT_EMIT) && compact_beat_taken;
  assign fetch_pop = (compact_state == COMPACT_NEXT || (emit_taken && !last_entry)) && (fetched_count != '0);
  assign fetched_word = fetched[0];
  assign last_entry = (read_index + 9'd1 == store_count);
  assign pop_last = emit_taken ? (read_index + 9'd2 == store_count) : last_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_flight <= '0;
      fetched_count <= '0;
    end else if (flush) begin
      fetch_flight <= '0;
      fetched_count <= '0;
    end else begin
      fetch_flight <= {fetch_flight[1:0], fetch_issue || fetch_first};
      for (int k = 0; k < 4; k++) begin
        if (fetch_flight[2] && 3'(k) == fetched_count - 3'(fetch_pop)) begin
          fetched[k] <= read_word;
        end else if (fetch_pop && k < 3) begin
          fetched[k] <= fetched[(k < 3) ? k + 1 : k];
        end
      end
      fetched_count <= fetched_count + 3'(fetch_flight[2]) - 3'(fetch_pop);
    end
  end

  assign resolve_emit = port_decided || (port_closing && port_parent == 8'd0);
  assign resolve_climb = (port_alias || port_closing) && port_parent != 8'd0;
  assign resolve_keep = !resolve_emit && !resolve_climb;

  // A run that stays is written back on the cycle it leaves the queue or
  // ends its climb. A header is written as it leaves the queue, at the next
  // free place, and held there uncounted until a run of its row stays, which
  // goes in behind it. Another header overwrites one that no run followed.
  assign keep_direct = !fetched_word[31] && resolve_keep;
  assign keep_address = write_index[7:0] + 8'(header_hold);

  always_comb begin
    if (fetched_word[31]) begin
      pop_next = pop_last ? COMPACT_DONE : COMPACT_NEXT;
    end else if (resolve_emit) begin
      pop_next = COMPACT_EMIT;
    end else if (resolve_climb) begin
      pop_next = COMPACT_RESOLVE;
    end else begin
      pop_next = pop_last ? COMPACT_DONE : COMPACT_NEXT;
    end
  end

  // appends and compaction share the write port
  logic append_header;
  logic append_run;
  logic append_overflow;
  logic [8:0] append_needed;

  assign append_needed = header_written ? 9'd1 : 9'd2;
  assign append_overflow = store_valid && !frame_lost && (store_count + append_needed > 9'd256);
  assign append_header = store_valid && !frame_lost && !append_overflow && !header_written;
  assign append_run = store_valid && !frame_lost && !append_overflow && header_written;
  assign store_ready = store_valid && (frame_lost || append_overflow || append_run);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= 8'd0;
      write_word <= '0;
      read_enable <= 1'b0;
      read_address <= 8'd0;
      store_count <= '0;
      header_written <= 1'b0;
      node_overflow_flag <= 1'b0;
      store_overflow_flag <= 1'b0;
      compact_state <= COMPACT_IDLE;
      compact_active <= 1'b0;
      read_index <= '0;
      write_index <= '0;
      fetch_index <= '0;
      header_hold <= 1'b0;
      entry_row <= '0;
      entry_x_start <= '0;
      entry_x_end <= '0;
      entry_label <= 8'd0;
      entry_value <= 8'd0;
    end else if (flush) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      store_count <= '0;
      header_written <= 1'b0;
      node_overflow_flag <= 1'b0;
      store_overflow_flag <= 1'b0;
      compact_state <= COMPACT_IDLE;
      compact_active <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      compact_state <= compact_next;

      if (node_overflow) begin
        node_overflow_flag <= 1'b1;
      end
      if (append_overflow) begin
        store_overflow_flag <= 1'b1;
      end
      if (append_header) begin
        write_enable <= 1'b1;
        write_address <= store_count[7:0];
        write_word <= {1'b1, 21'd0, store_row};
        store_count <= store_count + 9'd1;
        header_written <= 1'b1;
      end
      if (append_run) begin
        write_enable <= 1'b1;
        write_address <= store_count[7:0];
        write_word <= {2'b00, store_x_start, store_x_end, 2'b00, store_label};
        store_count <= store_count + 9'd1;
      end

      if (fetch_issue) begin
        read_enable <= 1'b1;
        read_address <= fetch_index[7:0];
        fetch_index <= fetch_index + 9'd1;
      end

      unique case (compact_state)
        COMPACT_IDLE: begin
          if (compact_start) begin
            header_written <= 1'b0;
          end
          if (!compact_active && (compact_prefetch || compact_start)) begin
            read_index <= '0;
            write_index <= '0;
            fetch_index <= 9'(fetch_first);
            header_hold <= 1'b0;
            compact_active <= 1'b1;
            if (fetch_first) begin
              read_enable <= 1'b1;
              read_address <= 8'd0;
            end
          end
        end

        COMPACT_NEXT, COMPACT_EMIT: begin
          read_index <= read_index + 9'(emit_taken) + 9'(fetch_pop && (fetched_word[31] || keep_direct));
          if (fetch_pop) begin
            if (fetched_word[31]) begin
              entry_row <= fetched_word[9:0];
              header_hold <= 1'b1;
              write_enable <= 1'b1;
              write_address <= write_index[7:0];
              write_word <= {1'b1, 21'd0, fetched_word[9:0]};
            end else begin
              // The write-back word loads on every run entry and only its
              // enable waits on the resolve test, to keep the table read off
              // the data mux.
              write_enable <= keep_direct;
              write_address <= keep_address;
              write_word <= {2'b00, fetched_word[29:10], 2'b00, fetched_word[7:0]};
              if (keep_direct) begin
                write_index <= write_index + 9'd1 + 9'(header_hold);
                header_hold <= 1'b0;
              end
              // value and label load on every entry, the resolve test only picks the label
              entry_x_start <= fetched_word[29:20];
              entry_x_end <= fetched_word[19:10];
              entry_value <= port_level;
              entry_label <= resolve_climb ? port_parent : fetched_word[7:0];
            end
          end
        end

        COMPACT_RESOLVE: begin
          entry_value <= port_level;
          if (resolve_climb) begin
            entry_label <= port_parent;
          end
          write_enable <= resolve_keep;
          write_address <= keep_address;
          write_word <= {2'b00, entry_x_start, entry_x_end, 2'b00, entry_label};
          if (resolve_keep) begin
            write_index <= write_index + 9'd1 + 9'(header_hold);
            header_hold <= 1'b0;
            read_index <= read_index + 9'd1;
          end
        end

        COMPACT_DONE: begin
          if (compact_frame) begin
            store_count <= '0;
          end else begin
            store_count <= write_index;
          end
          compact_active <= 1'b0;
        end

        default: begin
        end
      endcase

      if (end_done) begin
        node_overflow_flag <= 1'b0;
        store_overflow_flag <= 1'b0;
        store_count <= '0;
        header_written <= 1'b0;
      end
    end
  end

  // stability test
  // The judged entry leaves the table's forwarding mux late, so it is
  // registered before the multiply, which takes two stages.
  logic stage0_valid;
  judge_t stage0;
  logic stage_product_valid;
  judge_t stage_product;
  logic [28:0] product_growth;
  logic [24:0] product_low;
  logic [24:0] product_high;
  logic stage1_valid;
  judge_t stage1;
  logic [28:0] stage1_growth;
  logic [28:0] stage1_limit;
  logic stage2_valid;
  logic stage2_region;
  judge_t stage2;
  logic [9:0] step_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0 <= '0;
      stage_product_valid <= 1'b0;
      stage_product <= '0;
      product_growth <= '0;
      product_low <= '0;
      product_high <= '0;
      stage1_valid <= 1'b0;
      stage1 <= '0;
      stage1_growth <= '0;
      stage1_limit <= '0;
      stage2_valid <= 1'b0;
      stage2_region <= 1'b0;
      stage2 <= '0;
    end else if (flush) begin
      stage0_valid <= 1'b0;
      stage_product_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage0_valid <= judge_valid;
      stage0 <= judge;
      stage_product_valid <= stage0_valid;
      stage_product <= stage0;
      product_growth <= {stage0.entry.area - stage0.entry.creation, 8'd0};
      product_low <= stage0.entry.area * frame_config.growth_max[3:0];
      product_high <= stage0.entry.area * frame_config.growth_max[7:4];
      stage1_valid <= stage_product_valid;
      stage1 <= stage_product;
      stage1_growth <= product_growth;
      stage1_limit <= {limit_high, limit_low[12:0], product_low[3:0]};
      stage2_valid <= stage1_valid;
      stage2 <= stage1;
      stage2_region <= (stage1.entry.area >= frame_config.area_min)
        && (stage1.entry.area <= frame_config.area_max)
        && (stage1.level >= frame_config.level_min)
        && (stage1.level <= frame_config.level_max)
        && (step_difference >= {2'b00, frame_config.stability_step})
        && (stage1_growth <= stage1_limit);
    end
  end

  // growth limit sum as a carry select of two 13-bit halves
  logic [20:0] limit_addend;
  logic [13:0] limit_low;
  logic [11:0] limit_high;

  assign limit_addend = product_low[24:4];
  assign limit_low = {1'b0, limit_addend[12:0]} + {1'b0, product_high[12:0]};
  assign limit_high = limit_low[13]
    ? 12'({4'd0, limit_addend[20:13]} + product_high[24:13] + 12'd1)
    : 12'({4'd0, limit_addend[20:13]} + product_high[24:13]);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    // the products are data registers without a reset, so the check waits until they hold a value
    if (rst_n && !$isunknown({product_low, product_high})) begin
      assert ({limit_high, limit_low[12:0], product_low[3:0]} == 29'(product_low) + {product_high, 4'd0})
        else $error("region filter: growth limit sum disagrees");
    end
  end
`endif

  assign step_difference = stage1.root ? ({2'b00, stage1.level} + 10'd1)
    : ({2'b00, stage1.level} - {2'b00, stage1.parent_level});

  // region queue
  typedef struct packed {
    logic [7:0] level;
    logic [AREA_BITS-1:0] area;
    logic [9:0] x_min;
    logic [9:0] x_max;
    logic [9:0] y_min;
    logic [9:0] y_max;
  } region_t;

  region_t region_queue [REGION_DEPTH];
  logic [1:0] region_head;
  logic [1:0] region_tail;
  logic [2:0] region_count;
  logic [2:0] tokens;
  logic region_push;
  logic region_pop;
  logic token_judge;
  logic token_box;
  region_t region_next;

  assign region_push = stage2_valid && stage2_region && !frame_lost;
  assign region_next.level = stage2.level;
  assign region_next.area = stage2.entry.area;
  assign region_next.x_min = stage2.entry.x_min;
  assign region_next.x_max = stage2.entry.x_max;
  assign region_next.y_min = stage2.entry.y_min;
  assign region_next.y_max = stage2.y_max;
  assign judge_credit = (tokens < 3'(REGION_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_head <= '0;
      region_tail <= '0;
      region_count <= '0;
      tokens <= '0;
    end else if (flush) begin
      region_head <= '0;
      region_tail <= '0;
      region_count <= '0;
      tokens <= '0;
    end else begin
      if (region_push) begin
        region_queue[region_tail] <= region_next;
        region_tail <= region_tail + 2'd1;
      end
      if (region_pop) begin
        region_head <= region_head + 2'd1;
      end
      region_count <= region_count + 3'(region_push) - 3'(region_pop);
      tokens <= tokens + 3'(judge_issue) - 3'(token_judge) - 3'(token_box);
    end
  end

  // output beats
  logic box_pending;
  region_t box_region;
  logic beat_load;
  logic [19:0] runs_written;
  logic [15:0] regions_written;
  logic [7:0] frame_number;
  logic end_ready;
  logic release_taken;
  region_t region_head_entry;

  assign region_head_entry = region_queue[region_head];
  assign beat_load = !beat_valid || beat_ready;
  assign end_ready = end_request && !box_pending && (region_count == '0) && (tokens == '0)
    && !stage0_valid && !stage_product_valid && !stage1_valid && !stage2_valid;

  always_comb begin
    region_pop = 1'b0;
    compact_beat_taken = 1'b0;
    release_taken = 1'b0;
    end_done = 1'b0;
    if (beat_load && !box_pending && !flush) begin
      if (region_count != '0) begin
        region_pop = 1'b1;
      end else if (compact_beat_valid) begin
        compact_beat_taken = 1'b1;
      end else if (release_valid) begin
        release_taken = 1'b1;
      end else if (end_ready) begin
        end_done = 1'b1;
      end
    end
  end

  assign token_judge = stage2_valid && (!stage2_region || frame_lost);
  assign token_box = beat_load && box_pending;

  assign release_ready = release_taken || (release_valid && frame_lost);

  // a run offered now is taken this cycle, whether it is released or stored
  assign release_handoff_ready = beat_load && !box_pending && !flush && (region_count == '0) && !compact_beat_valid
    && !frame_lost;
  assign handoff_ready = release_handoff_ready && header_written && (store_count != 9'd256);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_last <= 1'b0;
      box_pending <= 1'b0;
      box_region <= '0;
      runs_written <= '0;
      regions_written <= '0;
      frame_number <= '0;
    end else if (flush) begin
      // Only a type 3 beat whose type 2 beat has left waits here, and the
      // output stream passes it on if that type 2 beat was offered. The frame
      // number goes back for each end-of-frame beat that is dropped.
      beat_valid <= beat_valid && !beat_ready && (beat_data[63:60] == BEAT_BOX);
      box_pending <= 1'b0;
      runs_written <= '0;
      regions_written <= '0;
      frame_number <= frame_number - 8'(end_dropped) - 8'(beat_valid && !beat_ready && beat_last);
    end else if (beat_load) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      if (box_pending) begin
        beat_valid <= 1'b1;
        beat_data <= {BEAT_BOX, box_region.x_min, box_region.x_max, box_region.y_min,
          box_region.y_max, 20'd0};
        box_pending <= 1'b0;
      end else if (region_pop) begin
        beat_valid <= 1'b1;
        beat_data <= {BEAT_REGION, region_head_entry.level, 31'd0, region_head_entry.area};
        box_pending <= 1'b1;
        box_region <= region_head_entry;
        regions_written <= regions_written + 16'd1;
      end else if (compact_beat_taken) begin
        beat_valid <= 1'b1;
        beat_data <= {BEAT_RUN, entry_row, entry_x_start, entry_x_end, 22'd0, entry_value};
        runs_written <= runs_written + 20'd1;
      end else if (release_taken && !frame_lost) begin
        beat_valid <= 1'b1;
        beat_data <= {BEAT_RUN, release_row, release_x_start, release_x_end, 22'd0, release_value};
        runs_written <= runs_written + 20'd1;
      end else if (end_done) begin
        beat_valid <= 1'b1;
        beat_last <= 1'b1;
        beat_data <= {BEAT_END, frame_number, regions_written, runs_written, 13'd0,
          end_framing_error, store_overflow_flag, node_overflow_flag};
        frame_number <= frame_number + 8'd1;
        runs_written <= '0;
        regions_written <= '0;
      end
    end
  end

endmodule
