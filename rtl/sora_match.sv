// Copad window, compare array and selection trees of the four stub pairings.
module sora_match #(
    parameter int COPAD_SLOTS = 8
) (
    input  logic                      clk_core,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic                      test_mode,
    input  logic [1:0]                scan_in,
    output logic [1:0]                scan_out,
    input  logic                      phase_a,
    input  logic                      flush,
    input  logic [2:0]                match_window,
    input  logic [COPAD_SLOTS-1:0]    copad_valid,
    input  logic [COPAD_SLOTS*26-1:0] copad_data,
    input  logic [63:0]               stub_word,
    output logic [3:0]                pair_match,
    output logic [27:0]               pair_distance,
    output logic [31:0]               pair_centre,
    output logic [11:0]               pair_quality,
    output logic [15:0]               cathode_strip
);

    localparam int SLOTS = COPAD_SLOTS;
    localparam int CANDIDATES = 3 * SLOTS;
    localparam int GROUP = SLOTS / 2;  // candidates of one first-cycle subtree
    localparam int GROUPS = 6;

    function automatic logic right_wins(
        input logic       left_match,
        input logic [6:0] left_distance,
        input logic       right_match,
        input logic [6:0] right_distance
    );
        return right_match && (!left_match || (right_distance < left_distance));
    endfunction

    // SCAN
    // The chains are stitched after placement.
    assign scan_out = 2'b00;

    // CROSSING PHASE
    logic phase_b;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            phase_b <= 1'b0;
        end else begin
            phase_b <= phase_a && !flush;
        end
    end

    // CLOCK GATES
    // Only data registers sit behind the gates. Valid bits run on clk_core with an
    // enable, so that reset and flush clear them while the gates are shut.
    logic window_clock;
    logic stub_clock;
    logic compare_clock;
    logic level2_clock;
    logic level4_clock;
    logic output_clock;

    sora_clock_gate u_window_gate (
        .clk         (clk_core),
        .enable      (phase_b),
        .test_enable (scan_en),
        .clk_gated   (window_clock)
    );

    sora_clock_gate u_stub_gate (
        .clk         (clk_core),
        .enable      (phase_b),
        .test_enable (scan_en),
        .clk_gated   (stub_clock)
    );

    sora_clock_gate u_compare_gate (
        .clk         (clk_core),
        .enable      (phase_a),
        .test_enable (scan_en),
        .clk_gated   (compare_clock)
    );

    sora_clock_gate u_level2_gate (
        .clk         (clk_core),
        .enable      (phase_b),
        .test_enable (scan_en),
        .clk_gated   (level2_clock)
    );

    sora_clock_gate u_level4_gate (
        .clk         (clk_core),
        .enable      (phase_a),
        .test_enable (scan_en),
        .clk_gated   (level4_clock)
    );

    sora_clock_gate u_output_gate (
        .clk         (clk_core),
        .enable      (phase_b),
        .test_enable (scan_en),
        .clk_gated   (output_clock)
    );

    // COPAD FIELDS
    logic [SLOTS-1:0][7:0] copad_centre;
    logic [SLOTS-1:0][6:0] copad_width;
    logic [SLOTS-1:0][5:0] copad_low;
    logic [SLOTS-1:0][4:0] copad_span;

    for (genvar s = 0; s < SLOTS; s++) begin : gen_copad
        assign copad_centre[s] = copad_data[26*s+18 +: 8];
        assign copad_width[s] = copad_data[26*s+11 +: 7];
        assign copad_low[s] = copad_data[26*s+5 +: 6];
        assign copad_span[s] = copad_data[26*s +: 5];
    end

    // WINDOW BUFFER
    // Position 0 takes the newest crossing. Position 3 keeps only the centres,
    // which the payload read needs after the window has shifted once more.
    logic [2:0][SLOTS-1:0]      window_valid;
    logic [3:0][SLOTS-1:0][7:0] window_centre;
    logic [2:0][SLOTS-1:0][6:0] window_width;
    logic [2:0][SLOTS-1:0][5:0] window_low;
    logic [2:0][SLOTS-1:0][4:0] window_span;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= '0;
        end else if (flush) begin
            window_valid <= '0;
        end else if (phase_b) begin
            window_valid <= {window_valid[1:0], copad_valid};
        end
    end

    always_ff @(posedge window_clock) begin
        window_centre <= {window_centre[2:0], copad_centre};
        window_width <= {window_width[1:0], copad_width};
        window_low <= {window_low[1:0], copad_low};
        window_span <= {window_span[1:0], copad_span};
    end

    // STUBS, EDGE 1
    logic [1:0]      cathode_valid;
    logic [1:0]      anode_valid;
    logic [1:0][7:0] strip;
    logic [1:0][2:0] cathode_quality;
    logic [1:0][5:0] wire_group;
    logic [1:0][2:0] anode_quality;
    logic [2:0]      crossing_enable;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            cathode_valid <= '0;
            anode_valid <= '0;
        end else if (flush) begin
            cathode_valid <= '0;
            anode_valid <= '0;
        end else if (phase_b) begin
            cathode_valid <= {stub_word[31], stub_word[15]};
            anode_valid <= {stub_word[63], stub_word[47]};
        end
    end

    always_ff @(posedge stub_clock) begin
        strip <= {stub_word[30:23], stub_word[14:7]};
        cathode_quality <= {stub_word[18:16], stub_word[2:0]};
        wire_group <= {stub_word[56:51], stub_word[40:35]};
        anode_quality <= {stub_word[50:48], stub_word[34:32]};
        crossing_enable <= match_window;
    end

    // COMPARE
    // Candidate SLOTS * o + s is slot s of window position 2 - o in this cycle.
    logic [CANDIDATES-1:0]           candidate_valid;
    logic [1:0][CANDIDATES-1:0][7:0] magnitude;
    logic [1:0][CANDIDATES-1:0]      strip_inside;
    logic [1:0][CANDIDATES-1:0]      wire_inside;

    for (genvar o = 0; o < 3; o++) begin : gen_crossing
        for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
            localparam int J = SLOTS * o + s;

            assign candidate_valid[J] = window_valid[2-o][s] && crossing_enable[o];

            for (genvar c = 0; c < 2; c++) begin : gen_cathode
                logic [8:0] above;
                logic [7:0] below;

                assign above = {1'b0, strip[c]} - {1'b0, window_centre[2-o][s]};
                assign below = window_centre[2-o][s] - strip[c];
                assign magnitude[c][J] = above[8] ? below : above[7:0];
                assign strip_inside[c][J] = magnitude[c][J] <= {1'b0, window_width[2-o][s]};
            end

            for (genvar a = 0; a < 2; a++) begin : gen_anode
                logic [6:0] offset;

                assign offset = {1'b0, wire_group[a]} - {1'b0, window_low[2-o][s]};
                assign wire_inside[a][J] = !offset[6] && (offset[5:0] <= {1'b0, window_span[2-o][s]});
            end
        end
    end

    // COMPARE RESULTS, EDGE 2
    // The distance depends on the cathode alone, so it is kept once for both anodes.
    logic [3:0][CANDIDATES-1:0]      compare_match;
    logic [1:0][CANDIDATES-1:0][6:0] compare_distance;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            compare_match <= '0;
        end else if (flush) begin
            compare_match <= '0;
        end else if (phase_a) begin
            for (int p = 0; p < 4; p++) begin
                compare_match[p] <= {CANDIDATES{cathode_valid[p/2] && anode_valid[p%2]}} & candidate_valid & strip_inside[p/2] & wire_inside[p%2];
            end
        end
    end

    always_ff @(posedge compare_clock) begin
        for (int c = 0; c < 2; c++) begin
            for (int j = 0; j < CANDIDATES; j++) begin
                compare_distance[c][j] <= magnitude[c][j][6:0];
            end
        end
    end

    // SELECTION LEVELS 1 AND 2
    // Each subtree takes half a crossing. The lower index is always the left operand, so it wins ties.
    logic [3:0][GROUPS-1:0]      group_match;
    logic [3:0][GROUPS-1:0][6:0] group_distance;
    logic [3:0][GROUPS-1:0][1:0] group_index;

    for (genvar p = 0; p < 4; p++) begin : gen_group_pairing
        for (genvar g = 0; g < GROUPS; g++) begin : gen_group
            localparam int B = GROUP * g;

            logic       lower_right;
            logic       lower_match;
            logic [6:0] lower_distance;
            logic       final_right;

            assign lower_right = right_wins(compare_match[p][B], compare_distance[p/2][B], compare_match[p][B+1], compare_distance[p/2][B+1]);
            assign lower_match = compare_match[p][B] || compare_match[p][B+1];
            assign lower_distance = lower_right ? compare_distance[p/2][B+1] : compare_distance[p/2][B];

            if (GROUP == 4) begin : gen_four
                logic       upper_right;
                logic       upper_match;
                logic [6:0] upper_distance;

                assign upper_right = right_wins(compare_match[p][B+2], compare_distance[p/2][B+2], compare_match[p][B+3], compare_distance[p/2][B+3]);
                assign upper_match = compare_match[p][B+2] || compare_match[p][B+3];
                assign upper_distance = upper_right ? compare_distance[p/2][B+3] : compare_distance[p/2][B+2];

                assign final_right = right_wins(lower_match, lower_distance, upper_match, upper_distance);
                assign group_match[p][g] = lower_match || upper_match;
                assign group_distance[p][g] = final_right ? upper_distance : lower_distance;
                assign group_index[p][g] = final_right ? {1'b1, upper_right} : {1'b0, lower_right};
            end else begin : gen_three
                assign final_right = right_wins(lower_match, lower_distance, compare_match[p][B+2], compare_distance[p/2][B+2]);
                assign group_match[p][g] = lower_match || compare_match[p][B+2];
                assign group_distance[p][g] = final_right ? compare_distance[p/2][B+2] : lower_distance;
                assign group_index[p][g] = final_right ? 2'd2 : {1'b0, lower_right};
            end
        end
    end

    // LEVEL 2 RESULTS, EDGE 3
    logic [3:0][GROUPS-1:0]      level2_match;
    logic [3:0][GROUPS-1:0][6:0] level2_distance;
    logic [3:0][GROUPS-1:0][1:0] level2_index;
    logic [3:0][2:0]             level2_quality;
    logic [1:0][7:0]             level2_strip;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            level2_match <= '0;
        end else if (flush) begin
            level2_match <= '0;
        end else if (phase_b) begin
            level2_match <= group_match;
        end
    end

    // Pairing quality
    logic [3:0][3:0] quality_sum;

    for (genvar p = 0; p < 4; p++) begin : gen_quality
        assign quality_sum[p] = {1'b0, cathode_quality[p/2]} + {1'b0, anode_quality[p%2]};
    end

    // Quality and strips skip the phase-A edges, since each register holds for two cycles
    always_ff @(posedge level2_clock) begin
        level2_distance <= group_distance;
        level2_index <= group_index;
        for (int p = 0; p < 4; p++) begin
            level2_quality[p] <= quality_sum[p][3:1];
        end
        level2_strip <= strip;
    end

    // SELECTION LEVELS 3 AND 4
    // Level 3 gives the best of each crossing, and level 4 joins crossings N-1 and N.
    // Crossing N+1 passes level 4 and meets the others at level 5.
    logic [3:0]      older_match_next;
    logic [3:0][6:0] older_distance_next;
    logic [3:0]      older_crossing_next;
    logic [3:0][2:0] older_code_next;
    logic [3:0]      newer_match_next;
    logic [3:0][6:0] newer_distance_next;
    logic [3:0][2:0] newer_code_next;

    for (genvar p = 0; p < 4; p++) begin : gen_level34
        logic [2:0]      crossing_right;
        logic [2:0]      crossing_match;
        logic [2:0][6:0] crossing_distance;
        logic [2:0][2:0] crossing_code;

        for (genvar k = 0; k < 3; k++) begin : gen_level3
            assign crossing_right[k] = right_wins(level2_match[p][2*k], level2_distance[p][2*k], level2_match[p][2*k+1], level2_distance[p][2*k+1]);
            assign crossing_match[k] = level2_match[p][2*k] || level2_match[p][2*k+1];
            assign crossing_distance[k] = crossing_right[k] ? level2_distance[p][2*k+1] : level2_distance[p][2*k];
            assign crossing_code[k] = crossing_right[k] ? {1'b1, level2_index[p][2*k+1]} : {1'b0, level2_index[p][2*k]};
        end

        assign older_crossing_next[p] = right_wins(crossing_match[0], crossing_distance[0], crossing_match[1], crossing_distance[1]);
        assign older_match_next[p] = crossing_match[0] || crossing_match[1];
        assign older_distance_next[p] = older_crossing_next[p] ? crossing_distance[1] : crossing_distance[0];
        assign older_code_next[p] = older_crossing_next[p] ? crossing_code[1] : crossing_code[0];

        assign newer_match_next[p] = crossing_match[2];
        assign newer_distance_next[p] = crossing_distance[2];
        assign newer_code_next[p] = crossing_code[2];
    end

    // LEVEL 4 RESULTS, EDGE 4
    logic [3:0]      older_match;
    logic [3:0][6:0] older_distance;
    logic [3:0]      older_crossing;  // 0 for N-1, 1 for N
    logic [3:0][2:0] older_code;
    logic [3:0]      newer_match;
    logic [3:0][6:0] newer_distance;
    logic [3:0][2:0] newer_code;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            older_match <= '0;
            newer_match <= '0;
        end else if (flush) begin
            older_match <= '0;
            newer_match <= '0;
        end else if (phase_a) begin
            older_match <= older_match_next;
            newer_match <= newer_match_next;
        end
    end

    always_ff @(posedge level4_clock) begin
        older_distance <= older_distance_next;
        older_crossing <= older_crossing_next;
        older_code <= older_code_next;
        newer_distance <= newer_distance_next;
        newer_code <= newer_code_next;
    end

    // WINNER PAYLOAD
    // The window has shifted once since the compare: N+1 is now at position 1,
    // N at position 2 and N-1 at position 3. A code is {subtree, index in subtree}.
    logic [3:1][7:0][7:0] centre_by_code;

    for (genvar w = 1; w < 4; w++) begin : gen_position
        for (genvar h = 0; h < 2; h++) begin : gen_half
            for (genvar l = 0; l < 4; l++) begin : gen_code
                if (l < GROUP) begin : gen_used
                    assign centre_by_code[w][4*h+l] = window_centre[w][GROUP*h+l];
                end else begin : gen_unused
                    assign centre_by_code[w][4*h+l] = 8'd0;
                end
            end
        end
    end

    // LEVEL 5
    logic [3:0]      final_match;
    logic [3:0][6:0] final_distance;
    logic [3:0][7:0] final_centre;

    for (genvar p = 0; p < 4; p++) begin : gen_level5
        logic       newer_wins;
        logic [7:0] older_centre;
        logic [7:0] newer_centre;

        assign older_centre = older_crossing[p] ? centre_by_code[2][older_code[p]] : centre_by_code[3][older_code[p]];
        assign newer_centre = centre_by_code[1][newer_code[p]];

        assign newer_wins = right_wins(older_match[p], older_distance[p], newer_match[p], newer_distance[p]);
        assign final_match[p] = older_match[p] || newer_match[p];
        assign final_distance[p] = newer_wins ? newer_distance[p] : older_distance[p];
        assign final_centre[p] = newer_wins ? newer_centre : older_centre;
    end

    // OUTPUTS, EDGE 5
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            pair_match <= '0;
        end else if (flush) begin
            pair_match <= '0;
        end else if (phase_b) begin
            pair_match <= final_match;
        end
    end

    always_ff @(posedge output_clock) begin
        pair_distance <= final_distance;
        pair_centre <= final_centre;
        pair_quality <= level2_quality;
        cathode_strip <= level2_strip;
    end

endmodule
