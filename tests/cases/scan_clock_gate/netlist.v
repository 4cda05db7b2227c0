// Two chains of three flops; the clock gate of chain 1 has its test enable tied low, so that chain never shifts.
module scan_case (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire low;
 wire gated_clk;

 SDFHx1_ASAP7_75t_R a_0 (.CLK(clk), .D(rst_n), .QN(a0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R a_1 (.CLK(clk), .D(a0), .QN(a1), .SE(scan_en), .SI(a0));
 SDFHx2_ASAP7_75t_L a_2 (.CLK(clk), .D(a1), .QN(a2), .SE(scan_en), .SI(a1));
 BUFx2_ASAP7_75t_R a_out (.A(a2), .Y(scan_out[0]));

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 ICGx1_ASAP7_75t_R b_gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R b_0 (.CLK(gated_clk), .D(rst_n), .QN(b0), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R b_1 (.CLK(gated_clk), .D(b0), .QN(b1), .SE(scan_en), .SI(b0));
 SDFHx1_ASAP7_75t_R b_2 (.CLK(gated_clk), .D(b1), .QN(b2), .SE(scan_en), .SI(b1));
 INVx1_ASAP7_75t_R b_out (.A(b2), .Y(scan_out[1]));
endmodule
