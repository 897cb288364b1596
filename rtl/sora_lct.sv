// Sora-LCT top level: GEM input, copads, lookup, match array, LCT builder and configuration.
module sora_lct #(
    parameter int COPAD_SLOTS = 8
) (
    input  logic         clk_core,
    input  logic         clk_gem,
    input  logic         rst_core_n,
    input  logic         rst_gem_n,
    input  logic [239:0] gem_cluster,
    input  logic         gem_bc0,
    input  logic [63:0]  stub_word,
    input  logic         stub_strobe,
    input  logic         stub_bc0,
    output logic [63:0]  lct_word,
    output logic         lct_strobe,
    output logic         lct_bc0,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // SIZE
    // The copad builder compacts into eight slots only, and the partition is hardened at eight, so
    // elaboration stops on any other size rather than build an untested block.
    if (COPAD_SLOTS != 8) begin : gen_size_check
        $fatal(1, "sora_lct is built and tested only with COPAD_SLOTS = 8, not %0d", COPAD_SLOTS);
    end

    // RESETS
    // A FIFO side runs only while both resets are released. The two pins are combined ahead of that side's
    // synchronizer, so that every clear comes from one synchronizer output and cannot pulse. The read side's
    // clear asserts at a clk_core edge, because the core registers that sample the read side keep running
    // through a GEM reset.
    logic both_rst_n;     // low while either pin is
    logic core_rst_n;     // clk_core
    logic sram_deselect;  // clk_core, from one cycle ahead of core_rst_n
    logic write_rst_n;    // FIFO write side, clk_gem
    logic read_rst_n;     // FIFO read side and GEM labels, clk_core
    logic toggle_rst_n;   // overflow toggle, clk_gem, from the core reset

    assign both_rst_n = rst_core_n && rst_gem_n;

    sora_core_reset u_core_reset (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .test_mode     (test_mode),
        .sram_deselect (sram_deselect),
        .rst_sync_n    (core_rst_n)
    );

    sora_reset_sync u_write_reset (
        .clk        (clk_gem),
        .rst_n      (both_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (write_rst_n)
    );

    sora_reset_sample u_read_reset (
        .clk        (clk_core),
        .rst_n      (both_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (read_rst_n)
    );

    sora_reset_sync u_toggle_reset (
        .clk        (clk_gem),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (toggle_rst_n)
    );

    // STUB INPUT
    logic        locked;
    logic        load;
    logic        phase_a;
    logic        phase_b;
    logic        restart;
    logic        flush;
    logic [63:0] stub_q;
    logic        stub_bc0_q;
    logic        packet;
    logic [59:0] packet_bits;  // stub input register without the stub valid bits

    sora_stub_in u_stub_in (
        .clk_core    (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .stub_word   (stub_word),
        .stub_strobe (stub_strobe),
        .stub_bc0    (stub_bc0),
        .locked      (locked),
        .load        (load),
        .phase_a     (phase_a),
        .phase_b     (phase_b),
        .restart     (restart),
        .flush       (flush),
        .word        (stub_q),
        .bc0         (stub_bc0_q),
        .packet      (packet)
    );

    assign packet_bits = {stub_q[62:48], stub_q[46:32], stub_q[30:16], stub_q[14:0]};

    // GEM FIFO
    logic         fifo_read;
    logic         fifo_empty;
    logic [241:0] fifo_head;
    logic         fifo_head_old;
    logic         fifo_overflow;

    sora_gem_fifo u_gem_fifo (
        .clk_gem      (clk_gem),
        .write_rst_n  (write_rst_n),
        .toggle_rst_n (toggle_rst_n),
        .gem_cluster  (gem_cluster),
        .gem_bc0      (gem_bc0),
        .clk_core     (clk_core),
        .read_rst_n   (read_rst_n),
        .event_rst_n  (core_rst_n),
        .scan_en      (scan_en),
        .read         (fifo_read),
        .empty        (fifo_empty),
        .head         (fifo_head),
        .head_old     (fifo_head_old),
        .overflow     (fifo_overflow)
    );

    // ALIGNMENT
    logic [11:0] orbit_length;
    logic        orbit_write;
    logic [11:0] orbit_value;
    logic        aligned;
    logic        stub_mismatch;
    logic        gem_mismatch;
    logic        stub_labels_valid;
    logic        gem_labels_valid;
    logic        aligned_status;
    logic        aligned_fall;

    sora_align u_align (
        .clk_core          (clk_core),
        .rst_n             (core_rst_n),
        .read_rst_n        (read_rst_n),
        .load              (load),
        .restart           (restart),
        .stub_bc0          (stub_bc0),
        .stub_bc0_q        (stub_bc0_q),
        .orbit_length      (orbit_length),
        .orbit_write       (orbit_write),
        .orbit_value       (orbit_value),
        .packet_value      (packet_bits[19:8]),
        .fifo_empty        (fifo_empty),
        .head_bc0          (fifo_head[240]),
        .head_after_drop   (fifo_head[241]),
        .head_old          (fifo_head_old),
        .fifo_read         (fifo_read),
        .aligned           (aligned),
        .stub_mismatch     (stub_mismatch),
        .gem_mismatch      (gem_mismatch),
        .stub_labels_valid (stub_labels_valid),
        .gem_labels_valid  (gem_labels_valid),
        .aligned_status    (aligned_status),
        .aligned_fall      (aligned_fall)
    );

    // CONFIGURATION
    logic [2:0]             match_window;
    logic [1:0]             pad_gap;
    logic                   adjacent_eta;
    logic [31:0]            write_word;
    logic                   lct_write_enable;
    logic [1:0]             lct_write_select;
    logic [7:0]             lct_write_address;
    logic                   copad_write_enable;
    logic [10:0]            copad_write_index;
    logic                   read_request;
    logic [5:0]             read_address;
    logic [23:0]            read_value;
    logic [COPAD_SLOTS-1:0] copad_corrected;
    logic [COPAD_SLOTS-1:0] copad_double;
    logic [COPAD_SLOTS-1:0] copad_displaced;
    logic [4:0]             illegal_count;
    logic [1:0]             lct_corrected;
    logic [1:0]             lct_double;

    sora_config u_config (
        .clk_core           (clk_core),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .phase_a            (phase_a),
        .phase_b            (phase_b),
        .restart            (restart),
        .flush              (flush),
        .packet_bits        (packet_bits),
        .packet             (packet),
        .locked             (locked),
        .stub_labels_valid  (stub_labels_valid),
        .gem_labels_valid   (gem_labels_valid),
        .aligned_status     (aligned_status),
        .aligned_fall       (aligned_fall),
        .copad_corrected    (copad_corrected),
        .copad_double       (copad_double),
        .copad_displaced    (copad_displaced),
        .illegal_count      (illegal_count),
        .fifo_overflow      (fifo_overflow),
        .gem_mismatch       (gem_mismatch),
        .stub_mismatch      (stub_mismatch),
        .lct_corrected      (lct_corrected),
        .lct_double         (lct_double),
        .match_window       (match_window),
        .pad_gap            (pad_gap),
        .adjacent_eta       (adjacent_eta),
        .orbit_length       (orbit_length),
        .orbit_write        (orbit_write),
        .orbit_value        (orbit_value),
        .write_word         (write_word),
        .lct_write_enable   (lct_write_enable),
        .lct_write_select   (lct_write_select),
        .lct_write_address  (lct_write_address),
        .copad_write_enable (copad_write_enable),
        .copad_write_index  (copad_write_index),
        .read_request       (read_request),
        .read_address       (read_address),
        .read_value         (read_value)
    );

    // COPAD BUILDER
    logic [COPAD_SLOTS-1:0]    slot_valid;
    logic [COPAD_SLOTS*11-1:0] slot_index;
    logic [COPAD_SLOTS-1:0]    formed;

    sora_copad u_copad (
        .clk_core      (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .phase_a       (phase_a),
        .phase_b       (phase_b),
        .flush         (flush),
        .fifo_empty    (fifo_empty),
        .clusters      (fifo_head[239:0]),
        .aligned       (aligned),
        .pad_gap       (pad_gap),
        .adjacent_eta  (adjacent_eta),
        .slot_valid    (slot_valid),
        .slot_index    (slot_index),
        .formed        (formed),
        .illegal_count (illegal_count)
    );

    // COORDINATE LOOKUP
    logic [COPAD_SLOTS*32-1:0] read_word;
    logic [COPAD_SLOTS-1:0]    displaced;

    sora_lookup #(
        .COPAD_SLOTS (COPAD_SLOTS)
    ) u_lookup (
        .clk_core      (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .sram_deselect (sram_deselect),
        .phase_a       (phase_a),
        .slot_valid    (slot_valid),
        .slot_index    (slot_index),
        .write_enable  (copad_write_enable),
        .write_cancel  (restart),
        .write_index   (copad_write_index),
        .write_word    (write_word),
        .read_word     (read_word),
        .displaced     (displaced)
    );

    // COPAD DECODE
    // The formed bits travel beside the lookup and meet its read data at E(M-1). The decode feeds
    // the window register of the match array directly.
    logic [COPAD_SLOTS-1:0]    formed_read;
    logic [COPAD_SLOTS-1:0]    corrected;
    logic [COPAD_SLOTS-1:0]    double;
    logic [COPAD_SLOTS-1:0]    copad_valid;
    logic [COPAD_SLOTS*26-1:0] copad_data;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            formed_read <= '0;
        end else if (flush) begin
            formed_read <= '0;
        end else if (phase_a) begin
            formed_read <= formed;
        end
    end

    for (genvar s = 0; s < COPAD_SLOTS; s++) begin : gen_decode
        sora_secded_decode u_decode (
            .word      (read_word[32*s +: 32]),
            .data      (copad_data[26*s +: 26]),
            .corrected (corrected[s]),
            .double    (double[s])
        );
    end

    assign copad_valid = formed_read & ~double & ~displaced;

    // Events of the window edge E(M-1)+1; a displaced word is not checked
    assign copad_corrected = {COPAD_SLOTS{phase_b}} & formed_read & ~displaced & corrected;
    assign copad_double = {COPAD_SLOTS{phase_b}} & formed_read & ~displaced & double;
    assign copad_displaced = {COPAD_SLOTS{phase_b}} & formed_read & displaced;

    // MATCH ARRAY
    logic [3:0]  pair_match;
    logic [27:0] pair_distance;
    logic [31:0] pair_centre;
    logic [11:0] pair_quality;
    logic [15:0] cathode_strip;
    logic [1:0]  match_scan_out;

    // The partition is hardened at its default size
    sora_match u_match (
        .clk_core      (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[7:6]),
        .scan_out      (match_scan_out),
        .phase_a       (phase_a),
        .flush         (flush),
        .match_window  (match_window),
        .copad_valid   (copad_valid),
        .copad_data    (copad_data),
        .stub_word     (stub_q),
        .pair_match    (pair_match),
        .pair_distance (pair_distance),
        .pair_centre   (pair_centre),
        .pair_quality  (pair_quality),
        .cathode_strip (cathode_strip)
    );

    // LCT BUILDER
    logic [63:0] lct_pair;

    sora_lct_builder u_lct_builder (
        .clk_core            (clk_core),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .sram_deselect       (sram_deselect),
        .phase_a             (phase_a),
        .flush               (flush),
        .pair_match          (pair_match),
        .pair_distance       (pair_distance),
        .pair_centre         (pair_centre),
        .pair_quality        (pair_quality),
        .cathode_strip       (cathode_strip),
        .table_write_enable  (lct_write_enable),
        .table_write_select  (lct_write_select),
        .table_write_address (lct_write_address),
        .table_write_word    (write_word),
        .lct_pair            (lct_pair),
        .corrected_event     (lct_corrected),
        .double_event        (lct_double)
    );

    // CROSSING PIPE, EDGES E(N)+2 TO E(N)+10
    // Crossing valid bits, markers and readback responses, moved at phase-A edges.
    logic [5:1]       crossing_valid;
    logic [5:1]       crossing_bc0;
    logic [5:1]       response_valid;
    logic [5:1][29:0] response;  // {address, value}
    logic             response_clock;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            crossing_valid <= '0;
            crossing_bc0 <= '0;
            response_valid <= '0;
        end else if (flush) begin
            crossing_valid <= '0;
            crossing_bc0 <= '0;
            response_valid <= '0;
        end else if (phase_a) begin
            crossing_valid <= {crossing_valid[4:1], 1'b1};
            crossing_bc0 <= {crossing_bc0[4:1], stub_bc0_q};
            response_valid <= {response_valid[4:1], read_request};
        end
    end

    sora_clock_gate u_response_gate (
        .clk         (clk_core),
        .enable      (phase_a && (read_request || (response_valid[4:1] != 4'd0))),
        .test_enable (scan_en),
        .clk_gated   (response_clock)
    );

    // The first stage captures the register value held before E(N)+2
    always_ff @(posedge response_clock) begin
        response <= {response[4:1], read_address, read_value};
    end

    // OUTPUT REGISTER, EDGE E(N)+11
    // A restart is known only from the strobe pin in its own cycle. It still clears the output
    // crossing that would start at the restart edge, because the phase is unlocked from there on.
    logic output_clock;

    sora_clock_gate u_output_gate (
        .clk         (clk_core),
        .enable      (phase_b),
        .test_enable (scan_en),
        .clk_gated   (output_clock)
    );

    always_ff @(posedge output_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lct_word <= 64'd0;
            lct_bc0 <= 1'b0;
        end else if (restart) begin
            lct_word <= 64'd0;
            lct_bc0 <= 1'b0;
        end else begin
            lct_word <= response_valid[5] ? {32'd0, 2'b01, response[5]} : lct_pair;
            lct_bc0 <= crossing_bc0[5];
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lct_strobe <= 1'b0;
        end else begin
            lct_strobe <= phase_b && !restart && crossing_valid[5];
        end
    end

    // SCAN
    // The chains of the top level are stitched after placement.
    assign scan_out = {match_scan_out, 6'd0};

endmodule
