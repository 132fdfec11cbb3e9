module snoop_filter(clk, snoop_valid, snoop_ready);
  input clk;
  wire clk;
  input snoop_valid;
  wire snoop_valid;
  output snoop_ready;
  wire snoop_ready;
  wire _000000_;
  wire _000001_;
  wire \u_ingress.arriving ;
  INVx1_ASAP7_75t_R _088000_ (
    .A(snoop_valid),
    .Y(_000000_)
  );
  NOR9x1_ASAP7_75t_R _088001_ (
    .A(_000000_),
    .B(\u_ingress.arriving ),
    .Y(_000001_)
  );
  DFFHQNx1_ASAP7_75t_L \u_ingress.arriving$_DFF_P_  (
    .CLK(clk),
    .D(_000001_),
    .QN(\u_ingress.arriving )
  );
  BUFx2_ASAP7_75t_R _088002_ (
    .A(\u_ingress.arriving ),
    .Y(snoop_ready)
  );
endmodule
