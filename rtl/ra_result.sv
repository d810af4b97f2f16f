// Result stream. Link words from site 0 pass a two-entry skid buffer and are paired into 32-bit words, the first
// of a pair in the upper half. The header's spare count gives each packet's length, so we know the packet
// boundaries and put the two-word BIST report only between packets. result_data comes from a flop and holds
// until it is taken.
module ra_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_valid,
  output logic        link_ready,
  input  logic [15:0] link_data,
  input  logic        report_valid,
  output logic        report_taken,
  output logic        report_sent,
  input  logic [31:0] report_word0,
  input  logic [31:0] report_word1,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_data
);

  typedef enum logic [1:0] {
    REPORT_IDLE,
    REPORT_SECOND,
    REPORT_LAST
  } report_state_t;

  // link skid buffer
  logic [15:0] skid_head;
  logic [15:0] skid_tail;
  logic [1:0]  skid_clk;
  logic [1:0]  skid_load;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;
  logic        head_valid;

  assign skid_push  = link_valid & link_ready;
  assign head_valid = skid_count != 2'd0;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop && !skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      link_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      link_ready <= skid_count_next <= 2'd1;
    end
  end

  assign skid_load[0] = (skid_push & (skid_count == (skid_pop ? 2'd1 : 2'd0))) | (skid_pop & (skid_count == 2'd2));
  assign skid_load[1] = skid_push & (skid_count == (skid_pop ? 2'd2 : 2'd1));

  ra_clock_gate u_skid_gate_0 (
    .clk         (clk),
    .enable      (skid_load[0]),
    .test_enable (scan_en),
    .gated_clk   (skid_clk[0])
  );

  ra_clock_gate u_skid_gate_1 (
    .clk         (clk),
    .enable      (skid_load[1]),
    .test_enable (scan_en),
    .gated_clk   (skid_clk[1])
  );

  always_ff @(posedge skid_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= 16'd0;
    end else if (skid_pop && skid_count == 2'd2) begin
      skid_head <= skid_tail;
    end else begin
      skid_head <= link_data;
    end
  end

  always_ff @(posedge skid_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      skid_tail <= 16'd0;
    end else begin
      skid_tail <= link_data;
    end
  end

  // pairing and packet boundaries
  report_state_t report_state;
  logic        half_valid;
  logic [15:0] half_word;
  logic        half_clk;
  logic [5:0]  words_left;
  logic        boundary;
  logic        out_free;
  logic        take_half;
  logic        take_pair;
  logic        load_first;
  logic        load_second;
  logic        load;
  logic        out_report_last;
  logic        out_clk;
  logic [5:0]  spares;

  assign out_free    = ~result_valid | result_ready;
  assign boundary    = ~half_valid & (words_left == 6'd0);
  assign load_first  = out_free & boundary & report_valid & (report_state == REPORT_IDLE);
  assign load_second = out_free & (report_state == REPORT_SECOND);
  assign take_half   = head_valid & ~half_valid & ~(boundary & report_valid) & (report_state != REPORT_SECOND);
  assign take_pair   = head_valid & half_valid & out_free & (report_state != REPORT_SECOND);
  assign skid_pop    = take_half | take_pair;
  assign load        = load_first | load_second | take_pair;

  // A packet is the header, its spare words and a pad word up to an even count
  assign spares = skid_head[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      words_left <= 6'd0;
    end else if (take_half) begin
      half_valid <= 1'b1;
      if (words_left == 6'd0) begin
        words_left <= spares[0] ? spares : spares + 6'd1;
      end else begin
        words_left <= words_left - 6'd1;
      end
    end else if (take_pair) begin
      half_valid <= 1'b0;
      words_left <= words_left - 6'd1;
    end
  end

  ra_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (take_half),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_word <= 16'd0;
    end else begin
      half_word <= skid_head;
    end
  end

  // report insertion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_state <= REPORT_IDLE;
      report_sent  <= 1'b0;
    end else begin
      report_sent <= 1'b0;
      case (report_state)
        REPORT_IDLE: begin
          if (load_first) begin
            report_state <= REPORT_SECOND;
          end
        end
        REPORT_SECOND: begin
          if (load_second) begin
            report_state <= REPORT_LAST;
          end
        end
        default: begin
          if (result_valid && result_ready && out_report_last) begin
            report_state <= REPORT_IDLE;
            report_sent  <= 1'b1;
          end
        end
      endcase
    end
  end

  // Registered, so that result_ready reaches no register outside this unit. report_valid is still high in the
  // next cycle, when we are in REPORT_SECOND and read it nowhere.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_taken <= 1'b0;
    end else begin
      report_taken <= load_first;
    end
  end

  // output register
  ra_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data     <= 32'd0;
      out_report_last <= 1'b0;
    end else if (load_first) begin
      result_data     <= report_word0;
      out_report_last <= 1'b0;
    end else if (load_second) begin
      result_data     <= report_word1;
      out_report_last <= 1'b1;
    end else begin
      result_data     <= {half_word, skid_head};
      out_report_last <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= load | (result_valid & ~result_ready);
    end
  end

endmodule
