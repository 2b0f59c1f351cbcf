module closure_scan
  import mser_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic flush,

  input logic row_end_valid,
  input logic row_end_frame,
  input logic row_end_lost,
  input logic [9:0] row_end_row,
  output logic row_end_done,

  input logic touched_enable,
  input logic [7:0] touched_label,
  input logic [255:0] valid_vector,
  input logic [255:0] alias_vector,
  output logic [255:0] closing,

  output logic active,
  output logic [7:0] port_a_label,
  input logic [7:0] port_a_parent,
  input logic [7:0] port_a_level,
  input logic port_a_decided,
  output logic [7:0] port_b_label,
  input logic [7:0] port_b_parent,
  input logic [7:0] port_b_level,
  input logic port_b_decided,

  output logic command_valid,
  output node_command_t command,
  input logic command_ready,
  input logic attribute_busy,
  input logic ready_enable,
  input logic [7:0] ready_label,
  output logic walk_enable,
  input logic walk_busy,
  input logic judge_credit,
  output logic judge_issue,

  output logic compact_prefetch,
  output logic compact_start,
  output logic compact_frame,
  input logic compact_done,
  output logic row_free,
  output logic table_clear,
  output logic end_request,
  input logic end_done
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_ALIVE_WALK,
    STATE_CLOSING,
    STATE_COUNT,
    STATE_COUNT_DRAIN,
    STATE_FOLD,
    STATE_FOLD_PARENT,
    STATE_FOLD_ISSUE,
    STATE_SUM_READ,
    STATE_SUM_WALK,
    STATE_DRAIN,
    STATE_COMPACT,
    STATE_FREE,
    STATE_END,
    STATE_DONE
  } state_t;

  state_t state;
  logic frame;
  logic lost;
  logic [9:0] row;
  logic [255:0] touched;
  logic [255:0] alive;
  logic [255:0] ready;
  logic [255:0] done;
  logic [7:0] walk_label;
  logic [7:0] second_label;
  logic [7:0] count_label;
  logic count_read;
  logic count_parent_valid;
  logic [7:0] count_parent;
  logic count_issue;
  logic [7:0] fold_label;
  logic [7:0] fold_parent;
  logic [7:0] fold_level;
  logic ready_clear;
  logic [7:0] ready_clear_label;
  logic [255:0] inner;
  logic first_open_valid;
  logic [7:0] first_open_label;
  logic second_open_valid;
  logic [7:0] second_open_label;
  logic [7:0] sum_label;

  // done marks counted nodes first, then folded ones
  logic touched_found;
  logic [7:0] touched_first;
  logic [255:0] touched_first_bit;
  logic count_found;
  logic [7:0] count_first;
  logic [255:0] count_first_bit;
  logic fold_found;
  logic [7:0] fold_first;
  logic [255:0] unfolded;

  // a touched node that an earlier walk marked alive needs no walk of its own
  priority_index u_touched_index (
    .vector(touched & ~alive),
    .found(touched_found),
    .index(touched_first),
    .first(touched_first_bit)
  );

  // A second walker on port B takes touched nodes from the top. Two walks
  // that meet only mark a node twice, and each goes on to a node that was
  // alive before it or to the root.
  logic [255:0] touched_reversed;
  logic [7:0] touched_last_reversed;
  logic [255:0] touched_last_reversed_bit;
  logic [7:0] touched_last;
  logic [255:0] touched_last_bit;
  logic walk_done;
  logic second_done;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      touched_reversed[i] = touched[255-i] && !alive[255-i];
      touched_last_bit[i] = touched_last_reversed_bit[255-i];
    end
  end

  priority_index u_touched_last_index (
    .vector(touched_reversed),
    .found(),
    .index(touched_last_reversed),
    .first(touched_last_reversed_bit)
  );

  assign touched_last = ~touched_last_reversed;
  assign walk_done = (walk_label == 8'd0) || alive[walk_label];
  assign second_done = (second_label == 8'd0) || alive[second_label];

  priority_index u_count_index (
    .vector(closing & ~done),
    .found(count_found),
    .index(count_first),
    .first(count_first_bit)
  );

  // The next fold is picked on the cycle that issues the one before, which
  // is left out of the search until its done flag is set.
  logic [255:0] fold_current;
  logic fold_issue;
  logic fold_pick;

  assign fold_current = (state == STATE_FOLD_ISSUE) ? (256'd1 << fold_label) : '0;
  assign fold_issue = (state == STATE_FOLD_ISSUE) && judge_credit && command_ready;
  assign fold_pick = (state == STATE_FOLD) || fold_issue;

  priority_index u_fold_index (
    .vector(ready & ~done & ~fold_current),
    .found(fold_found),
    .index(fold_first),
    .first()
  );

  assign unfolded = closing & ~done & ~fold_current;

  // open sums
  // Inner nodes (open and undecided under an undecided parent, as the alive
  // walks found them) are taken from the top label down. Each one adds its
  // stored area and the sum left with it to its ancestors, up to the first
  // inner node not yet taken, which carries the total on. While the sums run,
  // done marks the nodes taken and ready the nodes that hold a sum.
  logic [255:0] inner_open;
  logic [255:0] inner_reversed;
  logic [7:0] sum_pick_reversed;
  logic [7:0] sum_pick;
  logic sum_found;
  logic sum_read_go;
  logic sum_skip;
  logic sum_add;
  logic sum_carry;
  logic sum_next;

  // an alias is alive when its node was touched before the merge, and its area is in the survivor
  assign inner_open = inner & ~alias_vector & ~done;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      inner_reversed[i] = inner_open[255-i];
    end
  end

  priority_index u_sum_index (
    .vector(inner_reversed),
    .found(sum_found),
    .index(sum_pick_reversed),
    .first()
  );

  assign sum_pick = ~sum_pick_reversed;
  assign sum_skip = port_a_decided || (port_a_parent == 8'd0);
  // the first sum can wait a cycle behind the last fold's second read
  assign sum_read_go = (state == STATE_SUM_READ) && !sum_skip && command_ready;
  assign sum_add = (state == STATE_SUM_WALK) && !port_a_decided && command_ready;
  assign sum_carry = sum_add && inner[sum_label] && done[sum_label];
  assign sum_next = command_ready
    && (((state == STATE_SUM_READ) && sum_skip) || ((state == STATE_SUM_WALK) && !sum_carry));

  assign walk_enable = (state == STATE_DRAIN) || (state == STATE_SUM_READ) || (state == STATE_SUM_WALK);
  assign compact_frame = frame;

  // read ports
  // The port labels are registers, loaded with the label that the next
  // state reads, so no select lies between them and the table.
  logic [7:0] port_a_next;
  logic [7:0] port_b_next;

  always_comb begin
    port_a_next = 8'd0;
    port_b_next = 8'd0;
    unique case (state)
      STATE_IDLE: begin
        if (row_end_valid && !row_end_lost && touched_found) begin
          port_a_next = touched_first;
          port_b_next = touched_last;
        end
      end
      STATE_ALIVE_WALK: begin
        if (walk_done) begin
          if (touched_found) begin
            port_a_next = touched_first;
          end
        end else begin
          port_a_next = port_a_parent;
        end
        if (second_done) begin
          if (touched_found) begin
            port_b_next = touched_last;
          end
        end else begin
          port_b_next = port_b_parent;
        end
      end
      STATE_COUNT: begin
        if (count_found) begin
          port_a_next = count_first;
        end
      end
      STATE_FOLD, STATE_FOLD_ISSUE: begin
        if (!fold_pick) begin
        end else if (unfolded != '0 && fold_found) begin
          port_a_next = fold_first;
        end else if (unfolded == '0 && !frame && sum_found) begin
          port_a_next = sum_pick;
        end
        if (state == STATE_FOLD_ISSUE && !fold_issue) begin
          port_b_next = fold_parent;
        end
      end
      STATE_SUM_READ, STATE_SUM_WALK: begin
        if (sum_read_go || sum_carry) begin
          port_a_next = port_a_parent;
        end else if (!sum_next) begin
          port_a_next = sum_label;
        end else if (sum_found) begin
          port_a_next = sum_pick;
        end
      end
      STATE_FOLD_PARENT: begin
        port_b_next = port_a_parent;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_label <= 8'd0;
      port_b_label <= 8'd0;
    end else if (flush) begin
      port_a_label <= 8'd0;
      port_b_label <= 8'd0;
    end else begin
      port_a_label <= port_a_next;
      port_b_label <= port_b_next;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (port_a_label == ((state == STATE_ALIVE_WALK) ? walk_label
                               : (state == STATE_FOLD_PARENT) ? fold_label
                               : (state == STATE_SUM_READ || state == STATE_SUM_WALK) ? sum_label
                               : count_read ? count_label : 8'd0)
              && port_b_label == ((state == STATE_ALIVE_WALK) ? second_label
                                  : (state == STATE_FOLD_ISSUE) ? fold_parent : 8'd0))
        else $error("closure scan: port labels disagree with the state");
      assert (!count_issue || command_ready)
        else $error("closure scan: a parent count was refused");
    end
  end
`endif

  // parent counts
  // Each closing node is picked, its parent read and the count issued in
  // three cycles that overlap, so one node is counted a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_read <= 1'b0;
      count_parent_valid <= 1'b0;
      count_parent <= 8'd0;
    end else if (flush) begin
      count_read <= 1'b0;
      count_parent_valid <= 1'b0;
    end else begin
      count_read <= (state == STATE_COUNT) && count_found;
      count_parent_valid <= count_read && (port_a_parent != 8'd0);
      count_parent <= port_a_parent;
    end
  end

  assign count_issue = count_parent_valid && closing[count_parent];

  // commands

  always_comb begin
    command_valid = 1'b0;
    command = '0;
    judge_issue = 1'b0;
    if (count_issue) begin
      command_valid = 1'b1;
      command.operation = NODE_COUNT;
      command.target = count_parent;
      // the first count of a row end starts from zero, whatever the bits held
      command.fresh = ready[count_parent] && !(ready_clear && ready_clear_label == count_parent);
    end
    if (sum_read_go) begin
      command_valid = 1'b1;
      command.operation = NODE_SUM_READ;
      command.source = sum_label;
      command.fresh = !ready[sum_label];
    end
    if (sum_add) begin
      command_valid = 1'b1;
      command.operation = NODE_SUM_ADD;
      command.target = sum_label;
      command.fresh = !ready[sum_label];
    end
    if (state == STATE_FOLD_ISSUE && judge_credit) begin
      command_valid = 1'b1;
      command.operation = NODE_FOLD_CLOSE;
      command.source = fold_label;
      command.target = fold_parent;
      command.root = (fold_parent == 8'd0);
      command.count_down = closing[fold_parent];
      command.level = fold_level;
      command.parent_level = port_b_level;
      command.row = alive[fold_label] ? row : row - 10'd1;
      judge_issue = command_ready;
    end
  end

  assign compact_start = (state == STATE_COMPACT) && !lost;
  assign row_free = (state == STATE_FREE) && !frame;
  assign table_clear = (state == STATE_FREE) && frame;
  assign end_request = (state == STATE_END);
  assign row_end_done = (state == STATE_DONE) || (state == STATE_FREE && !frame);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      active <= 1'b0;
      compact_prefetch <= 1'b0;
      ready_clear <= 1'b0;
      ready_clear_label <= 8'd0;
      frame <= 1'b0;
      lost <= 1'b0;
      row <= '0;
      touched <= '0;
      alive <= '0;
      closing <= '0;
      ready <= '0;
      done <= '0;
      walk_label <= 8'd0;
      second_label <= 8'd0;
      inner <= '0;
      first_open_valid <= 1'b0;
      first_open_label <= 8'd0;
      second_open_valid <= 1'b0;
      second_open_label <= 8'd0;
      sum_label <= 8'd0;
      count_label <= 8'd0;
      fold_label <= 8'd0;
      fold_parent <= 8'd0;
      fold_level <= 8'd0;
    end else if (flush) begin
      state <= STATE_IDLE;
      active <= 1'b0;
      compact_prefetch <= 1'b0;
      ready_clear <= 1'b0;
      touched <= '0;
      alive <= '0;
      inner <= '0;
      first_open_valid <= 1'b0;
      second_open_valid <= 1'b0;
      closing <= '0;
      ready <= '0;
      done <= '0;
    end else begin
      if (touched_enable) begin
        touched[touched_label] <= 1'b1;
      end
      if (ready_enable) begin
        ready[ready_label] <= 1'b1;
      end
      // The clear of a counted parent's ready flag is written an edge late,
      // to keep the decoder off the table read. Ready flags are only read
      // after the count drains.
      ready_clear <= count_issue;
      ready_clear_label <= count_parent;
      if (ready_clear) begin
        ready[ready_clear_label] <= 1'b0;
      end

      unique case (state)
        STATE_IDLE: begin
          if (row_end_valid) begin
            active <= 1'b1;
            compact_prefetch <= !row_end_lost;
            frame <= row_end_frame;
            lost <= row_end_lost;
            row <= row_end_row;
            if (row_end_lost) begin
              state <= row_end_frame ? STATE_FREE : STATE_DONE;
            end else if (touched_found) begin
              for (int i = 0; i < 256; i++) begin
                if (touched_first_bit[i] || touched_last_bit[i]) begin
                  touched[i] <= 1'b0;
                end
              end
              walk_label <= touched_first;
              second_label <= touched_last;
              state <= STATE_ALIVE_WALK;
            end else begin
              state <= STATE_CLOSING;
            end
          end
        end

        STATE_ALIVE_WALK: begin
          if (walk_done && second_done && !touched_found) begin
            state <= STATE_CLOSING;
          end
          // each walk reads the decided flag of the parent of the node it marked before
          if (first_open_valid && !port_a_decided) begin
            inner[first_open_label] <= 1'b1;
          end
          if (second_open_valid && !port_b_decided) begin
            inner[second_open_label] <= 1'b1;
          end
          first_open_valid <= !walk_done && !port_a_decided && (port_a_parent != 8'd0);
          first_open_label <= walk_label;
          second_open_valid <= !second_done && !port_b_decided && (port_b_parent != 8'd0);
          second_open_label <= second_label;
          for (int i = 0; i < 256; i++) begin
            if ((walk_done && touched_first_bit[i]) || (second_done && touched_last_bit[i])) begin
              touched[i] <= 1'b0;
            end
          end
          if (walk_done) begin
            walk_label <= touched_found ? touched_first : 8'd0;
          end else begin
            alive[walk_label] <= 1'b1;
            walk_label <= port_a_parent;
          end
          if (second_done) begin
            second_label <= touched_found ? touched_last : 8'd0;
          end else begin
            alive[second_label] <= 1'b1;
            second_label <= port_b_parent;
          end
        end

        STATE_CLOSING: begin
          if (frame) begin
            closing <= valid_vector & ~alias_vector & ~256'd1;
            ready <= valid_vector & ~alias_vector & ~256'd1;
          end else begin
            closing <= valid_vector & ~alias_vector & ~alive & ~256'd1;
            ready <= valid_vector & ~alias_vector & ~alive & ~256'd1;
          end
          state <= STATE_COUNT;
        end

        STATE_COUNT: begin
          if (!count_found) begin
            state <= STATE_COUNT_DRAIN;
          end else begin
            count_label <= count_first;
            for (int i = 0; i < 256; i++) begin
              if (count_first_bit[i]) begin
                done[i] <= 1'b1;
              end
            end
          end
        end

        STATE_COUNT_DRAIN: begin
          if (!count_read && !count_parent_valid && !ready_clear) begin
            done <= '0;
            state <= STATE_FOLD;
          end
        end

        STATE_FOLD, STATE_FOLD_ISSUE: begin
          if (fold_issue) begin
            done[fold_label] <= 1'b1;
          end
          if (!fold_pick) begin
          end else if (unfolded == '0 && !frame && sum_found) begin
            sum_label <= sum_pick;
            done[sum_pick] <= 1'b1;
            state <= STATE_SUM_READ;
          end else if (unfolded == '0) begin
            state <= STATE_DRAIN;
          end else if (fold_found) begin
            fold_label <= fold_first;
            state <= STATE_FOLD_PARENT;
          end else begin
            state <= STATE_FOLD;
          end
        end

        STATE_FOLD_PARENT: begin
          fold_parent <= port_a_parent;
          fold_level <= port_a_level;
          state <= STATE_FOLD_ISSUE;
        end

        STATE_SUM_READ, STATE_SUM_WALK: begin
          if (sum_add) begin
            ready[sum_label] <= 1'b1;
          end
          if (sum_read_go || sum_carry) begin
            sum_label <= port_a_parent;
            state <= STATE_SUM_WALK;
          end else if (sum_next && sum_found) begin
            sum_label <= sum_pick;
            done[sum_pick] <= 1'b1;
            state <= STATE_SUM_READ;
          end else if (sum_next) begin
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (!attribute_busy && !walk_busy) begin
            state <= STATE_COMPACT;
          end
        end

        STATE_COMPACT: begin
          compact_prefetch <= 1'b0;
          if (compact_done) begin
            state <= STATE_FREE;
          end
        end

        STATE_FREE: begin
          touched <= '0;
          alive <= '0;
          inner <= '0;
          closing <= '0;
          ready <= '0;
          done <= '0;
          if (frame) begin
            state <= STATE_END;
          end else begin
            active <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        STATE_END: begin
          if (end_done) begin
            state <= STATE_DONE;
          end
        end

        STATE_DONE: begin
          active <= 1'b0;
          state <= STATE_IDLE;
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

endmodule
