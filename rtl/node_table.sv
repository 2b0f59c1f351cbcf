module node_table
  import mser_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic clear,

  input logic allocate_enable,
  input logic [7:0] allocate_label,
  input logic [7:0] allocate_level,
  input logic allocate_decided,
  input logic link_enable,
  input logic [7:0] link_child,
  input logic [7:0] link_parent,
  input logic alias_enable,
  input logic [7:0] alias_from,
  input logic [7:0] alias_to,
  input logic decided_enable,
  input logic [7:0] decided_label,
  input logic discard_enable,
  input logic [7:0] discard_label,
  input logic walk_request_enable,
  input logic [7:0] walk_request_label,
  input logic row_free,
  input logic [255:0] closing,

  input logic [7:0] port_a_label,
  output logic [7:0] port_a_parent,
  output logic [7:0] port_a_level,
  output logic port_a_decided,
  output logic port_a_alias,
  output logic port_a_closing,
  input logic [7:0] port_c_label,
  output logic [7:0] port_c_parent,
  output logic port_c_alias,
  input logic [7:0] port_b_label,
  output logic [7:0] port_b_parent,
  output logic [7:0] port_b_level,
  output logic port_b_decided,
  output logic port_b_alias,
  output logic [255:0] valid_vector,
  output logic [255:0] alias_vector,
  output logic free_valid,
  output logic [7:0] free_label,
  output logic free_settling,

  input logic walk_enable,
  output logic walk_busy,
  output logic walk_running,

  input logic [AREA_BITS-1:0] area_open,
  input logic command_valid,
  input node_command_t command,
  output logic command_ready,
  output logic attribute_busy,
  output logic discard_held,
  output logic ready_enable,
  output logic [7:0] ready_label,
  output logic judge_valid,
  output judge_t judge,

  input logic bist_enable,
  input logic bist_write,
  input logic bist_read,
  input logic [7:0] bist_address,
  input logic [63:0] bist_data,
  output logic [31:0] bank0_data,
  output logic [31:0] bank1_data,
  output logic [31:0] bank2_data
);

  logic [7:0] parent [256];
  logic [7:0] level [256];
  logic [255:0] valid;
  logic [255:0] alias_flag;
  logic [255:0] alias_old;
  logic [255:0] decided;
  logic [255:0] walk_pending;
  logic sum_check_valid;
  logic [7:0] sum_check_label;
  logic [AREA_BITS-1:0] sum_check_area;
  logic [20:0] sum_check_sum;
  logic sum_crossing;
  logic [255:0] sum_crossing_bit;
  // updates a cycle late
  // The update requests are registered here and written one edge later, so
  // the read ports, their compares and the 2,040 rename enables are never in
  // one cycle. The read ports forward the queued update.
  logic queued_allocate;
  logic [7:0] queued_allocate_label;
  logic [7:0] queued_allocate_level;
  logic queued_allocate_decided;
  logic queued_link;
  logic [7:0] queued_link_child;
  logic [7:0] queued_link_parent;
  logic queued_alias;
  logic [7:0] queued_alias_from;
  logic [7:0] queued_alias_to;
  logic queued_decided;
  logic [7:0] queued_decided_label;
  logic queued_discard;
  logic [7:0] queued_discard_label;
  logic queued_walk_request;
  logic [7:0] queued_walk_request_label;
  logic [255:0] child_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_allocate <= 1'b0;
      queued_link <= 1'b0;
      queued_alias <= 1'b0;
      queued_decided <= 1'b0;
      queued_discard <= 1'b0;
      queued_walk_request <= 1'b0;
    end else begin
      queued_allocate <= allocate_enable && !clear;
      queued_link <= link_enable && !clear;
      queued_alias <= alias_enable && !clear;
      queued_decided <= decided_enable && !clear;
      queued_discard <= discard_enable && !clear;
      queued_walk_request <= walk_request_enable && !clear;
    end
  end

  always_ff @(posedge clk) begin
    queued_allocate_label <= allocate_label;
    queued_allocate_level <= allocate_level;
    queued_allocate_decided <= allocate_decided;
    queued_link_child <= link_child;
    queued_link_parent <= link_parent;
    queued_alias_from <= alias_from;
    queued_alias_to <= alias_to;
    queued_decided_label <= decided_label;
    queued_discard_label <= discard_label;
    queued_walk_request_label <= walk_request_label;
  end

  // read ports
  // The decided walker reads through port b while it is active, which is only
  // while its users wait for it and leave port b idle. Its label is zero
  // otherwise, so the port address is a plain OR of the two.
  logic walk_active;
  logic [7:0] walk_label;
  logic [7:0] port_b_address;

  typedef struct packed {
    logic [7:0] parent;
    logic [7:0] level;
    logic decided;
    logic alias_flag;
  } table_read_t;

  function automatic table_read_t forward(logic [7:0] label, logic [7:0] stored_parent,
                                          logic [7:0] stored_level, logic stored_decided,
                                          logic stored_alias, logic stored_match);
    table_read_t result;
    logic hit_allocate;
    logic hit_discard;
    hit_allocate = queued_allocate && (queued_allocate_label == label);
    hit_discard = queued_discard && (queued_discard_label == label);
    result.parent = stored_parent;
    if (hit_allocate) begin
      result.parent = 8'd0;
    end else if (queued_link && queued_link_child == label) begin
      result.parent = queued_link_parent;
    end else if (queued_alias && (queued_alias_from == label || stored_match)) begin
      result.parent = queued_alias_to;
    end
    result.level = hit_allocate ? queued_allocate_level : stored_level;
    if (hit_allocate) begin
      result.decided = queued_allocate_decided && !hit_discard;
    end else begin
      result.decided = (stored_decided || (queued_decided && queued_decided_label == label))
        && !hit_discard;
    end
    result.alias_flag = (stored_alias || (queued_alias && queued_alias_from == label))
      && !hit_allocate && !hit_discard;
    return result;
  endfunction

  table_read_t read_a;
  table_read_t read_b;
  table_read_t read_c;

  assign port_b_address = port_b_label | walk_label;
  assign read_a = forward(port_a_label, parent[port_a_label], level[port_a_label],
    decided[port_a_label], alias_flag[port_a_label], child_match[port_a_label]);
  assign read_b = forward(port_b_address, parent[port_b_address], level[port_b_address],
    decided[port_b_address], alias_flag[port_b_address], child_match[port_b_address]);
  assign read_c = forward(port_c_label, parent[port_c_label], 8'd0, 1'b0,
    alias_flag[port_c_label], child_match[port_c_label]);

  assign port_a_parent = read_a.parent;
  assign port_a_level = read_a.level;
  assign port_a_decided = read_a.decided;
  assign port_a_alias = read_a.alias_flag;
  assign port_a_closing = closing[port_a_label];
  assign port_c_parent = read_c.parent;
  assign port_c_alias = read_c.alias_flag;
  assign port_b_parent = read_b.parent;
  assign port_b_level = read_b.level;
  assign port_b_decided = read_b.decided;
  assign port_b_alias = read_b.alias_flag;
  assign valid_vector = valid;
  assign alias_vector = alias_flag;

  // one-hot forms of the queued updates
  logic [255:0] allocate_bit;
  logic [255:0] alias_bit;
  logic [255:0] decided_bit;
  logic [255:0] discard_bit;
  logic [255:0] walk_request_bit;

  assign allocate_bit = queued_allocate ? (256'd1 << queued_allocate_label) : '0;
  assign alias_bit = queued_alias ? (256'd1 << queued_alias_from) : '0;
  assign decided_bit = queued_decided ? (256'd1 << queued_decided_label) : '0;
  assign discard_bit = queued_discard ? (256'd1 << queued_discard_label) : '0;
  assign walk_request_bit = queued_walk_request ? (256'd1 << queued_walk_request_label) : '0;

  // free label, as it will be once the queued updates are written
  // The search result is registered, so it is a cycle old. A label taken in
  // that cycle is not offered again, and a label discarded in it shows one
  // edge later, which free_settling tells the merge unit. The valid flag of
  // an allocated or discarded label changes at the request's own edge, ahead
  // of the queued write, so the search needs no decode of a queued label.
  logic search_found;
  logic [7:0] search_label;
  logic offered_valid;
  logic [7:0] offered_label;

  priority_index u_free_index (
    .vector(~valid & ~256'd1),
    .found(search_found),
    .index(search_label),
    .first()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered_valid <= 1'b0;
      offered_label <= 8'd0;
    end else begin
      offered_valid <= search_found;
      offered_label <= search_label;
    end
  end

  assign free_valid = offered_valid && !(queued_allocate && queued_allocate_label == offered_label);
  assign free_label = offered_label;
  assign free_settling = queued_discard;

  // parent and level
  // child_match marks the entries whose parent, once the queued updates are
  // written, is the label of the next alias, so its rename needs no compare.
  logic [7:0] parent_next [256];

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      parent_next[i] = parent[i];
      if (i == 0) begin
        parent_next[i] = 8'd0;
      end else if (queued_allocate && queued_allocate_label == 8'(i)) begin
        parent_next[i] = 8'd0;
      end else if (queued_link && queued_link_child == 8'(i)) begin
        parent_next[i] = queued_link_parent;
      end else if (queued_alias && (queued_alias_from == 8'(i) || child_match[i])) begin
        parent_next[i] = queued_alias_to;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      parent[i] <= parent_next[i];
      child_match[i] <= (i != 0) && (parent_next[i] == alias_from);
      if (i == 0) begin
        level[i] <= 8'd0;
      end else if (queued_allocate && queued_allocate_label == 8'(i)) begin
        level[i] <= queued_allocate_level;
      end
    end
  end

  // decided walker
  logic [7:0] walk_parent;
  logic walk_decided;
  logic walk_start;
  logic [7:0] walk_first;
  logic [255:0] walk_first_bit;
  logic walk_mark;

  assign walk_parent = port_b_parent;
  assign walk_decided = port_b_decided;
  logic [255:0] walk_needed;

  // a pending node that is already decided has decided ancestors
  assign walk_needed = walk_pending & ~decided;
  assign walk_start = walk_enable && !walk_active && (walk_needed != '0);
  assign walk_mark = walk_enable && walk_active && !walk_decided;
  assign walk_busy = walk_active || (walk_needed != '0) || queued_walk_request || sum_check_valid;
  assign walk_running = walk_active;

  priority_index u_walk_index (
    .vector(walk_needed),
    .found(),
    .index(walk_first),
    .first(walk_first_bit)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_label <= 8'd0;
    end else if (clear) begin
      walk_active <= 1'b0;
      walk_label <= 8'd0;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      walk_label <= walk_first;
    end else if (walk_enable && walk_active) begin
      if (walk_decided || walk_parent == 8'd0) begin
        walk_active <= 1'b0;
        walk_label <= 8'd0;
      end else begin
        walk_label <= walk_parent;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (walk_active || walk_label == 8'd0)
        else $error("node table: idle walker holds a label");
      assert (!walk_active || port_b_label == 8'd0)
        else $error("node table: port b read while the walker has it");
      // The search is a cycle old, so a label taken in one cycle is still
      // offered in the next, with the same run at the queue head.
      assert (!offered_valid || !valid[offered_label]
              || (queued_allocate && queued_allocate_label == offered_label
                  && allocate_label == offered_label && allocate_level == queued_allocate_level))
        else $error("node table: label %0d offered while in use, not in the cycle after it was taken", offered_label);
    end
  end
`endif

  // flags
  logic crossing_enable;
  logic [7:0] crossing_label;
  logic [255:0] walk_mark_bit;
  logic [255:0] walk_take_bit;
  logic [255:0] crossing_bit;
  logic [255:0] freed;

  assign walk_mark_bit = walk_mark ? (256'd1 << walk_label) : '0;
  assign walk_take_bit = walk_start ? walk_first_bit : '0;
  assign crossing_bit = crossing_enable ? (256'd1 << crossing_label) : '0;
  assign freed = discard_bit | (row_free ? ((closing & ~alias_flag) | alias_old) : '0);

  logic [255:0] taken_bit;
  logic [255:0] released_bit;

  assign taken_bit = allocate_enable ? (256'd1 << allocate_label) : '0;
  assign released_bit = discard_enable ? (256'd1 << discard_label) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      alias_flag <= '0;
      alias_old <= '0;
      decided <= '0;
      walk_pending <= '0;
    end else if (clear) begin
      valid <= '0;
      alias_flag <= '0;
      alias_old <= '0;
      decided <= '0;
      walk_pending <= '0;
    end else begin
      valid <= ((valid | taken_bit) & ~released_bit
        & ~(row_free ? ((closing & ~alias_flag) | alias_old) : '0)) & ~256'd1;
      alias_flag <= ((alias_flag | alias_bit) & ~allocate_bit & ~freed) & ~256'd1;
      if (row_free) begin
        alias_old <= alias_flag & ~alias_old;
      end
      decided <= ((decided | decided_bit | walk_mark_bit | (queued_allocate_decided ? allocate_bit : '0))
        & ~(queued_allocate_decided ? '0 : allocate_bit) & ~freed) & ~256'd1;
      walk_pending <= ((walk_pending | walk_request_bit | crossing_bit | sum_crossing_bit)
        & ~walk_take_bit & ~freed) & ~256'd1;
    end
  end

  // attribute pipeline
  typedef struct packed {
    logic valid;
    logic source;
    logic writes;
    logic [7:0] address;
    node_command_t command;
  } slot_t;

  slot_t issue_slot;
  slot_t stage_a;
  slot_t stage_b;
  slot_t stage_c;
  logic second_pending;
  node_command_t second_command;
  logic two_reads;
  logic single_source;

  assign single_source = (command.operation == NODE_JUDGE) || (command.operation == NODE_SUM_READ)
    || (command.operation == NODE_FOLD_CLOSE && command.root);
  assign two_reads = (command.operation == NODE_FOLD_ALIAS)
    || (command.operation == NODE_FOLD_CLOSE && !command.root);
  assign command_ready = !second_pending;

  always_comb begin
    issue_slot = '0;
    if (second_pending) begin
      issue_slot.valid = 1'b1;
      issue_slot.source = 1'b0;
      issue_slot.writes = 1'b1;
      issue_slot.address = second_command.target;
      issue_slot.command = second_command;
    end else if (command_valid) begin
      issue_slot.valid = 1'b1;
      issue_slot.source = two_reads || single_source;
      issue_slot.writes = !(two_reads || single_source);
      issue_slot.address = (two_reads || single_source) ? command.source : command.target;
      issue_slot.command = command;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_command <= '0;
      stage_a <= '0;
      stage_b <= '0;
      stage_c <= '0;
    end else begin
      // the held command loads on every free cycle, off the valid decode
      if (second_pending) begin
        second_pending <= 1'b0;
      end else begin
        second_pending <= command_valid && two_reads;
        second_command <= command;
      end
      stage_a <= issue_slot;
      stage_b <= stage_a;
      stage_b.command.length <= 11'(stage_a.command.x_end - stage_a.command.x_start) + 11'd1;
      stage_c <= stage_b;
    end
  end

  assign attribute_busy = second_pending || stage_a.valid || stage_b.valid || stage_c.valid;

  // label waiting for its discard, named by a command still in the pipeline
  function automatic logic names_label(slot_t slot, logic [7:0] label);
    return slot.valid && (slot.command.source == label || slot.command.target == label);
  endfunction

  assign discard_held = (second_pending && (second_command.source == discard_label
                                            || second_command.target == discard_label))
    || names_label(stage_a, discard_label) || names_label(stage_b, discard_label)
    || names_label(stage_c, discard_label);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && queued_discard) begin
      assert (!(second_pending && (second_command.source == queued_discard_label
                                   || second_command.target == queued_discard_label))
              && !names_label(stage_a, queued_discard_label) && !names_label(stage_b, queued_discard_label)
              && !names_label(stage_c, queued_discard_label))
        else $error("node table: label %0d discarded while a command in the pipeline names it",
                    queued_discard_label);
    end
  end
`endif

  // macro ports
  logic read_enable;
  logic [7:0] read_address;
  logic write_enable;
  logic [7:0] write_address;
  logic [31:0] write_word0;
  logic [31:0] write_word1;
  logic [31:0] write_word2;
  logic [31:0] read_word0;
  logic [31:0] read_word1;
  logic [31:0] read_word2;

  assign read_enable = stage_a.valid;
  assign read_address = stage_a.address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= 8'd0;
    end else begin
      write_enable <= stage_b.valid && stage_b.writes;
      write_address <= stage_b.address;
    end
  end

  sram_2p_256x32 u_node_bank0 (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_word0),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_word0),
    .write_mask({32{1'b1}}),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data[31:0])
  );

  sram_2p_256x32 u_node_bank1 (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_word1),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_word1),
    .write_mask({32{1'b1}}),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data[31:0])
  );

  sram_2p_256x32 u_node_bank2 (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_word2),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_word2),
    .write_mask({32{1'b1}}),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data[31:0])
  );

  assign bank0_data = read_word0;
  assign bank1_data = read_word1;
  assign bank2_data = read_word2;

  // forwarding
  // The macro read at the edge that starts stage b misses the writes of that
  // edge and the next one, so both are kept and the newer one wins.
  node_entry_t read_entry;
  node_entry_t current;
  node_entry_t written;
  logic history1_valid;
  logic [7:0] history1_address;
  node_entry_t history1_entry;
  node_entry_t history2_entry;

  assign read_entry.area = read_word0[31:11];
  assign read_entry.x_min = read_word0[10:1];
  assign read_entry.creation = read_word1[31:11];
  assign read_entry.x_max = read_word1[10:1];
  assign read_entry.pending = read_word2[31:24];
  assign read_entry.y_min = read_word2[23:14];
  assign read_entry.sum_low = read_word2[12:0];

  // The address compares are made a cycle ahead against stage b, so the
  // update starts from registered selects.
  logic history1_hit;
  logic history2_hit;
  logic history1_next;
  logic history2_next;

  // The pending count and the open sum share bits, and a command marked fresh
  // finds them zero. The clear is part of the registered selects, so it adds
  // no gate in front of the adders.
  logic [2:0] sum_select;
  logic [20:0] current_sum;

  always_comb begin
    if (history1_hit) begin
      current = history1_entry;
    end else if (history2_hit) begin
      current = history2_entry;
    end else begin
      current = read_entry;
    end
    current.pending = ({8{sum_select[0]}} & history1_entry.pending)
      | ({8{sum_select[1]}} & history2_entry.pending) | ({8{sum_select[2]}} & read_entry.pending);
    current.sum_low = ({13{sum_select[0]}} & history1_entry.sum_low)
      | ({13{sum_select[1]}} & history2_entry.sum_low) | ({13{sum_select[2]}} & read_entry.sum_low);
  end

  assign current_sum = {current.pending, current.sum_low};
  assign history1_next = write_enable && write_address == stage_b.address;
  assign history2_next = history1_valid && history1_address == stage_b.address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history1_hit <= 1'b0;
      history2_hit <= 1'b0;
      sum_select <= '0;
    end else begin
      history1_hit <= history1_next;
      history2_hit <= history2_next;
      sum_select[0] <= history1_next && !stage_b.command.fresh;
      sum_select[1] <= !history1_next && history2_next && !stage_b.command.fresh;
      sum_select[2] <= !history1_next && !history2_next && !stage_b.command.fresh;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (history1_hit == (history1_valid && history1_address == stage_c.address))
        else $error("node table: forwarding selects disagree with the history");
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history1_valid <= 1'b0;
      history1_address <= 8'd0;
      history1_entry <= '0;
      history2_entry <= '0;
    end else begin
      history1_valid <= write_enable;
      history1_address <= write_address;
      history1_entry <= written;
      history2_entry <= history1_entry;
    end
  end

  // source of a two-read command
  node_entry_t source_entry;

  always_ff @(posedge clk) begin
    if (stage_c.valid && stage_c.source) begin
      source_entry <= current;
    end
  end

  // open sum that a row end carries up from a node
  logic [AREA_BITS-1:0] open_value;

  always_ff @(posedge clk) begin
    if (stage_c.valid && stage_c.command.operation == NODE_SUM_READ) begin
      open_value <= current.area + current_sum;
    end
  end

  // update
  node_command_t operation;
  logic [AREA_BITS-1:0] old_area;
  logic [AREA_BITS-1:0] new_area;

  assign operation = stage_c.command;

  always_comb begin
    written = current;
    old_area = current.area;
    unique case (operation.operation)
      NODE_ADD_RUN: begin
        if (operation.fresh) begin
          old_area = '0;
          written.area = AREA_BITS'(operation.length);
          written.creation = '0;
          written.x_min = operation.x_start;
          written.x_max = operation.x_end;
          written.y_min = operation.row;
          written.pending = 8'd0;
        end else begin
          written.area = current.area + AREA_BITS'(operation.length);
          written.x_min = (operation.x_start < current.x_min) ? operation.x_start : current.x_min;
          written.x_max = (operation.x_end > current.x_max) ? operation.x_end : current.x_max;
          written.y_min = (operation.row < current.y_min) ? operation.row : current.y_min;
        end
      end
      NODE_FOLD_ALIAS, NODE_FOLD_CLOSE: begin
        written.area = current.area + source_entry.area;
        if (operation.operation == NODE_FOLD_ALIAS) begin
          written.creation = current.creation + source_entry.creation;
        end else begin
          written.creation = current.creation + source_entry.area;
        end
        written.x_min = (source_entry.x_min < current.x_min) ? source_entry.x_min : current.x_min;
        written.x_max = (source_entry.x_max > current.x_max) ? source_entry.x_max : current.x_max;
        written.y_min = (source_entry.y_min < current.y_min) ? source_entry.y_min : current.y_min;
        if (operation.count_down) begin
          written.pending = current.pending - 8'd1;
        end
      end
      NODE_COUNT: begin
        written.pending = current.pending + 8'd1;
      end
      NODE_SUM_ADD: begin
        {written.pending, written.sum_low} = current_sum + open_value;
      end
      default: begin
      end
    endcase
  end

  assign new_area = written.area;

  assign write_word0 = {written.area, written.x_min, 1'b0};
  assign write_word1 = {written.creation, written.x_max, 1'b0};
  assign write_word2 = {written.pending, written.y_min, 1'b0, written.sum_low};

  // events
  logic target_stage;

  assign target_stage = stage_c.valid && stage_c.writes;
  assign crossing_enable = target_stage && (old_area < area_open) && (new_area >= area_open);
  assign crossing_label = stage_c.address;

  // An open sum is held against the limit a cycle after its write, to keep
  // the second adder off the update path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_check_valid <= 1'b0;
    end else begin
      sum_check_valid <= target_stage && (operation.operation == NODE_SUM_ADD) && !clear;
    end
  end

  always_ff @(posedge clk) begin
    sum_check_label <= stage_c.address;
    sum_check_area <= current.area;
    sum_check_sum <= {written.pending, written.sum_low};
  end

  assign sum_crossing = sum_check_valid
    && ({1'b0, sum_check_area} + {1'b0, sum_check_sum} >= {1'b0, area_open});
  assign sum_crossing_bit = sum_crossing ? (256'd1 << sum_check_label) : '0;

  assign ready_enable = target_stage && (operation.operation == NODE_FOLD_CLOSE)
    && operation.count_down && (current.pending == 8'd1);
  assign ready_label = stage_c.address;

  assign judge_valid = stage_c.valid && stage_c.source
    && (operation.operation == NODE_FOLD_CLOSE || operation.operation == NODE_JUDGE);
  assign judge.level = operation.level;
  assign judge.parent_level = operation.parent_level;
  assign judge.root = operation.root;
  assign judge.y_max = operation.row;
  assign judge.entry = current;

endmodule
