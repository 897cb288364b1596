// The kit's models build these flip-flops from a primitive that Verilator updates within the clock edge, so a
// second synchronizer stage would take the first stage's new value. Verilator runs take these instead.
module sky130_fd_sc_hd__dfrtp_2 (
  output logic Q,
  input CLK,
  input D,
  input RESET_B
);

  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;

endmodule

module sky130_fd_sc_hd__dfxtp_2 (
  output logic Q,
  input CLK,
  input D
);

  always_ff @(posedge CLK)
    Q <= D;

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  output GCLK,
  input SCE,
  input GATE,
  input CLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
