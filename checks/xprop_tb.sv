// Four-state check of inishmore_ra: no control output unknown after reset
`timescale 1ns/1ps

module xprop_tb;

  logic         clk;
  logic         rst_n;
  logic         fail_valid;
  logic         fail_ready;
  logic         fail_header;
  logic [127:0] fail_data;
  logic         result_valid;
  logic         result_ready;
  logic [31:0]  result_data;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  inishmore_ra dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fail_valid   (fail_valid),
    .fail_ready   (fail_ready),
    .fail_header  (fail_header),
    .fail_data    (fail_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  integer report;
  integer sampled;
  integer unknown;
  integer words;
  integer beats;
  bit     released;

  initial begin
    clk = 1'b0;
    forever #4.35 clk = ~clk;
  end

  // Top outputs, and the partitions' own control outputs through the hierarchy
  function automatic bit known(input logic [63:0] value);
    return !$isunknown(value);
  endfunction

  task automatic expect_known(input string name, input logic [63:0] value);
    if (!known(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $fdisplay(report, "FAIL %s is %0h at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (released) begin
      sampled++;
      expect_known("fail_ready", fail_ready);
      expect_known("result_valid", result_valid);
      expect_known("scan_out", scan_out);
      if (result_valid === 1'b1) begin
        expect_known("result_data", result_data);
      end
      expect_known("u_site0.rec_ready", dut.u_site0.rec_ready);
      expect_known("u_site0.link_in_ready", dut.u_site0.link_in_ready);
      expect_known("u_site0.link_out_valid", dut.u_site0.link_out_valid);
      expect_known("u_site0.idle", dut.u_site0.idle);
      expect_known("u_site0.bist_fail", dut.u_site0.bist_fail);
      expect_known("u_site3.rec_ready", dut.u_site3.rec_ready);
      expect_known("u_site3.link_out_valid", dut.u_site3.link_out_valid);
      expect_known("u_site3.idle", dut.u_site3.idle);
    end
  end

  always @(posedge clk) begin
    if (released && result_valid === 1'b1 && result_ready === 1'b1) begin
      words++;
    end
  end

  // One beat: four lanes, held until fail_ready takes it
  task automatic send(input logic header, input logic [127:0] data);
    @(negedge clk);
    fail_valid  = 1'b1;
    fail_header = header;
    fail_data   = data;
    do begin
      @(posedge clk);
    end while (fail_ready !== 1'b1 && $time < 200000);
    beats++;
    @(negedge clk);
    fail_valid = 1'b0;
    fail_data  = '0;
  endtask

  function automatic logic [31:0] record(input bit last, input int row, input int column);
    return {1'b1, last, row[9:0], column[9:0], 10'd0};
  endfunction

  function automatic logic [127:0] all_lanes(input logic [31:0] lane);
    return {lane, lane, lane, lane};
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("report=%s", path)) begin
      path = "xprop.txt";
    end
    report = $fopen(path, "w");
    sampled = 0;
    unknown = 0;
    words = 0;
    beats = 0;
    released = 1'b0;

    rst_n        = 1'b0;
    fail_valid   = 1'b0;
    fail_header  = 1'b0;
    fail_data    = '0;
    result_ready = 1'b1;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    released = 1'b1;

    // Geometry and settings, then one region of five fails per site
    send(1'b1, all_lanes({4'd1, 8'd0, 10'd1023, 10'd1023}));
    send(1'b1, all_lanes({4'd2, 13'd0, 3'd4, 2'd0, 5'd16, 5'd16}));
    send(1'b0, all_lanes(record(1'b0, 5, 7)));
    send(1'b0, all_lanes(record(1'b0, 5, 8)));
    send(1'b0, all_lanes(record(1'b0, 9, 7)));
    send(1'b0, all_lanes(record(1'b0, 300, 40)));
    send(1'b0, all_lanes(record(1'b1, 301, 41)));

    // Signatures of every site, then a few idle cycles
    repeat (3000) @(posedge clk);
    @(negedge clk);

    if (beats != 7) begin
      $fdisplay(report, "FAIL %0d of 7 beats taken", beats);
      unknown++;
    end
    if (words == 0) begin
      $fdisplay(report, "FAIL no result word seen");
      unknown++;
    end
    $fdisplay(report, "%s %0d samples after reset, %0d beats, %0d result words, %0d unknown",
              unknown == 0 ? "PASS" : "FAIL", sampled, beats, words, unknown);
    $fclose(report);
    if (unknown != 0) begin
      $fatal(1, "unknown control outputs after reset, see %s", path);
    end
    $finish;
  end

endmodule
