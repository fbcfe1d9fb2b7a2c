module scan_case (clk,
    d,
    pclk,
    q,
    rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input d;
 input pclk;
 output q;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire gated_clk;
 wire enable_low;
 wire net_si0;
 wire link_1;
 wire link_2;
 wire q_and;
 wire \u_core.stage[0]$q ;
 wire \u_core.stage[1]$q ;
 wire \u_core.gated[0]$q ;
 wire \u_core.gated[1]$q ;
 wire u_c1_a_qn;
 wire u_c1_b_qn;
 wire u_c2_a_qn;
 wire u_c5_a_qn;
 wire u_c5_b_qn;
 wire u_c5_c_qn;
 wire u_c6_a_qn;
 wire u_c6_b_qn;
 wire u_c7_a_qn;

 BUFx2_ASAP7_75t_L input_buffer_scan_in_0 (.A(scan_in[0]),
    .Y(net_si0));
 INVx1_ASAP7_75t_R u_link_invert (.A(u_c1_a_qn),
    .Y(link_1));
 HB1xp67_ASAP7_75t_R u_hold_buffer (.A(u_c2_a_qn),
    .Y(link_2));
 TIELOx1_ASAP7_75t_R u_enable_tie (.L(enable_low));
 ICGx2_ASAP7_75t_R \u_core.u_gate.u_icg  (.GCLK(gated_clk),
    .ENA(enable_low),
    .SE(scan_en),
    .CLK(clk));
 SDFHx1_ASAP7_75t_R \u_core.stage[0]$_DFF_P_  (.CLK(clk),
    .QN(\u_core.stage[0]$q ),
    .D(d),
    .SE(scan_en),
    .SI(net_si0));
 SDFHx1_ASAP7_75t_L \u_core.stage[1]$_DFF_P_  (.CLK(clk),
    .QN(\u_core.stage[1]$q ),
    .D(d),
    .SE(scan_en),
    .SI(\u_core.stage[0]$q ));
 SDFHx1_ASAP7_75t_R u_c1_a (.CLK(clk),
    .QN(u_c1_a_qn),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx2_ASAP7_75t_R u_c1_b (.CLK(clk),
    .QN(u_c1_b_qn),
    .D(d),
    .SE(scan_en),
    .SI(link_1));
 SDFHx1_ASAP7_75t_L u_c1_c (.CLK(clk),
    .QN(scan_out[1]),
    .D(d),
    .SE(scan_en),
    .SI(u_c1_b_qn));
 SDFHx1_ASAP7_75t_SL u_c2_a (.CLK(clk),
    .QN(u_c2_a_qn),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R u_c2_b (.CLK(clk),
    .QN(scan_out[2]),
    .D(d),
    .SE(scan_en),
    .SI(link_2));
 SDFHx1_ASAP7_75t_R \u_core.gated[0]$_DFFE_PP_  (.CLK(gated_clk),
    .QN(\u_core.gated[0]$q ),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_core.gated[1]$_DFFE_PP_  (.CLK(gated_clk),
    .QN(\u_core.gated[1]$q ),
    .D(d),
    .SE(scan_en),
    .SI(\u_core.gated[0]$q ));
 SDFHx1_ASAP7_75t_R \u_core.gated[2]$_DFFE_PP_  (.CLK(gated_clk),
    .QN(scan_out[3]),
    .D(d),
    .SE(scan_en),
    .SI(\u_core.gated[1]$q ));
 SDFHx1_ASAP7_75t_R u_c4_a (.CLK(clk),
    .QN(scan_out[4]),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R u_c5_a (.CLK(clk),
    .QN(u_c5_a_qn),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R u_c5_b (.CLK(clk),
    .QN(u_c5_b_qn),
    .D(d),
    .SE(scan_en),
    .SI(u_c5_a_qn));
 SDFHx1_ASAP7_75t_R u_c5_c (.CLK(clk),
    .QN(u_c5_c_qn),
    .D(d),
    .SE(scan_en),
    .SI(u_c5_b_qn));
 SDFHx1_ASAP7_75t_R u_c5_d (.CLK(clk),
    .QN(scan_out[5]),
    .D(d),
    .SE(scan_en),
    .SI(u_c5_c_qn));
 SDFHx1_ASAP7_75t_R u_c6_a (.CLK(clk),
    .QN(u_c6_a_qn),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R u_c6_b (.CLK(clk),
    .QN(u_c6_b_qn),
    .D(d),
    .SE(scan_en),
    .SI(u_c6_a_qn));
 SDFHx1_ASAP7_75t_R u_c7_a (.CLK(pclk),
    .QN(u_c7_a_qn),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L u_c7_b (.CLK(pclk),
    .QN(scan_out[7]),
    .D(d),
    .SE(scan_en),
    .SI(u_c7_a_qn));
 BUFx2_ASAP7_75t_L output_buffer_scan_out_0 (.A(\u_core.stage[1]$q ),
    .Y(scan_out[0]));
 AND2x2_ASAP7_75t_R u_and (.A(\u_core.stage[0]$q ),
    .B(u_c5_b_qn),
    .Y(q_and));
 BUFx2_ASAP7_75t_L output_buffer_q (.A(q_and),
    .Y(q));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 assign scan_out[6] = u_c6_b_qn;
endmodule
