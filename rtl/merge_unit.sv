module merge_unit
  import mser_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic flush,

  input logic run_valid,
  input run_t run,
  output logic run_take,
  input config_t next_config,
  input logic next_config_valid,
  output logic config_take,
  output config_t frame_config,

  output logic line_request_valid,
  output logic line_request_write,
  output logic [7:0] line_request_address,
  output logic [63:0] line_request_data,
  output logic [63:0] line_request_mask,
  input logic line_read_valid,
  input logic [63:0] line_read_data,

  output logic allocate_enable,
  output logic [7:0] allocate_label,
  output logic [7:0] allocate_level,
  output logic allocate_decided,
  output logic link_enable,
  output logic [7:0] link_child,
  output logic [7:0] link_parent,
  output logic alias_enable,
  output logic [7:0] alias_from,
  output logic [7:0] alias_to,
  output logic decided_enable,
  output logic [7:0] decided_label,
  output logic discard_enable,
  output logic [7:0] discard_label,
  output logic walk_request_enable,
  output logic [7:0] walk_request_label,
  output logic [7:0] port_a_label,
  input logic [7:0] port_a_parent,
  input logic [7:0] port_a_level,
  input logic port_a_decided,
  input logic port_a_alias,
  output logic [7:0] port_c_label,
  input logic [7:0] port_c_parent,
  input logic port_c_alias,
  output logic [7:0] port_b_label,
  input logic [7:0] port_b_parent,
  input logic [7:0] port_b_level,
  input logic port_b_decided,
  input logic port_b_alias,
  input logic free_valid,
  input logic [7:0] free_label,
  input logic free_settling,
  output logic walk_enable,
  input logic walk_busy,
  input logic walk_running,
  output logic command_valid,
  output node_command_t command,
  input logic command_ready,
  input logic attribute_busy,
  input logic discard_held,

  output logic touched_enable,
  output logic [7:0] touched_label,

  output logic release_valid,
  output logic [9:0] release_row,
  output logic [9:0] release_x_start,
  output logic [9:0] release_x_end,
  output logic [7:0] release_value,
  input logic release_ready,
  input logic handoff_ready,
  input logic release_handoff_ready,
  output logic store_valid,
  output logic [9:0] store_row,
  output logic [9:0] store_x_start,
  output logic [9:0] store_x_end,
  output logic [7:0] store_label,
  input logic store_ready,
  input logic frame_lost,
  output logic node_overflow,

  output logic row_end_valid,
  output logic row_end_frame,
  output logic row_end_lost,
  output logic row_end_framing_error,
  output logic [9:0] row_end_row,
  input logic row_end_done,

  output logic idle,
  output logic node_write
);

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_START,
    STATE_NEXT,
    STATE_FIND,
    STATE_FOUND,
    STATE_LOOP,
    STATE_FINISH,
    STATE_RELEASE,
    STATE_STORE,
    STATE_COMMIT,
    STATE_ROW_END,
    STATE_SKIP
  } state_t;

  state_t state;
  run_t current;
  run_t head;
  logic find_mode;
  logic left_pending;
  logic [7:0] left_label;
  logic [7:0] carry_label;
  logic [7:0] own;
  logic [7:0] tentative;
  logic [7:0] walk_label;
  logic [7:0] node_x;
  logic [7:0] node_y;
  logic [7:0] node_z;
  logic [7:0] level_x;
  logic carry;
  logic finish_take;

  // The run being taken or the run in work. A finishing run only issues
  // what the next run needs, so the queue head stands there as well.
  assign head = (state == STATE_IDLE || state == STATE_FINISH) ? run : current;

  // upper neighbours
  logic scan_start;
  logic scan_stop;
  logic scan_invalidate;
  logic scan_label_valid;
  logic [7:0] scan_label;
  logic scan_take;
  logic scan_done;
  logic [7:0] scan_end_label;
  logic scan_read_request;
  logic [7:0] scan_read_address;
  logic [9:0] scan_last_column;
  logic scan_allowed;
  logic scan_prefetch;

  assign scan_last_column = head.row_end ? head.x_end : head.x_end + 10'd1;

  // The row above may be read ahead of the scan only while the row goes on.
  // A row's first run waits in the start state until the row before is written.
  assign scan_prefetch = !flush && !current.row_end
    && (state != STATE_START || current.x_start != 10'd0);

  upper_scan u_upper_scan (
    .clk(clk),
    .rst_n(rst_n),
    .start(scan_start),
    .stop(scan_stop),
    .invalidate(scan_invalidate),
    .x_start(head.x_start),
    .x_end(head.x_end),
    .last_column(scan_last_column),
    .prefetch(scan_prefetch),
    .carry_valid(head.x_start != 10'd0),
    .carry_label((state == STATE_FINISH) ? scan_end_label : carry_label),
    .label_valid(scan_label_valid),
    .label(scan_label),
    .label_take(scan_take),
    .done(scan_done),
    .end_label(scan_end_label),
    .read_request(scan_read_request),
    .read_address(scan_read_address),
    .read_grant(!writer_request),
    .read_valid(line_read_valid),
    .read_data(line_read_data)
  );

  // labels of the current row
  logic writer_idle;
  logic writer_ready;
  logic writer_request;
  logic [7:0] writer_address;
  logic [63:0] writer_data;
  logic [63:0] writer_mask;
  logic commit;

  label_writer u_label_writer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(flush),
    .commit_valid(commit),
    .commit_x_start(current.x_start),
    .commit_x_end(current.x_end),
    .commit_label(own),
    .commit_gray(current.gray),
    .commit_row_end(current.row_end),
    .idle(writer_idle),
    .ready(writer_ready),
    .write_request(writer_request),
    .write_address(writer_address),
    .write_data(writer_data),
    .write_mask(writer_mask)
  );

  assign line_request_valid = writer_request || scan_read_request;
  assign line_request_write = writer_request;
  assign line_request_address = writer_request ? writer_address : scan_read_address;
  assign line_request_data = writer_data;
  assign line_request_mask = writer_mask;

  // a row reads the row above only after its last word is written
  assign scan_allowed = (head.x_start != 10'd0) || writer_idle;

  // neighbour labels name the node they had when written, so aliases resolve here
  logic [7:0] next_label;
  logic [7:0] resolved;
  logic staged_valid;
  logic [7:0] staged;
  logic staged_use;
  logic stage_fill;

  logic left_read;
  logic left_pending_next;

  assign next_label = left_read ? left_label : scan_label;
  assign port_c_label = next_label;
  assign resolved = port_c_alias ? port_c_parent : next_label;
  assign stage_fill = (left_pending || scan_label_valid) && (!staged_valid || staged_use)
    && (state == STATE_NEXT || state == STATE_LOOP || state == STATE_FIND);

  // read ports
  // The port labels are registers, loaded from the next state and the next
  // register values, so no select lies between them and the table.
  logic [7:0] own_next;
  logic [7:0] walk_label_next;
  logic [7:0] node_y_next;
  logic [7:0] node_z_next;
  logic [7:0] staged_next;

  // loop step
  logic loop_exit;
  logic loop_climb;
  logic loop_equal;
  logic loop_tentative;

  logic [7:0] step_x;
  logic [7:0] step_y;
  logic [7:0] step_z;
  logic step_carry;
  logic step_done;

  assign loop_exit = (node_x == node_y) || (node_y == 8'd0);
  assign loop_climb = (node_z != 8'd0) && (port_a_level >= port_b_level);
  assign loop_equal = (level_x == port_b_level);
  assign loop_tentative = (node_y == tentative);

  // starting a run
  logic start_ready;
  logic start_fast;
  logic next_valid;
  logic settled;
  logic early;
  logic discard_pending;
  logic [7:0] discard_target;
  logic discard_fire;
  logic finish_go;
  logic finish_release;
  logic finish_store;
  logic handed;

  assign start_ready = free_valid && command_ready && scan_allowed;
  assign start_fast = run_valid && !run.frame_start && !frame_lost && start_ready;
  assign next_valid = staged_valid;
  // A decided node stays decided, so its run need not wait for the updates
  // and marks still in flight. A discarded label must wait for them.
  assign settled = (state == STATE_FINISH) && !attribute_busy && !walk_busy;
  assign early = (state == STATE_FINISH) && !walk_running && port_a_decided
    && (tentative == 8'd0 || tentative == own || !discard_pending);
  assign finish_go = settled || early;

  // a label that joined another node is freed once no command for it is in flight
  assign discard_fire = discard_pending && !discard_held && !walk_running
    && (state != STATE_FINISH || finish_go);
  assign finish_release = finish_go && port_a_decided;
  assign finish_store = settled && !port_a_decided;

  // A run that is sure to be handed over takes the next run of its row in
  // the same cycle, without the idle state. A run released early on its own
  // node's decided flag does so as well, so that flag, read on port A, steers
  // the take. A released run needs no store header, so only a run to be
  // stored waits for one. The decided flag enters that test through one OR,
  // so the read port gains no gate in front of the take.
  assign finish_take = (state == STATE_FINISH) && release_handoff_ready && writer_ready && !current.row_end
    && run_valid && !run.frame_start && !frame_lost && free_valid && command_ready && finish_go
    && (port_a_decided || handoff_ready);

  // The own node is never an alias and is the next run's left neighbour, so
  // that run enters the loop on it straight from this cycle's port A read,
  // without the next state.
  logic take_left_above;

  assign take_left_above = (port_a_level > run.gray);

  // a run taken from the idle state stages its left neighbour's label
  logic idle_take_left;

  assign idle_take_left = (state == STATE_IDLE) && start_fast && run_take && (run.x_start != 10'd0);

  // control outputs
  always_comb begin
    run_take = 1'b0;
    config_take = 1'b0;
    allocate_enable = 1'b0;
    allocate_label = free_label;
    allocate_level = head.gray;
    allocate_decided = (frame_config.area_open == '0);
    link_enable = 1'b0;
    link_child = node_x;
    link_parent = node_y;
    alias_enable = 1'b0;
    alias_from = loop_tentative ? node_y : node_x;
    alias_to = loop_tentative ? node_x : node_y;
    decided_enable = 1'b0;
    decided_label = node_y;
    discard_enable = discard_fire;
    discard_label = discard_target;
    walk_request_enable = 1'b0;
    walk_request_label = node_z;
    walk_enable = 1'b0;
    command_valid = 1'b0;
    command = '0;
    command.x_start = head.x_start;
    command.x_end = head.x_end;
    command.row = head.row;
    touched_enable = 1'b0;
    touched_label = own;
    scan_start = 1'b0;
    scan_stop = 1'b0;
    scan_take = 1'b0;
    node_overflow = 1'b0;
    unique case (state)
      STATE_IDLE: begin
        if (run_valid && (!run.frame_start || next_config_valid)) begin
          run_take = 1'b1;
          config_take = run.frame_start;
        end
        if (start_fast) begin
          allocate_enable = 1'b1;
          command_valid = 1'b1;
          command.operation = NODE_ADD_RUN;
          command.target = free_label;
          command.fresh = 1'b1;
          scan_start = (run.row != 10'd0);
        end
      end
      STATE_START: begin
        if (start_ready) begin
          allocate_enable = 1'b1;
          command_valid = 1'b1;
          command.operation = NODE_ADD_RUN;
          command.target = free_label;
          command.fresh = 1'b1;
          scan_start = (current.row != 10'd0);
        end else if (!free_valid && !free_settling && !discard_pending && scan_allowed) begin
          scan_start = (current.row != 10'd0);
        end
      end
      STATE_NEXT: begin
        if (find_mode && !next_valid && !left_pending && scan_done) begin
          node_overflow = 1'b1;
        end
      end
      STATE_FOUND: begin
        if (command_ready) begin
          command_valid = 1'b1;
          command.operation = NODE_ADD_RUN;
          command.target = own;
          scan_start = (current.row != 10'd0);
        end
      end
      STATE_LOOP: begin
        // the fold's fields come from the registers alone, only its valid waits on the reads
        command.operation = NODE_FOLD_ALIAS;
        command.source = loop_tentative ? node_y : node_x;
        command.target = loop_tentative ? node_x : node_y;
        walk_request_label = step_z;
        if (loop_exit) begin
          walk_request_enable = carry && (node_z != 8'd0);
          walk_request_label = node_z;
        end else if (step_done && step_carry && step_z != 8'd0
                     && (loop_climb || !loop_equal || command_ready)) begin
          walk_request_enable = 1'b1;
        end
        if (loop_exit) begin
        end else if (loop_climb) begin
          decided_enable = carry && !port_a_decided;
          decided_label = node_z;
        end else if (loop_equal) begin
          if (command_ready) begin
            alias_enable = 1'b1;
            command_valid = 1'b1;
            if (loop_tentative) begin
              decided_enable = port_b_decided && !carry;
              decided_label = node_x;
            end else begin
              decided_enable = carry && !port_b_decided;
              decided_label = node_y;
            end
          end
        end else begin
          link_enable = 1'b1;
          decided_enable = carry && !port_b_decided;
          decided_label = node_y;
        end
      end
      STATE_FINISH: begin
        walk_enable = !early;
        if (finish_go) begin
          touched_enable = 1'b1;
        end
        if (finish_take) begin
          run_take = 1'b1;
          allocate_enable = 1'b1;
          command_valid = 1'b1;
          command.operation = NODE_ADD_RUN;
          command.target = free_label;
          command.fresh = 1'b1;
          scan_start = (run.row != 10'd0);
        end
      end
      default: begin
      end
    endcase
    if (stage_fill && !left_pending) begin
      scan_take = 1'b1;
    end
    if (flush) begin
      scan_stop = 1'b1;
    end
  end

  // the loop leaves on the step that joins the chains
  always_comb begin
    step_x = node_x;
    step_y = node_y;
    step_z = node_z;
    step_carry = carry;
    if (loop_climb) begin
      step_carry = carry || port_a_decided;
      step_x = node_z;
      step_z = port_a_parent;
    end else if (loop_equal && loop_tentative) begin
      step_carry = carry || port_b_decided;
      step_y = port_b_parent;
    end else begin
      step_carry = carry || port_b_decided;
      step_x = node_y;
      step_y = node_z;
      step_z = port_b_parent;
    end
  end

  // The join test is taken for each step kind from the registers, except
  // after a fold into the tentative node, so the level compare that picks the
  // kind does not wait for an equality compare behind it.
  logic done_climb;
  logic done_fold;
  logic done_link;

  assign done_climb = (node_z == node_y) || (node_y == 8'd0);
  assign done_fold = (node_x == port_b_parent) || (port_b_parent == 8'd0);
  assign done_link = (node_y == node_z) || (node_z == 8'd0);
  assign step_done = loop_climb ? done_climb : (loop_equal && loop_tentative) ? done_fold : done_link;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && state == STATE_LOOP) begin
      assert (step_done == ((step_x == step_y) || (step_y == 8'd0)))
        else $error("merge unit: join test disagrees with the step");
    end
  end
`endif

  logic staged_alias;
  logic staged_own;

  assign staged_alias = port_b_alias;
  assign staged_own = (staged == own);
  assign staged_use = (state == STATE_NEXT) && staged_valid && !staged_alias;

  assign scan_invalidate = (state == STATE_ROW_END) || (state == STATE_SKIP) || flush;

  assign release_valid = (state == STATE_RELEASE) || finish_release;
  assign release_row = current.row;
  assign release_x_start = current.x_start;
  assign release_x_end = current.x_end;
  assign release_value = current.gray;
  assign store_valid = (state == STATE_STORE) || finish_store;
  assign store_row = current.row;
  assign store_x_start = current.x_start;
  assign store_x_end = current.x_end;
  assign store_label = own;

  // the run leaves for the line buffer once it is written or stored
  assign handed = (release_valid && release_ready) || (store_valid && store_ready)
    || (state == STATE_COMMIT);
  assign commit = handed && writer_ready && !frame_lost;

  assign row_end_valid = (state == STATE_ROW_END) && !discard_pending;
  assign row_end_frame = current.frame_end;
  assign row_end_lost = frame_lost;
  assign row_end_framing_error = current.framing_error;
  assign row_end_row = current.row;

  assign idle = (state == STATE_IDLE);
  assign node_write = command_valid && command_ready && (command.operation == NODE_ADD_RUN);

  // next state
  state_t state_next;

  always_comb begin
    state_next = state;
    unique case (state)
      STATE_IDLE: begin
        if (run_take) begin
          if (frame_lost && !run.frame_start) begin
            state_next = run.frame_end ? STATE_ROW_END : STATE_IDLE;
          end else if (start_fast) begin
            state_next = STATE_NEXT;
          end else begin
            state_next = STATE_START;
          end
        end
      end
      STATE_START: begin
        if (start_ready || (!free_valid && !free_settling && !discard_pending && scan_allowed)) begin
          state_next = STATE_NEXT;
        end
      end
      STATE_NEXT: begin
        if (staged_valid) begin
          if (staged_alias) begin
          end else if (find_mode) begin
            state_next = STATE_FIND;
          end else if (!staged_own) begin
            state_next = STATE_LOOP;
          end else if (!left_pending && scan_done) begin
            state_next = STATE_FINISH;
          end
        end else if (!left_pending && scan_done) begin
          state_next = find_mode ? STATE_SKIP : STATE_FINISH;
        end
      end
      STATE_FIND: begin
        if (port_a_level == current.gray) begin
          state_next = STATE_FOUND;
        end else if (!(port_a_level > current.gray && port_a_parent != 8'd0)) begin
          state_next = STATE_NEXT;
        end
      end
      STATE_FOUND: begin
        if (command_ready) begin
          state_next = STATE_NEXT;
        end
      end
      STATE_LOOP: begin
        if (loop_exit || (step_done && (loop_climb || !loop_equal || command_ready))) begin
          state_next = (!left_pending && !staged_valid && scan_done) ? STATE_FINISH : STATE_NEXT;
        end
      end
      STATE_FINISH, STATE_RELEASE, STATE_STORE, STATE_COMMIT: begin
        if (finish_take) begin
          state_next = STATE_LOOP;
        end else if (finish_release && !release_ready) begin
          state_next = STATE_RELEASE;
        end else if (finish_store && !store_ready) begin
          state_next = STATE_STORE;
        end else if (handed) begin
          if (!commit && !frame_lost) begin
            state_next = STATE_COMMIT;
          end else begin
            state_next = current.row_end ? STATE_ROW_END : STATE_IDLE;
          end
        end
      end
      STATE_ROW_END: begin
        if (row_end_done) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_SKIP: begin
        state_next = current.frame_end ? STATE_ROW_END : STATE_IDLE;
      end
      default: state_next = STATE_IDLE;
    endcase
  end

  always_comb begin
    own_next = own;
    walk_label_next = walk_label;
    node_y_next = node_y;
    node_z_next = node_z;
    staged_next = staged;
    if (stage_fill || idle_take_left) begin
      staged_next = resolved;
    end else if (staged_use || (state == STATE_FOUND)) begin
    end else if (state == STATE_NEXT && staged_valid && staged_alias) begin
      staged_next = port_b_parent;
    end
    unique case (state)
      STATE_IDLE: begin
        if (start_fast) begin
          own_next = free_label;
        end
      end
      STATE_START: begin
        if (start_ready) begin
          own_next = free_label;
        end else if (!free_valid && !free_settling && !discard_pending && scan_allowed) begin
          own_next = 8'd0;
        end
      end
      STATE_NEXT: begin
        if (staged_valid && !staged_alias) begin
          if (find_mode) begin
            walk_label_next = staged;
          end else if (staged_own) begin
          end else if (port_b_level > current.gray) begin
            node_y_next = own;
            node_z_next = port_b_parent;
          end else begin
            node_y_next = staged;
            node_z_next = port_a_parent;
          end
        end
      end
      STATE_FINISH: begin
        if (finish_take) begin
          own_next = free_label;
          if (take_left_above) begin
            node_y_next = free_label;
            node_z_next = port_a_parent;
          end else begin
            node_y_next = own;
            node_z_next = 8'd0;
          end
        end
      end
      STATE_FIND: begin
        if (port_a_level == current.gray) begin
          own_next = walk_label;
        end else if (port_a_level > current.gray && port_a_parent != 8'd0) begin
          walk_label_next = port_a_parent;
        end
      end
      STATE_LOOP: begin
        if (loop_exit) begin
        end else if (loop_climb) begin
          node_z_next = port_a_parent;
        end else if (loop_equal) begin
          if (command_ready) begin
            if (loop_tentative) begin
              if (own == node_y) begin
                own_next = node_x;
              end
              node_y_next = port_b_parent;
            end else begin
              if (own == node_x) begin
                own_next = node_y;
              end
              node_y_next = node_z;
              node_z_next = port_b_parent;
            end
          end
        end else begin
          node_y_next = node_z;
          node_z_next = port_b_parent;
        end
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    left_pending_next = left_pending;
    if (state == STATE_IDLE && run_take) begin
      left_pending_next = (run.x_start != 10'd0) && !start_fast;
    end else if (state == STATE_FOUND && command_ready) begin
      left_pending_next = (current.x_start != 10'd0);
    end else if (stage_fill) begin
      left_pending_next = 1'b0;
    end
  end

  // port labels after a loop step
  // Each step kind gives its labels from registers and early tests, so the
  // two level compares pick among them last.
  logic [7:0] loop_port_a;
  logic [7:0] loop_port_b;
  logic [7:0] own_folded;
  logic [7:0] own_joined;
  logic [7:0] leave_b;

  assign own_folded = (own == node_y) ? node_x : own;
  assign own_joined = (own == node_x) ? node_y : own;
  assign leave_b = (!left_pending && !staged_valid && scan_done) ? 8'd0 : staged_next;

  always_comb begin
    if (loop_exit) begin
      loop_port_a = own;
      loop_port_b = leave_b;
    end else if (loop_climb) begin
      loop_port_a = done_climb ? own : port_a_parent;
      loop_port_b = done_climb ? leave_b : node_y;
    end else if (!loop_equal) begin
      loop_port_a = done_link ? own : port_b_parent;
      loop_port_b = done_link ? leave_b : node_z;
    end else if (!command_ready) begin
      loop_port_a = node_z;
      loop_port_b = node_y;
    end else if (loop_tentative) begin
      loop_port_a = done_fold ? own_folded : node_z;
      loop_port_b = done_fold ? leave_b : port_b_parent;
    end else begin
      loop_port_a = done_link ? own_joined : port_b_parent;
      loop_port_b = done_link ? leave_b : node_z;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_label <= 8'd0;
      port_b_label <= 8'd0;
      left_read <= 1'b1;
    end else if (flush) begin
      port_a_label <= 8'd0;
      port_b_label <= 8'd0;
      left_read <= 1'b1;
    end else begin
      left_read <= (state_next == STATE_IDLE) || left_pending_next;
      if (state == STATE_LOOP) begin
        port_a_label <= loop_port_a;
        port_b_label <= loop_port_b;
      end else begin
        unique case (state_next)
          STATE_FIND: port_a_label <= walk_label_next;
          STATE_NEXT, STATE_FINISH: port_a_label <= own_next;
          STATE_LOOP: port_a_label <= node_z_next;
          default: port_a_label <= 8'd0;
        endcase
        unique case (state_next)
          STATE_NEXT: port_b_label <= staged_next;
          STATE_LOOP: port_b_label <= node_y_next;
          default: port_b_label <= 8'd0;
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (port_a_label == ((state == STATE_FIND) ? walk_label
                               : (state == STATE_NEXT || state == STATE_FINISH) ? own
                               : (state == STATE_LOOP) ? node_z : 8'd0)
              && port_b_label == ((state == STATE_NEXT) ? staged
                                  : (state == STATE_LOOP) ? node_y : 8'd0))
        else $error("merge unit: port labels disagree with the state");
      assert (left_read == (left_pending || state == STATE_IDLE))
        else $error("merge unit: left select disagrees with the state");
      assert (!(finish_take && port_a_alias))
        else $error("merge unit: a finishing run's own node is an alias");
    end
  end

  // line buffer words by frame and row
  // Each word is stamped with the frame and row of the run that last wrote it,
  // and a read carries the stamp into its cache slot. Whenever the upper scan
  // uses a word, it must hold the row above in the same frame. Reads that run
  // ahead past the row's end are never used, so they are not judged.
  int unsigned frame_number;
  int unsigned commit_frame;
  int unsigned commit_row;
  int unsigned waiting_frame;
  int unsigned waiting_row;
  int unsigned writer_frame;
  int unsigned writer_row;
  int unsigned word_frame [256];
  int unsigned word_row [256];
  int unsigned flight_frame [3];
  int unsigned flight_row [3];
  int unsigned slot_frame [8];
  int unsigned slot_row [8];
  int unsigned reader_row;
  logic [7:0] used_word;
  logic [7:0] used_after_word;
  logic word_used;
  logic after_used;

  assign commit_frame = frame_number;
  assign commit_row = 32'(current.row);
  assign reader_row = 32'(head.row);
  assign used_word = u_upper_scan.word;
  assign used_after_word = u_upper_scan.after_word;
  assign word_used = u_upper_scan.active && u_upper_scan.in_range && u_upper_scan.word_hit;
  assign after_used = word_used && !u_upper_scan.found && !u_upper_scan.word_last && u_upper_scan.after_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= 0;
      waiting_frame <= 0;
      waiting_row <= 0;
      writer_frame <= 0;
      writer_row <= 0;
      for (int i = 0; i < 256; i++) begin
        word_frame[i] <= 0;
        word_row[i] <= 0;
      end
      for (int i = 0; i < 3; i++) begin
        flight_frame[i] <= 0;
        flight_row[i] <= 0;
      end
      for (int i = 0; i < 8; i++) begin
        slot_frame[i] <= 0;
        slot_row[i] <= 0;
      end
    end else begin
      if (config_take) begin
        frame_number <= frame_number + 1;
      end
      if (u_label_writer.start) begin
        writer_frame <= u_label_writer.pending_valid ? waiting_frame : commit_frame;
        writer_row <= u_label_writer.pending_valid ? waiting_row : commit_row;
      end else if (commit) begin
        waiting_frame <= commit_frame;
        waiting_row <= commit_row;
      end
      if (writer_request) begin
        word_frame[writer_address] <= writer_frame;
        word_row[writer_address] <= writer_row;
      end
      flight_frame[0] <= word_frame[scan_read_address];
      flight_row[0] <= word_row[scan_read_address];
      for (int i = 1; i < 3; i++) begin
        flight_frame[i] <= flight_frame[i-1];
        flight_row[i] <= flight_row[i-1];
      end
      if (line_read_valid && u_upper_scan.flight_valid[2]) begin
        slot_frame[u_upper_scan.flight_index[2][2:0]] <= flight_frame[2];
        slot_row[u_upper_scan.flight_index[2][2:0]] <= flight_row[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !flush && word_used) begin
      assert (slot_frame[used_word[2:0]] == frame_number && slot_row[used_word[2:0]] + 1 == reader_row)
        else $error("merge unit: row %0d uses word %0d of row %0d in frame %0d, in frame %0d",
                    reader_row, used_word, slot_row[used_word[2:0]], slot_frame[used_word[2:0]], frame_number);
    end
    if (rst_n && !flush && after_used) begin
      assert (slot_frame[used_after_word[2:0]] == frame_number && slot_row[used_after_word[2:0]] + 1 == reader_row)
        else $error("merge unit: row %0d uses word %0d of row %0d in frame %0d, in frame %0d",
                    reader_row, used_after_word, slot_row[used_after_word[2:0]], slot_frame[used_after_word[2:0]],
                    frame_number);
    end
  end

  // port cycles of the label writer
  // The upper scan takes a returned word only with the flag of its own read,
  // so no read it counts in flight may share a port cycle with a write.
  logic [2:0] write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else begin
      write_slot <= {write_slot[1:0], line_request_valid && line_request_write};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(u_upper_scan.flight_valid[2] && write_slot[2]))
        else $error("merge unit: the upper scan takes a word from a write's port cycle");
    end
  end
`endif

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      current <= '0;
      frame_config <= CONFIG_RESET;
      find_mode <= 1'b0;
      left_pending <= 1'b0;
      left_label <= 8'd0;
      carry_label <= 8'd0;
      staged_valid <= 1'b0;
      staged <= 8'd0;
      discard_pending <= 1'b0;
      discard_target <= 8'd0;
      own <= 8'd0;
      tentative <= 8'd0;
      walk_label <= 8'd0;
      node_x <= 8'd0;
      node_y <= 8'd0;
      node_z <= 8'd0;
      level_x <= 8'd0;
      carry <= 1'b0;
    end else if (flush) begin
      state <= STATE_IDLE;
      staged_valid <= 1'b0;
      discard_pending <= 1'b0;
    end else begin
      state <= state_next;
      if (finish_go && tentative != 8'd0 && tentative != own) begin
        discard_pending <= 1'b1;
        discard_target <= tentative;
      end else if (discard_fire) begin
        discard_pending <= 1'b0;
      end
      own <= own_next;
      walk_label <= walk_label_next;
      node_y <= node_y_next;
      node_z <= node_z_next;
      staged <= staged_next;
      left_pending <= left_pending_next;
      if (stage_fill) begin
        staged_valid <= find_mode || (resolved != own);
      end else if (idle_take_left) begin
        staged_valid <= 1'b1;
      end else if (staged_use || (state == STATE_FOUND)) begin
        staged_valid <= 1'b0;
      end
      unique case (state)
        STATE_IDLE: begin
          if (run_take) begin
            current <= run;
            if (run.frame_start) begin
              frame_config <= next_config;
            end
            if (start_fast) begin
              tentative <= free_label;
              find_mode <= 1'b0;
            end
          end
        end

        STATE_START: begin
          if (start_ready) begin
            tentative <= free_label;
            find_mode <= 1'b0;
          end else if (!free_valid && !free_settling && !discard_pending && scan_allowed) begin
            tentative <= 8'd0;
            find_mode <= 1'b1;
          end
        end

        STATE_NEXT: begin
          if (staged_valid) begin
            if (staged_alias || find_mode || staged_own) begin
            end else if (port_b_level > current.gray) begin
              node_x <= staged;
              level_x <= port_b_level;
              carry <= port_b_decided;
            end else begin
              node_x <= own;
              level_x <= current.gray;
              carry <= port_a_decided;
            end
          end else if (!left_pending && scan_done) begin
          end
        end


        STATE_FOUND: begin
          if (command_ready) begin
            find_mode <= 1'b0;
          end
        end

        STATE_LOOP: begin
          if (loop_exit) begin
          end else if (loop_climb) begin
            carry <= carry || port_a_decided;
            node_x <= node_z;
            level_x <= port_a_level;
          end else if (loop_equal) begin
            if (command_ready) begin
              carry <= carry || port_b_decided;
              if (!loop_tentative) begin
                node_x <= node_y;
                level_x <= port_b_level;
              end
            end
          end else begin
            carry <= carry || port_b_decided;
            node_x <= node_y;
            level_x <= port_b_level;
          end
        end

        STATE_FINISH, STATE_RELEASE, STATE_STORE, STATE_COMMIT: begin
          if (finish_release && !release_ready) begin
          end else if (finish_store && !store_ready) begin
          end else if (handed) begin
            if (!commit && !frame_lost) begin
            end else begin
              left_label <= own;
              carry_label <= scan_end_label;
            end
          end
          if (finish_take) begin
            current <= run;
            tentative <= free_label;
            find_mode <= 1'b0;
            if (take_left_above) begin
              node_x <= own;
              level_x <= port_a_level;
              carry <= port_a_decided;
            end else begin
              node_x <= free_label;
              level_x <= run.gray;
              carry <= allocate_decided;
            end
          end
        end

        STATE_ROW_END: begin
          if (row_end_done) begin
          end
        end

        STATE_SKIP: begin
        end

        default: begin
        end
      endcase
    end
  end

endmodule
