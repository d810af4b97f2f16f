// Analysis of a closed region. One list scan counts the entries on no assigned line and takes the entries of the
// must-repair lines off the counts, the level maps are built from the counts, and the allocation loop then picks
// the highest-count line with the finders, assigns it and scans the list to take its fails off the crossing
// counts. When the spares run out it undoes decisions from a stack of up to four and retries the newest one the
// other way, assigning the crossing lines of its remaining fails in list order.
module ra_alloc #(
  parameter int SPARES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic                 capture_aborted,
  input  logic [4:0]           spare_rows,
  input  logic [4:0]           spare_columns,
  input  logic [2:0]           depth,
  output logic                 done,
  output logic [1:0]           status,
  output logic                 scan_start,
  output logic [4:0]           scan_room,
  input  logic                 scan_busy,
  input  logic                 scan_valid0,
  input  logic                 scan_valid1,
  input  logic [19:0]          scan_entry0,
  input  logic [19:0]          scan_entry1,
  output logic [9:0]           lookup0_row,
  output logic [9:0]           lookup0_column,
  output logic [9:0]           lookup1_row,
  output logic [9:0]           lookup1_column,
  input  logic                 lookup0_row_assigned,
  input  logic                 lookup0_column_assigned,
  input  logic                 lookup0_row_current,
  input  logic                 lookup0_column_current,
  input  logic                 lookup1_row_assigned,
  input  logic                 lookup1_column_assigned,
  input  logic                 lookup1_row_current,
  input  logic                 lookup1_column_current,
  output logic                 current_dim,
  output logic [4:0]           current_start,
  output logic                 push_valid,
  output logic                 push_dim,
  output logic [9:0]           push_line,
  output logic                 truncate_valid,
  output logic                 truncate_dim,
  output logic [4:0]           truncate_start,
  output logic [5:0]           truncate_order,
  input  logic [4:0]           rows_used,
  input  logic [4:0]           columns_used,
  input  logic [5:0]           order_count,
  input  logic [SPARES*10-1:0] row_lines,
  input  logic [SPARES*10-1:0] column_lines,
  output logic                 row_op_valid,
  output logic [1:0]           row_op_kind,
  output logic [1:0]           row_op_move,
  output logic [9:0]           row_op_line,
  output logic                 column_op_valid,
  output logic [1:0]           column_op_kind,
  output logic [1:0]           column_op_move,
  output logic [9:0]           column_op_line,
  input  logic                 row_count_busy,
  input  logic                 column_count_busy,
  output logic                 build_start,
  output logic                 find_start,
  input  logic                 row_find_valid,
  input  logic                 column_find_valid,
  input  logic [4:0]           row_find_level,
  input  logic [9:0]           row_find_line,
  input  logic [4:0]           column_find_level,
  input  logic [9:0]           column_find_line,
  input  logic                 row_level_busy,
  input  logic                 column_level_busy
);

  localparam logic [1:0] KIND_READ    = 2'd0;
  localparam logic [1:0] KIND_UP      = 2'd1;
  localparam logic [1:0] KIND_DOWN    = 2'd2;
  localparam logic [1:0] MOVE_NONE    = 2'd0;
  localparam logic [1:0] MOVE_SHIFT   = 2'd1;
  localparam logic [1:0] MOVE_REMOVE  = 2'd2;
  localparam logic [1:0] MOVE_RESTORE = 2'd3;
  localparam logic [1:0] STATUS_REPAIRED     = 2'd0;
  localparam logic [1:0] STATUS_UNREPAIRABLE = 2'd1;
  localparam logic [1:0] STATUS_ABORTED      = 2'd2;
  localparam int         QUEUE_DEPTH = 16;
  localparam int         INDEX_BITS = $clog2(SPARES);

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_REMAIN_SCAN,
    STATE_REMAIN_CHECK,
    STATE_BUILD,
    STATE_FIND,
    STATE_FIND_WAIT,
    STATE_DECIDE,
    STATE_PICK_SCAN,
    STATE_BACK,
    STATE_UNDO_SCAN,
    STATE_UNDO_TRUNCATE,
    STATE_DISCOVER_SCAN,
    STATE_DISCOVER_CHECK,
    STATE_FLIP_SCAN,
    STATE_FLIP_PUSH,
    STATE_DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        entered;
  logic        quiet;
  logic        pace;
  logic        level_op;

  // entry queue
  logic [QUEUE_DEPTH-1:0][19:0] queue;
  logic [QUEUE_DEPTH-1:0] queue_take0;
  logic [QUEUE_DEPTH-1:0] queue_take1;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic        queue_empty;
  logic [19:0] head;
  logic        discovery_valid;
  logic [19:0] discovery_entry;
  logic        pop;
  logic        need0;
  logic        need1;
  logic        remain0;
  logic        remain1;
  logic [9:0]  remaining;
  logic [10:0] remaining_limit;

  // current decision and the line of a flip
  logic [4:0]  line_index;
  logic        flip_dim;
  logic [9:0]  flip_line;
  logic        flip_fail;
  logic        popped_flipped;
  logic [5:0]  order_start;
  logic [INDEX_BITS-1:0] table_index;
  logic [9:0]  indexed_line;
  logic [4:0]  current_used;
  logic [4:0]  current_limit;
  logic        scan_state;
  logic        line_op_state;
  logic        line_op_issue;
  logic        line_op_pending;
  logic        crossing_assigned;
  logic        push_blocked;
  logic [9:0]  crossing_line;

  // decision stack, oldest at 0
  logic        stack_dim [4];
  logic [4:0]  stack_start [4];
  logic [5:0]  stack_order [4];
  logic        stack_flipped [4];
  logic [2:0]  stack_count;
  logic        stack_push;
  logic        stack_push_dim;
  logic [4:0]  stack_push_start;
  logic [5:0]  stack_push_order;
  logic        stack_push_flipped;
  logic [1:0]  stack_top;

  // finder results
  logic [4:0]  row_level;
  logic [9:0]  row_line;
  logic [4:0]  column_level;
  logic [9:0]  column_line;
  logic [4:0]  free_rows;
  logic [4:0]  free_columns;
  logic        repaired;
  logic        stuck;
  logic        take_row;
  logic        take_column;

  assign queue_empty = queue_count == 5'd0;
  assign head        = queue[queue_read];
  assign scan_room   = 5'(QUEUE_DEPTH) - queue_count;
  assign stack_top   = 2'(stack_count - 3'd1);

  assign quiet = ~scan_busy & queue_empty & ~discovery_valid & ~row_count_busy & ~column_count_busy &
                 ~row_level_busy & ~column_level_busy & ~pace;

  assign scan_state = (state == STATE_REMAIN_SCAN) | (state == STATE_PICK_SCAN) | (state == STATE_UNDO_SCAN) |
                      (state == STATE_DISCOVER_SCAN) | (state == STATE_FLIP_SCAN);
  // The lines of the current set leave or rejoin their levels at the start of its scan
  assign line_op_state = (state == STATE_PICK_SCAN) | (state == STATE_UNDO_SCAN) | (state == STATE_FLIP_SCAN);
  assign scan_start = scan_state & entered;

  assign current_used  = current_dim ? columns_used : rows_used;
  assign current_limit = current_dim ? spare_columns : spare_rows;

  // The undone line of a flip is the first of its set
  assign table_index = (state == STATE_UNDO_TRUNCATE) ? current_start[INDEX_BITS-1:0] : line_index[INDEX_BITS-1:0];

  assign indexed_line = current_dim ? column_lines[table_index*10 +: 10] :
                                      row_lines[table_index*10 +: 10];

  // filter: entries that need work go to the queue in list order
  assign lookup0_row    = discovery_valid ? discovery_entry[19:10] : scan_entry0[19:10];
  assign lookup0_column = discovery_valid ? discovery_entry[9:0] : scan_entry0[9:0];
  assign lookup1_row    = scan_entry1[19:10];
  assign lookup1_column = scan_entry1[9:0];

  always_comb begin
    need0   = 1'b0;
    need1   = 1'b0;
    remain0 = 1'b0;
    remain1 = 1'b0;
    case (state)
      STATE_REMAIN_SCAN: begin
        need0   = scan_valid0 & (lookup0_row_assigned | lookup0_column_assigned);
        need1   = scan_valid1 & (lookup1_row_assigned | lookup1_column_assigned);
        remain0 = scan_valid0 & ~lookup0_row_assigned & ~lookup0_column_assigned;
        remain1 = scan_valid1 & ~lookup1_row_assigned & ~lookup1_column_assigned;
      end
      STATE_PICK_SCAN, STATE_UNDO_SCAN, STATE_FLIP_SCAN: begin
        if (current_dim) begin
          need0 = scan_valid0 & lookup0_column_current & ~lookup0_row_assigned;
          need1 = scan_valid1 & lookup1_column_current & ~lookup1_row_assigned;
        end else begin
          need0 = scan_valid0 & lookup0_row_current & ~lookup0_column_assigned;
          need1 = scan_valid1 & lookup1_row_current & ~lookup1_column_assigned;
        end
      end
      STATE_DISCOVER_SCAN: begin
        if (flip_dim) begin
          need0 = scan_valid0 & (scan_entry0[9:0] == flip_line);
          need1 = scan_valid1 & (scan_entry1[9:0] == flip_line);
        end else begin
          need0 = scan_valid0 & (scan_entry0[19:10] == flip_line);
          need1 = scan_valid1 & (scan_entry1[19:10] == flip_line);
        end
      end
      default: begin
      end
    endcase
  end

  // one gated register per queue entry, taking the first or the second entry of the scan
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    assign queue_take0[i] = need0 & (queue_write == 4'(i));
    assign queue_take1[i] = need1 & (queue_write + {3'd0, need0} == 4'(i));

    ra_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_take0[i] | queue_take1[i]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    logic [19:0] queue_entry;

    always_ff @(posedge queue_clk[i]) begin
      queue_entry <= queue_take0[i] ? scan_entry0 : scan_entry1;
    end

    assign queue[i] = queue_entry;
  end

  // queue head: count updates and flip discovery
  assign crossing_line     = flip_dim ? discovery_entry[19:10] : discovery_entry[9:0];
  assign crossing_assigned = flip_dim ? lookup0_row_assigned : lookup0_column_assigned;
  assign push_blocked      = (state == STATE_DISCOVER_SCAN) & discovery_valid & ~crossing_assigned &
                             (current_used == current_limit);
  assign line_op_pending   = line_index < current_used;
  assign line_op_issue     = line_op_state & ~entered & line_op_pending & ~pace;

  always_comb begin
    pop             = 1'b0;
    row_op_valid    = 1'b0;
    row_op_kind     = KIND_READ;
    row_op_move     = MOVE_NONE;
    row_op_line     = head[19:10];
    column_op_valid = 1'b0;
    column_op_kind  = KIND_READ;
    column_op_move  = MOVE_NONE;
    column_op_line  = head[9:0];
    push_valid      = 1'b0;
    push_dim        = ~flip_dim;
    push_line       = crossing_line;
    level_op        = 1'b0;
    case (state)
      STATE_REMAIN_SCAN: begin
        if (!queue_empty) begin
          pop             = 1'b1;
          row_op_valid    = 1'b1;
          row_op_kind     = KIND_DOWN;
          column_op_valid = 1'b1;
          column_op_kind  = KIND_DOWN;
        end
      end
      STATE_PICK_SCAN, STATE_UNDO_SCAN, STATE_FLIP_SCAN: begin
        if (line_op_issue) begin
          level_op = 1'b1;
          if (current_dim) begin
            column_op_valid = 1'b1;
            column_op_move  = (state == STATE_UNDO_SCAN) ? MOVE_RESTORE : MOVE_REMOVE;
            column_op_line  = indexed_line;
          end else begin
            row_op_valid = 1'b1;
            row_op_move  = (state == STATE_UNDO_SCAN) ? MOVE_RESTORE : MOVE_REMOVE;
            row_op_line  = indexed_line;
          end
        end else if (!queue_empty && !pace && !line_op_pending) begin
          pop      = 1'b1;
          level_op = 1'b1;
          if (current_dim) begin
            row_op_valid = 1'b1;
            row_op_kind  = (state == STATE_UNDO_SCAN) ? KIND_UP : KIND_DOWN;
            row_op_move  = MOVE_SHIFT;
          end else begin
            column_op_valid = 1'b1;
            column_op_kind  = (state == STATE_UNDO_SCAN) ? KIND_UP : KIND_DOWN;
            column_op_move  = MOVE_SHIFT;
          end
        end
      end
      STATE_DISCOVER_SCAN: begin
        pop        = ~queue_empty;
        push_valid = discovery_valid & ~crossing_assigned & ~flip_fail & (current_used != current_limit);
      end
      STATE_DECIDE: begin
        push_valid = take_row | take_column;
        push_dim   = take_column;
        push_line  = take_column ? column_line : row_line;
      end
      default: begin
      end
    endcase
  end

  // Discovery checks one entry a cycle from a register, so each sees the lines pushed before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discovery_valid <= 1'b0;
    end else begin
      discovery_valid <= (state == STATE_DISCOVER_SCAN) & pop;
    end
  end

  always_ff @(posedge clk) begin
    discovery_entry <= head;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      queue_read  <= 4'd0;
      queue_count <= 5'd0;
      pace        <= 1'b0;
    end else begin
      queue_write <= queue_write + {3'd0, need0} + {3'd0, need1};
      queue_read  <= queue_read + {3'd0, pop};
      queue_count <= queue_count + {4'd0, need0} + {4'd0, need1} - {4'd0, pop};
      pace        <= level_op;
    end
  end

  // allocation step
  assign free_rows    = spare_rows - rows_used;
  assign free_columns = spare_columns - columns_used;
  assign repaired     = (row_level == 5'd0) & (column_level == 5'd0);
  assign stuck        = ((free_rows == 5'd0) & (row_level > free_columns)) |
                        ((free_columns == 5'd0) & (column_level > free_rows));
  assign take_row     = (state == STATE_DECIDE) & ~repaired & ~stuck & (free_rows != 5'd0) & (row_level != 5'd0) &
                        ((free_columns == 5'd0) | (column_level == 5'd0) | (row_level >= column_level));
  assign take_column  = (state == STATE_DECIDE) & ~repaired & ~stuck & ~take_row & (free_columns != 5'd0) &
                        (column_level != 5'd0);

  assign remaining_limit = {5'd0, spare_rows} * {5'd0, spare_columns} * 11'd2;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          if (capture_aborted) begin
            state_next = STATE_DONE;
          end else begin
            state_next = STATE_REMAIN_SCAN;
          end
        end
      end
      STATE_REMAIN_SCAN: begin
        if (!entered && quiet) begin
          state_next = STATE_REMAIN_CHECK;
        end
      end
      STATE_REMAIN_CHECK: begin
        if ({1'b0, remaining} > remaining_limit) begin
          state_next = STATE_DONE;
        end else begin
          state_next = STATE_BUILD;
        end
      end
      STATE_BUILD: begin
        if (!entered && quiet) begin
          state_next = STATE_FIND;
        end
      end
      STATE_FIND: begin
        if (!entered && quiet) begin
          state_next = STATE_FIND_WAIT;
        end
      end
      STATE_FIND_WAIT: begin
        if (row_find_valid && column_find_valid) begin
          state_next = STATE_DECIDE;
        end
      end
      STATE_DECIDE: begin
        if (repaired) begin
          state_next = STATE_DONE;
        end else if (take_row || take_column) begin
          state_next = STATE_PICK_SCAN;
        end else begin
          state_next = STATE_BACK;
        end
      end
      STATE_PICK_SCAN: begin
        if (!entered && quiet && !line_op_pending) begin
          state_next = STATE_FIND;
        end
      end
      STATE_BACK: begin
        if (stack_count == 3'd0) begin
          state_next = STATE_DONE;
        end else begin
          state_next = STATE_UNDO_SCAN;
        end
      end
      STATE_UNDO_SCAN: begin
        if (!entered && quiet && !line_op_pending) begin
          state_next = STATE_UNDO_TRUNCATE;
        end
      end
      STATE_UNDO_TRUNCATE: begin
        if (popped_flipped) begin
          state_next = STATE_BACK;
        end else begin
          state_next = STATE_DISCOVER_SCAN;
        end
      end
      STATE_DISCOVER_SCAN: begin
        if (!entered && quiet) begin
          state_next = STATE_DISCOVER_CHECK;
        end
      end
      STATE_DISCOVER_CHECK: begin
        if (flip_fail) begin
          state_next = STATE_BACK;
        end else begin
          state_next = STATE_FLIP_SCAN;
        end
      end
      STATE_FLIP_SCAN: begin
        if (!entered && quiet && !line_op_pending) begin
          state_next = STATE_FLIP_PUSH;
        end
      end
      STATE_FLIP_PUSH: begin
        state_next = STATE_FIND;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  assign build_start = (state == STATE_BUILD) & entered;
  assign find_start  = (state == STATE_FIND) & (state_next == STATE_FIND_WAIT);
  assign done        = state == STATE_DONE;

  // truncation after an undo, or after a failed flip
  always_comb begin
    truncate_valid = 1'b0;
    truncate_dim   = current_dim;
    truncate_start = current_start;
    truncate_order = order_start;
    if (state == STATE_UNDO_TRUNCATE) begin
      truncate_valid = 1'b1;
    end
    if (state == STATE_DISCOVER_CHECK && flip_fail) begin
      truncate_valid = 1'b1;
    end
  end

  // stack pushes
  always_comb begin
    stack_push         = 1'b0;
    stack_push_dim     = current_dim;
    stack_push_start   = current_start;
    stack_push_order   = order_start;
    stack_push_flipped = 1'b1;
    if (state == STATE_DECIDE && (take_row || take_column)) begin
      stack_push         = 1'b1;
      stack_push_dim     = take_column;
      stack_push_start   = take_column ? columns_used : rows_used;
      stack_push_order   = order_count;
      stack_push_flipped = 1'b0;
    end
    if (state == STATE_FLIP_PUSH) begin
      stack_push = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stack_push && depth != 3'd0) begin
      if (stack_count == depth) begin
        for (int i = 0; i < 3; i++) begin
          if (3'(i) < depth - 3'd1) begin
            stack_dim[i]     <= stack_dim[i+1];
            stack_start[i]   <= stack_start[i+1];
            stack_order[i]   <= stack_order[i+1];
            stack_flipped[i] <= stack_flipped[i+1];
          end
        end
        stack_dim[2'(depth - 3'd1)]     <= stack_push_dim;
        stack_start[2'(depth - 3'd1)]   <= stack_push_start;
        stack_order[2'(depth - 3'd1)]   <= stack_push_order;
        stack_flipped[2'(depth - 3'd1)] <= stack_push_flipped;
      end else begin
        stack_dim[stack_count[1:0]]     <= stack_push_dim;
        stack_start[stack_count[1:0]]   <= stack_push_start;
        stack_order[stack_count[1:0]]   <= stack_push_order;
        stack_flipped[stack_count[1:0]] <= stack_push_flipped;
      end
    end
  end

  // finder results
  always_ff @(posedge clk) begin
    if (row_find_valid) begin
      row_level    <= row_find_level;
      row_line     <= row_find_line;
      column_level <= column_find_level;
      column_line  <= column_find_line;
    end
  end

  // state, counters and the current set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      entered        <= 1'b0;
      status         <= STATUS_REPAIRED;
      remaining      <= 10'd0;
      stack_count    <= 3'd0;
      current_dim    <= 1'b0;
      current_start  <= 5'd0;
      line_index     <= 5'd0;
      order_start    <= 6'd0;
      popped_flipped <= 1'b0;
      flip_dim       <= 1'b0;
      flip_line      <= 10'd0;
      flip_fail      <= 1'b0;
    end else begin
      state   <= state_next;
      entered <= state_next != state;

      if (state == STATE_IDLE && start) begin
        remaining   <= 10'd0;
        stack_count <= 3'd0;
        status      <= capture_aborted ? STATUS_ABORTED : STATUS_REPAIRED;
      end
      if (state == STATE_REMAIN_SCAN) begin
        remaining <= remaining + {9'd0, remain0} + {9'd0, remain1};
      end
      if (state == STATE_REMAIN_CHECK && {1'b0, remaining} > remaining_limit) begin
        status <= STATUS_ABORTED;
      end
      if (state == STATE_BACK && stack_count == 3'd0) begin
        status <= STATUS_UNREPAIRABLE;
      end

      // stack depth
      if (stack_push && depth != 3'd0 && stack_count != depth) begin
        stack_count <= stack_count + 3'd1;
      end
      if (state == STATE_BACK && stack_count != 3'd0) begin
        stack_count    <= stack_count - 3'd1;
        current_dim    <= stack_dim[stack_top];
        current_start  <= stack_start[stack_top];
        order_start    <= stack_order[stack_top];
        popped_flipped <= stack_flipped[stack_top];
      end

      // a pick becomes the current set of one line
      if (state == STATE_DECIDE && (take_row || take_column)) begin
        current_dim   <= take_column;
        current_start <= take_column ? columns_used : rows_used;
        order_start   <= order_count;
      end

      // line operations walk the current set
      if (line_op_state && entered) begin
        line_index <= current_start;
      end else if (line_op_issue) begin
        line_index <= line_index + 5'd1;
      end

      // crossing lines of the undone line become the flip's set
      if (state == STATE_UNDO_TRUNCATE) begin
        flip_dim  <= current_dim;
        flip_line <= indexed_line;
        flip_fail <= 1'b0;
        if (!popped_flipped) begin
          current_dim   <= ~current_dim;
          current_start <= current_dim ? rows_used : columns_used;
        end
      end
      if (push_blocked) begin
        flip_fail <= 1'b1;
      end
    end
  end

endmodule
