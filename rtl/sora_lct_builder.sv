// LCT builder: pairing ranking, LCT table read with SEC-DED check, and LCT assembly.
module sora_lct_builder (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        sram_deselect,
    input  logic        phase_a,
    input  logic        flush,
    input  logic [3:0]  pair_match,
    input  logic [27:0] pair_distance,
    input  logic [31:0] pair_centre,
    input  logic [11:0] pair_quality,
    input  logic [15:0] cathode_strip,
    input  logic        table_write_enable,
    input  logic [1:0]  table_write_select,
    input  logic [7:0]  table_write_address,
    input  logic [31:0] table_write_word,
    output logic [63:0] lct_pair,
    output logic [1:0]  corrected_event,
    output logic [1:0]  double_event
);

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
    logic rank_clock;
    logic word_clock;
    logic check_clock;

    sora_clock_gate u_rank_gate (
        .clk         (clk_core),
        .enable      (phase_a),
        .test_enable (scan_en),
        .clk_gated   (rank_clock)
    );

    sora_clock_gate u_word_gate (
        .clk         (clk_core),
        .enable      (phase_a),
        .test_enable (scan_en),
        .clk_gated   (word_clock)
    );

    sora_clock_gate u_check_gate (
        .clk         (clk_core),
        .enable      (phase_b),
        .test_enable (scan_en),
        .clk_gated   (check_clock)
    );

    // RANKING
    // ahead[p][q] is set when pairing p ranks above pairing q. Pairings without a match
    // fall below every match, so the top of the order is an LCT when any pairing matched.
    logic [3:0][9:0] key;
    logic [3:0][7:0] address;
    logic [3:0][3:0] ahead;
    logic [3:0]      top;

    for (genvar p = 0; p < 4; p++) begin : gen_pairing
        logic [7:0] bend;

        assign key[p] = {pair_quality[3*p +: 3], ~pair_distance[7*p +: 7]};

        // Table address bend + 128
        assign bend = cathode_strip[8*(p/2) +: 8] - pair_centre[8*p +: 8];
        assign address[p] = {~bend[7], bend[6:0]};

        for (genvar q = 0; q < 4; q++) begin : gen_other
            if (p < q) begin : gen_lower
                assign ahead[p][q] = pair_match[p] && (!pair_match[q] || (key[p] >= key[q]));
            end else if (p > q) begin : gen_higher
                assign ahead[p][q] = !ahead[q][p];
            end else begin : gen_self
                assign ahead[p][q] = 1'b1;
            end
        end

        assign top[p] = &ahead[p];
    end

    // SLOT CHOICE
    // Slot 1 takes the complementary pairing, else the better of the two that share a stub with slot 0.
    logic [3:0][1:0] partner;
    logic [1:0]      best;
    logic [1:0]      second;
    logic [1:0]      slot_valid;

    for (genvar t = 0; t < 4; t++) begin : gen_partner
        localparam logic [1:0] OPPOSITE = 2'(t ^ 3);
        localparam logic [1:0] SAME_CATHODE = 2'(t ^ 1);
        localparam logic [1:0] SAME_ANODE = 2'(t ^ 2);

        assign partner[t] = pair_match[OPPOSITE] ? OPPOSITE : (ahead[SAME_CATHODE][SAME_ANODE] ? SAME_CATHODE : SAME_ANODE);
    end

    assign best = {top[3] || top[2], top[3] || top[1]};
    assign second = partner[best];
    assign slot_valid[0] = |pair_match;
    assign slot_valid[1] = |(pair_match & ~top);

    // SLOTS, EDGE 6
    logic [1:0]      rank_valid;
    logic [1:0][1:0] rank_pairing;
    logic [1:0][2:0] rank_quality;
    logic [1:0][7:0] rank_address;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            rank_valid <= '0;
        end else if (flush) begin
            rank_valid <= '0;
        end else if (phase_a) begin
            rank_valid <= slot_valid;
        end
    end

    always_ff @(posedge rank_clock) begin
        rank_pairing <= {second, best};
        rank_quality <= {pair_quality[3*second +: 3], pair_quality[3*best +: 3]};
        rank_address <= {address[second], address[best]};
    end

    // LCT TABLES, READ AT EDGE 7
    // Port 1 reads at phase-B edges and port 0 writes at phase-A edges, so they never meet.
    logic [1:0][31:0] table_dout;

    for (genvar s = 0; s < 2; s++) begin : gen_table
        sora_sram_256x32 u_ram (
            .clk       (clk_core),
            .scan_en   (scan_en),
            .test_mode (test_mode),
            .deselect  (sram_deselect),
            .read0     (1'b0),
            .write0    (table_write_enable && table_write_select[s]),
            .addr0     (table_write_address),
            .din0      (table_write_word),
            .dout0     (),
            .read1     (rank_valid[s] && phase_b),
            .addr1     (rank_address[s]),
            .dout1     (table_dout[s])
        );
    end

    // TABLE WORDS, EDGE 8
    logic [1:0]       word_valid;
    logic [1:0][31:0] word;
    logic [1:0][1:0]  word_pairing;
    logic [1:0][2:0]  word_quality;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= '0;
        end else if (flush) begin
            word_valid <= '0;
        end else if (phase_a) begin
            word_valid <= rank_valid;
        end
    end

    // Pairing and quality skip edge 9, since each register holds for two cycles
    always_ff @(posedge word_clock) begin
        word <= table_dout;
        word_pairing <= rank_pairing;
        word_quality <= rank_quality;
    end

    // SEC-DED CHECK, EDGE 9
    logic [1:0][25:0] decoded;
    logic [1:0]       corrected;
    logic [1:0]       double;

    for (genvar s = 0; s < 2; s++) begin : gen_decode
        sora_secded_decode u_decode (
            .word      (word[s]),
            .data      (decoded[s]),
            .corrected (corrected[s]),
            .double    (double[s])
        );
    end

    logic [1:0]       check_valid;
    logic [1:0][25:0] check_data;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= '0;
        end else if (flush) begin
            check_valid <= '0;
        end else if (phase_b) begin
            check_valid <= word_valid & ~double;
        end
    end

    always_ff @(posedge check_clock) begin
        check_data <= decoded;
    end

    // Events last one cycle, so these registers load at every edge
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            corrected_event <= '0;
            double_event <= '0;
        end else begin
            corrected_event <= {2{phase_b && !flush}} & word_valid & corrected;
            double_event <= {2{phase_b && !flush}} & word_valid & double;
        end
    end

    // LCT ASSEMBLY, EDGE 10
    // A slot without an LCT is all zero from reset on, so the whole register resets.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            lct_pair <= '0;
        end else if (flush) begin
            lct_pair <= '0;
        end else if (phase_a) begin
            for (int s = 0; s < 2; s++) begin
                lct_pair[32*s +: 32] <= {32{check_valid[s]}} & {1'b1, word_quality[s], word_pairing[s], check_data[s]};
            end
        end
    end

endmodule
