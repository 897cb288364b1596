module cell_check_good (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;

  sky130_fd_sc_hd__nand2_2 u_gate (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(clk), .D(n1), .Q(y));
endmodule
