// BIST collar of one macro. It registers the broadcast March bus, drives the macro's BIST pins from flops and
// compares the registered read data with the background bit, setting a sticky flag per port on a mismatch.
// An access is only let through when the macro's BIST_EN is steady from two cycles before to one cycle after it,
// which keeps the macro's rule around BIST_EN changes. A read on the bus reaches fail six cycles later.
module ra_bist_collar #(
  parameter int WIDTH = 16,
  parameter int PORTS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_en,
  input  logic             bist_port,
  input  logic [1:0]       bist_op,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,
  output logic             sram_bist_en,
  output logic             sram_a_men,
  output logic             sram_a_wen,
  output logic             sram_a_ren,
  output logic             sram_b_men,
  output logic             sram_b_wen,
  output logic             sram_b_ren,
  output logic [8:0]       sram_addr,
  output logic             sram_din,
  input  logic [WIDTH-1:0] rdata_a,
  input  logic [WIDTH-1:0] rdata_b,
  output logic [1:0]       fail
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;

  logic       bus_en;
  logic       bus_port;
  logic [1:0] bus_op;
  logic [8:0] bus_addr;
  logic       bus_data;
  logic       sram_bist_en_last;
  logic       en_steady;
  logic       write_a;
  logic       read_a;
  logic       write_b;
  logic       read_b;
  logic       en_rise;
  logic [1:0] read_a_pipe;
  logic [1:0] read_b_pipe;
  logic [1:0] expect_pipe;
  logic       mismatch_a;
  logic       mismatch_b;

  // bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_en   <= 1'b0;
      bus_port <= 1'b0;
      bus_op   <= 2'd0;
      bus_addr <= 9'd0;
      bus_data <= 1'b0;
    end else begin
      bus_en   <= bist_en;
      bus_port <= bist_port;
      bus_op   <= bist_op;
      bus_addr <= bist_addr;
      bus_data <= bist_data;
    end
  end

  // BIST_EN in the cycles before, of and after the access must all be high
  assign en_steady = bist_en & bus_en & sram_bist_en & sram_bist_en_last;

  assign write_a = en_steady & (bus_op == OP_WRITE) & ~bus_port;
  assign read_a  = en_steady & (bus_op == OP_READ) & ~bus_port;
  assign write_b = en_steady & (bus_op == OP_WRITE) & bus_port & (PORTS == 2);
  assign read_b  = en_steady & (bus_op == OP_READ) & bus_port & (PORTS == 2);

  // BIST_EN has no asynchronous reset, so that a reset in mid-test drops the enables first and BIST_EN one edge
  // later. An asynchronous clear of both would break the macro's rule around BIST_EN changes.
  always_ff @(posedge clk) begin
    sram_bist_en <= bus_en;
  end

  // macro pin drive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_en_last <= 1'b0;
      sram_a_men        <= 1'b0;
      sram_a_wen        <= 1'b0;
      sram_a_ren        <= 1'b0;
      sram_b_men        <= 1'b0;
      sram_b_wen        <= 1'b0;
      sram_b_ren        <= 1'b0;
      sram_addr         <= 9'd0;
      sram_din          <= 1'b0;
    end else begin
      sram_bist_en_last <= sram_bist_en;
      sram_a_men        <= write_a | read_a;
      sram_a_wen        <= write_a;
      sram_a_ren        <= read_a;
      sram_b_men        <= write_b | read_b;
      sram_b_wen        <= write_b;
      sram_b_ren        <= read_b;
      sram_addr         <= bus_addr;
      sram_din          <= bus_data;
    end
  end

  // Read data is registered in the wrapper, so it is compared two cycles after the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_pipe <= 2'b00;
      read_b_pipe <= 2'b00;
      expect_pipe <= 2'b00;
    end else begin
      read_a_pipe <= {read_a_pipe[0], sram_a_ren};
      read_b_pipe <= {read_b_pipe[0], sram_b_ren};
      expect_pipe <= {expect_pipe[0], sram_din};
    end
  end

  // compare and sticky flags
  assign en_rise = bus_en & ~sram_bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_a <= 1'b0;
      mismatch_b <= 1'b0;
      fail       <= 2'b00;
    end else if (en_rise) begin
      mismatch_a <= 1'b0;
      mismatch_b <= 1'b0;
      fail       <= 2'b00;
    end else begin
      mismatch_a <= read_a_pipe[1] & (rdata_a != {WIDTH{expect_pipe[1]}});
      mismatch_b <= read_b_pipe[1] & (rdata_b != {WIDTH{expect_pipe[1]}});
      fail[0]    <= fail[0] | mismatch_a;
      fail[1]    <= fail[1] | mismatch_b;
    end
  end

endmodule
