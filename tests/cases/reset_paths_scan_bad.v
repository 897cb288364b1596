// Bad case of the reset path check: a register cleared from the reset pin feeds the scan data input of a
// register without a clear, whose scan enable no case analysis holds.
module reset_paths_scan_bad (
    input         clk,
    input         rst_n,
    input         d,
    input         select,
    output        q,
    output [31:0] sram_q
);

    wire cleared;

    sky130_fd_sc_hd__dfrtp_2 u_cleared (
        .CLK     (clk),
        .D       (d),
        .RESET_B (rst_n),
        .Q       (cleared)
    );

    sky130_fd_sc_hd__sdfxtp_2 u_sampled (
        .CLK (clk),
        .D   (d),
        .SCD (cleared),
        .SCE (select),
        .Q   (q)
    );

    // The check stops on a design without an SRAM, so one sits here with its inputs tied off
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (1'b1),
        .web0   (1'b1),
        .wmask0 (4'hf),
        .addr0  (8'h00),
        .din0   (32'h00000000),
        .dout0  (sram_q),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (8'h00),
        .dout1  ()
    );

endmodule
