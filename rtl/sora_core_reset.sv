// Core reset sequencer: the SRAMs are deselected one cycle before the core enters reset.
module sora_core_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic sram_deselect,
    output logic rst_sync_n
);

    // SYNCHRONIZER
    // The pin is sampled as data, so that its assertion reaches the core at a clock edge as its release
    // does. An asynchronous clear would reach the SRAM selects, write enables and addresses at any time in
    // the cycle. No stage has a reset of its own, so clk must run while rst_n is low.
    logic first;
    logic second;
    logic third;

    sky130_fd_sc_hd__dfxtp_2 u_first (
        .CLK (clk),
        .D   (rst_n),
        .Q   (first)
    );

    sky130_fd_sc_hd__dfxtp_2 u_second (
        .CLK (clk),
        .D   (first),
        .Q   (second)
    );

    // CORE RESET
    // The SRAMs are held off from the second stage, and the clears follow one cycle later, so that no
    // clear changes an SRAM input while the SRAM can take an access.
    always_ff @(posedge clk) begin
        third <= second;
    end

    assign sram_deselect = !(second && third);

    // Scan test drives the registers' resets straight from the pin
    assign rst_sync_n = test_mode ? rst_n : third;

endmodule
