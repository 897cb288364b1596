// GEM word FIFO from the link clock into the core clock, with Gray pointers.
module sora_gem_fifo (
    input  logic         clk_gem,
    input  logic         write_rst_n,
    input  logic         toggle_rst_n,   // clk_gem, from the core reset only
    input  logic [239:0] gem_cluster,
    input  logic         gem_bc0,
    input  logic         clk_core,
    input  logic         read_rst_n,
    input  logic         event_rst_n,    // clk_core, the core reset
    input  logic         scan_en,
    input  logic         read,
    output logic         empty,
    output logic [241:0] head,           // {follows a drop, bc0, clusters}
    output logic         head_old,       // the head's age reaches eight at this edge
    output logic         overflow
);

    function automatic logic [3:0] gray(input logic [3:0] count);
        return count ^ (count >> 1);
    endfunction

    function automatic logic [3:0] binary(input logic [3:0] code);
        return {code[3], ^code[3:2], ^code[3:1], ^code[3:0]};
    endfunction

    // POINTERS
    logic [3:0] write_count;
    logic [3:0] write_gray;
    logic [3:0] write_gray_sync;
    logic [3:0] read_count;
    logic [3:0] read_gray;
    logic [3:0] read_gray_sync;

    // WRITE SIDE
    // Words come straight from the pins, one at every clk_gem edge.
    logic full;
    logic overflow_toggle;
    logic dropped;          // a word was dropped since the last write

    sora_sync #(
        .WIDTH (4)
    ) u_read_sync (
        .clk   (clk_gem),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};

    always_ff @(posedge clk_gem or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_count <= 4'd0;
            write_gray <= 4'd0;
            dropped <= 1'b0;
        end else if (full) begin
            dropped <= 1'b1;
        end else begin
            write_count <= write_count + 4'd1;
            write_gray <= gray(write_count + 4'd1);
            dropped <= 1'b0;
        end
    end

    // A GEM reset leaves the toggle and its detector alone, so that a drop on its way into clk_core is still
    // counted. Both are cleared by the core reset, the toggle only once the core is in reset.
    always_ff @(posedge clk_gem or negedge toggle_rst_n) begin
        if (!toggle_rst_n) begin
            overflow_toggle <= 1'b0;
        end else if (full) begin
            overflow_toggle <= !overflow_toggle;
        end
    end

    // ENTRIES
    // The first word after a drop carries a flag, so that the read side restarts its labels at that word.
    // The write side's clear stops every write at once, because the read side may still take the words
    // of the entries for two clk_core edges after a pin falls, and the cleared pointer names entry 0.
    logic [7:0][241:0] entry;

    for (genvar i = 0; i < 8; i++) begin : gen_entry
        logic         entry_clock;
        logic [241:0] word;

        sora_clock_gate u_gate (
            .clk         (clk_gem),
            .enable      (write_rst_n && !full && (write_count[2:0] == 3'(i))),
            .test_enable (scan_en),
            .clk_gated   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            word <= {dropped, gem_bc0, gem_cluster};
        end

        assign entry[i] = word;
    end

    // READ SIDE
    // The head entry is used only from the second edge after the synchronized write pointer has passed it.
    // The third stage keeps a write side cleared by a GEM reset out of the read decisions until the read
    // side's own clear, which takes two stages from the pins, has acted.
    logic [3:0] write_gray_seen;

    sora_sync #(
        .WIDTH (4)
    ) u_write_sync (
        .clk   (clk_core),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    always_ff @(posedge clk_core or negedge read_rst_n) begin
        if (!read_rst_n) begin
            write_gray_seen <= 4'd0;
        end else begin
            write_gray_seen <= write_gray_sync;
        end
    end

    assign empty = read_gray == write_gray_seen;

    always_ff @(posedge clk_core or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_count <= 4'd0;
            read_gray <= 4'd0;
        end else if (read) begin
            read_count <= read_count + 4'd1;
            read_gray <= gray(read_count + 4'd1);
        end
    end

    assign head = entry[read_count[2:0]];

    // ENTRY AGES
    // An entry's age counts the edges since the third stage showed it, and stops at seven. The head's age
    // A, in edges from the second stage to the coming edge, is its count plus two.
    logic [3:0]      filled;   // entries shown to the read side
    logic [7:0][2:0] age;

    assign filled = binary(write_gray_seen) - read_count;

    for (genvar i = 0; i < 8; i++) begin : gen_age
        logic [2:0] place;     // entry i counted from the head

        assign place = 3'(i) - read_count[2:0];

        always_ff @(posedge clk_core or negedge read_rst_n) begin
            if (!read_rst_n) begin
                age[i] <= 3'd0;
            end else if ({1'b0, place} >= filled) begin
                age[i] <= 3'd0;
            end else if (age[i] != 3'd7) begin
                age[i] <= age[i] + 3'd1;
            end
        end
    end

    assign head_old = age[read_count[2:0]] >= 3'd6;

    // OVERFLOW EVENT
    // One drop flips the toggle, and each flip seen in clk_core is one event.
    logic overflow_sync;
    logic overflow_seen;

    sora_sync u_overflow_sync (
        .clk   (clk_core),
        .rst_n (event_rst_n),
        .d     (overflow_toggle),
        .q     (overflow_sync)
    );

    always_ff @(posedge clk_core or negedge event_rst_n) begin
        if (!event_rst_n) begin
            overflow_seen <= 1'b0;
        end else begin
            overflow_seen <= overflow_sync;
        end
    end

    assign overflow = overflow_sync ^ overflow_seen;

endmodule
