// Record and command input of a site, and the region state machine. Words leave the skid buffer one per cycle
// while the site captures: commands update the pending settings, which a region latches when it opens, and records
// are range-checked and handed to the count pipelines. After the lane with last the site drains its capture
// pipeline, runs the analysis, sends its signature and clears the count memories before it takes the next word.
module ra_rec_in #(
  parameter int SPARES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        rec_cfg,
  input  logic [31:0] rec_data,
  input  logic        bist_active,
  output logic        clear_valid,
  output logic [7:0]  clear_index,
  output logic        capture_valid,
  output logic [9:0]  capture_row,
  output logic [9:0]  capture_column,
  output logic        region_start,
  output logic        list_flush,
  output logic        analyze_start,
  input  logic        analyze_done,
  output logic        emit_start,
  input  logic        packet_sent,
  output logic [4:0]  spare_rows,
  output logic [4:0]  spare_columns,
  output logic [2:0]  depth,
  output logic        range_flag,
  output logic [4:0]  region_number,
  output logic        idle
);

  localparam logic [4:0] SPARE_LIMIT = 5'(SPARES);
  localparam int         DRAIN_CYCLES = 7;

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_CAPTURE,
    STATE_DRAIN,
    STATE_ANALYZE,
    STATE_EMIT,
    STATE_BIST
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        head_valid;
  logic [32:0] head;
  logic        pop;
  logic        empty_next;
  logic        head_cfg;
  logic [31:0] head_word;
  logic        is_command;
  logic        is_record;
  logic        lane_valid;
  logic        lane_last;
  logic        opens;
  logic        region_open;
  logic        region_open_next;
  logic [9:0]  head_row;
  logic [9:0]  head_column;
  logic        out_of_range;
  logic [9:0]  row_limit;
  logic [9:0]  column_limit;
  logic [2:0]  drain_count;
  logic [2:0]  quiet_count;

  // pending settings, taken by the next region that opens
  logic [9:0]  pending_row_limit;
  logic [9:0]  pending_column_limit;
  logic [4:0]  pending_spare_rows;
  logic [4:0]  pending_spare_columns;
  logic [2:0]  pending_depth;
  logic [9:0]  latched_row_limit;
  logic [9:0]  latched_column_limit;

  ra_skid_buffer #(
    .WIDTH (33)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (rec_valid),
    .in_ready   (rec_ready),
    .in_data    ({rec_cfg, rec_data}),
    .accept     (state == STATE_CAPTURE),
    .out_valid  (head_valid),
    .out_pop    (pop),
    .out_data   (head),
    .empty      (empty_next)
  );

  assign head_cfg    = head[32];
  assign head_word   = head[31:0];
  assign pop         = head_valid & (state == STATE_CAPTURE);
  assign is_command  = pop & head_cfg;
  assign is_record   = pop & ~head_cfg;
  assign lane_valid  = head_word[31];
  assign lane_last   = head_word[30];
  assign head_row    = head_word[29:20];
  assign head_column = head_word[19:10];
  assign opens       = is_record & (lane_valid | lane_last) & ~region_open;

  // The lane that opens a region is checked against the settings it latches
  assign row_limit    = region_open ? latched_row_limit : pending_row_limit;
  assign column_limit = region_open ? latched_column_limit : pending_column_limit;
  assign out_of_range = (head_row > row_limit) | (head_column > column_limit);

  // commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_row_limit     <= 10'd1023;
      pending_column_limit  <= 10'd1023;
      pending_spare_rows    <= SPARE_LIMIT;
      pending_spare_columns <= SPARE_LIMIT;
      pending_depth         <= 3'd4;
    end else if (is_command) begin
      if (head_word[31:28] == 4'd1) begin
        pending_row_limit    <= head_word[19:10];
        pending_column_limit <= head_word[9:0];
      end
      if (head_word[31:28] == 4'd2) begin
        pending_spare_rows    <= (head_word[9:5] > SPARE_LIMIT) ? SPARE_LIMIT : head_word[9:5];
        pending_spare_columns <= (head_word[4:0] > SPARE_LIMIT) ? SPARE_LIMIT : head_word[4:0];
        pending_depth         <= (head_word[14:12] > 3'd4) ? 3'd4 : head_word[14:12];
      end
    end
  end

  // settings of the open region
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latched_row_limit    <= 10'd1023;
      latched_column_limit <= 10'd1023;
      spare_rows           <= SPARE_LIMIT;
      spare_columns        <= SPARE_LIMIT;
      depth                <= 3'd4;
    end else if (opens) begin
      latched_row_limit    <= pending_row_limit;
      latched_column_limit <= pending_column_limit;
      spare_rows           <= pending_spare_rows;
      spare_columns        <= pending_spare_columns;
      depth                <= pending_depth;
    end
  end

  // capture stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= is_record & lane_valid & ~out_of_range;
    end
  end

  always_ff @(posedge clk) begin
    capture_row    <= head_row;
    capture_column <= head_column;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_flag <= 1'b0;
    end else if (opens) begin
      range_flag <= lane_valid & out_of_range;
    end else if (is_record && lane_valid && out_of_range) begin
      range_flag <= 1'b1;
    end
  end

  assign region_start = opens;

  // region state machine
  always_comb begin
    state_next = state;
    case (state)
      STATE_CLEAR: begin
        if (clear_index == 8'd255) begin
          state_next = STATE_CAPTURE;
        end
      end
      STATE_CAPTURE: begin
        if (is_record && lane_last) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drain_count == 3'(DRAIN_CYCLES)) begin
          state_next = STATE_ANALYZE;
        end
      end
      STATE_ANALYZE: begin
        if (analyze_done) begin
          state_next = STATE_EMIT;
        end
      end
      STATE_EMIT: begin
        if (packet_sent) begin
          state_next = STATE_CLEAR;
        end
      end
      STATE_BIST: begin
        if (quiet_count == 3'd7) begin
          state_next = STATE_CLEAR;
        end
      end
      default: begin
        state_next = STATE_CLEAR;
      end
    endcase
    if (bist_active) begin
      state_next = STATE_BIST;
    end
  end

  assign region_open_next = (state_next == STATE_CAPTURE) & (region_open | opens);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_BIST;
      region_open   <= 1'b0;
      clear_index   <= 8'd0;
      drain_count   <= 3'd0;
      quiet_count   <= 3'd0;
      region_number <= 5'd0;
      idle          <= 1'b0;
    end else begin
      state       <= state_next;
      region_open <= region_open_next;
      if (state == STATE_CLEAR) begin
        clear_index <= clear_index + 8'd1;
      end else begin
        clear_index <= 8'd0;
      end
      if (state == STATE_DRAIN) begin
        drain_count <= drain_count + 3'd1;
      end else begin
        drain_count <= 3'd0;
      end
      if (state == STATE_BIST && !bist_active) begin
        quiet_count <= quiet_count + 3'd1;
      end else begin
        quiet_count <= 3'd0;
      end
      if (state == STATE_EMIT && packet_sent) begin
        region_number <= region_number + 5'd1;
      end
      idle <= (state_next == STATE_CAPTURE) & ~region_open_next & empty_next;
    end
  end

  assign clear_valid   = state == STATE_CLEAR;
  assign list_flush    = (state == STATE_DRAIN) & (drain_count == 3'd5);
  assign analyze_start = (state == STATE_DRAIN) & (drain_count == 3'(DRAIN_CYCLES));
  assign emit_start    = (state == STATE_ANALYZE) & analyze_done;

endmodule
