// Stub input register, crossing phase lock and strobe check.
module sora_stub_in (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [63:0] stub_word,
    input  logic        stub_strobe,
    input  logic        stub_bc0,
    output logic        locked,
    output logic        load,         // phase-A cycle, the locking one included
    output logic        phase_a,      // phase-A cycle of a locked crossing, the locking one excluded
    output logic        phase_b,
    output logic        restart,      // the edge that ends this cycle unlocks the phase
    output logic        flush,        // cycle after a restart
    output logic [63:0] word,
    output logic        bc0,
    output logic        packet        // input register holds a packet, read in phase B
);

    // CROSSING PHASE
    // The locking cycle is known only from the pin, so phase_a stays low in it.
    logic strobe_missing;  // phase-A strobe of this crossing was low
    logic fault_last;      // the crossing before was out of phase

    assign phase_b = locked && !phase_a;
    assign load = phase_a || (!locked && stub_strobe);
    assign restart = phase_b && fault_last && (strobe_missing || stub_strobe);

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            phase_a <= 1'b0;
            strobe_missing <= 1'b0;
            fault_last <= 1'b0;
            flush <= 1'b0;
        end else begin
            flush <= restart;
            if (restart) begin
                locked <= 1'b0;
                fault_last <= 1'b0;
            end else if (load) begin
                locked <= 1'b1;
                phase_a <= 1'b0;
                strobe_missing <= !stub_strobe;
            end else if (phase_b) begin
                phase_a <= 1'b1;
                fault_last <= strobe_missing || stub_strobe;
            end
        end
    end

    // STUB INPUT REGISTER, EDGE E(N)
    logic        word_clock;
    logic [3:0]  stub_valid;
    logic [59:0] fields;

    sora_clock_gate u_word_gate (
        .clk         (clk_core),
        .enable      (load),
        .test_enable (scan_en),
        .clk_gated   (word_clock)
    );

    always_ff @(posedge word_clock) begin
        fields <= {stub_word[62:48], stub_word[46:32], stub_word[30:16], stub_word[14:0]};
    end

    // Stub valid bits and marker
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            stub_valid <= 4'd0;
            bc0 <= 1'b0;
        end else if (load) begin
            stub_valid <= {stub_word[63], stub_word[47], stub_word[31], stub_word[15]};
            bc0 <= stub_bc0;
        end else if (flush) begin
            stub_valid <= 4'd0;
        end
    end

    assign word = {stub_valid[3], fields[59:45], stub_valid[2], fields[44:30], stub_valid[1], fields[29:15], stub_valid[0], fields[14:0]};

    // PACKET FLAG
    // Nonzero word without a stub valid bit. It is formed behind the input register, beside the packet check,
    // to keep the 64-bit test off the pins. Only phase-B cycles read it, and each follows a load.
    assign packet = (stub_valid == 4'd0) && (fields != 60'd0);

endmodule
