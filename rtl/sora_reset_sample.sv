// Reset synchronizer that asserts and releases at clock edges, and keeps a pulse that no edge samples.
module sora_reset_sample (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    // STAGES
    // Only the first stage is cleared by the pin, and it is never read as a reset. The two stages behind it
    // sample it, so that the clear reaches the registers behind them right after a clock edge, like the
    // release. The first stage holds a pulse until the next edge has sampled it.
    logic held;
    logic first;
    logic second;

    sky130_fd_sc_hd__dfrtp_2 u_held (
        .CLK     (clk),
        .D       (1'b1),
        .RESET_B (rst_n),
        .Q       (held)
    );

    sky130_fd_sc_hd__dfxtp_2 u_first (
        .CLK (clk),
        .D   (held),
        .Q   (first)
    );

    sky130_fd_sc_hd__dfxtp_2 u_second (
        .CLK (clk),
        .D   (first),
        .Q   (second)
    );

    // Scan test drives the registers' resets straight from the pin
    assign rst_sync_n = test_mode ? rst_n : second;

endmodule
