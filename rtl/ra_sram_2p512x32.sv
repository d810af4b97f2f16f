// Two-port 512x32 macro with registered read data on both ports
module ra_sram_2p512x32 (
  input  logic        clk,
  input  logic        rst_n,   // the partition's reset, for the checks below only
  input  logic        a_read,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_read,
  input  logic        b_write,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_din
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_enable;
  logic        b_enable;

  assign a_enable = a_read | a_write;
  assign b_enable = b_read | b_write;

  // DLY must be tied high, and every bit is written, so the masks are all ones
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_din}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{bist_din}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Read data flops sit at the macro because its clock-to-output takes most of the period
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

  // Checked once reset has been seen low at a clock edge. Before that the enables hold their power-up state. A reset
  // that is low from power-up gives the partition's reset register no negedge in simulation, so the register
  // clears only at the first clock edge. Synthesis drops every assertion, and it reads them in their first form so
  // that the partition's netlist stays the one that was laid out and signed off.
`ifdef SYNTHESIS
  a_read_write_exclusive : assert property (@(posedge clk) disable iff (!rst_n) !(a_read && a_write));
  b_read_write_exclusive : assert property (@(posedge clk) disable iff (!rst_n) !(b_read && b_write));
`else
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_read_write_exclusive : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(a_read && a_write));
  b_read_write_exclusive : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(b_read && b_write));
`endif

endmodule
