// Input register of the fail stream and command decode. The pins load a gated register bank whenever fail_ready
// is high, and the beat moves into the four elastic buffers on the next edge, lane k to buffer k. fail_ready is
// a flop that counts the beat in the bank against the buffers' next levels, so a beat taken under it always finds
// room. A BIST start in lane 0 locks the ingress until its report has gone, and the beat taken right behind it
// waits in the bank.
module ra_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fail_valid,
  output logic         fail_ready,
  input  logic         fail_header,
  input  logic [127:0] fail_data,
  output logic [3:0]   push,
  output logic         push_cfg,
  output logic [127:0] push_data,
  input  logic [11:0]  level_next,
  output logic         bist_start,
  output logic [3:0]   region_open,
  input  logic         report_sent
);

  localparam logic [3:0] OP_GEOMETRY = 4'd1;
  localparam logic [3:0] OP_SETTINGS = 4'd2;
  localparam logic [3:0] OP_BIST     = 4'd3;

  logic         bank_clk;
  logic         bank_valid;
  logic         bank_header;
  logic [127:0] bank_data;
  logic         consumed;
  logic         bank_full;
  logic         lock;
  logic         lock_next;
  logic         is_start;
  logic [3:0]   forward;
  logic         move;
  logic         bank_bound;
  logic [3:0]   credit;

  // input register, straight from the pins
  ra_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (fail_ready),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid  <= 1'b0;
      bank_header <= 1'b0;
      bank_data   <= 128'd0;
    end else begin
      bank_valid  <= fail_valid;
      bank_header <= fail_header;
      bank_data   <= fail_data;
    end
  end

  // The bank reloads whenever fail_ready is high, so it only has to remember that its beat has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consumed <= 1'b0;
    end else if (fail_ready) begin
      consumed <= 1'b0;
    end else if (move) begin
      consumed <= 1'b1;
    end
  end

  assign bank_full = bank_valid & ~consumed;

  // command decode
  assign is_start = bank_header & (bank_data[31:28] == OP_BIST);

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [3:0] opcode;
    logic       record_valid;
    logic       record_last;

    assign opcode       = bank_data[32 * k + 28 +: 4];
    assign record_valid = bank_data[32 * k + 31];
    assign record_last  = bank_data[32 * k + 30];
    assign forward[k]   = bank_header ? (opcode == OP_GEOMETRY) | (opcode == OP_SETTINGS) : record_valid | record_last;
    assign push[k]      = move & forward[k];

    // region tracker
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        region_open[k] <= 1'b0;
      end else if (move && !bank_header && record_last) begin
        region_open[k] <= 1'b0;
      end else if (move && !bank_header && record_valid) begin
        region_open[k] <= 1'b1;
      end
    end

    // Room for the beat that may be in the bank and one more taken under the next fail_ready
    assign credit[k] = ({1'b0, level_next[3 * k +: 3]} + {3'd0, bank_bound}) <= 4'd3;
  end

  assign push_cfg  = bank_header;
  assign push_data = bank_data;

  // No full flag is read here. fail_ready took the beat only with room for it and the beat ahead of it, and no
  // other beat is pushed while it waits, so every buffer is below full. The buffers' no_overflow assertion checks
  // it, and the move is decided from our own registers.
  assign move = bank_full & ~lock;

  // BIST lock and ready
  assign lock_next  = (lock & ~report_sent) | (move & is_start);
  assign bank_bound = fail_ready | (bank_full & ~move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock       <= 1'b0;
      bist_start <= 1'b0;
      fail_ready <= 1'b0;
    end else begin
      lock       <= lock_next;
      bist_start <= move & is_start;
      fail_ready <= ~lock_next & (&credit);
    end
  end

  no_overwrite : assert property (@(posedge clk) !(fail_ready && bank_full && !move));

endmodule
