// Self-checking testbench of inishmore_ra
`timescale 1ns/1ps

module inishmore_ra_tb;
  import ra_checker_pkg::*;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_HOLD_PACKET = 3;
  localparam int READY_LOW = 4;

  // 22 operations per word, 512 words, port A then port B
  localparam longint MARCH_CYCLES = 22 * 512 * 2;

  // ports
  logic clk;
  logic rst_n;
  logic fail_valid;
  logic fail_ready;
  logic fail_header;
  logic [127:0] fail_data;
  logic result_valid;
  logic result_ready;
  logic [31:0] result_data;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  inishmore_ra dut (
    .clk(clk),
    .rst_n(rst_n),
    .fail_valid(fail_valid),
    .fail_ready(fail_ready),
    .fail_header(fail_header),
    .fail_data(fail_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns;
  string test_name;
  int seed;
  int random_regions;
  bit verbose;
  longint max_cycles;
  int fault_site;
  string fault_memory;
  string fault_port;
  logic [8:0] fault_flags [4];

  // bookkeeping
  longint cycle;
  int errors;
  ra_site_model models [4];
  ra_packet expected [4][$];
  logic [63:0] expected_reports[$];
  longint report_earliest[$];
  int bist_starts;
  int reports_seen;
  int reports_total;
  int release_edges;
  int startup_edges = 2;
  int ready_edges;
  int beats_behind_start;

  // stimulus
  ra_stimulus stimulus;
  logic [128:0] current_beat;
  bit current_valid;
  int gap_percent;

  // result side
  int ready_mode;
  int ready_stretch;
  bit stall_seen;
  logic [31:0] stall_data;
  bit in_packet;
  bit in_report;
  int packet_site;
  int packet_words_left;
  logic [15:0] packet_words[$];
  logic [31:0] report_first;
  longint header_cycle [4];

  // workload figures
  longint last_beat_cycle [4];
  longint first_record_cycle;
  longint last_record_cycle;
  longint record_lanes;

  // errors

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string words_text(logic [15:0] words[$]);
    string text;
    text = "";
    foreach (words[i])
      text = {text, $sformatf(" %04h", words[i])};
    return text;
  endfunction

  // stream model, in the order the port accepts beats

  function automatic void take_beat(logic [128:0] beat);
    logic [31:0] lane;
    ra_packet packet;
    bit refused;
    int valid_lanes;

    if (expected_reports.size() > 0) begin
      beats_behind_start++;
      if (beats_behind_start > 1)
        fail("more than one beat accepted behind a BIST start before its report");
    end

    if (beat[128]) begin
      for (int k = 1; k < 4; k++)
        models[k].command(beat[32*k +: 32]);
      lane = beat[31:0];
      if (lane[31:28] == 4'd3) begin
        refused = 0;
        for (int k = 0; k < 4; k++)
          if (models[k].region_open)
            refused = 1;
        if (refused) begin
          expected_reports.push_back({34'd0, 2'b11, 1'b1, 27'd0});
          report_earliest.push_back(cycle);
        end
        else begin
          expected_reports.push_back({14'd0, fault_flags[3], fault_flags[2], 4'b0011, 1'b0, 9'd0, fault_flags[1], fault_flags[0]});
          report_earliest.push_back(cycle + MARCH_CYCLES);
        end
        bist_starts++;
        beats_behind_start = 0;
      end
      else
        models[0].command(lane);
      return;
    end

    if (verbose)
      $display("beat at cycle %0d", cycle);
    valid_lanes = 0;
    for (int k = 0; k < 4; k++) begin
      lane = beat[32*k +: 32];
      if (lane[31])
        valid_lanes++;
      packet = models[k].record(lane);
      if (models[k].violation != "") begin
        fail({"stimulus: ", models[k].violation});
        models[k].violation = "";
      end
      if (packet != null) begin
        packet.bist_starts_ahead = bist_starts;
        packet.content_unchecked = (k == fault_site);
        expected[k].push_back(packet);
        last_beat_cycle[k] = cycle;
      end
    end
    if (valid_lanes > 0) begin
      if (record_lanes == 0)
        first_record_cycle = cycle;
      last_record_cycle = cycle;
      record_lanes += valid_lanes;
    end
  endfunction

  // result stream

  function automatic void check_coverage(ra_packet packet, logic [15:0] words[$]);
    bit row_spare[int];
    bit column_spare[int];
    for (int i = 1; i < words.size(); i++) begin
      if (words[i][15]) begin
        if (words[i][14])
          column_spare[int'(words[i][9:0])] = 1;
        else
          row_spare[int'(words[i][9:0])] = 1;
      end
    end
    foreach (packet.cell_row[i])
      if (!row_spare.exists(packet.cell_row[i]) && !column_spare.exists(packet.cell_column[i])) begin
        fail($sformatf("site %0d region %0d repaired but cell (%0d,%0d) is not covered", packet.site,
                       packet.region, packet.cell_row[i], packet.cell_column[i]));
        break;
      end
  endfunction

  function automatic void take_packet();
    ra_packet packet;
    int site;
    site = packet_site;
    if (expected[site].size() == 0) begin
      fail($sformatf("unexpected packet from site %0d:%s", site, words_text(packet_words)));
      return;
    end
    packet = expected[site].pop_front();
    if (verbose)
      $display("packet site %0d region %0d status %0d:%s", site, packet.region, packet.status, words_text(packet_words));
    if (packet.bist_starts_ahead > reports_seen)
      fail($sformatf("site %0d region %0d packet came ahead of the BIST report of a start ahead of it", site,
                     packet.region));
    if (packet.content_unchecked) begin
      if (packet_words[0][15:14] != 2'(site) || packet_words[0][10:6] != 5'(packet.region))
        fail($sformatf("site %0d header %04h, region %0d expected", site, packet_words[0], packet.region));
      return;
    end
    if (packet_words != packet.words) begin
      fail($sformatf("site %0d region %0d got%s, expected%s", site, packet.region, words_text(packet_words),
                     words_text(packet.words)));
      return;
    end
    if (packet.status == STATUS_REPAIRED)
      check_coverage(packet, packet_words);
  endfunction

  function automatic void take_result(logic [31:0] word);
    logic [63:0] report;
    logic [15:0] header;
    int length;

    // report, second word
    if (in_report) begin
      in_report = 0;
      report = {word, report_first};
      reports_seen++;
      reports_total++;
      if (expected_reports.size() == 0)
        fail($sformatf("unexpected BIST report %08h %08h", report_first, word));
      else if (report != expected_reports[0])
        fail($sformatf("BIST report %08h %08h, expected %08h %08h", report_first, word,
                       expected_reports[0][31:0], expected_reports[0][63:32]));
      if (expected_reports.size() > 0) begin
        if (cycle < report_earliest[0])
          fail($sformatf("BIST report %0d cycles after its start, March SS needs %0d", cycle - report_earliest[0] +
                         MARCH_CYCLES, MARCH_CYCLES));
        void'(expected_reports.pop_front());
        void'(report_earliest.pop_front());
      end
      beats_behind_start = 0;
      return;
    end

    // packet start
    if (!in_packet) begin
      header = word[31:16];
      if (header[13:12] == 2'd3) begin
        in_report = 1;
        report_first = word;
        return;
      end
      length = 1 + int'(header[5:0]);
      if (header[5:0] > 6'(2 * SPARES))
        fail($sformatf("header %04h names more than %0d spares", header, 2 * SPARES));
      if (length % 2 == 1)
        length++;
      in_packet = 1;
      packet_site = int'(header[15:14]);
      header_cycle[packet_site] = cycle;
      packet_words_left = length;
      packet_words.delete();
    end

    // packet body
    packet_words.push_back(word[31:16]);
    packet_words.push_back(word[15:0]);
    packet_words_left -= 2;
    if (packet_words_left <= 0) begin
      in_packet = 0;
      take_packet();
    end
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_RANDOM:
        return stimulus.chance(50);
      READY_STRETCHES: begin
        if (ready_stretch > 0) begin
          ready_stretch--;
          return result_ready;
        end
        ready_stretch = result_ready ? stimulus.pick(100, 1500) : stimulus.pick(20, 300);
        return !result_ready;
      end
      READY_HOLD_PACKET:
        return !(in_packet && packet_words_left >= 2);
      READY_LOW:
        return 0;
      default:
        return 1;
    endcase
  endfunction

  // one edge: transfers, checks and the next drive
  always @(posedge clk) begin
    cycle++;
    // A netlist that starts at random can hold a synchronized reset low from time zero, so that no edge of it
    // reaches the registers behind it before the first clock edge. Outputs are judged once that edge has acted.
    if (startup_edges > 0) begin
      startup_edges--;
    end
    else if (rst_n !== 1'b1 || release_edges > 0) begin
      if (fail_ready !== 1'b0)
        fail("fail_ready not low while reset is asserted or released");
      if (result_valid !== 1'b0)
        fail("result_valid not low while reset is asserted or released");
      stall_seen = 0;
      if (rst_n === 1'b1)
        release_edges--;
    end
    else begin
      if ($isunknown({fail_ready, result_valid}))
        fail("handshake output unknown after reset");
      if (ready_edges > 0) begin
        ready_edges--;
        if (ready_edges == 0 && fail_ready !== 1'b1)
          fail("fail_ready not high from the first edge after a release in test mode");
      end

      // result stream
      if (stall_seen && (result_valid !== 1'b1 || result_data !== stall_data))
        fail($sformatf("result word %08h withdrawn or changed while result_ready was low", stall_data));
      if (result_valid === 1'b1 && result_ready)
        take_result(result_data);
      stall_seen = result_valid === 1'b1 && !result_ready;
      stall_data = result_data;

      // fail stream
      if (current_valid && fail_ready === 1'b1) begin
        take_beat(current_beat);
        current_valid = 0;
      end
    end

    // next beat
    if (!current_valid && stimulus.beats.size() > 0 && !stimulus.chance(gap_percent)) begin
      current_beat = stimulus.beats.pop_front();
      current_valid = 1;
    end
    fail_valid <= current_valid;
    fail_header <= current_valid ? current_beat[128] : 1'($urandom());
    fail_data <= current_valid ? current_beat[127:0] : {$urandom(), $urandom(), $urandom(), $urandom()};
    result_ready <= next_ready();
  end

  // reset and waits

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
    #(period_ns * 0.3);
  endtask

  function automatic void flush_all();
    stimulus.flush();
    current_valid = 0;
    for (int k = 0; k < 4; k++) begin
      expected[k].delete();
      models[k].reset();
      header_cycle[k] = 0;
      last_beat_cycle[k] = 0;
    end
    expected_reports.delete();
    report_earliest.delete();
    in_packet = 0;
    in_report = 0;
    stall_seen = 0;
    bist_starts = 0;
    reports_seen = 0;
    beats_behind_start = 0;
    record_lanes = 0;
  endfunction

  // asserted between edges, with the handshake outputs checked at once
  task automatic assert_reset();
    $display("reset asserted at cycle %0d", cycle);
    rst_n = 0;
    flush_all();
    #(period_ns * 0.05);
    if (fail_ready !== 1'b0 || result_valid !== 1'b0)
      fail("fail_ready or result_valid still high just after reset was asserted");
  endtask

  // The top synchronizer takes two edges. In test mode the pin drives the reset trees, so fail_ready rises at the
  // first edge and is seen high at the second.
  task automatic release_reset(int cycles);
    wait_cycles(cycles);
    rst_n = 1;
    release_edges = test_mode ? 0 : 2;
    ready_edges = test_mode ? 2 : 0;
  endtask

  // a pulse between two edges, which no edge sees
  task automatic pulse_reset();
    assert_reset();
    #(period_ns * 0.25);
    rst_n = 1;
    release_edges = test_mode ? 0 : 2;
    ready_edges = test_mode ? 2 : 0;
  endtask

  function automatic bit drained();
    if (stimulus.beats.size() > 0 || current_valid || in_packet || in_report || expected_reports.size() > 0)
      return 0;
    for (int k = 0; k < 4; k++)
      if (expected[k].size() > 0)
        return 0;
    return stimulus.empty();
  endfunction

  task automatic wait_drain(int limit, string what);
    longint start;
    start = cycle;
    stimulus.merge();
    while (!drained()) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (beats %0d, expected packets %0d %0d %0d %0d, reports %0d)",
                       what, limit, stimulus.beats.size() + int'(current_valid), expected[0].size(), expected[1].size(),
                       expected[2].size(), expected[3].size(), expected_reports.size()));
        return;
      end
      wait_cycles(1);
    end
  endtask

  task automatic wait_accepted(int limit);
    longint start;
    start = cycle;
    stimulus.merge();
    while (stimulus.beats.size() > 0 || current_valid) begin
      if (cycle - start > limit) begin
        fail("fail stream stalled");
        return;
      end
      wait_cycles(1);
    end
  endtask

  // cases of the design review

  task automatic review_cases();
    for (int distance = 1; distance <= 4; distance++) begin
      for (int k = 0; k < 4; k++) begin
        stimulus.distance_case(k, distance);
        stimulus.count_order_case(k, distance);
      end
      wait_drain(60000, $sformatf("distance %0d", distance));
    end

    for (int k = 0; k < 4; k++)
      stimulus.walking_column(k);
    wait_drain(20000, "walking column");

    for (int k = 0; k < 4; k++)
      stimulus.single_and_sparse(k);
    wait_drain(40000, "single and sparse cells");

    for (int k = 0; k < 4; k++)
      stimulus.clean_and_odd(k);
    wait_drain(40000, "clean and odd regions");

    for (int k = 0; k < 4; k++)
      stimulus.clean_beside_one_spare(k);
    wait_drain(20000, "clean regions beside one spare");

    for (int k = 0; k < 4; k++)
      stimulus.seventeen_rows(k);
    wait_drain(40000, "17 rows");

    for (int k = 0; k < 4; k++)
      stimulus.must_repair_rows(k);
    wait_drain(80000, "must-repair rows");

    for (int k = 0; k < 4; k++)
      stimulus.row_and_column(k);
    wait_drain(20000, "row and column must-repair");

    for (int k = 0; k < 4; k++)
      stimulus.count_across_must_repair(k);
    wait_drain(20000, "count across a must-repair row");

    for (int k = 0; k < 4; k++)
      stimulus.bound_2rc(k);
    wait_drain(20000, "2RC bound");

    for (int k = 0; k < 4; k++) begin
      models[k].allow_repeats = 1;
      stimulus.repeats(k);
    end
    wait_drain(20000, "repeated reports");
    for (int k = 0; k < 4; k++)
      models[k].allow_repeats = 0;

    for (int k = 0; k < 4; k++)
      stimulus.example(k);
    wait_drain(20000, "example");

    for (int depth = 4; depth >= 2; depth--) begin
      for (int k = 0; k < 4; k++)
        stimulus.backtrack_case(k, depth);
      wait_drain(20000, $sformatf("backtracking at depth %0d", depth));
    end

    for (int k = 0; k < 4; k++)
      stimulus.backtrack_when_out(k);
    wait_drain(20000, "backtracking with one dimension out");

    for (int k = 0; k < 4; k++)
      stimulus.flip_fills_queue(k);
    wait_drain(20000, "flip that fills the entry queue");

    for (int k = 0; k < 4; k++) begin
      stimulus.assignment_order(k, 0);
      stimulus.assignment_order(k, 1);
      stimulus.assignment_order(k, 0);
    end
    wait_drain(40000, "assignment order");

    for (int k = 0; k < 4; k++)
      for (int variant = 0; variant < 4; variant++)
        stimulus.must_repair_neighbors(k, variant[0], variant[1]);
    wait_drain(80000, "records one bit away from must-repair lines");

    for (int step = 0; step < 8; step++)
      for (int k = 0; k < 4; k++)
        stimulus.level_ladder(k, step);
    wait_drain(200000, "every level in every map group");
  endtask

  // one or more per row of the Errors table

  task automatic error_cases();
    for (int extra = 275; extra <= 276; extra++) begin
      for (int k = 0; k < 4; k++)
        stimulus.long_list(k, extra);
      wait_drain(100000, $sformatf("list of %0d entries", 544 + extra));
    end

    for (int k = 0; k < 4; k++)
      stimulus.past_bound(k);
    wait_drain(100000, "513 remaining");

    for (int k = 0; k < 4; k++)
      stimulus.no_spare(k);
    wait_drain(20000, "must-repair without spare");

    for (int k = 0; k < 4; k++)
      stimulus.out_of_range(k);
    wait_drain(20000, "range");

    for (int k = 0; k < 4; k++)
      stimulus.mid_region_commands(k);
    wait_drain(20000, "mid-region commands");

    // BIST starts in lanes 1 to 3 and reserved opcodes in lane 0 are ignored
    for (int k = 0; k < 4; k++)
      stimulus.clamps_and_reserved(k);
    stimulus.merge();
    stimulus.beats.push_back({1'b1, 4'd3, 28'd0, 4'd3, 28'd5, 4'd3, 28'd7, 4'd0, 28'd0});
    stimulus.beats.push_back({1'b1, 4'd3, 28'd9, 4'd0, 28'd0, 4'd3, 28'd0, 4'd7, 28'd0});
    for (int k = 0; k < 4; k++)
      stimulus.random_region_in(k, 3, 0, 4, 0, 4);
    wait_drain(20000, "clamps and reserved opcodes");

    for (int depth = 0; depth <= 4; depth++) begin
      for (int k = 0; k < 4; k++)
        stimulus.depth_case(k, depth);
      wait_drain(40000, $sformatf("depth %0d", depth));
    end
  endtask

  task automatic random_traffic(int regions);
    for (int i = 0; i < regions; i++) begin
      for (int k = 0; k < 4; k++)
        stimulus.random_region(k);
      if (i % 4 == 3)
        stimulus.merge();
    end
    wait_drain(regions * 8000, "random regions");
  endtask

  // BIST starts: behind a last with records behind, refused, and behind held packets

  task automatic bist_cases();
    for (int k = 0; k < 4; k++)
      stimulus.random_region_in(k, 20, 0, 8, 0, 8);
    stimulus.bist_start(stimulus.settings_word(4, 3, 3), stimulus.geometry_word(511, 511), stimulus.settings_word(1, 2, 2));
    for (int k = 0; k < 4; k++)
      stimulus.random_region_in(k, 12, 500, 16, 500, 16);
    wait_drain(40000, "BIST behind last");

    // region open on site 2, refused, and the other lanes still taken
    stimulus.record(2, 7, 9, 0);
    stimulus.record(2, 8, 9, 0);
    stimulus.bist_start(stimulus.settings_word(4, 1, 1), stimulus.geometry_word(300, 300),
                        stimulus.settings_word(0, 3, 0));
    stimulus.record(2, 400, 9, 0);
    stimulus.close(2);
    stimulus.record(0, 4, 4, 1);
    for (int k = 1; k < 4; k++)
      stimulus.random_region_in(k, 6, 298, 4, 298, 4);
    wait_drain(20000, "refused BIST");

    // packets held at the result port ahead of the start
    ready_mode = READY_LOW;
    for (int k = 0; k < 4; k++)
      stimulus.random_region_in(k, 6, 0, 4, 0, 4);
    stimulus.bist_start(stimulus.none_word(), stimulus.none_word(), stimulus.none_word());
    for (int k = 0; k < 4; k++)
      stimulus.record(k, 1, 1, 1);
    stimulus.merge();
    wait_cycles(3000);
    ready_mode = READY_RANDOM;
    wait_drain(40000, "BIST behind held packets");
  endtask

  task automatic bist_fault_case();
    for (int k = 0; k < 4; k++)
      if (k != fault_site)
        stimulus.random_region_in(k, 20, 0, 8, 0, 8);
    stimulus.bist_start(stimulus.none_word(), stimulus.none_word(), stimulus.none_word());
    for (int k = 0; k < 4; k++)
      if (k != fault_site)
        stimulus.random_region_in(k, 20, 0, 8, 0, 8);
    wait_drain(40000, "BIST with a fault");
  endtask

  // reset alone, in traffic, in allocation, in a packet and in BIST

  task automatic reset_then_traffic(int hold, string what);
    assert_reset();
    for (int k = 0; k < 4; k++)
      stimulus.after_reset(k);
    stimulus.merge();
    release_reset(hold);
    wait_drain(20000, what);
  endtask

  task automatic reset_cases();
    for (int k = 0; k < 4; k++) begin
      stimulus.away_from_defaults(k);
      for (int i = 0; i < 3; i++)
        stimulus.random_region_in(k, 8, 0, 5, 0, 5);
    end
    wait_drain(20000, "before reset alone");
    reset_then_traffic(4, "after reset alone");

    // traffic
    for (int k = 0; k < 4; k++) begin
      stimulus.away_from_defaults(k);
      for (int i = 0; i < 40; i++)
        stimulus.random_region_in(k, 10, 0, 8, 0, 8);
    end
    stimulus.merge();
    wait_cycles(1200);
    if (stimulus.beats.size() == 0)
      fail("traffic ended before the reset that should cut it");
    reset_then_traffic(3, "after reset in traffic");

    // allocation
    stimulus.full_list(1);
    for (int k = 0; k < 4; k++)
      if (k != 1)
        stimulus.random_region_in(k, 3, 0, 3, 0, 3);
    wait_accepted(20000);
    wait_cycles(3000);
    if (expected[1].size() == 0)
      fail("allocation of the full list ended before the reset that should cut it");
    reset_then_traffic(2, "after reset in allocation");

    // packet
    for (int k = 0; k < 4; k++)
      stimulus.long_packet(k);
    ready_mode = READY_HOLD_PACKET;
    wait_accepted(20000);
    for (int i = 0; i < 40000 && !(in_packet && packet_words_left >= 2); i++)
      wait_cycles(1);
    wait_cycles(10);
    if (!in_packet)
      fail("no packet stood half sent for the reset");
    ready_mode = READY_ALWAYS;
    reset_then_traffic(3, "after reset in a packet");

    // random times in random traffic
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 10; j++)
        for (int k = 0; k < 4; k++)
          stimulus.random_region(k);
      stimulus.merge();
      ready_mode = READY_RANDOM;
      wait_cycles(stimulus.pick(1, 4000));
      reset_then_traffic(stimulus.pick(1, 6), "after a reset at a random time");
    end
    ready_mode = READY_ALWAYS;

    // BIST, last because the macro models may stop the run on it
    stimulus.bist_start(stimulus.none_word(), stimulus.none_word(), stimulus.none_word());
    wait_cycles(6000);
    if (expected_reports.size() == 0)
      fail("BIST ended before the reset that should cut it");
    reset_then_traffic(5, "after reset in BIST");

    // pulses shorter than a period, in traffic and in allocation
    pulse_cases("short pulse");

    // Test mode with scan_en low, as in a scan capture cycle: the reset trees follow the pin
    test_mode = 1;
    reset_then_traffic(2, "after reset in test mode");
    pulse_cases("short pulse in test mode");
    test_mode = 0;
    reset_then_traffic(1, "after leaving test mode");
  endtask

  task automatic pulse_cases(string what);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 20; i++)
        stimulus.random_region_in(k, 10, 0, 8, 0, 8);
    stimulus.merge();
    wait_cycles(700);
    if (stimulus.beats.size() == 0)
      fail("traffic ended before the reset pulse that should cut it");
    pulse_reset();
    for (int k = 0; k < 4; k++)
      stimulus.after_reset(k);
    wait_drain(20000, {what, " in traffic"});

    stimulus.full_list(2);
    wait_accepted(20000);
    wait_cycles(2000);
    if (expected[2].size() == 0)
      fail("allocation of the full list ended before the reset pulse that should cut it");
    pulse_reset();
    for (int k = 0; k < 4; k++)
      stimulus.after_reset(k);
    wait_drain(20000, {what, " in allocation"});

    stimulus.bist_start(stimulus.none_word(), stimulus.none_word(), stimulus.none_word());
    wait_cycles(6000);
    if (expected_reports.size() == 0)
      fail("BIST ended before the reset pulse that should cut it");
    pulse_reset();
    for (int k = 0; k < 4; k++)
      stimulus.after_reset(k);
    wait_drain(20000, {what, " in BIST"});
  endtask

  // sustained capture of four full lists, with figures

  task automatic workload();
    longint slowest;
    real rate;

    // Records start after the count clear that follows reset, so the window holds capture alone.
    wait_cycles(400);
    for (int k = 0; k < 4; k++)
      stimulus.full_list(k);
    stimulus.merge();
    wait_drain(60000, "workload");

    rate = real'(record_lanes) / (4.0 * real'(last_record_cycle - first_record_cycle + 1));
    // a site still allocating counts up to now
    slowest = 0;
    for (int k = 0; k < 4; k++) begin
      if (expected[k].size() > 0)
        header_cycle[k] = cycle;
      if (header_cycle[k] - last_beat_cycle[k] > slowest)
        slowest = header_cycle[k] - last_beat_cycle[k];
    end
    $display("FIGURE capture_rate %0.3f", rate);
    $display("FIGURE alloc_cycles %0d", slowest);
    if (record_lanes != 4 * 512)
      fail($sformatf("workload accepted %0d record lanes, 2048 sent", record_lanes));
  endtask

  // clock
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.7;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  initial begin
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 600000;
    #1;
    wait (cycle >= max_cycles);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // test sequence
  initial begin
    cycle = 0;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("regions=%d", random_regions))
      random_regions = 80;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    fault_site = -1;
    if (!$value$plusargs("fault_memory=%s", fault_memory))
      fault_memory = "";
    void'($value$plusargs("fault_site=%d", fault_site));
    for (int k = 0; k < 4; k++)
      fault_flags[k] = 9'd0;
    if (fault_site >= 0 && fault_site < 4) begin
      case (fault_memory)
        "count_row": fault_flags[fault_site] = 9'b000000011;
        "count_col": fault_flags[fault_site] = 9'b000001100;
        "level_row": fault_flags[fault_site] = 9'b000110000;
        "level_col": fault_flags[fault_site] = 9'b011000000;
        "fail_list": fault_flags[fault_site] = 9'b100000000;
        default: fail({"unknown fault memory ", fault_memory});
      endcase
      // a stuck bit of one read port shows in that port's flag alone
      if ($value$plusargs("fault_port=%s", fault_port)) begin
        if (fault_port == "A")
          fault_flags[fault_site] &= 9'b001010101;
        else if (fault_port == "B")
          fault_flags[fault_site] &= 9'b010101010;
        else
          fail({"unknown fault port ", fault_port});
        if (fault_memory == "fail_list")
          fail("the fail list has one port, so a port fault needs a two-port memory");
      end
    end

    stimulus = new();
    for (int k = 0; k < 4; k++)
      models[k] = new(k);
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    ready_stretch = 0;
    release_edges = 0;
    ready_edges = 0;
    reports_total = 0;
    current_valid = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 4'd0;
    fail_valid = 0;
    fail_header = 0;
    fail_data = '0;
    result_ready = 0;
    rst_n = 1;
    flush_all();
    #(period_ns * 0.1);
    rst_n = 0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // records wait at the port from the first cycle after reset
    if (test_name != "workload")
      for (int k = 0; k < 4; k++)
        if (k != fault_site)
          stimulus.random_region_in(k, 4, 0, 4, 0, 4);
    stimulus.merge();
    release_reset(5);

    case (test_name)
      "workload": workload();
      "cases": review_cases();
      "errors": error_cases();
      "random": begin
        stimulus.random_filler = 1;
        random_traffic(random_regions);
      end
      "backpressure": begin
        stimulus.random_filler = 1;
        gap_percent = 10;
        ready_mode = READY_STRETCHES;
        random_traffic(random_regions / 2);
        ready_mode = READY_RANDOM;
        random_traffic(random_regions / 2);
      end
      "bist": bist_cases();
      "bist_fault": bist_fault_case();
      "reset": reset_cases();
      default: fail({"unknown test ", test_name});
    endcase

    wait_drain(20000, "end of test");
    for (int k = 0; k < 4; k++)
      $display("site %0d: %0d repaired, %0d unrepairable, %0d aborted, %0d flips", k,
               models[k].regions_by_status[0], models[k].regions_by_status[1], models[k].regions_by_status[2],
               models[k].flips);
    $display("cycles %0d, %0d BIST reports, errors %0d", cycle, reports_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
