// Partition testbench: the handshakes of one ra_site around its reset
`timescale 1ns/1ps

module ra_site_tb;

  localparam logic [1:0] SITE = 2'd1;

  // a lone last, and a passing packet of site 3 with no spare word
  localparam logic [31:0] LONE_LAST     = 32'h4000_0000;
  localparam logic [15:0] PASSING_FIRST = 16'hc000;
  localparam logic [15:0] PAD           = 16'h0000;

  // ports
  logic        clk;
  logic        rst_n;
  logic        rec_valid;
  logic        rec_ready;
  logic        rec_cfg;
  logic [31:0] rec_data;
  logic        link_in_valid;
  logic        link_in_ready;
  logic [15:0] link_in_data;
  logic        link_out_valid;
  logic        link_out_ready;
  logic [15:0] link_out_data;
  logic [8:0]  bist_fail;
  logic        idle;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_out;

  ra_site dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .site_id        (SITE),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_cfg        (rec_cfg),
    .rec_data       (rec_data),
    .link_in_valid  (link_in_valid),
    .link_in_ready  (link_in_ready),
    .link_in_data   (link_in_data),
    .link_out_valid (link_out_valid),
    .link_out_ready (link_out_ready),
    .link_out_data  (link_out_data),
    .bist_en        (1'b0),
    .bist_port      (1'b0),
    .bist_op        (2'd0),
    .bist_addr      (9'd0),
    .bist_data      (1'b0),
    .bist_fail      (bist_fail),
    .idle           (idle),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  real         period_ns;
  string       test_name;
  longint      cycle;
  longint      max_cycles;
  int          errors;
  int          release_edges;
  int          startup_edges = 1;

  // words offered, in the order the ports must take them
  logic [32:0] records[$];
  logic [15:0] link_words[$];
  int          records_taken;
  int          link_words_taken;
  logic [15:0] out_words[$];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // one edge: transfers, checks and the next drive
  always @(posedge clk) begin
    cycle++;
    // A reset register that starts low sees no negedge, so the registers behind it clear only at the first edge.
    // Outputs are judged once that edge has acted.
    if (startup_edges > 0) begin
      startup_edges--;
    end
    else if (rst_n !== 1'b1 || release_edges > 0) begin
      if (rec_ready !== 1'b0)
        fail("rec_ready not low while reset is asserted or released");
      if (link_in_ready !== 1'b0)
        fail("link_in_ready not low while reset is asserted or released");
      if (link_out_valid !== 1'b0)
        fail("link_out_valid not low while reset is asserted or released");
      if (rst_n === 1'b1)
        release_edges--;
    end
    else begin
      if ($isunknown({rec_ready, link_in_ready, link_out_valid}))
        fail("handshake output unknown after reset");
      if (rec_valid && rec_ready === 1'b1) begin
        void'(records.pop_front());
        records_taken++;
      end
      if (link_in_valid && link_in_ready === 1'b1) begin
        void'(link_words.pop_front());
        link_words_taken++;
      end
      if (link_out_valid === 1'b1 && link_out_ready)
        out_words.push_back(link_out_data);
    end

    rec_valid     <= records.size() > 0;
    rec_cfg       <= records.size() > 0 ? records[0][32] : 1'b0;
    rec_data      <= records.size() > 0 ? records[0][31:0] : $urandom();
    link_in_valid <= link_words.size() > 0;
    link_in_data  <= link_words.size() > 0 ? link_words[0] : 16'($urandom());
  end

  // reset

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
    #(period_ns * 0.3);
  endtask

  // Whatever waited upstream is gone with the reset, and new words are offered at once, so that they stand at
  // the ports through the reset and in the first cycle after it.
  task automatic assert_reset();
    string mode;

    mode = test_mode ? " in test mode" : "";
    $display("reset asserted at cycle %0d%s", cycle, mode);
    rst_n = 0;
    records.delete();
    link_words.delete();
    out_words.delete();
    records_taken = 0;
    link_words_taken = 0;
    #(period_ns * 0.05);
    if (startup_edges == 0 && (rec_ready !== 1'b0 || link_in_ready !== 1'b0 || link_out_valid !== 1'b0))
      fail("a handshake output still high just after reset was asserted");
    records.push_back({1'b0, LONE_LAST});
    link_words.push_back(PASSING_FIRST);
    link_words.push_back(PAD);
    rec_valid = 1;
    rec_cfg = 0;
    rec_data = LONE_LAST;
    link_in_valid = 1;
    link_in_data = PASSING_FIRST;
  endtask

  // The partition registers rst_n once more, so the first two edges after the pin rises still see its reset
  // values. In test mode the pin drives its reset tree, and only the first edge does.
  task automatic release_reset(int cycles);
    wait_cycles(cycles);
    rst_n = 1;
    release_edges = test_mode ? 1 : 2;
  endtask

  // a pulse between two edges, which no edge sees
  task automatic pulse_reset();
    assert_reset();
    #(period_ns * 0.25);
    rst_n = 1;
    release_edges = test_mode ? 1 : 2;
  endtask

  // The words offered through the reset are taken once each: the site's lone last gives its packet for region 0,
  // and the passing packet comes out whole. The order of the two packets is free.
  task automatic check_after_reset(string what);
    logic [15:0] own_first;
    bit          own_seen;
    bit          passing_seen;

    own_first = {SITE, 2'd0, 1'b0, 5'd0, 6'd0};
    for (int i = 0; i < 4000 && out_words.size() < 4; i++)
      wait_cycles(1);
    wait_cycles(600);

    if (records_taken != 1 || link_words_taken != 2)
      fail($sformatf("%s: %0d records and %0d link words taken, 1 and 2 offered", what, records_taken,
                     link_words_taken));
    if (out_words.size() != 4) begin
      fail($sformatf("%s: %0d link words out, 4 expected", what, out_words.size()));
      return;
    end
    own_seen = 0;
    passing_seen = 0;
    for (int i = 0; i < 4; i += 2) begin
      if (out_words[i] == own_first && out_words[i + 1] == PAD && !own_seen)
        own_seen = 1;
      else if (out_words[i] == PASSING_FIRST && out_words[i + 1] == PAD && !passing_seen)
        passing_seen = 1;
      else
        fail($sformatf("%s: unexpected link words %04h %04h", what, out_words[i], out_words[i + 1]));
    end
    if (!idle)
      fail($sformatf("%s: site not idle after its packet", what));
    $display("%s: checked", what);
  endtask

  // regions and passing packets that keep the site busy when the reset comes
  task automatic traffic(int cycles);
    for (int i = 0; i < 6; i++) begin
      records.push_back({1'b0, 32'h8000_0000 | (32'(i) << 20) | (32'(i + 1) << 10)});
      records.push_back({1'b0, LONE_LAST});
      link_words.push_back(PASSING_FIRST | 16'(i << 6));
      link_words.push_back(PAD);
    end
    wait_cycles(cycles);
    if (records.size() == 0)
      fail("traffic ended before the reset that should cut it");
  endtask

  task automatic reset_cases();
    check_after_reset("after reset from power-up");

    traffic(700);
    assert_reset();
    release_reset(3);
    check_after_reset("after reset in traffic");

    traffic(450);
    pulse_reset();
    check_after_reset("after a short pulse in traffic");

    // Test mode with scan_en low, as in a scan capture cycle
    test_mode = 1;
    traffic(500);
    assert_reset();
    release_reset(2);
    check_after_reset("after reset in test mode");

    traffic(300);
    pulse_reset();
    check_after_reset("after a short pulse in test mode");
    test_mode = 0;
  endtask

  // clock
  initial begin
    clk = 0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  initial begin
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 40000;
    #1;
    wait (cycle >= max_cycles);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // test sequence
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.7;
    cycle = 0;
    errors = 0;
    release_edges = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset";
    scan_en = 0;
    test_mode = 0;
    link_out_ready = 1;
    rec_valid = 0;
    rec_cfg = 0;
    rec_data = '0;
    link_in_valid = 0;
    link_in_data = '0;
    rst_n = 1;
    #(period_ns * 0.1);
    assert_reset();
    $display("test %s period %0.3f ns", test_name, period_ns);
    release_reset(5);

    case (test_name)
      "reset": reset_cases();
      default: fail({"unknown test ", test_name});
    endcase

    $display("cycles %0d, errors %0d", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
