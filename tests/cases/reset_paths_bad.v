// Bad case of the reset path check: a register cleared from the reset pin drives an SRAM select.
module reset_paths_bad (
    input         clk,
    input         rst_n,
    input         d,
    output [31:0] q
);

    wire select_n;

    sky130_fd_sc_hd__dfrtp_2 u_select (
        .CLK     (clk),
        .D       (d),
        .RESET_B (rst_n),
        .Q       (select_n)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (select_n),
        .web0   (1'b1),
        .wmask0 (4'hf),
        .addr0  (8'h00),
        .din0   (32'h00000000),
        .dout0  (q),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (8'h00),
        .dout1  ()
    );

endmodule
