// Crossing labels of both streams, and the pop, discard or hold of the GEM FIFO head.
module sora_align (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        read_rst_n,
    input  logic        load,               // phase A, the locking cycle included
    input  logic        restart,            // strobe fault: the phase unlocks at this edge
    input  logic        stub_bc0,           // pin, read in phase A
    input  logic        stub_bc0_q,         // stub input register, read in phase B
    input  logic [11:0] orbit_length,
    input  logic        orbit_write,        // ORBIT_LENGTH takes orbit_value at this edge
    input  logic [11:0] orbit_value,
    input  logic [11:0] packet_value,       // that field of the packet in the stub input register
    input  logic        fifo_empty,
    input  logic        head_bc0,
    input  logic        head_after_drop,    // first word written after a drop
    input  logic        head_old,           // the head's age reaches eight at this edge
    output logic        fifo_read,
    output logic        aligned,
    output logic        stub_mismatch,
    output logic        gem_mismatch,
    output logic        stub_labels_valid,
    output logic        gem_labels_valid,
    output logic        aligned_status,
    output logic        aligned_fall      // STATUS[3] falls at this edge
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

    // ahead(advance(label)), with both sums formed side by side
    function automatic logic [11:0] target_after(input logic [11:0] label, input logic [11:0] length);
        logic [12:0] next;
        logic [12:0] fourth;
        logic [11:0] target;
        next = {1'b0, label} + 13'd1;
        fourth = {1'b0, label} + 13'd4;
        target = (fourth >= orbit(length)) ? 12'(fourth - orbit(length)) : fourth[11:0];
        return (next >= orbit(length)) ? ahead(12'd0, length) : target;
    endfunction

    // Head offset d = h - t between -L/2 and L/2 - 1: {d == 0, d < 0}, as three compares side by side
    function automatic logic [1:0] offset(input logic [11:0] head, input logic [11:0] target, input logic [11:0] length);
        logic [13:0] head_reach;    // 2h + L
        logic [13:0] target_reach;  // 2t + L
        logic        behind;
        head_reach = {1'b0, head, 1'b0} + {1'b0, orbit(length)};
        target_reach = {1'b0, target, 1'b0} + {1'b0, orbit(length)};
        behind = (head < target) ? ({1'b0, target, 1'b0} <= head_reach) : ({1'b0, head, 1'b0} >= target_reach);
        return {head == target, behind};
    endfunction

    // offset(advance(head), target), with the wrap of the head decided beside the compares
    function automatic logic [1:0] offset_after(input logic [11:0] head, input logic [11:0] target, input logic [11:0] length);
        logic [12:0] next;
        next = {1'b0, head} + 13'd1;
        return (next >= orbit(length)) ? offset(12'd0, target, length) : offset(next[11:0], target, length);
    endfunction

    // CROSSING PHASE
    // A load cycle is always followed by phase B, so this is the unit's own copy of phase_b. It keeps the
    // selects of the label arithmetic off the wide phase_b net.
    logic phase_b;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            phase_b <= 1'b0;
        end else begin
            phase_b <= load;
        end
    end

    // STUB LABELS
    // stub_next and stub_target always hold advance(stub_label) and ahead(stub_next) for the current orbit
    // length. A write of ORBIT_LENGTH comes at the phase-A edge right after its check edge, so its target is
    // formed at the check from the packet in the input register. A write that changes the length while the
    // stub labels are invalid, or to a length at or below a label in force, makes both label sets invalid,
    // so that each is set again by its own next marker and the two never count from different orbits.
    logic        orbit_reset;
    logic [11:0] orbit_length_next;
    logic [11:0] stub_label;
    logic [11:0] stub_next;      // label of the coming crossing unless a marker moves it
    logic [11:0] stub_target;    // stub_next + 3
    logic        stub_zero;      // stub_next is 0
    logic [11:0] target_step;    // stub_target after a step without a marker
    logic [11:0] write_target;   // stub_target after a write of ORBIT_LENGTH
    logic [11:0] stub_memory;    // label of the last mismatched marker
    logic        stub_memory_valid;
    logic        stub_repeat;    // stub_next is the label of the last mismatched marker
    logic        stub_restart;   // a marker now would set the label to 0
    logic        stub_move;
    logic [11:0] label_next;     // values after this edge
    logic [11:0] next_next;
    logic [11:0] target_next;
    logic [11:0] memory_next;
    logic        memory_valid_next;

    assign orbit_length_next = orbit_write ? orbit_value : orbit_length;
    assign orbit_reset = orbit_write && (orbit_value != orbit_length)
                         && (!stub_labels_valid || (orbit_value != 12'd0
                             && (stub_label >= orbit_value || (gem_labels_valid && gem_label >= orbit_value))));
    assign stub_restart = !stub_labels_valid || stub_repeat;
    assign stub_move = stub_bc0_q && stub_restart;
    assign stub_mismatch = phase_b && stub_labels_valid && (stub_bc0_q ? (stub_next != 12'd0) : (stub_next == 12'd0));

    always_comb begin
        if (phase_b) begin
            label_next = stub_move ? 12'd0 : stub_next;
            next_next = stub_move ? advance(12'd0, orbit_length) : advance(stub_next, orbit_length);
            target_next = stub_move ? target_after(12'd0, orbit_length) : target_step;
        end else if (orbit_write) begin
            label_next = stub_label;
            next_next = advance(stub_label, orbit_value);
            target_next = write_target;
        end else begin
            label_next = stub_label;
            next_next = stub_next;
            target_next = stub_target;
        end
    end

    assign memory_next = (phase_b && stub_bc0_q) ? stub_next : stub_memory;
    assign memory_valid_next = (phase_b && stub_bc0_q && stub_labels_valid) ? ((stub_next != 12'd0) && !stub_repeat) : stub_memory_valid;

    // Labels are counted at E(N)+1 from the marker in the stub input register. The repeat compare is
    // registered with them, since the marker move selects among the targets of the pop decision.
    // A strobe restart can lengthen or shorten a crossing at the source, so the labels are set again by
    // the next marker, as after a reset.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            stub_labels_valid <= 1'b0;
            stub_memory_valid <= 1'b0;
            stub_repeat <= 1'b0;
        end else if (restart || orbit_reset) begin
            stub_labels_valid <= 1'b0;
            stub_memory_valid <= 1'b0;
            stub_repeat <= 1'b0;
        end else begin
            stub_labels_valid <= stub_labels_valid || (phase_b && stub_bc0_q);
            stub_memory_valid <= memory_valid_next;
            stub_repeat <= memory_valid_next && (memory_next == next_next);
        end
    end

    // The target steps like the label. Orbits of one or two crossings keep the targets that ahead() gives
    // them, which lie outside the orbit.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            stub_label <= 12'd0;
            stub_next <= 12'd1;
            stub_target <= 12'd4;
            target_step <= 12'd5;
            stub_zero <= 1'b0;
            stub_memory <= 12'd0;
        end else begin
            stub_label <= label_next;
            stub_next <= next_next;
            stub_target <= target_next;
            stub_zero <= next_next == 12'd0;
            if (orbit_length_next == 12'd1 || orbit_length_next == 12'd2) begin
                target_step <= next_next[0] ? 12'd1 : 12'd2;
            end else begin
                target_step <= advance(target_next, orbit_length_next);
            end
            stub_memory <= memory_next;
        end
    end

    always_ff @(posedge clk_core) begin
        if (phase_b) begin
            write_target <= stub_move ? target_after(12'd0, packet_value) : target_after(stub_next, packet_value);
        end
    end

    // GEM LABELS
    // The head word's own marker counts in its label h. A word that follows a drop finds the labels
    // invalid, as after a reset.
    logic [11:0] gem_label;   // label of the last word that left
    logic [11:0] gem_next;    // label of the head word unless its marker moves it
    logic [11:0] gem_memory;
    logic        gem_memory_valid;
    logic        gem_repeat;
    logic        head_labels_valid;
    logic        gem_move;
    logic        head_valid;
    logic [11:0] gem_keep;    // gem_next after an edge without a read
    logic [11:0] gem_step;    // gem_next after a read that does not move the label

    assign gem_keep = advance(gem_label, orbit_length_next);
    assign gem_step = advance(gem_next, orbit_length_next);
    assign gem_repeat = gem_memory_valid && (gem_memory == gem_next);
    assign head_labels_valid = gem_labels_valid && !head_after_drop;
    assign gem_move = head_bc0 && (head_after_drop || !gem_labels_valid || gem_repeat);
    assign head_valid = head_labels_valid || head_bc0;

    always_ff @(posedge clk_core or negedge read_rst_n) begin
        if (!read_rst_n) begin
            gem_labels_valid <= 1'b0;
            gem_memory_valid <= 1'b0;
        end else if (orbit_reset) begin
            gem_labels_valid <= 1'b0;
            gem_memory_valid <= 1'b0;
        end else if (fifo_read) begin
            gem_labels_valid <= head_valid;
            if (head_bc0 && head_labels_valid) begin
                gem_memory_valid <= (gem_next != 12'd0) && !gem_repeat;
            end else if (head_after_drop) begin
                gem_memory_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_core or negedge read_rst_n) begin
        if (!read_rst_n) begin
            gem_label <= 12'd0;
            gem_next <= 12'd1;
            gem_memory <= 12'd0;
        end else if (fifo_read) begin
            gem_label <= gem_move ? 12'd0 : gem_next;
            gem_next <= gem_move ? 12'd1 : gem_step;
            if (head_bc0) begin
                gem_memory <= gem_next;
            end
        end else begin
            gem_next <= gem_keep;
        end
    end

    // HEAD OFFSETS
    // The pop decision closes a loop through the FIFO read pointer, so its offsets come from registers.
    // Each edge stores them for every label that it can give the head, with the target and orbit length
    // after the edge, and notes which label it took. They are reset with the core only, which is safe
    // because a GEM reset holds gem_label at 0 and keeps the FIFO empty.
    logic       read_last;           // the last edge took a word
    logic       move_last;           // and its marker set the label to 0
    logic [1:0] keep_offset;         // head advance(gem_label), target stub_target
    logic [1:0] step_offset;         // head advance(gem_next)
    logic [1:0] one_offset;          // head 1
    logic [1:0] zero_offset;         // head 0
    logic [1:0] keep_first_offset;   // target 3, after a stub marker
    logic [1:0] step_first_offset;
    logic [1:0] next_offset;         // head gem_next
    logic [1:0] next_first_offset;
    logic [1:0] zero_first_offset;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            read_last <= 1'b0;
            move_last <= 1'b0;
            keep_offset <= offset(12'd1, 12'd4, 12'hDEC);
            step_offset <= offset(12'd2, 12'd4, 12'hDEC);
            one_offset <= offset(12'd1, 12'd4, 12'hDEC);
            zero_offset <= offset(12'd0, 12'd4, 12'hDEC);
            keep_first_offset <= offset(12'd1, 12'd3, 12'hDEC);
            step_first_offset <= offset(12'd2, 12'd3, 12'hDEC);
        end else begin
            read_last <= fifo_read;
            move_last <= gem_move;
            keep_offset <= offset_after(gem_label, target_next, orbit_length_next);
            step_offset <= offset_after(gem_next, target_next, orbit_length_next);
            one_offset <= offset(12'd1, target_next, orbit_length_next);
            zero_offset <= offset(12'd0, target_next, orbit_length_next);
            keep_first_offset <= offset_after(gem_label, 12'd3, orbit_length_next);
            step_first_offset <= offset_after(gem_next, 12'd3, orbit_length_next);
        end
    end

    assign next_offset = read_last ? (move_last ? one_offset : step_offset) : keep_offset;
    assign next_first_offset = read_last ? (move_last ? offset(12'd1, 12'd3, orbit_length) : step_first_offset) : keep_first_offset;
    assign zero_first_offset = offset(12'd0, 12'd3, orbit_length);

    // POP, DISCARD OR HOLD
    // The head's marker and drop flag come late through the read multiplexer, and in phase A the crossing's
    // marker is still at the pin. They only select among the offsets at the end.
    logic [1:0] next_marked_offset;  // target set by a stub marker
    logic [1:0] zero_marked_offset;
    logic [1:0] plain_offset;
    logic [1:0] marked_offset;
    logic       plain_ready;
    logic       marked_ready;
    logic       discard_plain;
    logic       discard_marked;
    logic       pop_plain;
    logic       pop_marked;

    assign next_marked_offset = stub_restart ? next_first_offset : next_offset;
    assign zero_marked_offset = stub_restart ? zero_first_offset : zero_offset;

    assign plain_offset = gem_move ? zero_offset : next_offset;
    assign marked_offset = gem_move ? zero_marked_offset : next_marked_offset;
    assign plain_ready = stub_labels_valid && head_valid;
    assign marked_ready = head_valid;

    assign discard_plain = plain_ready && plain_offset[0];
    assign discard_marked = marked_ready && marked_offset[0];
    assign pop_plain = !plain_ready || plain_offset[1] || plain_offset[0];
    assign pop_marked = !marked_ready || marked_offset[1] || marked_offset[0];

    // A word leaves at the latest at the edge at which its age reaches eight, the longest lead that the
    // FIFO serves, and a word of that age is never popped as aligned, whatever its label: the words kept
    // through an unlocked phase leave unused, however they reach the head.
    // After the GEM labels are set or moved by a marker, no word is popped as aligned until a stub marker
    // has fallen on label 0 or set or moved the stub labels, because until then the two label sets may
    // count from markers of different orbits.
    logic gem_unconfirmed;
    logic stub_confirm;
    logic on_target;

    assign stub_confirm = stub_bc0_q && (stub_zero || stub_restart);
    assign on_target = stub_bc0_q ? (marked_ready && marked_offset[1]) : (plain_ready && plain_offset[1]);
    assign aligned = phase_b && !fifo_empty && !head_old && on_target && !gem_move && (!gem_unconfirmed || stub_confirm);
    assign fifo_read = !fifo_empty && ((load && (head_old || (stub_bc0 ? discard_marked : discard_plain)))
                                       || (phase_b && (head_old || (stub_bc0_q ? pop_marked : pop_plain))));

    always_ff @(posedge clk_core or negedge read_rst_n) begin
        if (!read_rst_n) begin
            gem_unconfirmed <= 1'b0;
        end else if (fifo_read && gem_move) begin
            gem_unconfirmed <= 1'b1;
        end else if (phase_b && stub_confirm) begin
            gem_unconfirmed <= 1'b0;
        end
    end

    // MARKER EVENTS
    // A marker word on label 0 that leaves without an aligned pop while the stub labels stand shows an offset
    // between the streams, which is counted with the GEM marker mismatches, once an orbit.
    logic stub_ready;

    assign stub_ready = stub_labels_valid || (load ? stub_bc0 : stub_bc0_q);
    assign gem_mismatch = fifo_read && head_labels_valid
                          && (head_bc0 ? ((gem_next != 12'd0) || (stub_ready && !aligned)) : (gem_next == 12'd0));

    // STATUS
    // STATUS[3] falls only at a phase-B edge; a GEM reset clears it without an edge, which is no fall.
    assign aligned_fall = phase_b && aligned_status && !aligned;

    always_ff @(posedge clk_core or negedge read_rst_n) begin
        if (!read_rst_n) begin
            aligned_status <= 1'b0;
        end else if (phase_b) begin
            aligned_status <= aligned;
        end
    end

endmodule
