// Behavioural model of the kit's two-port 512x16 SRAM for simulation (both ports on one clock)
//
// One-cycle access with read data after the edge, write-through, BIST_EN selecting the BIST pins and bit masks.
// The macro has no collision handling: a read of a word that the other port writes at the same edge returns the
// inverse of the old word, and two writes of one word leave it random. Contents start random.
// A stuck-at cell is injected with +fault_site=K +fault_memory=NAME +fault_addr=A +fault_bit=B +fault_value=V,
// in the instance whose path holds u_siteK. and u_sram_NAME. Adding +fault_port=A or +fault_port=B makes it a
// stuck output bit of that read port instead, at every address, which only that port's BIST flag may report.
module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  localparam int WIDTH = 16;
  localparam int WORDS = 512;

  logic [WIDTH-1:0] memory [WORDS];

  // fault setting
  bit               fault_here;
  int               fault_addr;
  int               fault_bit;
  int               fault_value;
  string            fault_port;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin : setup
    int    site;
    string name;
    string path;
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = WIDTH'($urandom);
    end
    A_DOUT = WIDTH'($urandom);
    B_DOUT = WIDTH'($urandom);
    fault_here  = 1'b0;
    fault_addr  = 0;
    fault_bit   = 0;
    fault_value = 0;
    fault_port  = "";
    path = $sformatf("%m");
    if ($value$plusargs("fault_site=%d", site) && $value$plusargs("fault_memory=%s", name)) begin
      void'($value$plusargs("fault_addr=%d", fault_addr));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      void'($value$plusargs("fault_port=%s", fault_port));
      fault_here = contains(path, $sformatf("u_site%0d.", site)) && contains(path, {"u_sram_", name, "."});
      if (fault_here && fault_port != "") begin
        $display("%m: bit %0d of read port %s stuck at %0d", fault_bit, fault_port, fault_value);
      end else if (fault_here) begin
        $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_addr, fault_value);
      end
    end
  end

  function automatic logic [WIDTH-1:0] sensed(input string port, input logic [8:0] address,
                                              input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] value;
    value = word;
    if (fault_here && fault_port == "" && int'(address) == fault_addr) begin
      value[fault_bit] = fault_value[0];
    end
    if (fault_here && fault_port == port) begin
      value[fault_bit] = fault_value[0];
    end
    return value;
  endfunction

  // pins selected by BIST_EN
  logic             a_read;
  logic             a_write;
  logic [8:0]       a_addr;
  logic [WIDTH-1:0] a_din;
  logic [WIDTH-1:0] a_bm;
  logic             a_access;
  logic             b_read;
  logic             b_write;
  logic [8:0]       b_addr;
  logic [WIDTH-1:0] b_din;
  logic [WIDTH-1:0] b_bm;
  logic             b_access;
  logic             a_bist_access;
  logic             b_bist_access;

  assign a_read   = A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);
  assign a_write  = A_BIST_EN ? (A_BIST_MEN & A_BIST_WEN) : (A_MEN & A_WEN);
  assign a_addr   = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm     = A_BIST_EN ? A_BIST_BM : A_BM;
  assign a_access = (A_MEN & (A_REN | A_WEN)) | (A_BIST_MEN & (A_BIST_REN | A_BIST_WEN));
  assign b_read   = B_BIST_EN ? (B_BIST_MEN & B_BIST_REN) : (B_MEN & B_REN);
  assign b_write  = B_BIST_EN ? (B_BIST_MEN & B_BIST_WEN) : (B_MEN & B_WEN);
  assign b_addr   = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din    = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm     = B_BIST_EN ? B_BIST_BM : B_BM;
  assign b_access = (B_MEN & (B_REN | B_WEN)) | (B_BIST_MEN & (B_BIST_REN | B_BIST_WEN));
  assign a_bist_access = A_BIST_EN & A_BIST_MEN & (A_BIST_REN | A_BIST_WEN);
  assign b_bist_access = B_BIST_EN & B_BIST_MEN & (B_BIST_REN | B_BIST_WEN);

  // BIST_EN rule: no access at the edge before, at or after a change. The check starts once the pins have been
  // quiet with BIST_EN low for three edges, which a reset gives, so that power-up states raise nothing.
  bit a_enable_last;
  bit a_access_last;
  bit a_change_last;
  bit b_enable_last;
  bit b_access_last;
  bit b_change_last;
  int quiet_edges;
  bit armed;
  // +no_access_rules keeps the access rules unarmed, for a scan shift bench in which shifted data drives the pins
  bit rules_off = 1'b0;
  initial rules_off = $test$plusargs("no_access_rules");

  always @(posedge A_CLK) begin : access
    logic             a_change;
    logic             b_change;
    logic [WIDTH-1:0] a_old;
    logic [WIDTH-1:0] b_old;
    logic [WIDTH-1:0] a_new;
    logic [WIDTH-1:0] b_new;
    logic             same_word;

    if (A_DLY !== 1'b1 || B_DLY !== 1'b1) begin
      $error("%m: A_DLY and B_DLY must be tied to 1");
    end
    if (B_CLK !== A_CLK || A_BIST_CLK !== A_CLK || B_BIST_CLK !== A_CLK) begin
      $error("%m: the model takes all clock pins on one clock");
    end

    a_change = A_BIST_EN != a_enable_last;
    b_change = B_BIST_EN != b_enable_last;
    if (armed && ((a_change && (a_access || a_access_last)) || (a_change_last && a_access))) begin
      $error("%m: port A access next to a change of A_BIST_EN");
    end
    if (armed && ((b_change && (b_access || b_access_last)) || (b_change_last && b_access))) begin
      $error("%m: port B access next to a change of B_BIST_EN");
    end

    // The macro allows these, but the design never makes them. Every port takes one operation a cycle, in
    // functional use as in March SS, so it never relies on write-through. March SS runs through port A and then
    // through port B, so BIST never drives both ports at one edge.
    if (armed && a_read && a_write) begin
      $error("%m: port A reads and writes at one edge");
    end
    if (armed && b_read && b_write) begin
      $error("%m: port B reads and writes at one edge");
    end
    if (armed && a_bist_access && b_bist_access) begin
      $error("%m: BIST accesses on both ports at one edge");
    end
    a_enable_last = A_BIST_EN;
    a_access_last = a_access;
    a_change_last = a_change;
    b_enable_last = B_BIST_EN;
    b_access_last = b_access;
    b_change_last = b_change;
    if (a_access || b_access || A_BIST_EN || B_BIST_EN) begin
      quiet_edges = 0;
    end else if (quiet_edges < 3) begin
      quiet_edges = quiet_edges + 1;
    end
    if (quiet_edges == 3 && !rules_off) begin
      armed = 1'b1;
    end

    // access
    a_old     = memory[a_addr];
    b_old     = memory[b_addr];
    a_new     = (a_old & ~a_bm) | (a_din & a_bm);
    b_new     = (b_old & ~b_bm) | (b_din & b_bm);
    same_word = a_addr == b_addr;
    if (a_read) begin
      if (a_write) begin
        A_DOUT <= sensed("A", a_addr, a_new);
      end else if (b_write && same_word) begin
        A_DOUT <= ~sensed("A", a_addr, a_old);
      end else begin
        A_DOUT <= sensed("A", a_addr, a_old);
      end
    end
    if (b_read) begin
      if (b_write) begin
        B_DOUT <= sensed("B", b_addr, b_new);
      end else if (a_write && same_word) begin
        B_DOUT <= ~sensed("B", b_addr, b_old);
      end else begin
        B_DOUT <= sensed("B", b_addr, b_old);
      end
    end
    if (a_write && b_write && same_word) begin
      memory[a_addr] = WIDTH'($urandom);
    end else begin
      if (a_write) begin
        memory[a_addr] = a_new;
      end
      if (b_write) begin
        memory[b_addr] = b_new;
      end
    end
  end

endmodule
