// Behavioural model of the kit's single-port 512x32 SRAM for simulation
//
// One-cycle access with read data after the edge, write-through, BIST_EN selecting the BIST pins and bit masks.
// Contents start random. A stuck-at cell is injected with +fault_site=K +fault_memory=NAME +fault_addr=A
// +fault_bit=B +fault_value=V, in the instance whose path holds u_siteK. and u_sram_NAME.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  localparam int WIDTH = 32;
  localparam int WORDS = 512;

  logic [WIDTH-1:0] memory [WORDS];

  // fault setting
  bit               fault_here;
  int               fault_addr;
  int               fault_bit;
  int               fault_value;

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
    fault_here  = 1'b0;
    fault_addr  = 0;
    fault_bit   = 0;
    fault_value = 0;
    path = $sformatf("%m");
    if ($value$plusargs("fault_site=%d", site) && $value$plusargs("fault_memory=%s", name)) begin
      void'($value$plusargs("fault_addr=%d", fault_addr));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      fault_here = contains(path, $sformatf("u_site%0d.", site)) && contains(path, {"u_sram_", name, "."});
      if (fault_here) begin
        $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_addr, fault_value);
      end
    end
  end

  function automatic logic [WIDTH-1:0] sensed(input logic [8:0] address, input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] value;
    value = word;
    if (fault_here && int'(address) == fault_addr) begin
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

  assign a_read   = A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);
  assign a_write  = A_BIST_EN ? (A_BIST_MEN & A_BIST_WEN) : (A_MEN & A_WEN);
  assign a_addr   = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm     = A_BIST_EN ? A_BIST_BM : A_BM;
  assign a_access = (A_MEN & (A_REN | A_WEN)) | (A_BIST_MEN & (A_BIST_REN | A_BIST_WEN));

  // BIST_EN rule: no access at the edge before, at or after a change. The check starts once the pins have been
  // quiet with BIST_EN low for three edges, which a reset gives, so that power-up states raise nothing.
  bit a_enable_last;
  bit a_access_last;
  bit a_change_last;
  int quiet_edges;
  bit armed;
  // +no_access_rules keeps the access rules unarmed, for a scan shift bench in which shifted data drives the pins
  bit rules_off = 1'b0;
  initial rules_off = $test$plusargs("no_access_rules");

  always @(posedge A_CLK) begin : access
    logic             a_change;
    logic [WIDTH-1:0] a_old;
    logic [WIDTH-1:0] a_new;

    if (A_DLY !== 1'b1) begin
      $error("%m: A_DLY must be tied to 1");
    end
    if (A_BIST_CLK !== A_CLK) begin
      $error("%m: the model takes both clock pins on one clock");
    end

    a_change = A_BIST_EN != a_enable_last;
    if (armed && ((a_change && (a_access || a_access_last)) || (a_change_last && a_access))) begin
      $error("%m: access next to a change of A_BIST_EN");
    end

    // The macro allows write-through, but the design never uses it: the port takes one operation a cycle, in
    // functional use as in March SS.
    if (armed && a_read && a_write) begin
      $error("%m: read and write at one edge");
    end
    a_enable_last = A_BIST_EN;
    a_access_last = a_access;
    a_change_last = a_change;
    if (a_access || A_BIST_EN) begin
      quiet_edges = 0;
    end else if (quiet_edges < 3) begin
      quiet_edges = quiet_edges + 1;
    end
    if (quiet_edges == 3 && !rules_off) begin
      armed = 1'b1;
    end

    // access
    a_old = memory[a_addr];
    a_new = (a_old & ~a_bm) | (a_din & a_bm);
    if (a_read) begin
      if (a_write) begin
        A_DOUT <= sensed(a_addr, a_new);
      end else begin
        A_DOUT <= sensed(a_addr, a_old);
      end
    end
    if (a_write) begin
      memory[a_addr] = a_new;
    end
  end

endmodule
