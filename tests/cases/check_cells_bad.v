module cell_check_bad (clk, a, b, c, d, y);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  wire n1;
  wire n2;

  sky130_fd_sc_hd__nand4_2 u_deep (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  sky130_fd_sc_hd__nor2_1 u_weak (.A(n1), .B(a), .Y(n2));
  sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(clk), .D(n2), .Q(y));
endmodule
