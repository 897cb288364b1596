// Reset synchronizer: asynchronous assertion, release after two clk edges.
module sora_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic first;
    logic second;

    sky130_fd_sc_hd__dfrtp_2 u_first (
        .CLK     (clk),
        .D       (1'b1),
        .RESET_B (rst_n),
        .Q       (first)
    );

    sky130_fd_sc_hd__dfrtp_2 u_second (
        .CLK     (clk),
        .D       (first),
        .RESET_B (rst_n),
        .Q       (second)
    );

    // Scan test drives the registers' resets straight from the pin
    assign rst_sync_n = test_mode ? rst_n : second;

endmodule
