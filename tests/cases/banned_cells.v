module banned_cells (clk, enable, a, b, c, d, e, f, q);
 input clk;
 input enable;
 input a;
 input b;
 input c;
 input d;
 input e;
 input f;
 output q;
 wire root_clk;
 wire gated_clk;
 wire leaf_clk;
 wire mixed;
 wire gate_out;

 INVxp33_ASAP7_75t_L clkbuf_root_0 (.A(clk), .Y(root_clk));
 ICGx2_ASAP7_75t_SL u_gate (.CLK(root_clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
 BUFx4_ASAP7_75t_L clkbuf_leaf_0 (.A(gated_clk), .Y(leaf_clk));
 AOI222xp33_ASAP7_75t_R u_mix (.A1(a), .A2(b), .B1(c), .B2(d), .C1(e), .C2(f), .Y(mixed));
 INVx1_ASAP7_75t_R u_invert (.A(mixed), .Y(gate_out));
 DFFHQNx1_ASAP7_75t_L \q_reg$_DFF_P_ (.CLK(leaf_clk), .D(gate_out), .QN(q));
endmodule
