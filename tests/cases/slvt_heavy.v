module slvt_heavy (a, b, c, y, z);
 input a;
 input b;
 input c;
 output y;
 output z;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
 NOR2xp33_ASAP7_75t_SL u2 (.A(b), .B(c), .Y(n2));
 INVx1_ASAP7_75t_SL u3 (.A(n1), .Y(n3));
 XOR2xp5_ASAP7_75t_SL u4 (.A(n2), .B(n3), .Y(n4));
 AND2x2_ASAP7_75t_R u5 (.A(a), .B(c), .Y(n5));
 OR2x2_ASAP7_75t_R u6 (.A(n4), .B(n5), .Y(y));
 BUFx2_ASAP7_75t_R u7 (.A(n4), .Y(z));
 INVx1_ASAP7_75t_L u8 (.A(n5), .Y());
 INVx1_ASAP7_75t_L u9 (.A(n3), .Y());
 INVx1_ASAP7_75t_R u10 (.A(n2), .Y());
 TAPCELL_ASAP7_75t_R tap1 ();
 TAPCELL_ASAP7_75t_R tap2 ();
endmodule
