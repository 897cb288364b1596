// Copad table bank: one 512x32 macro with one read-write and one read port.
module sora_sram_512x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        deselect,   // core reset ahead
    input  logic        read0,
    input  logic        write0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        read1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    // Selects held off in test mode so that scan shift never writes the table, and ahead of a core reset so
    // that its clears never meet an access
    logic select0_n;
    logic write0_n;
    logic select1_n;

    assign select0_n = !(read0 || write0) || test_mode || deselect;
    assign write0_n = !write0 || test_mode || deselect;
    assign select1_n = !read1 || test_mode || deselect;

    // PORT CLOCKS
    // The macro draws the same energy on every clock edge of a port, selected or not, so each port is
    // clocked only in the cycles that select it. Scan shift runs both clocks with the port deselected.
    // A port's access lasts until its next edge, so two more edges keep the ports' accesses apart as with a
    // free clock: a write takes an edge on port 1, which ends any read there before the write, and the edge
    // after a write ends the write on port 0.
    logic clock0;
    logic clock1;
    logic wrote0;

    always_ff @(posedge clk) begin
        wrote0 <= !write0_n;
    end

    sora_clock_gate u_gate0 (
        .clk         (clk),
        .enable      (!select0_n || wrote0),
        .test_enable (scan_en),
        .clk_gated   (clock0)
    );

    sora_clock_gate u_gate1 (
        .clk         (clk),
        .enable      (!select1_n || !write0_n),
        .test_enable (scan_en),
        .clk_gated   (clock1)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clock0),
        .csb0   (select0_n),
        .web0   (write0_n),
        .wmask0 (4'hf),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (dout0),
        .clk1   (clock1),
        .csb1   (select1_n),
        .addr1  (addr1),
        .dout1  (dout1)
    );

endmodule
