// Copad builder: pop register with table indices, then the partner test of every cluster pair.
module sora_copad (
    input  logic         clk_core,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         phase_a,
    input  logic         phase_b,
    input  logic         flush,
    input  logic         fifo_empty,
    input  logic [239:0] clusters,       // FIFO head
    input  logic         aligned,        // the head is popped for its target crossing
    input  logic [1:0]   pad_gap,
    input  logic         adjacent_eta,
    output logic [7:0]   slot_valid,
    output logic [87:0]  slot_index,
    output logic [7:0]   formed,
    output logic [4:0]   illegal_count
);

    // CLUSTER FIELDS
    logic [1:0][7:0]      cluster_valid;
    logic [1:0][7:0][2:0] cluster_size;
    logic [1:0][7:0][2:0] cluster_eta;
    logic [1:0][7:0][7:0] cluster_pad;
    logic [1:0][7:0]      usable;
    logic [1:0][7:0]      illegal;

    for (genvar l = 0; l < 2; l++) begin : gen_layer
        for (genvar i = 0; i < 8; i++) begin : gen_cluster
            localparam int BASE = 120 * l + 15 * i;

            assign cluster_valid[l][i] = clusters[BASE+14];
            assign cluster_size[l][i] = clusters[BASE+11 +: 3];
            assign cluster_eta[l][i] = clusters[BASE+8 +: 3];
            assign cluster_pad[l][i] = clusters[BASE +: 8];

            // Pads 192 to 255 are illegal
            assign illegal[l][i] = cluster_valid[l][i] && cluster_pad[l][i][7] && cluster_pad[l][i][6];
            assign usable[l][i] = cluster_valid[l][i] && !(cluster_pad[l][i][7] && cluster_pad[l][i][6]);
        end
    end

    // Counted only for aligned pops
    logic [4:0] illegal_total;

    always_comb begin
        illegal_total = 5'd0;
        for (int k = 0; k < 16; k++) begin
            illegal_total = illegal_total + 5'(illegal[k/8][k%8]);
        end
    end

    assign illegal_count = aligned ? illegal_total : 5'd0;

    // CENTRE PAD AND TABLE INDEX
    // index = eta * 192 + centre, formed as (eta * 3 + centre[7:6]) * 64 + centre[5:0]
    logic [7:0][10:0] index;

    for (genvar i = 0; i < 8; i++) begin : gen_index
        logic [8:0] middle;
        logic [7:0] centre;
        logic [4:0] eta_times_3;

        assign middle = {1'b0, cluster_pad[0][i]} + {7'd0, cluster_size[0][i][2:1]};
        assign centre = (middle >= 9'd191) ? 8'd191 : middle[7:0];
        assign eta_times_3 = {1'b0, cluster_eta[0][i], 1'b0} + {2'b00, cluster_eta[0][i]};
        assign index[i] = {eta_times_3 + {3'b000, centre[7:6]}, centre[5:0]};
    end

    // POP REGISTER, EDGE E(M-2)-1
    // Only the read mux and the index arithmetic sit in front of it, because the pop cycle is the tightest.
    logic                 pop_clock;
    logic [1:0][7:0][7:0] pop_pad;
    logic [1:0][7:0][2:0] pop_size;
    logic [1:0][7:0][2:0] pop_eta;
    logic [7:0]           pop_usable;     // layer 2; layer 1 is in slot_valid
    logic [7:0][10:0]     pop_index;

    sora_clock_gate u_pop_gate (
        .clk         (clk_core),
        .enable      (phase_b && !fifo_empty),
        .test_enable (scan_en),
        .clk_gated   (pop_clock)
    );

    always_ff @(posedge pop_clock) begin
        pop_pad <= cluster_pad;
        pop_size <= cluster_size;
        pop_eta <= cluster_eta;
        pop_usable <= usable[1];
        pop_index <= index;
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 8'd0;
        end else if (flush) begin
            slot_valid <= 8'd0;
        end else if (phase_b) begin
            slot_valid <= aligned ? usable[0] : 8'd0;
        end
    end

    assign slot_index = pop_index;

    // PARTNER TEST
    // The gap to a partner is at most pad_gap when each cluster's far end plus the gap reaches the other's pad.
    logic [1:0][7:0][9:0] reach;
    logic [7:0][7:0]      partner;

    for (genvar l = 0; l < 2; l++) begin : gen_reach_layer
        for (genvar i = 0; i < 8; i++) begin : gen_reach
            assign reach[l][i] = {2'b00, pop_pad[l][i]} + {7'd0, pop_size[l][i]} + {8'd0, pad_gap};
        end
    end

    for (genvar i = 0; i < 8; i++) begin : gen_first
        for (genvar j = 0; j < 8; j++) begin : gen_second
            logic same_eta;
            logic next_eta;

            assign same_eta = pop_eta[0][i] == pop_eta[1][j];
            assign next_eta = ({1'b0, pop_eta[0][i]} + 4'd1 == {1'b0, pop_eta[1][j]}) || ({1'b0, pop_eta[1][j]} + 4'd1 == {1'b0, pop_eta[0][i]});
            assign partner[i][j] = pop_usable[j] && (same_eta || (adjacent_eta && next_eta))
                && ({2'b00, pop_pad[1][j]} <= reach[0][i]) && ({2'b00, pop_pad[0][i]} <= reach[1][j]);
        end
    end

    // FORMED BITS, EDGE E(M-2)
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            formed <= 8'd0;
        end else if (flush) begin
            formed <= 8'd0;
        end else if (phase_a) begin
            for (int i = 0; i < 8; i++) begin
                formed[i] <= slot_valid[i] && |partner[i];
            end
        end
    end

endmodule
