// chain 0 is sound; chains 1 and 2 leave through each other's outputs, and a flop of chain 2 has its scan enable
// tied low; the second flop of chain 3 is held in reset, which only a simulation shows
module merge_slice (clk, rst_n, scan_en, scan_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire gated_clk;
 wire low;
 wire chain0_a;
 wire chain0_b;
 wire chain0_c;
 wire chain0_d;
 wire chain1_a;
 wire chain1_b;
 wire chain2_a;
 wire chain2_b;
 wire chain2_c;
 wire chain3_a;
 wire chain3_b;

 sg13g2_tielo tie (.L_LO(low));
 sg13g2_slgcp_1 gate (.CLK(clk), .GATE(low), .SCE(scan_en), .GCLK(gated_clk));

 sg13g2_sdfrbpq_1 chain0_0 (.CLK(gated_clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_a));
 sg13g2_buf_1 chain0_buffer (.A(chain0_a), .X(chain0_b));
 sg13g2_sdfrbpq_1 chain0_1 (.CLK(clk), .D(chain0_a), .RESET_B(rst_n), .SCD(chain0_b), .SCE(scan_en), .Q(chain0_c));
 sg13g2_sdfrbpq_1 chain0_2 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain0_c), .SCE(scan_en), .Q(chain0_d));
 assign scan_out[0] = chain0_d;

 sg13g2_sdfrbpq_1 chain1_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_a));
 sg13g2_sdfrbpq_1 chain1_1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain1_a), .SCE(scan_en), .Q(chain1_b));
 assign scan_out[2] = chain1_b;

 sg13g2_sdfrbpq_1 chain2_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_a));
 sg13g2_sdfrbpq_1 chain2_1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain2_a), .SCE(low), .Q(chain2_b));
 sg13g2_sdfrbpq_1 chain2_2 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain2_b), .SCE(scan_en), .Q(chain2_c));
 assign scan_out[1] = chain2_c;

 sg13g2_sdfrbpq_1 chain3_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_a));
 sg13g2_sdfrbpq_1 chain3_1 (.CLK(clk), .D(low), .RESET_B(low), .SCD(chain3_a), .SCE(scan_en), .Q(chain3_b));
 assign scan_out[3] = chain3_b;

endmodule
