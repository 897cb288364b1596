// Copad table lookup in two copies of three 512x32 banks, with the table write port.
module sora_lookup #(
    parameter int COPAD_SLOTS = 8
) (
    input  logic                      clk_core,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic                      test_mode,
    input  logic                      sram_deselect,
    input  logic                      phase_a,
    input  logic [COPAD_SLOTS-1:0]    slot_valid,
    input  logic [COPAD_SLOTS*11-1:0] slot_index,
    input  logic                      write_enable,
    input  logic                      write_cancel,   // restart at this edge
    input  logic [10:0]               write_index,
    input  logic [31:0]               write_word,
    output logic [COPAD_SLOTS*32-1:0] read_word,
    output logic [COPAD_SLOTS-1:0]    displaced
);

    localparam int SLOTS = COPAD_SLOTS;
    localparam int HALF = SLOTS / 2;  // slots served by one copy

    function automatic logic [31:0] bank_word(
        input logic [2:0][31:0] words,
        input logic [1:0]       bank
    );
        return bank[1] ? words[2] : (bank[0] ? words[1] : words[0]);
    endfunction

    // CROSSING PHASE
    logic phase_b;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            phase_b <= 1'b0;
        end else begin
            phase_b <= phase_a;
        end
    end

    // CLOCK GATES
    // Only data registers sit behind the gates. The displaced flags run on clk_core with an enable.
    logic hold_clock;
    logic read_clock;

    sora_clock_gate u_hold_gate (
        .clk         (clk_core),
        .enable      (phase_b),
        .test_enable (scan_en),
        .clk_gated   (hold_clock)
    );

    sora_clock_gate u_read_gate (
        .clk         (clk_core),
        .enable      (phase_a),
        .test_enable (scan_en),
        .clk_gated   (read_clock)
    );

    // TABLE WRITE
    // A restart at the write edge is known only from the strobe pin late in the cycle, so it drops the
    // write at the write enables alone. Selects, addresses and the bypass and displaced flags follow the
    // request, since every read of a restart edge is cleared by the flush.
    logic [2:0]  write_bank;
    logic [31:0] held_write_word;

    for (genvar b = 0; b < 3; b++) begin : gen_write_bank
        assign write_bank[b] = write_enable && (write_index[10:9] == 2'(b));
    end

    always_ff @(posedge hold_clock) begin
        held_write_word <= write_word;
    end

    // COPIES
    // Slot order within a copy: port 0 and port 1 in phase A, then port 1 and port 0 in phase B.
    logic [1:0][HALF-1:0][31:0] copy_word;
    logic [1:0][HALF-1:0]       copy_displaced;

    for (genvar c = 0; c < 2; c++) begin : gen_copy
        localparam int BASE = HALF * c;

        logic [HALF-1:0]        valid;
        logic [HALF-1:0][10:0]  index;
        logic [HALF-1:0][2:0]   hit;
        logic [8:0]             port0_row;
        logic [8:0]             port1_row;
        logic                   bypass_next;
        logic [2:0][31:0]       dout0;
        logic [2:0][31:0]       dout1;

        for (genvar k = 0; k < HALF; k++) begin : gen_slot
            assign valid[k] = slot_valid[BASE+k];
            assign index[k] = slot_index[11*(BASE+k) +: 11];

            for (genvar b = 0; b < 3; b++) begin : gen_hit
                assign hit[k][b] = valid[k] && (index[k][10:9] == 2'(b));
            end
        end

        // The port-1 read is dropped when the write takes the same word
        assign bypass_next = write_enable && (index[2] == write_index);
        assign port1_row = phase_a ? index[1][8:0] : index[2][8:0];

        if (HALF == 4) begin : gen_port0_both
            assign port0_row = phase_a ? index[0][8:0] : index[3][8:0];
        end else begin : gen_port0_phase_a
            assign port0_row = index[0][8:0];
        end

        for (genvar b = 0; b < 3; b++) begin : gen_bank
            logic read0;
            logic read1;

            if (HALF == 4) begin : gen_read0_both
                assign read0 = (phase_a && hit[0][b]) || (phase_b && hit[3][b]) || write_bank[b];
            end else begin : gen_read0_phase_a
                assign read0 = (phase_a && hit[0][b]) || write_bank[b];
            end

            assign read1 = (phase_a && hit[1][b]) || (phase_b && hit[2][b] && !bypass_next);

            sora_sram_512x32 u_ram (
                .clk       (clk_core),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .deselect  (sram_deselect),
                .read0     (read0),
                .write0    (write_bank[b] && !write_cancel),
                .addr0     (write_bank[b] ? write_index[8:0] : port0_row),
                .din0      (write_word),
                .dout0     (dout0[b]),
                .read1     (read1),
                .addr1     (port1_row),
                .dout1     (dout1[b])
            );
        end

        // PHASE-A WORDS, EDGE E(M-2)+1
        logic [31:0] held0;
        logic [31:0] held1;
        logic [1:0]  bank2;
        logic        bypass;

        always_ff @(posedge hold_clock) begin
            held0 <= bank_word(dout0, index[0][10:9]);
            held1 <= bank_word(dout1, index[1][10:9]);
            bank2 <= index[2][10:9];
            bypass <= bypass_next;
        end

        // READ DATA, EDGE E(M-1)
        logic [31:0] word0;
        logic [31:0] word1;
        logic [31:0] word2;

        always_ff @(posedge read_clock) begin
            word0 <= held0;
            word1 <= held1;
            word2 <= bypass ? held_write_word : bank_word(dout1, bank2);
        end

        assign copy_word[c][0] = word0;
        assign copy_word[c][1] = word1;
        assign copy_word[c][2] = word2;
        assign copy_displaced[c][2:0] = 3'b000;

        if (HALF == 4) begin : gen_slot3
            logic [1:0]  bank3;
            logic        displaced_next;
            logic        slot3_displaced;
            logic        word3_displaced;
            logic [31:0] word3;

            // Port 0 of the written bank serves the write, so slot 3 of that bank loses its read
            assign displaced_next = write_enable && valid[3] && (index[3][10:9] == write_index[10:9]);

            always_ff @(posedge clk_core or negedge rst_n) begin
                if (!rst_n) begin
                    slot3_displaced <= 1'b0;
                end else if (phase_b) begin
                    slot3_displaced <= displaced_next;
                end
            end

            always_ff @(posedge hold_clock) begin
                bank3 <= index[3][10:9];
            end

            always_ff @(posedge clk_core or negedge rst_n) begin
                if (!rst_n) begin
                    word3_displaced <= 1'b0;
                end else if (phase_a) begin
                    word3_displaced <= slot3_displaced;
                end
            end

            always_ff @(posedge read_clock) begin
                word3 <= bank_word(dout0, bank3);
            end

            assign copy_word[c][3] = word3;
            assign copy_displaced[c][3] = word3_displaced;
        end
    end

    assign read_word = copy_word;
    assign displaced = copy_displaced;

endmodule
