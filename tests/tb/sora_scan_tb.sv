module sora_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CHAINS = 8;
  localparam int MAX_SHIFTS = 8192;
  localparam int PATTERN_BITS = 96;      // compared at each scan output
  localparam real SHIFT_PERIOD_NS = 50.0; // 20 MHz on both clocks
  localparam int REPORT_LIMIT = 8;

  // DESIGN PORTS
  // Shift mode throughout, with the resets released and every functional input low.
  logic clk_core = 1'b0;
  logic clk_gem = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire [MAX_CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  sora_lct dut (
    .clk_core(clk_core),
    .clk_gem(clk_gem),
    .rst_core_n(1'b1),
    .rst_gem_n(1'b1),
    .gem_cluster(240'd0),
    .gem_bc0(1'b0),
    .stub_word(64'd0),
    .stub_strobe(1'b0),
    .stub_bc0(1'b0),
    .lct_word(),
    .lct_strobe(),
    .lct_bc0(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );
`else
  sora_match dut (
    .clk_core(clk_core),
    .flush(1'b0),
    .phase_a(1'b0),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .cathode_strip(),
    .copad_data(208'd0),
    .copad_valid(8'd0),
    .match_window(3'd0),
    .pair_centre(),
    .pair_distance(),
    .pair_match(),
    .pair_quality(),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .stub_word(64'd0)
  );
  assign scan_out[MAX_CHAINS-1:2] = '0;
`endif

  // CLOCKS
  // Both tester clocks rise together at 25 ns, 75 ns and so on.
  always #(SHIFT_PERIOD_NS / 2) clk_core = !clk_core;
  always #(SHIFT_PERIOD_NS / 2) clk_gem = !clk_gem;

  // SRAM WRITE WATCH
  // Each SRAM macro gets a watcher by bind, which counts itself here and reports any clock edge at which
  // chip select and write enable of its read-write port are not both held off.
  int srams_watched = 0;
  int sram_writes = 0;

  // CHAINS UNDER TEST
  int chains;
  int srams_expected;
  int length [MAX_CHAINS];
  bit inverted [MAX_CHAINS];
  bit pattern [MAX_CHAINS][MAX_SHIFTS];
  logic received [MAX_CHAINS][MAX_SHIFTS + 1];
  int shifts;
  int failures = 0;

  function automatic int matches_at(int chain, int offset);
    int count = 0;
    for (int shift = offset; shift <= shifts; shift++)
      if (received[chain][shift] === (pattern[chain][shift - offset] ^ inverted[chain]))
        count++;
    return count;
  endfunction

  initial begin
    int longest;
    int value;

    // RUN SETTINGS
    // +test_mode=0 leaves the SRAM enables to the scan data, which must then show writes.
    if ($value$plusargs("test_mode=%d", value))
      test_mode = value != 0;
    longest = 0;
    if (!$value$plusargs("chains=%d", chains) || !$value$plusargs("srams=%d", srams_expected)) begin
      $display("BENCH FAIL: +chains and +srams are required");
      $fatal(1);
    end
    for (int chain = 0; chain < chains; chain++) begin
      string name;
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("BENCH FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      name = $sformatf("chain_inverted_%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(name, value));
      inverted[chain] = value != 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    shifts = longest + PATTERN_BITS;
    if (shifts > MAX_SHIFTS) begin
      $display("BENCH FAIL: chains of %0d flops exceed the bench's %0d shifts", longest, MAX_SHIFTS);
      $fatal(1);
    end

    // PATTERNS
    // PRBS31, seeded per chain, since the simulator's own random bits alternate in their lowest bit.
    for (int chain = 0; chain < chains; chain++) begin
      bit [30:0] prbs;
      prbs = 31'h2545_f491 ^ (31'(chain) << 7);
      for (int shift = 0; shift < shifts; shift++) begin
        prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
        pattern[chain][shift] = prbs[0];
      end
    end

    // SHIFT
    // Bit n enters before rising edge n+1. After n edges the output shows the bit that entered a chain
    // length of edges earlier.
    for (int chain = 0; chain < chains; chain++) begin
      scan_in[chain] = pattern[chain][0];
      received[chain][0] = scan_out[chain];
    end
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < chains; chain++) begin
        received[chain][shift] = scan_out[chain];
        if (shift < shifts)
          scan_in[chain] = pattern[chain][shift];
      end
    end

    // CHECK
    for (int chain = 0; chain < chains; chain++) begin
      int reported;
      int found;
      int compared;

      reported = 0;
      found = -1;
      compared = shifts - length[chain] + 1;
      for (int shift = length[chain]; shift <= shifts; shift++) begin
        logic want;
        want = pattern[chain][shift - length[chain]] ^ inverted[chain];
        if (received[chain][shift] !== want) begin
          failures++;
          if (reported++ < REPORT_LIMIT)
            $display("BENCH FAIL: chain %0d after %0d shifts gave %b, pattern bit %0d is %b", chain, shift,
                     received[chain][shift], shift - length[chain], want);
        end
      end
      if (reported == 0) begin
        $display("chain %0d: %0d flops%s, %0d pattern bits out after exactly %0d shifts", chain, length[chain],
                 inverted[chain] ? " (inverting)" : "", compared, length[chain]);
      end else begin
        for (int offset = 0; offset <= shifts - PATTERN_BITS / 2; offset++)
          if (found < 0 && matches_at(chain, offset) == shifts - offset + 1)
            found = offset;
        if (found >= 0)
          $display("BENCH FAIL: chain %0d shifts through %0d flops, and the layout has %0d", chain, found,
                   length[chain]);
        else
          $display("BENCH FAIL: chain %0d passes no pattern (%0d of %0d bits wrong)", chain, reported, compared);
      end
    end

    if (srams_watched != srams_expected) begin
      $display("BENCH FAIL: %0d SRAM macros watched, and the netlist has %0d", srams_watched, srams_expected);
      failures++;
    end
    if (sram_writes > 0) begin
      $display("BENCH FAIL: %0d SRAM clock edges during shift with a write enabled", sram_writes);
      failures++;
    end else begin
      $display("%0d SRAM macros saw no write enable in %0d shifts", srams_watched, shifts);
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule

module sora_scan_sram_watch (
  input clk0,
  input csb0,
  input web0
);

  initial sora_scan_tb.srams_watched++;

  always @(posedge clk0)
    if (csb0 !== 1'b1 && web0 !== 1'b1) begin
      sora_scan_tb.sram_writes++;
      if (sora_scan_tb.sram_writes <= 4)
        $display("BENCH FAIL: %m: write enabled at %0t (csb0 %b, web0 %b)", $time, csb0, web0);
    end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 sora_scan_sram_watch sram_watch (.clk0(clk0), .csb0(csb0), .web0(web0));
bind sky130_sram_1kbyte_1rw1r_32x256_8 sora_scan_sram_watch sram_watch (.clk0(clk0), .csb0(csb0), .web0(web0));
