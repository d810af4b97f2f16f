// Repair-analysis partition of one test site. Records are counted per row and column, listed and checked for
// must-repair lines during capture, and at the end of a region the allocator assigns the spare rows and columns.
// The signature leaves on the link towards the top, merged with the packets of the upstream sites.
module ra_site #(
  parameter int SPARES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  site_id,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        rec_cfg,
  input  logic [31:0] rec_data,
  input  logic        link_in_valid,
  output logic        link_in_ready,
  input  logic [15:0] link_in_data,
  output logic        link_out_valid,
  input  logic        link_out_ready,
  output logic [15:0] link_out_data,
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic [1:0]  bist_op,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [8:0]  bist_fail,
  output logic        idle,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int COLLARS = 5;

  // reset tree
  logic reset_register;
  logic reset_n;

  // BIST port registers, one set per collar
  logic       bist_en_q   [COLLARS];
  logic       bist_port_q [COLLARS];
  logic [1:0] bist_op_q   [COLLARS];
  logic [8:0] bist_addr_q [COLLARS];
  logic       bist_data_q [COLLARS];

  // collar to wrapper
  logic       sram_bist_en [COLLARS];
  logic       sram_a_men   [COLLARS];
  logic       sram_a_wen   [COLLARS];
  logic       sram_a_ren   [COLLARS];
  logic       sram_b_men   [COLLARS];
  logic       sram_b_wen   [COLLARS];
  logic       sram_b_ren   [COLLARS];
  logic [8:0] sram_addr    [COLLARS];
  logic       sram_din     [COLLARS];
  logic [1:0] collar_fail  [COLLARS];
  logic       bist_active;

  // record input
  logic       clear_valid;
  logic [7:0] clear_index;
  logic       capture_valid;
  logic [9:0] capture_row;
  logic [9:0] capture_column;
  logic       region_start;
  logic       list_flush;
  logic       analyze_start;
  logic       analyze_done;
  logic       emit_start;
  logic       packet_sent;
  logic [4:0] spare_rows;
  logic [4:0] spare_columns;
  logic [2:0] depth;
  logic       range_flag;
  logic [4:0] region_number;

  // count pipelines
  logic        row_op_valid;
  logic [1:0]  row_op_kind;
  logic [1:0]  row_op_move;
  logic [9:0]  row_op_line;
  logic        column_op_valid;
  logic [1:0]  column_op_kind;
  logic [1:0]  column_op_move;
  logic [9:0]  column_op_line;
  logic        row_check_valid;
  logic [9:0]  row_check_line;
  logic [7:0]  row_check_count;
  logic        column_check_valid;
  logic [9:0]  column_check_line;
  logic [7:0]  column_check_count;
  logic        check_drop;
  logic        row_result_valid;
  logic [9:0]  row_result_line;
  logic [4:0]  row_result_old;
  logic [4:0]  row_result_new;
  logic        column_result_valid;
  logic [9:0]  column_result_line;
  logic [4:0]  column_result_old;
  logic [4:0]  column_result_new;
  logic        row_count_busy;
  logic        column_count_busy;
  logic        row_build_read;
  logic [7:0]  row_build_pair;
  logic [15:0] row_build_even;
  logic [15:0] row_build_odd;
  logic        column_build_read;
  logic [7:0]  column_build_pair;
  logic [15:0] column_build_even;
  logic [15:0] column_build_odd;

  // level maps
  logic        build_start;
  logic        find_start;
  logic        row_find_valid;
  logic [4:0]  row_find_level;
  logic [9:0]  row_find_line;
  logic        column_find_valid;
  logic [4:0]  column_find_level;
  logic [9:0]  column_find_line;
  logic        row_level_busy;
  logic        column_level_busy;

  // table and list
  logic                   append_valid;
  logic                   capture_aborted;
  logic                   list_full;
  logic [9:0]             lookup0_row;
  logic [9:0]             lookup0_column;
  logic [9:0]             lookup1_row;
  logic [9:0]             lookup1_column;
  logic                   lookup0_row_assigned;
  logic                   lookup0_column_assigned;
  logic                   lookup0_row_current;
  logic                   lookup0_column_current;
  logic                   lookup1_row_assigned;
  logic                   lookup1_column_assigned;
  logic                   lookup1_row_current;
  logic                   lookup1_column_current;
  logic                   current_dim;
  logic [4:0]             current_start;
  logic                   push_valid;
  logic                   push_dim;
  logic [9:0]             push_line;
  logic                   truncate_valid;
  logic                   truncate_dim;
  logic [4:0]             truncate_start;
  logic [5:0]             truncate_order;
  logic [4:0]             rows_used;
  logic [4:0]             columns_used;
  logic [5:0]             order_count;
  logic [SPARES*10-1:0]   row_lines;
  logic [SPARES*10-1:0]   column_lines;
  logic [2*SPARES-1:0]    order_dims;
  logic                   scan_start;
  logic [4:0]             scan_room;
  logic                   scan_busy;
  logic                   scan_valid0;
  logic                   scan_valid1;
  logic [19:0]            scan_entry0;
  logic [19:0]            scan_entry1;
  logic [1:0]             status;

  // allocator requests
  logic        alloc_row_op_valid;
  logic [1:0]  alloc_row_op_kind;
  logic [1:0]  alloc_row_op_move;
  logic [9:0]  alloc_row_op_line;
  logic        alloc_column_op_valid;
  logic [1:0]  alloc_column_op_kind;
  logic [1:0]  alloc_column_op_move;
  logic [9:0]  alloc_column_op_line;

  // macro ports
  logic        count_row_a_read;
  logic        count_row_a_write;
  logic [8:0]  count_row_a_addr;
  logic [15:0] count_row_a_wdata;
  logic [15:0] count_row_a_rdata;
  logic        count_row_b_read;
  logic        count_row_b_write;
  logic [8:0]  count_row_b_addr;
  logic [15:0] count_row_b_wdata;
  logic [15:0] count_row_b_rdata;
  logic        count_col_a_read;
  logic        count_col_a_write;
  logic [8:0]  count_col_a_addr;
  logic [15:0] count_col_a_wdata;
  logic [15:0] count_col_a_rdata;
  logic        count_col_b_read;
  logic        count_col_b_write;
  logic [8:0]  count_col_b_addr;
  logic [15:0] count_col_b_wdata;
  logic [15:0] count_col_b_rdata;
  logic        level_row_a_read;
  logic        level_row_a_write;
  logic [8:0]  level_row_a_addr;
  logic [31:0] level_row_a_wdata;
  logic [31:0] level_row_a_rdata;
  logic        level_row_b_read;
  logic        level_row_b_write;
  logic [8:0]  level_row_b_addr;
  logic [31:0] level_row_b_wdata;
  logic [31:0] level_row_b_rdata;
  logic        level_col_a_read;
  logic        level_col_a_write;
  logic [8:0]  level_col_a_addr;
  logic [31:0] level_col_a_wdata;
  logic [31:0] level_col_a_rdata;
  logic        level_col_b_read;
  logic        level_col_b_write;
  logic [8:0]  level_col_b_addr;
  logic [31:0] level_col_b_wdata;
  logic [31:0] level_col_b_rdata;
  logic        list_read;
  logic        list_write;
  logic [8:0]  list_addr;
  logic [31:0] list_wdata;
  logic [31:0] list_rdata;

  // Reset is registered once more here. In test mode the pin drives the tree so that shifted data never resets it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_register <= 1'b0;
    end else begin
      reset_register <= 1'b1;
    end
  end

  assign reset_n = test_mode ? rst_n : reset_register;

  // BIST port registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < COLLARS; i++) begin
        bist_en_q[i]   <= 1'b0;
        bist_port_q[i] <= 1'b0;
        bist_op_q[i]   <= 2'd0;
      end
    end else begin
      for (int i = 0; i < COLLARS; i++) begin
        bist_en_q[i]   <= bist_en;
        bist_port_q[i] <= bist_port;
        bist_op_q[i]   <= bist_op;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COLLARS; i++) begin
      bist_addr_q[i] <= bist_addr;
      bist_data_q[i] <= bist_data;
    end
  end

  // The site stays off the macros until every collar has let go of BIST_EN
  assign bist_active = bist_en_q[0] | sram_bist_en[0] | sram_bist_en[1] | sram_bist_en[2] | sram_bist_en[3] |
                       sram_bist_en[4];

  assign bist_fail = {collar_fail[4][0], collar_fail[3], collar_fail[2], collar_fail[1], collar_fail[0]};
  assign scan_out  = 4'd0;

  ra_rec_in #(
    .SPARES (SPARES)
  ) u_rec_in (
    .clk            (clk),
    .rst_n          (reset_n),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_cfg        (rec_cfg),
    .rec_data       (rec_data),
    .bist_active    (bist_active),
    .clear_valid    (clear_valid),
    .clear_index    (clear_index),
    .capture_valid  (capture_valid),
    .capture_row    (capture_row),
    .capture_column (capture_column),
    .region_start   (region_start),
    .list_flush     (list_flush),
    .analyze_start  (analyze_start),
    .analyze_done   (analyze_done),
    .emit_start     (emit_start),
    .packet_sent    (packet_sent),
    .spare_rows     (spare_rows),
    .spare_columns  (spare_columns),
    .depth          (depth),
    .range_flag     (range_flag),
    .region_number  (region_number),
    .idle           (idle)
  );

  // capture and allocator share the count pipelines in turn
  assign row_op_valid    = capture_valid | alloc_row_op_valid;
  assign row_op_kind     = capture_valid ? 2'd1 : alloc_row_op_kind;
  assign row_op_move     = capture_valid ? 2'd0 : alloc_row_op_move;
  assign row_op_line     = capture_valid ? capture_row : alloc_row_op_line;
  assign column_op_valid = capture_valid | alloc_column_op_valid;
  assign column_op_kind  = capture_valid ? 2'd1 : alloc_column_op_kind;
  assign column_op_move  = capture_valid ? 2'd0 : alloc_column_op_move;
  assign column_op_line  = capture_valid ? capture_column : alloc_column_op_line;

  ra_line_count u_count_row (
    .clk          (clk),
    .rst_n        (reset_n),
    .clear_valid  (clear_valid),
    .clear_index  (clear_index),
    .build_read   (row_build_read),
    .build_pair   (row_build_pair),
    .build_even   (row_build_even),
    .build_odd    (row_build_odd),
    .op_valid     (row_op_valid),
    .op_kind      (row_op_kind),
    .op_move      (row_op_move),
    .op_capture   (capture_valid),
    .op_line      (row_op_line),
    .check_valid  (row_check_valid),
    .check_line   (row_check_line),
    .check_count  (row_check_count),
    .check_drop   (check_drop),
    .result_valid (row_result_valid),
    .result_line  (row_result_line),
    .result_old   (row_result_old),
    .result_new   (row_result_new),
    .busy         (row_count_busy),
    .mem_a_read   (count_row_a_read),
    .mem_a_write  (count_row_a_write),
    .mem_a_addr   (count_row_a_addr),
    .mem_a_wdata  (count_row_a_wdata),
    .mem_a_rdata  (count_row_a_rdata),
    .mem_b_read   (count_row_b_read),
    .mem_b_write  (count_row_b_write),
    .mem_b_addr   (count_row_b_addr),
    .mem_b_wdata  (count_row_b_wdata),
    .mem_b_rdata  (count_row_b_rdata)
  );

  ra_line_count u_count_col (
    .clk          (clk),
    .rst_n        (reset_n),
    .clear_valid  (clear_valid),
    .clear_index  (clear_index),
    .build_read   (column_build_read),
    .build_pair   (column_build_pair),
    .build_even   (column_build_even),
    .build_odd    (column_build_odd),
    .op_valid     (column_op_valid),
    .op_kind      (column_op_kind),
    .op_move      (column_op_move),
    .op_capture   (capture_valid),
    .op_line      (column_op_line),
    .check_valid  (column_check_valid),
    .check_line   (column_check_line),
    .check_count  (column_check_count),
    .check_drop   (check_drop),
    .result_valid (column_result_valid),
    .result_line  (column_result_line),
    .result_old   (column_result_old),
    .result_new   (column_result_new),
    .busy         (column_count_busy),
    .mem_a_read   (count_col_a_read),
    .mem_a_write  (count_col_a_write),
    .mem_a_addr   (count_col_a_addr),
    .mem_a_wdata  (count_col_a_wdata),
    .mem_a_rdata  (count_col_a_rdata),
    .mem_b_read   (count_col_b_read),
    .mem_b_write  (count_col_b_write),
    .mem_b_addr   (count_col_b_addr),
    .mem_b_wdata  (count_col_b_wdata),
    .mem_b_rdata  (count_col_b_rdata)
  );

  ra_must_repair #(
    .SPARES (SPARES)
  ) u_must_repair (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .scan_en                 (scan_en),
    .region_start            (region_start),
    .spare_rows              (spare_rows),
    .spare_columns           (spare_columns),
    .check_valid             (row_check_valid & column_check_valid),
    .check_row               (row_check_line),
    .check_column            (column_check_line),
    .check_row_count         (row_check_count),
    .check_column_count      (column_check_count),
    .list_full               (list_full),
    .check_drop              (check_drop),
    .append_valid            (append_valid),
    .aborted                 (capture_aborted),
    .lookup0_row             (lookup0_row),
    .lookup0_column          (lookup0_column),
    .lookup1_row             (lookup1_row),
    .lookup1_column          (lookup1_column),
    .lookup0_row_assigned    (lookup0_row_assigned),
    .lookup0_column_assigned (lookup0_column_assigned),
    .lookup0_row_current     (lookup0_row_current),
    .lookup0_column_current  (lookup0_column_current),
    .lookup1_row_assigned    (lookup1_row_assigned),
    .lookup1_column_assigned (lookup1_column_assigned),
    .lookup1_row_current     (lookup1_row_current),
    .lookup1_column_current  (lookup1_column_current),
    .current_dim             (current_dim),
    .current_start           (current_start),
    .push_valid              (push_valid),
    .push_dim                (push_dim),
    .push_line               (push_line),
    .truncate_valid          (truncate_valid),
    .truncate_dim            (truncate_dim),
    .truncate_start          (truncate_start),
    .truncate_order          (truncate_order),
    .rows_used               (rows_used),
    .columns_used            (columns_used),
    .order_count             (order_count),
    .row_lines               (row_lines),
    .column_lines            (column_lines),
    .order_dims              (order_dims)
  );

  ra_fail_list u_fail_list (
    .clk          (clk),
    .rst_n        (reset_n),
    .region_start (region_start),
    .append_valid (append_valid),
    .append_entry ({row_check_line, column_check_line}),
    .flush        (list_flush),
    .full         (list_full),
    .scan_start   (scan_start),
    .scan_room    (scan_room),
    .scan_busy    (scan_busy),
    .out_valid0   (scan_valid0),
    .out_valid1   (scan_valid1),
    .out_entry0   (scan_entry0),
    .out_entry1   (scan_entry1),
    .mem_read     (list_read),
    .mem_write    (list_write),
    .mem_addr     (list_addr),
    .mem_wdata    (list_wdata),
    .mem_rdata    (list_rdata)
  );

  ra_level_map u_level_row (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .build_start (build_start),
    .count_read  (row_build_read),
    .count_pair  (row_build_pair),
    .count_even  (row_build_even),
    .count_odd   (row_build_odd),
    .move_valid  (row_result_valid),
    .move_line   (row_result_line),
    .move_old    (row_result_old),
    .move_new    (row_result_new),
    .find_start  (find_start),
    .find_valid  (row_find_valid),
    .find_level  (row_find_level),
    .find_line   (row_find_line),
    .busy        (row_level_busy),
    .mem_a_read  (level_row_a_read),
    .mem_a_write (level_row_a_write),
    .mem_a_addr  (level_row_a_addr),
    .mem_a_wdata (level_row_a_wdata),
    .mem_a_rdata (level_row_a_rdata),
    .mem_b_read  (level_row_b_read),
    .mem_b_write (level_row_b_write),
    .mem_b_addr  (level_row_b_addr),
    .mem_b_wdata (level_row_b_wdata)
  );

  ra_level_map u_level_col (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .build_start (build_start),
    .count_read  (column_build_read),
    .count_pair  (column_build_pair),
    .count_even  (column_build_even),
    .count_odd   (column_build_odd),
    .move_valid  (column_result_valid),
    .move_line   (column_result_line),
    .move_old    (column_result_old),
    .move_new    (column_result_new),
    .find_start  (find_start),
    .find_valid  (column_find_valid),
    .find_level  (column_find_level),
    .find_line   (column_find_line),
    .busy        (column_level_busy),
    .mem_a_read  (level_col_a_read),
    .mem_a_write (level_col_a_write),
    .mem_a_addr  (level_col_a_addr),
    .mem_a_wdata (level_col_a_wdata),
    .mem_a_rdata (level_col_a_rdata),
    .mem_b_read  (level_col_b_read),
    .mem_b_write (level_col_b_write),
    .mem_b_addr  (level_col_b_addr),
    .mem_b_wdata (level_col_b_wdata)
  );

  ra_alloc #(
    .SPARES (SPARES)
  ) u_alloc (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .scan_en                 (scan_en),
    .start                   (analyze_start),
    .capture_aborted         (capture_aborted),
    .spare_rows              (spare_rows),
    .spare_columns           (spare_columns),
    .depth                   (depth),
    .done                    (analyze_done),
    .status                  (status),
    .scan_start              (scan_start),
    .scan_room               (scan_room),
    .scan_busy               (scan_busy),
    .scan_valid0             (scan_valid0),
    .scan_valid1             (scan_valid1),
    .scan_entry0             (scan_entry0),
    .scan_entry1             (scan_entry1),
    .lookup0_row             (lookup0_row),
    .lookup0_column          (lookup0_column),
    .lookup1_row             (lookup1_row),
    .lookup1_column          (lookup1_column),
    .lookup0_row_assigned    (lookup0_row_assigned),
    .lookup0_column_assigned (lookup0_column_assigned),
    .lookup0_row_current     (lookup0_row_current),
    .lookup0_column_current  (lookup0_column_current),
    .lookup1_row_assigned    (lookup1_row_assigned),
    .lookup1_column_assigned (lookup1_column_assigned),
    .lookup1_row_current     (lookup1_row_current),
    .lookup1_column_current  (lookup1_column_current),
    .current_dim             (current_dim),
    .current_start           (current_start),
    .push_valid              (push_valid),
    .push_dim                (push_dim),
    .push_line               (push_line),
    .truncate_valid          (truncate_valid),
    .truncate_dim            (truncate_dim),
    .truncate_start          (truncate_start),
    .truncate_order          (truncate_order),
    .rows_used               (rows_used),
    .columns_used            (columns_used),
    .order_count             (order_count),
    .row_lines               (row_lines),
    .column_lines            (column_lines),
    .row_op_valid            (alloc_row_op_valid),
    .row_op_kind             (alloc_row_op_kind),
    .row_op_move             (alloc_row_op_move),
    .row_op_line             (alloc_row_op_line),
    .column_op_valid         (alloc_column_op_valid),
    .column_op_kind          (alloc_column_op_kind),
    .column_op_move          (alloc_column_op_move),
    .column_op_line          (alloc_column_op_line),
    .row_count_busy          (row_count_busy),
    .column_count_busy       (column_count_busy),
    .build_start             (build_start),
    .find_start              (find_start),
    .row_find_valid          (row_find_valid),
    .column_find_valid       (column_find_valid),
    .row_find_level          (row_find_level),
    .row_find_line           (row_find_line),
    .column_find_level       (column_find_level),
    .column_find_line        (column_find_line),
    .row_level_busy          (row_level_busy),
    .column_level_busy       (column_level_busy)
  );

  ra_signature #(
    .SPARES (SPARES)
  ) u_signature (
    .clk            (clk),
    .rst_n          (reset_n),
    .site_id        (site_id),
    .emit_start     (emit_start),
    .status         (status),
    .range_flag     (range_flag),
    .region_number  (region_number),
    .order_count    (order_count),
    .order_dims     (order_dims),
    .row_lines      (row_lines),
    .column_lines   (column_lines),
    .packet_sent    (packet_sent),
    .link_in_valid  (link_in_valid),
    .link_in_ready  (link_in_ready),
    .link_in_data   (link_in_data),
    .link_out_valid (link_out_valid),
    .link_out_ready (link_out_ready),
    .link_out_data  (link_out_data)
  );

  // macros
  ra_sram_2p512x16 u_sram_count_row (
    .clk        (clk),
    .rst_n      (reset_n),
    .a_read     (count_row_a_read),
    .a_write    (count_row_a_write),
    .a_addr     (count_row_a_addr),
    .a_wdata    (count_row_a_wdata),
    .a_rdata    (count_row_a_rdata),
    .b_read     (count_row_b_read),
    .b_write    (count_row_b_write),
    .b_addr     (count_row_b_addr),
    .b_wdata    (count_row_b_wdata),
    .b_rdata    (count_row_b_rdata),
    .bist_en    (sram_bist_en[0]),
    .bist_a_men (sram_a_men[0]),
    .bist_a_wen (sram_a_wen[0]),
    .bist_a_ren (sram_a_ren[0]),
    .bist_b_men (sram_b_men[0]),
    .bist_b_wen (sram_b_wen[0]),
    .bist_b_ren (sram_b_ren[0]),
    .bist_addr  (sram_addr[0]),
    .bist_din   (sram_din[0])
  );

  ra_sram_2p512x16 u_sram_count_col (
    .clk        (clk),
    .rst_n      (reset_n),
    .a_read     (count_col_a_read),
    .a_write    (count_col_a_write),
    .a_addr     (count_col_a_addr),
    .a_wdata    (count_col_a_wdata),
    .a_rdata    (count_col_a_rdata),
    .b_read     (count_col_b_read),
    .b_write    (count_col_b_write),
    .b_addr     (count_col_b_addr),
    .b_wdata    (count_col_b_wdata),
    .b_rdata    (count_col_b_rdata),
    .bist_en    (sram_bist_en[1]),
    .bist_a_men (sram_a_men[1]),
    .bist_a_wen (sram_a_wen[1]),
    .bist_a_ren (sram_a_ren[1]),
    .bist_b_men (sram_b_men[1]),
    .bist_b_wen (sram_b_wen[1]),
    .bist_b_ren (sram_b_ren[1]),
    .bist_addr  (sram_addr[1]),
    .bist_din   (sram_din[1])
  );

  ra_sram_2p512x32 u_sram_level_row (
    .clk        (clk),
    .rst_n      (reset_n),
    .a_read     (level_row_a_read),
    .a_write    (level_row_a_write),
    .a_addr     (level_row_a_addr),
    .a_wdata    (level_row_a_wdata),
    .a_rdata    (level_row_a_rdata),
    .b_read     (level_row_b_read),
    .b_write    (level_row_b_write),
    .b_addr     (level_row_b_addr),
    .b_wdata    (level_row_b_wdata),
    .b_rdata    (level_row_b_rdata),
    .bist_en    (sram_bist_en[2]),
    .bist_a_men (sram_a_men[2]),
    .bist_a_wen (sram_a_wen[2]),
    .bist_a_ren (sram_a_ren[2]),
    .bist_b_men (sram_b_men[2]),
    .bist_b_wen (sram_b_wen[2]),
    .bist_b_ren (sram_b_ren[2]),
    .bist_addr  (sram_addr[2]),
    .bist_din   (sram_din[2])
  );

  ra_sram_2p512x32 u_sram_level_col (
    .clk        (clk),
    .rst_n      (reset_n),
    .a_read     (level_col_a_read),
    .a_write    (level_col_a_write),
    .a_addr     (level_col_a_addr),
    .a_wdata    (level_col_a_wdata),
    .a_rdata    (level_col_a_rdata),
    .b_read     (level_col_b_read),
    .b_write    (level_col_b_write),
    .b_addr     (level_col_b_addr),
    .b_wdata    (level_col_b_wdata),
    .b_rdata    (level_col_b_rdata),
    .bist_en    (sram_bist_en[3]),
    .bist_a_men (sram_a_men[3]),
    .bist_a_wen (sram_a_wen[3]),
    .bist_a_ren (sram_a_ren[3]),
    .bist_b_men (sram_b_men[3]),
    .bist_b_wen (sram_b_wen[3]),
    .bist_b_ren (sram_b_ren[3]),
    .bist_addr  (sram_addr[3]),
    .bist_din   (sram_din[3])
  );

  ra_sram_1p512x32 u_sram_fail_list (
    .clk       (clk),
    .rst_n     (reset_n),
    .read      (list_read),
    .write     (list_write),
    .addr      (list_addr),
    .wdata     (list_wdata),
    .rdata     (list_rdata),
    .bist_en   (sram_bist_en[4]),
    .bist_men  (sram_a_men[4]),
    .bist_wen  (sram_a_wen[4]),
    .bist_ren  (sram_a_ren[4]),
    .bist_addr (sram_addr[4]),
    .bist_din  (sram_din[4])
  );

  // collars
  ra_bist_collar #(
    .WIDTH (16),
    .PORTS (2)
  ) u_collar_count_row (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_en      (bist_en_q[0]),
    .bist_port    (bist_port_q[0]),
    .bist_op      (bist_op_q[0]),
    .bist_addr    (bist_addr_q[0]),
    .bist_data    (bist_data_q[0]),
    .sram_bist_en (sram_bist_en[0]),
    .sram_a_men   (sram_a_men[0]),
    .sram_a_wen   (sram_a_wen[0]),
    .sram_a_ren   (sram_a_ren[0]),
    .sram_b_men   (sram_b_men[0]),
    .sram_b_wen   (sram_b_wen[0]),
    .sram_b_ren   (sram_b_ren[0]),
    .sram_addr    (sram_addr[0]),
    .sram_din     (sram_din[0]),
    .rdata_a      (count_row_a_rdata),
    .rdata_b      (count_row_b_rdata),
    .fail         (collar_fail[0])
  );

  ra_bist_collar #(
    .WIDTH (16),
    .PORTS (2)
  ) u_collar_count_col (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_en      (bist_en_q[1]),
    .bist_port    (bist_port_q[1]),
    .bist_op      (bist_op_q[1]),
    .bist_addr    (bist_addr_q[1]),
    .bist_data    (bist_data_q[1]),
    .sram_bist_en (sram_bist_en[1]),
    .sram_a_men   (sram_a_men[1]),
    .sram_a_wen   (sram_a_wen[1]),
    .sram_a_ren   (sram_a_ren[1]),
    .sram_b_men   (sram_b_men[1]),
    .sram_b_wen   (sram_b_wen[1]),
    .sram_b_ren   (sram_b_ren[1]),
    .sram_addr    (sram_addr[1]),
    .sram_din     (sram_din[1]),
    .rdata_a      (count_col_a_rdata),
    .rdata_b      (count_col_b_rdata),
    .fail         (collar_fail[1])
  );

  ra_bist_collar #(
    .WIDTH (32),
    .PORTS (2)
  ) u_collar_level_row (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_en      (bist_en_q[2]),
    .bist_port    (bist_port_q[2]),
    .bist_op      (bist_op_q[2]),
    .bist_addr    (bist_addr_q[2]),
    .bist_data    (bist_data_q[2]),
    .sram_bist_en (sram_bist_en[2]),
    .sram_a_men   (sram_a_men[2]),
    .sram_a_wen   (sram_a_wen[2]),
    .sram_a_ren   (sram_a_ren[2]),
    .sram_b_men   (sram_b_men[2]),
    .sram_b_wen   (sram_b_wen[2]),
    .sram_b_ren   (sram_b_ren[2]),
    .sram_addr    (sram_addr[2]),
    .sram_din     (sram_din[2]),
    .rdata_a      (level_row_a_rdata),
    .rdata_b      (level_row_b_rdata),
    .fail         (collar_fail[2])
  );

  ra_bist_collar #(
    .WIDTH (32),
    .PORTS (2)
  ) u_collar_level_col (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_en      (bist_en_q[3]),
    .bist_port    (bist_port_q[3]),
    .bist_op      (bist_op_q[3]),
    .bist_addr    (bist_addr_q[3]),
    .bist_data    (bist_data_q[3]),
    .sram_bist_en (sram_bist_en[3]),
    .sram_a_men   (sram_a_men[3]),
    .sram_a_wen   (sram_a_wen[3]),
    .sram_a_ren   (sram_a_ren[3]),
    .sram_b_men   (sram_b_men[3]),
    .sram_b_wen   (sram_b_wen[3]),
    .sram_b_ren   (sram_b_ren[3]),
    .sram_addr    (sram_addr[3]),
    .sram_din     (sram_din[3]),
    .rdata_a      (level_col_a_rdata),
    .rdata_b      (level_col_b_rdata),
    .fail         (collar_fail[3])
  );

  ra_bist_collar #(
    .WIDTH (32),
    .PORTS (1)
  ) u_collar_fail_list (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_en      (bist_en_q[4]),
    .bist_port    (bist_port_q[4]),
    .bist_op      (bist_op_q[4]),
    .bist_addr    (bist_addr_q[4]),
    .bist_data    (bist_data_q[4]),
    .sram_bist_en (sram_bist_en[4]),
    .sram_a_men   (sram_a_men[4]),
    .sram_a_wen   (sram_a_wen[4]),
    .sram_a_ren   (sram_a_ren[4]),
    .sram_b_men   (sram_b_men[4]),
    .sram_b_wen   (sram_b_wen[4]),
    .sram_b_ren   (sram_b_ren[4]),
    .sram_addr    (sram_addr[4]),
    .sram_din     (sram_din[4]),
    .rdata_a      (list_rdata),
    .rdata_b      (32'd0),
    .fail         (collar_fail[4])
  );

endmodule
