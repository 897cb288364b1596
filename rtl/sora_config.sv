// Configuration packets: check, registers, event counters, readback and table write requests.
module sora_config (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        phase_a,
    input  logic        phase_b,
    input  logic        restart,            // this edge unlocks the phase
    input  logic        flush,              // also the strobe fault, one edge late
    input  logic [59:0] packet_bits,        // stub input register without the stub valid bits
    input  logic        packet,
    input  logic        locked,
    input  logic        stub_labels_valid,
    input  logic        gem_labels_valid,
    input  logic        aligned_status,
    input  logic        aligned_fall,       // STATUS[3] falls at this edge
    input  logic [7:0]  copad_corrected,    // events at this edge
    input  logic [7:0]  copad_double,
    input  logic [7:0]  copad_displaced,
    input  logic [4:0]  illegal_count,
    input  logic        fifo_overflow,
    input  logic        gem_mismatch,
    input  logic        stub_mismatch,
    input  logic [1:0]  lct_corrected,      // events of the last edge
    input  logic [1:0]  lct_double,
    output logic [2:0]  match_window,
    output logic [1:0]  pad_gap,
    output logic        adjacent_eta,
    output logic [11:0] orbit_length,
    output logic        orbit_write,        // orbit_length takes orbit_value at this edge
    output logic [11:0] orbit_value,
    output logic [31:0] write_word,
    output logic        lct_write_enable,
    output logic [1:0]  lct_write_select,
    output logic [7:0]  lct_write_address,
    output logic        copad_write_enable,
    output logic [10:0] copad_write_index,
    output logic        read_request,
    output logic [5:0]  read_address,
    output logic [23:0] read_value
);

    localparam logic [4:0]  KEY = 5'b10110;
    localparam logic [23:0] IDENTIFIER = 24'h5C7A05;
    localparam int COUNTERS = 11;

    // CRC-8, polynomial x^8 + x^2 + x + 1, most significant bit first
    function automatic logic [7:0] crc8(input logic [51:0] bits);
        logic [7:0] crc;
        crc = 8'd0;
        for (int i = 51; i >= 0; i--) begin
            crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
        end
        return crc;
    endfunction

    function automatic logic [3:0] ones(input logic [7:0] bits);
        logic [3:0] total;
        total = 4'd0;
        for (int i = 0; i < 8; i++) begin
            total = total + 4'(bits[i]);
        end
        return total;
    endfunction

    // PACKET CHECK
    logic [1:0]  opcode;
    logic [1:0]  table_select;
    logic [10:0] address;
    logic        in_range;
    logic        accept;
    logic        bad_packet;

    assign opcode = packet_bits[54:53];
    assign table_select = packet_bits[52:51];
    assign address = packet_bits[50:40];

    always_comb begin
        if (opcode[1]) begin
            in_range = address[10:6] == 5'd0;
        end else if (table_select == 2'd0) begin
            in_range = !(address[10] && address[9]);
        end else begin
            in_range = address[10:8] == 3'd0;
        end
    end

    assign accept = (packet_bits[59:55] == KEY) && (crc8(packet_bits[59:8]) == packet_bits[7:0]) && in_range;
    assign bad_packet = phase_b && !restart && packet && !accept;

    // CHECK REGISTER, EDGE E(N)+1
    logic        check_clock;
    logic        check_valid;
    logic [1:0]  check_opcode;
    logic [1:0]  check_table;
    logic [10:0] check_address;
    logic [31:0] check_data;

    sora_clock_gate u_check_gate (
        .clk         (clk_core),
        .enable      (phase_b && packet),
        .test_enable (scan_en),
        .clk_gated   (check_clock)
    );

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else if (flush) begin
            check_valid <= 1'b0;
        end else if (phase_b) begin
            check_valid <= packet && accept;
        end
    end

    always_ff @(posedge check_clock) begin
        check_opcode <= opcode;
        check_table <= table_select;
        check_address <= address;
        check_data <= packet_bits[39:8];
    end

    // REQUESTS
    // Register, readback and LCT table requests take effect at E(N)+2, the copad table write at E(N)+3.
    // A restart edge is always a phase-B edge, so of these only the copad table write can fall on one. The
    // lookup drops it there itself, to keep the strobe pin off the SRAM selects.
    logic        register_write;
    logic        counter_clear;
    logic [31:0] encoded;

    assign register_write = phase_a && check_valid && (check_opcode == 2'd2);
    assign counter_clear = register_write && (check_address[5:0] == 6'h04) && check_data[0];
    assign read_request = phase_a && check_valid && (check_opcode == 2'd3);
    assign read_address = check_address[5:0];

    sora_secded_encode u_encode (
        .data (check_data[25:0]),
        .word (encoded)
    );

    assign write_word = check_opcode[0] ? check_data : encoded;
    assign lct_write_enable = phase_a && check_valid && !check_opcode[1] && (check_table != 2'd0);
    assign lct_write_select = check_table;
    assign lct_write_address = check_address[7:0];
    assign copad_write_enable = phase_b && check_valid && !check_opcode[1] && (check_table == 2'd0);
    assign copad_write_index = check_address;

    // WINDOW REGISTERS
    assign orbit_write = register_write && (check_address[5:0] == 6'h03);
    assign orbit_value = check_data[11:0];

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            match_window <= 3'h7;
            pad_gap <= 2'd2;
            adjacent_eta <= 1'b1;
        end else if (register_write) begin
            if (check_address[5:0] == 6'h01) begin
                match_window <= check_data[2:0];
            end
            if (check_address[5:0] == 6'h02) begin
                pad_gap <= check_data[1:0];
                adjacent_eta <= check_data[4];
            end
        end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            orbit_length <= 12'hDEC;
        end else if (orbit_write) begin
            orbit_length <= orbit_value;
        end
    end

    // PENDING EVENTS
    // Events are registered here and added one edge later. Readback adds them too, so a counter reads as if
    // it had counted at the event's own edge. A clear keeps the events of its own edge, which wait here while
    // the count starts again from zero. A restart drops the window and LCT table events of its edge, as it
    // drops every other action pending there.
    logic [3:0] corrected_pending;
    logic [3:0] double_pending;
    logic [3:0] displaced_pending;
    logic [4:0] illegal_pending;
    logic       bad_packet_pending;
    logic       overflow_pending;
    logic       gem_pending;
    logic       stub_pending;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            corrected_pending <= 4'd0;
            double_pending <= 4'd0;
            displaced_pending <= 4'd0;
            illegal_pending <= 5'd0;
            bad_packet_pending <= 1'b0;
            overflow_pending <= 1'b0;
            gem_pending <= 1'b0;
            stub_pending <= 1'b0;
        end else begin
            corrected_pending <= restart ? 4'd0 : ones(copad_corrected);
            double_pending <= restart ? 4'd0 : ones(copad_double);
            displaced_pending <= restart ? 4'd0 : ones(copad_displaced);
            illegal_pending <= illegal_count;
            bad_packet_pending <= bad_packet;
            overflow_pending <= fifo_overflow;
            gem_pending <= gem_mismatch;
            stub_pending <= stub_mismatch;
        end
    end

    // COUNTERS
    // Index k sits at address 0x10 + k. COPAD_LOST (0x1B) has nothing to count at eight slots. The LCT and
    // strobe fault events come registered from their own units, one edge before they are added, so at a clear
    // every count starts from zero.
    logic [COUNTERS-1:0][4:0] increment;
    logic [COUNTERS-1:0][7:0] count;
    logic [COUNTERS-1:0][7:0] count_value;

    assign increment[0] = {1'b0, corrected_pending};
    assign increment[1] = {1'b0, double_pending};
    assign increment[2] = flush ? 5'd0 : {4'd0, lct_corrected[0]} + {4'd0, lct_corrected[1]};
    assign increment[3] = flush ? 5'd0 : {4'd0, lct_double[0]} + {4'd0, lct_double[1]};
    assign increment[4] = {4'd0, bad_packet_pending};
    assign increment[5] = {4'd0, overflow_pending};
    assign increment[6] = {4'd0, gem_pending};
    assign increment[7] = {4'd0, stub_pending};
    assign increment[8] = {4'd0, flush};
    assign increment[9] = illegal_pending;
    assign increment[10] = {1'b0, displaced_pending};

    for (genvar k = 0; k < COUNTERS; k++) begin : gen_counter
        logic [8:0] sum;

        assign sum = {1'b0, count[k]} + {4'd0, increment[k]};
        assign count_value[k] = sum[8] ? 8'hFF : sum[7:0];
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (counter_clear) begin
            count <= '0;
        end else begin
            count <= count_value;
        end
    end

    // ALIGNMENT LOST
    // STATUS[4] holds a fall of STATUS[3] until a clear or a core reset. A clear keeps a fall of its own
    // edge, as the counters keep the events of theirs, although a clear comes at a phase-A edge and a fall
    // at a phase-B one.
    logic align_lost;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            align_lost <= 1'b0;
        end else begin
            align_lost <= aligned_fall || (align_lost && !counter_clear);
        end
    end

    // READBACK
    always_comb begin
        read_value = 24'd0;
        case (check_address[5:0])
            6'h00: read_value = IDENTIFIER;
            6'h01: read_value = {21'd0, match_window};
            6'h02: read_value = {19'd0, adjacent_eta, 2'b00, pad_gap};
            6'h03: read_value = {12'd0, orbit_length};
            6'h05: read_value = {19'd0, align_lost, aligned_status, gem_labels_valid, stub_labels_valid, locked};
            default: begin
                for (int k = 0; k < COUNTERS; k++) begin
                    if (check_address[5:0] == 6'(16 + k)) begin
                        read_value = {16'd0, count_value[k]};
                    end
                end
            end
        endcase
    end

endmodule
