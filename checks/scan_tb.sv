// Scan shift of every chain of the flat netlist: zeros, ones, alternating and random bits
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 40000;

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

  // Shift clock of 25 MHz
  initial begin
    clk = 1'b0;
    forever begin
      #20 clk = 1'b1;
      #20 clk = 1'b0;
    end
  end

  logic   sent     [CHAINS][MAX_CYCLES];
  logic   seen     [CHAINS][MAX_CYCLES];
  int     expected [CHAINS];
  int     segment;
  int     cycles;
  int     report;
  int     failures;
  string  path;

  // Pattern bit of cycle t: zeros, ones, 0101 and random, one segment each, then zeros to flush
  function automatic logic pattern(input int chain, input int t);
    int part;
    part = t / segment;
    case (part)
      0: return 1'b0;
      1: return 1'b1;
      2: return t[0];
      3: return $urandom % 2;
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    int longest;
    int measured;
    int checked;
    int wrong;
    int first_wrong;
    int given;

    if (!$value$plusargs("report=%s", path)) begin
      path = "scan.txt";
    end
    report = $fopen(path, "w");
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $fdisplay(report, "FAIL chain %0d: no length given", chain);
        failures++;
        given = 0;
      end
      expected[chain] = given;
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    segment = longest + 8;
    cycles = 5 * segment;
    if (cycles > MAX_CYCLES) begin
      $fdisplay(report, "FAIL chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1, "chains too long");
    end

    // Shift mode from the start, reset released: shifted data must never reset a chain
    rst_n       = 1'b1;
    scan_en     = 1'b1;
    test_mode   = 1'b1;
    fail_valid  = 1'b0;
    fail_header = 1'b0;
    fail_data   = '0;
    result_ready = 1'b0;

    for (int t = 0; t < cycles; t++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][t] = pattern(chain, t);
        scan_in[chain] = sent[chain][t];
      end
      #18;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
      end
      #21;
    end

    // Each bit out must be the bit sent one chain length earlier
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int t = segment; t < cycles && measured < 0; t++) begin
        if (seen[chain][t] === 1'b1) begin
          measured = t - segment;
        end
      end
      checked = 0;
      wrong = 0;
      first_wrong = -1;
      for (int t = expected[chain]; t < cycles; t++) begin
        checked++;
        if (seen[chain][t] !== sent[chain][t - expected[chain]]) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = t;
          end
        end
      end
      if (wrong == 0 && expected[chain] > 0) begin
        $fdisplay(report, "PASS chain %0d: %0d flops, measured %0d, %0d bits out checked", chain, expected[chain], measured, checked);
      end else if (first_wrong >= 0) begin
        failures++;
        $fdisplay(report, "FAIL chain %0d: %0d flops expected, measured %0d, %0d of %0d bits out wrong, first at cycle %0d (%b for %b)",
                  chain, expected[chain], measured, wrong, checked, first_wrong, seen[chain][first_wrong],
                  sent[chain][first_wrong - expected[chain]]);
      end else begin
        failures++;
        $fdisplay(report, "FAIL chain %0d: no length to check against, measured %0d", chain, measured);
      end
    end
    $fdisplay(report, "%0d failed", failures);
    $fclose(report);
    if (failures != 0) begin
      $fatal(1, "scan shift failed, see %s", path);
    end
    $finish;
  end

endmodule
