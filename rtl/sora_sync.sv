// Two-flop synchronizer for signals entering the clk domain.
module sora_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] first;

    for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
        sky130_fd_sc_hd__dfrtp_2 u_first (
            .CLK     (clk),
            .D       (d[i]),
            .RESET_B (rst_n),
            .Q       (first[i])
        );

        sky130_fd_sc_hd__dfrtp_2 u_second (
            .CLK     (clk),
            .D       (first[i]),
            .RESET_B (rst_n),
            .Q       (q[i])
        );
    end

endmodule
