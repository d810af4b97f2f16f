// Scan check input: four chains of three scan flops and a lock-up latch, the last flop of each behind two clock buffers
module inishmore_ra (clk, rst_n, fail_valid, fail_ready, fail_header, fail_data, result_valid, result_ready,
  result_data, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input fail_valid;
  output fail_ready;
  input fail_header;
  input [127:0] fail_data;
  output result_valid;
  input result_ready;
  output [31:0] result_data;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire high;
  wire late_clk0;
  wire late_clk;
  wire [3:0] first;
  wire [3:0] second;
  wire [3:0] third;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_tielo tie_ready (.L_LO(fail_ready));
  sg13g2_tielo tie_valid (.L_LO(result_valid));
  sg13g2_buf_1 clock_buffer0 (.A(clk), .X(late_clk0));
  sg13g2_buf_1 clock_buffer1 (.A(late_clk0), .X(late_clk));

  sg13g2_sdfrbpq_1 chain0_first (.CLK(clk), .D(first[1]), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(first[0]));
  sg13g2_sdfrbpq_1 chain0_second (.CLK(clk), .D(first[0]), .RESET_B(rst_n), .SCD(first[0]), .SCE(scan_en), .Q(second[0]));
  sg13g2_sdfrbpq_1 chain0_third (.CLK(late_clk), .D(second[0]), .RESET_B(rst_n), .SCD(second[0]), .SCE(scan_en), .Q(third[0]));
  sg13g2_dllrq_1 chain0_lockup (.D(third[0]), .GATE_N(clk), .RESET_B(high), .Q(scan_out[0]));

  sg13g2_sdfrbpq_1 chain1_first (.CLK(clk), .D(first[2]), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(first[1]));
  sg13g2_sdfrbpq_1 chain1_second (.CLK(clk), .D(first[1]), .RESET_B(rst_n), .SCD(first[1]), .SCE(scan_en), .Q(second[1]));
  sg13g2_sdfrbpq_1 chain1_third (.CLK(late_clk), .D(second[1]), .RESET_B(rst_n), .SCD(second[1]), .SCE(scan_en), .Q(third[1]));
  sg13g2_dllrq_1 chain1_lockup (.D(third[1]), .GATE_N(clk), .RESET_B(high), .Q(scan_out[1]));

  sg13g2_sdfrbpq_1 chain2_first (.CLK(clk), .D(first[3]), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(first[2]));
  sg13g2_sdfrbpq_1 chain2_second (.CLK(clk), .D(first[2]), .RESET_B(rst_n), .SCD(first[2]), .SCE(scan_en), .Q(second[2]));
  sg13g2_sdfrbpq_1 chain2_third (.CLK(late_clk), .D(second[2]), .RESET_B(rst_n), .SCD(second[2]), .SCE(scan_en), .Q(third[2]));
  sg13g2_dllrq_1 chain2_lockup (.D(third[2]), .GATE_N(clk), .RESET_B(high), .Q(scan_out[2]));

  sg13g2_sdfrbpq_1 chain3_first (.CLK(clk), .D(first[0]), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(first[3]));
  sg13g2_sdfrbpq_1 chain3_second (.CLK(clk), .D(first[3]), .RESET_B(rst_n), .SCD(first[3]), .SCE(scan_en), .Q(second[3]));
  sg13g2_sdfrbpq_1 chain3_third (.CLK(late_clk), .D(second[3]), .RESET_B(rst_n), .SCD(second[3]), .SCE(scan_en), .Q(third[3]));
  sg13g2_dllrq_1 chain3_lockup (.D(third[3]), .GATE_N(clk), .RESET_B(high), .Q(scan_out[3]));
endmodule
