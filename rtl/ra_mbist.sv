// Memory BIST controller. A start from the ingress is refused at once when a site has an open region. Otherwise
// we wait for empty elastic buffers, eight more cycles and idle sites, then run March SS on the broadcast bus,
// through port A of every macro and then port B, one operation per cycle. Sixteen cycles after the last
// operation the sites' fail flags are taken into the two-word report, which the result unit sends.
module ra_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [3:0]  region_open,
  input  logic [3:0]  buffer_empty,
  input  logic [3:0]  site_idle,
  input  logic [35:0] site_fail,
  output logic        bist_en,
  output logic        bist_port,
  output logic [1:0]  bist_op,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        report_valid,
  input  logic        report_taken,
  input  logic        report_sent,
  output logic [31:0] report_word0,
  output logic [31:0] report_word1
);

  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;

  // BIST_EN leads the first operation and trails the last one by more than the collars need
  localparam logic [4:0] SETTLE_CYCLES = 5'd8;
  localparam logic [4:0] RAMP_CYCLES   = 5'd8;
  localparam logic [4:0] TAIL_CYCLES   = 5'd16;

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    SETTLE,
    WAIT_IDLE,
    RAMP,
    RUN,
    TAIL,
    REPORT,
    SENDING
  } state_t;

  state_t      state;
  logic [4:0]  wait_count;
  logic [3:0]  site_idle_q;
  logic [35:0] site_fail_q;
  logic [2:0]  element;
  logic [2:0]  step;
  logic [8:0]  address;
  logic        port;
  logic        capture;
  logic        capture_clk;
  logic        refused;
  logic [35:0] flags;

  // registered copies of the sites' outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_idle_q <= 4'd0;
      site_fail_q <= 36'd0;
    end else begin
      site_idle_q <= site_idle;
      site_fail_q <= site_fail;
    end
  end

  // March SS: {w0; up(r0,r0,w0,r0,w1); up(r1,r1,w1,r1,w0); down(r0,r0,w0,r0,w1); down(r1,r1,w1,r1,w0); r0}
  logic op_write;
  logic background;
  logic op_data;
  logic last_step;
  logic descending;
  logic last_address;
  logic [8:0] next_start;

  assign op_write     = (element == 3'd0) | ((element != 3'd5) & ((step == 3'd2) | (step == 3'd4)));
  assign background   = (element == 3'd2) | (element == 3'd4);
  assign op_data      = ((element != 3'd0) & (element != 3'd5) & (step == 3'd4)) ? ~background : background;
  assign last_step    = ((element == 3'd0) | (element == 3'd5)) ? 1'b1 : step == 3'd4;
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign last_address = descending ? address == 9'd0 : address == 9'd511;
  assign next_start   = ((element == 3'd2) | (element == 3'd3)) ? 9'd511 : 9'd0;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 5'd0;
      element    <= 3'd0;
      step       <= 3'd0;
      address    <= 9'd0;
      port       <= 1'b0;
      bist_en    <= 1'b0;
      bist_port  <= 1'b0;
      bist_op    <= OP_NONE;
      bist_addr  <= 9'd0;
      bist_data  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && |region_open) begin
            state <= REPORT;
          end else if (start) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (&buffer_empty) begin
            state      <= SETTLE;
            wait_count <= SETTLE_CYCLES - 5'd1;
          end
        end

        SETTLE: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            state <= WAIT_IDLE;
          end
        end

        WAIT_IDLE: begin
          if (&site_idle_q) begin
            state      <= RAMP;
            wait_count <= RAMP_CYCLES - 5'd1;
            bist_en    <= 1'b1;
            element    <= 3'd0;
            step       <= 3'd0;
            address    <= 9'd0;
            port       <= 1'b0;
          end
        end

        RAMP: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            state <= RUN;
          end
        end

        RUN: begin
          bist_port <= port;
          bist_op   <= op_write ? OP_WRITE : OP_READ;
          bist_addr <= address;
          bist_data <= op_data;
          if (!last_step) begin
            step <= step + 3'd1;
          end else begin
            step <= 3'd0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_start;
            end else if (!port) begin
              port    <= 1'b1;
              element <= 3'd0;
              address <= 9'd0;
            end else begin
              state      <= TAIL;
              wait_count <= TAIL_CYCLES - 5'd1;
            end
          end
        end

        TAIL: begin
          bist_op    <= OP_NONE;
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            state   <= REPORT;
            bist_en <= 1'b0;
          end
        end

        // report_taken comes the cycle after the result unit loaded the first report word
        REPORT: begin
          if (report_taken) begin
            state <= SENDING;
          end
        end

        // SENDING, and any code that no state uses
        default: begin
          if (report_sent || state != SENDING) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // report
  assign capture = ((state == IDLE) & start) | ((state == TAIL) & (wait_count == 5'd0));

  ra_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // A refused start reports zero flags, since no test ran
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
      flags   <= 36'd0;
    end else if (state == IDLE) begin
      refused <= |region_open;
      flags   <= 36'd0;
    end else begin
      refused <= 1'b0;
      flags   <= site_fail_q;
    end
  end

  assign report_valid = state == REPORT;
  assign report_word0 = {2'b00, 2'b11, refused, 9'd0, flags[17:0]};
  assign report_word1 = {14'd0, flags[35:18]};

endmodule
