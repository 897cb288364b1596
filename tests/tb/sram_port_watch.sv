// SRAM port clock watch: a port is clocked in the cycles that select it, outside scan shift, and for the two edges
// that keep the ports' accesses apart: port 1 at every write, and port 0 at the edge after a write.
module sram_port_watch (
    input logic clk,
    input logic clock0,
    input logic clock1,
    input logic select0_n,
    input logic select1_n,
    input logic write0_n,
    input logic scan_en
);

    longint cycles = 0;
    longint edges0 = 0;
    longint edges1 = 0;
    int     idle0 = 0;
    int     idle1 = 0;
    int     missed = 0;
    logic   wrote = 1'b0;
    logic   seen0;
    logic   seen1;

    // The selects are read at the clock edge, before the registers take their next values, and the gated
    // clocks' edges of the same cycle follow within 1 ns.
    always @(posedge clk) begin
        logic write_now;
        logic wrote_now;
        logic shift_now;

        cycles++;
        write_now = (write0_n === 1'b0);
        wrote_now = (wrote === 1'b1);
        shift_now = (scan_en !== 1'b0);
        seen0 = 1'b0;
        seen1 = 1'b0;
        #1;
        if (!shift_now && ((write_now && !seen1) || (wrote_now && !seen0))) begin
            missed++;
            if (missed <= 4) begin
                $display("PORT CLOCK FAIL %m no edge to end an access next to a write at %0t", $time);
            end
        end
        wrote = write_now;
    end

    // Known values only, so that the gates' unknown state before reset raises nothing
    always @(posedge clock0) begin
        if (clock0 === 1'b1) begin
            edges0++;
            seen0 = 1'b1;
            if (scan_en === 1'b0 && select0_n === 1'b1 && wrote !== 1'b1) begin
                idle0++;
                if (idle0 <= 4) begin
                    $display("PORT CLOCK FAIL %m port 0 clocked while deselected at %0t", $time);
                end
            end
        end
    end

    always @(posedge clock1) begin
        if (clock1 === 1'b1) begin
            edges1++;
            seen1 = 1'b1;
            if (scan_en === 1'b0 && select1_n === 1'b1 && write0_n !== 1'b0) begin
                idle1++;
                if (idle1 <= 4) begin
                    $display("PORT CLOCK FAIL %m port 1 clocked while deselected at %0t", $time);
                end
            end
        end
    end

    final begin
        $display("PORT CLOCK %m cycles %0d port0 %0d port1 %0d idle %0d %0d missed %0d", cycles, edges0, edges1,
                 idle0, idle1, missed);
    end

endmodule

bind sora_sram_512x32 sram_port_watch u_port_watch (
    .clk       (clk),
    .clock0    (clock0),
    .clock1    (clock1),
    .select0_n (select0_n),
    .select1_n (select1_n),
    .write0_n  (write0_n),
    .scan_en   (scan_en)
);

bind sora_sram_256x32 sram_port_watch u_port_watch (
    .clk       (clk),
    .clock0    (clock0),
    .clock1    (clock1),
    .select0_n (select0_n),
    .select1_n (select1_n),
    .write0_n  (write0_n),
    .scan_en   (scan_en)
);

// Copad table schedule: a bank's port is selected only for a valid slot that addresses the bank in the port's
// place of the schedule (port 0 takes slot 0 of a copy in phase A and slot 3 in phase B, port 1 slots 1 and 2),
// or for a table write to the bank on port 0.
module lookup_select_watch (
    input logic        clk,
    input logic        phase_a,
    input logic [7:0]  slot_valid,
    input logic [87:0] slot_index,
    input logic        write_enable,
    input logic [10:0] write_index,
    input logic [11:0] select0_n,   // copy * 3 + bank, both copies
    input logic [11:0] select1_n
);

    longint unneeded = 0;

    function automatic logic slot_hits(input int slot, input int bank);
        return slot_valid[slot] && (slot_index[11*slot+9 +: 2] == 2'(bank));
    endfunction

    always @(posedge clk) begin
        for (int copy = 0; copy < 2; copy++) begin
            for (int bank = 0; bank < 3; bank++) begin
                logic needed0;
                logic needed1;

                needed0 = (phase_a ? slot_hits(4 * copy, bank) : slot_hits(4 * copy + 3, bank))
                          || (write_enable && (write_index[10:9] == 2'(bank)));
                needed1 = phase_a ? slot_hits(4 * copy + 1, bank) : slot_hits(4 * copy + 2, bank);
                if ((select0_n[3 * copy + bank] === 1'b0 && needed0 !== 1'b1)
                    || (select1_n[3 * copy + bank] === 1'b0 && needed1 !== 1'b1)) begin
                    unneeded++;
                    if (unneeded <= 4) begin
                        $display("PORT CLOCK FAIL %m copy %0d bank %0d selected for no slot at %0t", copy, bank, $time);
                    end
                end
            end
        end
    end

    final begin
        $display("PORT SCHEDULE %m unneeded selects %0d", unneeded);
    end

endmodule

bind sora_lookup lookup_select_watch u_select_watch (
    .clk          (clk_core),
    .phase_a      (phase_a),
    .slot_valid   (slot_valid),
    .slot_index   (slot_index),
    .write_enable (write_enable),
    .write_index  (write_index),
    .select0_n    ({gen_copy[1].gen_bank[2].u_ram.select0_n, gen_copy[1].gen_bank[1].u_ram.select0_n,
                    gen_copy[1].gen_bank[0].u_ram.select0_n, gen_copy[0].gen_bank[2].u_ram.select0_n,
                    gen_copy[0].gen_bank[1].u_ram.select0_n, gen_copy[0].gen_bank[0].u_ram.select0_n}),
    .select1_n    ({gen_copy[1].gen_bank[2].u_ram.select1_n, gen_copy[1].gen_bank[1].u_ram.select1_n,
                    gen_copy[1].gen_bank[0].u_ram.select1_n, gen_copy[0].gen_bank[2].u_ram.select1_n,
                    gen_copy[0].gen_bank[1].u_ram.select1_n, gen_copy[0].gen_bank[0].u_ram.select1_n})
);
