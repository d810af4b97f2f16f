// Inishmore-RA top level: fail stream ingress, four elastic buffers, the four site partitions, memory BIST
// control and the result stream
module inishmore_ra (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fail_valid,
  output logic         fail_ready,
  input  logic         fail_header,
  input  logic [127:0] fail_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [31:0]  result_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         reset_n;
  logic [3:0]   push;
  logic         push_cfg;
  logic [127:0] push_data;
  logic [11:0]  level_next;
  logic [3:0]   buffer_empty;
  logic         bist_start;
  logic [3:0]   region_open;
  logic         report_valid;
  logic         report_taken;
  logic         report_sent;
  logic [31:0]  report_word0;
  logic [31:0]  report_word1;
  logic         bist_en;
  logic         bist_port;
  logic [1:0]   bist_op;
  logic [8:0]   bist_addr;
  logic         bist_data;
  logic [3:0]   rec_valid;
  logic [3:0]   rec_ready;
  logic [3:0]   rec_cfg;
  logic [31:0]  rec_data [4];
  logic [35:0]  site_fail;
  logic [3:0]   site_idle;
  logic [3:0]   site_scan_out [4];

  // link chain, site 3 to site 0 and on to the result unit
  logic [4:0]   link_valid;
  logic [4:0]   link_ready;
  logic [15:0]  link_data [5];

  assign scan_out = 4'd0;

  ra_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  ra_ingress u_ingress (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .fail_valid  (fail_valid),
    .fail_ready  (fail_ready),
    .fail_header (fail_header),
    .fail_data   (fail_data),
    .push        (push),
    .push_cfg    (push_cfg),
    .push_data   (push_data),
    .level_next  (level_next),
    .bist_start  (bist_start),
    .region_open (region_open),
    .report_sent (report_sent)
  );

  ra_elastic u_elastic0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (push[0]),
    .push_cfg   (push_cfg),
    .push_data  (push_data[0 +: 32]),
    .level_next (level_next[0 +: 3]),
    .empty      (buffer_empty[0]),
    .rec_valid  (rec_valid[0]),
    .rec_ready  (rec_ready[0]),
    .rec_cfg    (rec_cfg[0]),
    .rec_data   (rec_data[0])
  );

  ra_elastic u_elastic1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (push[1]),
    .push_cfg   (push_cfg),
    .push_data  (push_data[32 +: 32]),
    .level_next (level_next[3 +: 3]),
    .empty      (buffer_empty[1]),
    .rec_valid  (rec_valid[1]),
    .rec_ready  (rec_ready[1]),
    .rec_cfg    (rec_cfg[1]),
    .rec_data   (rec_data[1])
  );

  ra_elastic u_elastic2 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (push[2]),
    .push_cfg   (push_cfg),
    .push_data  (push_data[64 +: 32]),
    .level_next (level_next[6 +: 3]),
    .empty      (buffer_empty[2]),
    .rec_valid  (rec_valid[2]),
    .rec_ready  (rec_ready[2]),
    .rec_cfg    (rec_cfg[2]),
    .rec_data   (rec_data[2])
  );

  ra_elastic u_elastic3 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (push[3]),
    .push_cfg   (push_cfg),
    .push_data  (push_data[96 +: 32]),
    .level_next (level_next[9 +: 3]),
    .empty      (buffer_empty[3]),
    .rec_valid  (rec_valid[3]),
    .rec_ready  (rec_ready[3]),
    .rec_cfg    (rec_cfg[3]),
    .rec_data   (rec_data[3])
  );

  // Site 3 heads the chain, so nothing comes in on its link
  assign link_valid[4] = 1'b0;
  assign link_data[4]  = 16'd0;

  ra_site u_site3 (
    .clk            (clk),
    .rst_n          (reset_n),
    .site_id        (2'd3),
    .rec_valid      (rec_valid[3]),
    .rec_ready      (rec_ready[3]),
    .rec_cfg        (rec_cfg[3]),
    .rec_data       (rec_data[3]),
    .link_in_valid  (link_valid[4]),
    .link_in_ready  (link_ready[4]),
    .link_in_data   (link_data[4]),
    .link_out_valid (link_valid[3]),
    .link_out_ready (link_ready[3]),
    .link_out_data  (link_data[3]),
    .bist_en        (bist_en),
    .bist_port      (bist_port),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (site_fail[27 +: 9]),
    .idle           (site_idle[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (site_scan_out[3])
  );

  ra_site u_site2 (
    .clk            (clk),
    .rst_n          (reset_n),
    .site_id        (2'd2),
    .rec_valid      (rec_valid[2]),
    .rec_ready      (rec_ready[2]),
    .rec_cfg        (rec_cfg[2]),
    .rec_data       (rec_data[2]),
    .link_in_valid  (link_valid[3]),
    .link_in_ready  (link_ready[3]),
    .link_in_data   (link_data[3]),
    .link_out_valid (link_valid[2]),
    .link_out_ready (link_ready[2]),
    .link_out_data  (link_data[2]),
    .bist_en        (bist_en),
    .bist_port      (bist_port),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (site_fail[18 +: 9]),
    .idle           (site_idle[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (site_scan_out[3]),
    .scan_out       (site_scan_out[2])
  );

  ra_site u_site1 (
    .clk            (clk),
    .rst_n          (reset_n),
    .site_id        (2'd1),
    .rec_valid      (rec_valid[1]),
    .rec_ready      (rec_ready[1]),
    .rec_cfg        (rec_cfg[1]),
    .rec_data       (rec_data[1]),
    .link_in_valid  (link_valid[2]),
    .link_in_ready  (link_ready[2]),
    .link_in_data   (link_data[2]),
    .link_out_valid (link_valid[1]),
    .link_out_ready (link_ready[1]),
    .link_out_data  (link_data[1]),
    .bist_en        (bist_en),
    .bist_port      (bist_port),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (site_fail[9 +: 9]),
    .idle           (site_idle[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (site_scan_out[2]),
    .scan_out       (site_scan_out[1])
  );

  ra_site u_site0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .site_id        (2'd0),
    .rec_valid      (rec_valid[0]),
    .rec_ready      (rec_ready[0]),
    .rec_cfg        (rec_cfg[0]),
    .rec_data       (rec_data[0]),
    .link_in_valid  (link_valid[1]),
    .link_in_ready  (link_ready[1]),
    .link_in_data   (link_data[1]),
    .link_out_valid (link_valid[0]),
    .link_out_ready (link_ready[0]),
    .link_out_data  (link_data[0]),
    .bist_en        (bist_en),
    .bist_port      (bist_port),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (site_fail[0 +: 9]),
    .idle           (site_idle[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (site_scan_out[1]),
    .scan_out       (site_scan_out[0])
  );

  ra_mbist u_mbist (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .start        (bist_start),
    .region_open  (region_open),
    .buffer_empty (buffer_empty),
    .site_idle    (site_idle),
    .site_fail    (site_fail),
    .bist_en      (bist_en),
    .bist_port    (bist_port),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .report_valid (report_valid),
    .report_taken (report_taken),
    .report_sent  (report_sent),
    .report_word0 (report_word0),
    .report_word1 (report_word1)
  );

  ra_result u_result (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .link_valid   (link_valid[0]),
    .link_ready   (link_ready[0]),
    .link_data    (link_data[0]),
    .report_valid (report_valid),
    .report_taken (report_taken),
    .report_sent  (report_sent),
    .report_word0 (report_word0),
    .report_word1 (report_word1),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

endmodule
