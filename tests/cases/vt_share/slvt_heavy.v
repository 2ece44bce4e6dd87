module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  BUFx2_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL \u_second.gate[0]  (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_R u_third (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_fourth (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_fifth (.A(n4), .Y(y));
  fakeram7_64x256 u_ram (.clk(a));
endmodule
