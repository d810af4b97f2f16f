// Assigned-line table of a site: up to SPARES rows and SPARES columns, each dimension kept as a stack in
// assignment order, and one dimension bit per position of the joint order for the signature. In capture it
// drops records on assigned lines, appends the rest to the list, and flags a row whose count passes the spare
// columns (then a column whose count passes the spare rows), assigning the line or aborting the region. The
// allocator pushes and truncates lines and looks up entries through two ports.
module ra_must_repair #(
  parameter int SPARES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   region_start,
  input  logic [4:0]             spare_rows,
  input  logic [4:0]             spare_columns,
  input  logic                   check_valid,
  input  logic [9:0]             check_row,
  input  logic [9:0]             check_column,
  input  logic [7:0]             check_row_count,
  input  logic [7:0]             check_column_count,
  input  logic                   list_full,
  output logic                   check_drop,
  output logic                   append_valid,
  output logic                   aborted,
  input  logic [9:0]             lookup0_row,
  input  logic [9:0]             lookup0_column,
  input  logic [9:0]             lookup1_row,
  input  logic [9:0]             lookup1_column,
  output logic                   lookup0_row_assigned,
  output logic                   lookup0_column_assigned,
  output logic                   lookup0_row_current,
  output logic                   lookup0_column_current,
  output logic                   lookup1_row_assigned,
  output logic                   lookup1_column_assigned,
  output logic                   lookup1_row_current,
  output logic                   lookup1_column_current,
  input  logic                   current_dim,
  input  logic [4:0]             current_start,
  input  logic                   push_valid,
  input  logic                   push_dim,
  input  logic [9:0]             push_line,
  input  logic                   truncate_valid,
  input  logic                   truncate_dim,
  input  logic [4:0]             truncate_start,
  input  logic [5:0]             truncate_order,
  output logic [4:0]             rows_used,
  output logic [4:0]             columns_used,
  output logic [5:0]             order_count,
  output logic [SPARES*10-1:0]   row_lines,
  output logic [SPARES*10-1:0]   column_lines,
  output logic [2*SPARES-1:0]    order_dims
);

  localparam int ORDER_BITS = $clog2(2 * SPARES);

  logic [SPARES-1:0][9:0] row_table;
  logic [SPARES-1:0][9:0] column_table;
  logic       check_row_hit;
  logic       check_column_hit;
  logic       row_flag;
  logic       row_abort;
  logic       column_flag;
  logic       column_abort;
  logic       list_abort;
  logic       row_push;
  logic       column_push;
  logic [9:0] row_value;
  logic [9:0] column_value;
  logic [SPARES-1:0] row_clk;
  logic [SPARES-1:0] column_clk;

  // hit on an assigned line, or on a line of the current set
  function automatic logic table_hit(input logic [SPARES-1:0][9:0] table_lines, input logic [4:0] used,
                                     input logic [9:0] line, input logic [4:0] first);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < SPARES; i++) begin
      if (5'(i) < used && 5'(i) >= first && table_lines[i] == line) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  assign check_row_hit           = table_hit(row_table, rows_used, check_row, 5'd0);
  assign check_column_hit        = table_hit(column_table, columns_used, check_column, 5'd0);
  assign lookup0_row_assigned    = table_hit(row_table, rows_used, lookup0_row, 5'd0);
  assign lookup0_column_assigned = table_hit(column_table, columns_used, lookup0_column, 5'd0);
  assign lookup1_row_assigned    = table_hit(row_table, rows_used, lookup1_row, 5'd0);
  assign lookup1_column_assigned = table_hit(column_table, columns_used, lookup1_column, 5'd0);
  assign lookup0_row_current     = ~current_dim & table_hit(row_table, rows_used, lookup0_row, current_start);
  assign lookup0_column_current  = current_dim & table_hit(column_table, columns_used, lookup0_column, current_start);
  assign lookup1_row_current     = ~current_dim & table_hit(row_table, rows_used, lookup1_row, current_start);
  assign lookup1_column_current  = current_dim & table_hit(column_table, columns_used, lookup1_column, current_start);

  // capture: drop, append, must-repair with the row first
  assign check_drop   = check_valid & (aborted | check_row_hit | check_column_hit | list_full);
  assign append_valid = check_valid & ~check_drop;
  assign row_flag     = append_valid & (check_row_count >= {3'd0, spare_columns});
  assign row_abort    = row_flag & (rows_used == spare_rows);
  assign column_flag  = append_valid & ~row_abort & (check_column_count >= {3'd0, spare_rows});
  assign column_abort = column_flag & (columns_used == spare_columns);
  assign row_push     = (row_flag & ~row_abort) | (push_valid & ~push_dim);
  assign column_push  = (column_flag & ~column_abort) | (push_valid & push_dim);

  // A full list only aborts for a record that would have been appended
  assign list_abort = check_valid & list_full & ~check_row_hit & ~check_column_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (region_start) begin
      aborted <= 1'b0;
    end else if (row_abort || column_abort || list_abort) begin
      aborted <= 1'b1;
    end
  end

  assign row_value    = check_valid ? check_row : push_line;
  assign column_value = check_valid ? check_column : push_line;

  // one gated register per table entry
  for (genvar i = 0; i < SPARES; i++) begin : g_entry
    ra_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_push & (rows_used == 5'(i))),
      .test_enable (scan_en),
      .gated_clk   (row_clk[i])
    );

    ra_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_push & (columns_used == 5'(i))),
      .test_enable (scan_en),
      .gated_clk   (column_clk[i])
    );

    logic [9:0] row_entry;
    logic [9:0] column_entry;

    always_ff @(posedge row_clk[i]) begin
      row_entry <= row_value;
    end

    always_ff @(posedge column_clk[i]) begin
      column_entry <= column_value;
    end

    assign row_table[i]    = row_entry;
    assign column_table[i] = column_entry;
  end

  // order of assignment, the row ahead of the column of one record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_used    <= 5'd0;
      columns_used <= 5'd0;
      order_count  <= 6'd0;
      order_dims   <= '0;
    end else if (region_start) begin
      rows_used    <= 5'd0;
      columns_used <= 5'd0;
      order_count  <= 6'd0;
    end else if (truncate_valid) begin
      if (truncate_dim) begin
        columns_used <= truncate_start;
      end else begin
        rows_used <= truncate_start;
      end
      order_count <= truncate_order;
    end else begin
      rows_used    <= rows_used + {4'd0, row_push};
      columns_used <= columns_used + {4'd0, column_push};
      order_count  <= order_count + {5'd0, row_push} + {5'd0, column_push};
      if (row_push) begin
        order_dims[order_count[ORDER_BITS-1:0]] <= 1'b0;
      end
      if (column_push && row_push) begin
        order_dims[order_count[ORDER_BITS-1:0] + ORDER_BITS'(1)] <= 1'b1;
      end else if (column_push) begin
        order_dims[order_count[ORDER_BITS-1:0]] <= 1'b1;
      end
    end
  end

  assign row_lines    = row_table;
  assign column_lines = column_table;

endmodule
