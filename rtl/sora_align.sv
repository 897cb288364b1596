// Crossing labels of both streams, and the pop, discard or hold of the GEM FIFO head.
module sora_align (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        read_rst_n,
    input  logic        load,               // phase A, the locking cycle included
    input  logic        phase_b,
    input  logic        stub_bc0,           // pin, read in phase A
    input  logic        stub_bc0_q,         // stub input register, read in phase B
    input  logic [11:0] orbit_length,
    input  logic [11:0] orbit_length_next,  // value after this edge
    input  logic        fifo_empty,
    input  logic        head_bc0,
    input  logic        fifo_overflow,
    output logic        fifo_read,
    output logic        aligned,
    output logic        stub_mismatch,
    output logic        gem_mismatch,
    output logic        stub_labels_valid,
    output logic        gem_labels_valid,
    output logic        aligned_status
);

    // LABEL ARITHMETIC
    // Labels run from 0 to L-1. A label left beyond a shortened orbit wraps to 0 at its next step.
    function automatic logic [12:0] orbit(input logic [11:0] length);
        return {length == 12'd0, length};
    endfunction

    function automatic logic [11:0] advance(input logic [11:0] label, input logic [11:0] length);
        logic [12:0] next;
        next = {1'b0, label} + 13'd1;
        return (next >= orbit(length)) ? 12'd0 : next[11:0];
    endfunction

    // Target three crossings ahead; an orbit of four crossings at least
    function automatic logic [11:0] ahead(input logic [11:0] label, input logic [11:0] length);
        logic [12:0] next;
        next = {1'b0, label} + 13'd3;
        return (next >= orbit(length)) ? 12'(next - orbit(length)) : next[11:0];
    endfunction

    // Head offset d = h - t between -L/2 and L/2 - 1: {d == 0, d < 0}
    function automatic logic [1:0] offset(input logic [11:0] head, input logic [11:0] target, input logic [11:0] length);
        logic [12:0] forward;
        logic [12:0] backward;
        logic        behind;
        forward = {1'b0, head} - {1'b0, target};
        backward = {1'b0, target} - {1'b0, head};
        behind = forward[12] ? ({backward, 1'b0} <= {1'b0, orbit(length)}) : ({forward, 1'b0} >= {1'b0, orbit(length)});
        return {head == target, behind};
    endfunction

    // STUB LABELS
    // stub_next and stub_target follow the label register and the orbit length at every edge,
    // so that the pop decision starts from registers.
    logic [11:0] stub_label;
    logic [11:0] stub_next;      // label of the coming crossing unless a marker moves it
    logic [11:0] stub_target;    // stub_next + 3
    logic [11:0] stub_memory;    // label of the last mismatched marker
    logic        stub_memory_valid;
    logic        stub_repeat;
    logic        stub_move;
    logic [11:0] stub_label_next;

    assign stub_repeat = stub_memory_valid && (stub_memory == stub_next);
    assign stub_move = stub_bc0_q && (!stub_labels_valid || stub_repeat);
    assign stub_mismatch = phase_b && stub_labels_valid && (stub_bc0_q ? (stub_next != 12'd0) : (stub_next == 12'd0));
    assign stub_label_next = !phase_b ? stub_label : (stub_move ? 12'd0 : stub_next);

    // Labels are counted at E(N)+1 from the marker in the stub input register
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            stub_labels_valid <= 1'b0;
            stub_memory_valid <= 1'b0;
        end else if (phase_b) begin
            stub_labels_valid <= stub_labels_valid || stub_bc0_q;
            if (stub_bc0_q && stub_labels_valid) begin
                stub_memory_valid <= (stub_next != 12'd0) && !stub_repeat;
            end
        end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            stub_label <= 12'd0;
            stub_next <= 12'd1;
            stub_target <= 12'd4;
            stub_memory <= 12'd0;
        end else begin
            stub_label <= stub_label_next;
            stub_next <= advance(stub_label_next, orbit_length_next);
            stub_target <= ahead(advance(stub_label_next, orbit_length_next), orbit_length_next);
            if (phase_b && stub_bc0_q) begin
                stub_memory <= stub_next;
            end
        end
    end

    // GEM LABELS
    // The head word's own marker counts in its label h.
    logic [11:0] gem_label;   // label of the last word that left
    logic [11:0] gem_next;    // label of the head word unless its marker moves it
    logic [11:0] gem_memory;
    logic        gem_memory_valid;
    logic        gem_repeat;
    logic        gem_move;
    logic [11:0] head_label;
    logic        head_valid;

    assign gem_repeat = gem_memory_valid && (gem_memory == gem_next);
    assign gem_move = head_bc0 && (!gem_labels_valid || gem_repeat);
    assign head_label = gem_move ? 12'd0 : gem_next;
    assign head_valid = gem_labels_valid || head_bc0;
    assign gem_mismatch = fifo_read && gem_labels_valid && (head_bc0 ? (gem_next != 12'd0) : (gem_next == 12'd0));

    // A drop at the full FIFO invalidates the labels until the next marker
    always_ff @(posedge clk_core or negedge read_rst_n) begin
        if (!read_rst_n) begin
            gem_labels_valid <= 1'b0;
            gem_memory_valid <= 1'b0;
        end else if (fifo_overflow) begin
            gem_labels_valid <= 1'b0;
            gem_memory_valid <= 1'b0;
        end else if (fifo_read) begin
            gem_labels_valid <= head_valid;
            if (head_bc0 && gem_labels_valid) begin
                gem_memory_valid <= (gem_next != 12'd0) && !gem_repeat;
            end
        end
    end

    // The pop decision comes late in the cycle, so both next labels are prepared beside it
    logic [11:0] gem_after_next;
    logic [11:0] gem_after_head;

    assign gem_after_next = advance(gem_next, orbit_length_next);
    assign gem_after_head = gem_move ? 12'd1 : gem_after_next;

    always_ff @(posedge clk_core or negedge read_rst_n) begin
        if (!read_rst_n) begin
            gem_label <= 12'd0;
            gem_next <= 12'd1;
            gem_memory <= 12'd0;
        end else if (fifo_read) begin
            gem_label <= head_label;
            gem_next <= gem_after_head;
            if (head_bc0) begin
                gem_memory <= gem_next;
            end
        end else begin
            gem_next <= advance(gem_label, orbit_length_next);
        end
    end

    // POP, DISCARD OR HOLD
    // In phase A the crossing's marker is still at the pin, and so is the strobe of a locking cycle.
    // Offsets are formed for both targets that the marker can give, and the marker only selects between them.
    logic       marker;
    logic       marker_move;
    logic       labels_ready;
    logic [1:0] offset_next;
    logic [1:0] offset_first;
    logic       on_target;
    logic       behind;

    assign marker = load ? stub_bc0 : stub_bc0_q;
    assign marker_move = marker && (!stub_labels_valid || stub_repeat);
    assign labels_ready = (stub_labels_valid || marker) && head_valid;

    assign offset_next = offset(head_label, stub_target, orbit_length);
    assign offset_first = offset(head_label, 12'd3, orbit_length);
    assign on_target = marker_move ? offset_first[1] : offset_next[1];
    assign behind = marker_move ? offset_first[0] : offset_next[0];

    assign aligned = phase_b && !fifo_empty && labels_ready && on_target;
    assign fifo_read = !fifo_empty && ((load && labels_ready && behind) || (phase_b && (!labels_ready || on_target || behind)));

    // STATUS
    always_ff @(posedge clk_core or negedge read_rst_n) begin
        if (!read_rst_n) begin
            aligned_status <= 1'b0;
        end else if (phase_b) begin
            aligned_status <= aligned;
        end
    end

endmodule
