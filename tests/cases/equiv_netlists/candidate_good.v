module pair (clk, ring_clk, a, b, q, r);
  input clk;
  input ring_clk;
  input a;
  input b;
  output q;
  output r;
  wire d;
  wire d0;
  wire qn;
  wire rn;
  AND2x2_ASAP7_75t_SL u_and (.A(a), .B(b), .Y(d0));
  BUFx2_ASAP7_75t_R eco_hold (.A(d0), .Y(d));
  DFFHQNx1_ASAP7_75t_R u_q (.CLK(clk), .D(d), .QN(qn));
  DFFHQNx1_ASAP7_75t_R u_r (.CLK(ring_clk), .D(a), .QN(rn));
  INVx1_ASAP7_75t_R u_q_inv (.A(qn), .Y(q));
  INVx1_ASAP7_75t_R u_r_inv (.A(rn), .Y(r));
endmodule
