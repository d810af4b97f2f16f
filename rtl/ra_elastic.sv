// Four-entry buffer of records and commands in front of one site. Entry 0 is the head and drives the site's
// inputs straight from flops. A pop shifts the other entries down and a push lands in the first free one.
module ra_elastic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic        push_cfg,
  input  logic [31:0] push_data,
  output logic [2:0]  level_next,
  output logic        empty,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic        rec_cfg,
  output logic [31:0] rec_data
);

  localparam int DEPTH = 4;

  logic [32:0] entry [DEPTH];
  logic [2:0]  level;
  logic        pop;
  logic [2:0]  target;

  assign pop    = rec_valid & rec_ready;
  assign target = pop ? level - 3'd1 : level;

  always_comb begin
    level_next = level;
    if (push && !pop) begin
      level_next = level + 3'd1;
    end else if (pop && !push) begin
      level_next = level - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level     <= 3'd0;
      rec_valid <= 1'b0;
      empty     <= 1'b1;
    end else begin
      level     <= level_next;
      rec_valid <= level_next != 3'd0;
      empty     <= level_next == 3'd0;
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [32:0] value;
    logic [32:0] next_value;
    logic        load;
    logic        entry_clk;

    if (i == DEPTH - 1) begin : g_last
      assign load       = push & (target == 3'(i));
      assign next_value = {push_cfg, push_data};
    end else begin : g_shift
      assign load       = (push & (target == 3'(i))) | (pop & (level > 3'(i + 1)));
      assign next_value = (push & (target == 3'(i))) ? {push_cfg, push_data} : entry[i + 1];
    end

    ra_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 33'd0;
      end else begin
        value <= next_value;
      end
    end

    assign entry[i] = value;
  end

  assign rec_cfg  = entry[0][32];
  assign rec_data = entry[0][31:0];

  no_overflow : assert property (@(posedge clk) !(push && !pop && level == 3'(DEPTH)));

endmodule
