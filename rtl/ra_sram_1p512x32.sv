// Single-port 512x32 macro with registered read data
module ra_sram_1p512x32 (
  input  logic        clk,
  input  logic        rst_n,   // the partition's reset, for the checks below only
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_din
);

  logic [31:0] dout;
  logic        enable;

  assign enable = read | write;

  // DLY must be tied high, and every bit is written, so the masks are all ones
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_din}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Read data flops sit at the macro because its clock-to-output takes most of the period
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // Checked once reset has been seen low at a clock edge. Before that the enables hold their power-up state. A reset
  // that is low from power-up gives the partition's reset register no negedge in simulation, so the register
  // clears only at the first clock edge. Synthesis drops every assertion, and it reads them in their first form so
  // that the partition's netlist stays the one that was laid out and signed off.
`ifdef SYNTHESIS
  read_write_exclusive : assert property (@(posedge clk) disable iff (!rst_n) !(read && write));
`else
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  read_write_exclusive : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(read && write));
`endif

endmodule
