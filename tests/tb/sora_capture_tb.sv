module sora_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD_NS = 50.0; // 20 MHz on both clocks
  localparam int MAX_PATTERNS = 256;
  localparam int REPORT_LIMIT = 8;
  localparam int CORE = 0;
  localparam int GEM = 1;

  // The chain order, the flops' clocks and gates, and the SRAM macros come from the layout
  `include "sora_capture_map.svh"

  // DESIGN PORTS
  // Both netlists share every input but their clocks. The layout gets the shift clocks and the capture
  // edge, the reference only the capture edge, since it is loaded directly.
  logic clk_core = 1'b0;
  logic clk_gem = 1'b0;
  logic reference_clk_core = 1'b0;
  logic reference_clk_gem = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [7:0] reference_scan_out;
  logic [239:0] gem_cluster = '0;
  logic gem_bc0 = 1'b0;
  logic [63:0] stub_word = '0;
  logic stub_strobe = 1'b0;
  logic stub_bc0 = 1'b0;
  wire [63:0] lct_word;
  wire lct_strobe;
  wire lct_bc0;
  wire [63:0] reference_lct_word;
  wire reference_lct_strobe;
  wire reference_lct_bc0;

  sora_lct dut (
    .clk_core(clk_core),
    .clk_gem(clk_gem),
    .rst_core_n(1'b1),
    .rst_gem_n(1'b1),
    .gem_cluster(gem_cluster),
    .gem_bc0(gem_bc0),
    .stub_word(stub_word),
    .stub_strobe(stub_strobe),
    .stub_bc0(stub_bc0),
    .lct_word(lct_word),
    .lct_strobe(lct_strobe),
    .lct_bc0(lct_bc0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The netlists before scan insertion keep the layout's flop names, so every chain position maps onto
  // them by name, where the RTL would need the synthesized names mapped back onto its arrays
  sora_lct_reference reference (
    .clk_core(reference_clk_core),
    .clk_gem(reference_clk_gem),
    .rst_core_n(1'b1),
    .rst_gem_n(1'b1),
    .gem_cluster(gem_cluster),
    .gem_bc0(gem_bc0),
    .stub_word(stub_word),
    .stub_strobe(stub_strobe),
    .stub_bc0(stub_bc0),
    .lct_word(reference_lct_word),
    .lct_strobe(reference_lct_strobe),
    .lct_bc0(reference_lct_bc0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'd0),
    .scan_out(reference_scan_out)
  );

  // REFERENCE LOAD
  // The reference netlist's flops take load_value on load_clock while reference_load is high.
  logic reference_load = 1'b0;
  logic load_clock = 1'b0;
  logic load_value [FLOPS];

  // STATE
  logic want [FLOPS];            // loaded by shift
  logic loaded [FLOPS];          // the pattern under capture
  logic reference_state [FLOPS];
  logic design_state [FLOPS];
  logic expected [FLOPS];        // reference after the capture edge
  logic received [CHAINS][1024];
  logic reference_data [FLOPS];  // D and enable pins just ahead of the capture edge
  logic reference_enable [FLOPS];
  logic gate_enable [GATES];
  logic [31:0] sram_word [SRAMS][2];

  `include "sora_capture_access.svh"

  // SRAM WRITE WATCH
  int srams_watched = 0;
  int sram_writes = 0;

  // RESULTS
  int compared [2][CHAINS];
  int wrong [2][CHAINS];
  int unknown [2][CHAINS];
  int load_wrong [CHAINS];
  int changed [2][2];            // capture clock, flop clock
  int gate_flops [GATES];
  int gate_compared [GATES];
  int gate_wrong [GATES];
  int gate_load_wrong [GATES];
  int gate_open [GATES];
  int gate_closed [GATES];
  int gate_held [GATES];         // gated flops that kept their bit against another D
  int gate_took [GATES];         // gated flops that took a new D
  int output_wrong = 0;
  int reference_load_wrong = 0;
  int reference_edge_wrong = 0;
  int captures [2];
  int directed_patterns = 0;
  int failures = 0;
  int reported = 0;

  // PRBS31
  // The simulator's own random bits alternate in their lowest bit, so every drawn bit comes from here.
  bit [30:0] prbs = 31'h5a3c_96e1;

  function automatic bit draw();
    prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
    return prbs[0];
  endfunction

  function automatic logic [31:0] draw_word();
    logic [31:0] word;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      word[bit_index] = draw();
    return word;
  endfunction

  function automatic string clock_name(int clock);
    return clock == CORE ? "clk_core" : "clk_gem";
  endfunction

  // SHIFT
  // One rising edge of both clocks a period. Before edge n the scan output shows the flop n - 1 places
  // from the chain's end, and after the last edge each flop holds the bit that entered its chain length
  // minus its position edges earlier.
  task automatic shift(input int longest, input bit unload, input bit load);
    logic in_bits [CHAINS][1024];
    for (int chain = 0; chain < CHAINS; chain++)
      for (int step = 0; step < longest; step++)
        in_bits[chain][step] = 1'b0;
    if (load)
      for (int flop = 0; flop < FLOPS; flop++)
        in_bits[FLOP_CHAIN[flop]][CHAIN_LENGTH[FLOP_CHAIN[flop]] - 1 - FLOP_POSITION[flop]] =
          want[flop] ^ FLOP_PARITY[flop];
    scan_en = 1'b1;
    for (int step = 0; step < longest; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        offset = longest - CHAIN_LENGTH[chain];
        scan_in[chain] = step >= offset ? in_bits[chain][step - offset] : 1'b0;
        if (unload && step < CHAIN_LENGTH[chain])
          received[chain][CHAIN_LENGTH[chain] - 1 - step] = scan_out[chain];
      end
      #(SHIFT_PERIOD_NS / 2);
      clk_core = 1'b1;
      clk_gem = 1'b1;
      #(SHIFT_PERIOD_NS / 2);
      clk_core = 1'b0;
      clk_gem = 1'b0;
    end
  endtask

  // CHECK OF THE UNLOAD
  task automatic check_unload(input int clock);
    for (int flop = 0; flop < FLOPS; flop++) begin
      int chain;
      int gate;
      logic got;
      chain = FLOP_CHAIN[flop];
      gate = FLOP_GATE[flop];
      got = received[chain][FLOP_POSITION[flop]] ^ CHAIN_INVERTED[chain] ^ FLOP_PARITY[flop];
      if ($isunknown(expected[flop])) begin
        unknown[clock][chain]++;
        continue;
      end
      compared[clock][chain]++;
      if (gate >= 0)
        gate_compared[gate]++;
      if (got !== expected[flop]) begin
        wrong[clock][chain]++;
        if (gate >= 0)
          gate_wrong[gate]++;
        if (reported++ < REPORT_LIMIT)
          $display("mismatch: chain %0d position %0d %s after the %s capture: %b, reference %b (loaded %b)", chain,
                   FLOP_POSITION[flop], FLOP_NAME[flop], clock_name(clock), got, expected[flop], loaded[flop]);
      end
    end
  endtask

  initial begin
    int patterns;
    int directed;
    int longest;
    int previous_clock;

    // RUN SETTINGS
    patterns = 16;
    void'($value$plusargs("patterns=%d", patterns));
    // Every fourth pattern, a clk_core capture, loads the map's directed flops with their bits (+directed=0:
    // none), so that states which drawn bits seldom give, such as a clock gate's enable, occur. With
    // +directed=-1 every clk_core capture loads them with the other bits, so that the state never occurs.
    directed = 1;
    void'($value$plusargs("directed=%d", directed));
    if (patterns < 2 || patterns > MAX_PATTERNS) begin
      $display("BENCH FAIL: +patterns must be 2 to %0d, so that both clocks capture", MAX_PATTERNS);
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > 1024) begin
        $display("BENCH FAIL: chain %0d of %0d flops exceeds the bench's 1024", chain, CHAIN_LENGTH[chain]);
        $fatal(1);
      end
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    end
    for (int flop = 0; flop < FLOPS; flop++)
      if (FLOP_GATE[flop] >= 0)
        gate_flops[FLOP_GATE[flop]]++;

    // SRAM READ DATA
    // The macros' models drive X on dout after every clock edge and read nothing while deselected, which
    // test mode holds. Both netlists' outputs are forced to the same drawn words instead, so that the
    // flops behind the read data can be compared.
    hold_sram_outputs();

    // PATTERNS
    // Even patterns capture on clk_core and odd ones on clk_gem, the other clock staying low. Each unload
    // shifts the next pattern in.
    previous_clock = -1;
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      int clock;
      clock = pattern % 2 == 0 ? CORE : GEM;

      if (pattern < patterns) begin
        for (int flop = 0; flop < FLOPS; flop++)
          want[flop] = draw();
        if (directed > 0 && pattern % 4 == 0) begin
          for (int flop = 0; flop < FLOPS; flop++)
            if (FLOP_DIRECTED[flop] >= 0)
              want[flop] = FLOP_DIRECTED[flop][0];
          directed_patterns++;
        end else if (directed < 0 && clock == CORE) begin
          for (int flop = 0; flop < FLOPS; flop++)
            if (FLOP_DIRECTED[flop] >= 0)
              want[flop] = !FLOP_DIRECTED[flop][0];
        end
      end
      shift(longest, pattern > 0, pattern < patterns);
      if (pattern > 0)
        check_unload(previous_clock);
      if (pattern == patterns)
        break;

      // Flops as loaded by shift
      read_design();
      for (int flop = 0; flop < FLOPS; flop++)
        if (design_state[flop] !== want[flop]) begin
          load_wrong[FLOP_CHAIN[flop]]++;
          if (FLOP_GATE[flop] >= 0)
            gate_load_wrong[FLOP_GATE[flop]]++;
        end

      // Inputs and SRAM data of this pattern
      for (int bit_index = 0; bit_index < 240; bit_index++)
        gem_cluster[bit_index] = draw();
      gem_bc0 = draw();
      for (int bit_index = 0; bit_index < 64; bit_index++)
        stub_word[bit_index] = draw();
      stub_strobe = draw();
      stub_bc0 = draw();
      for (int sram = 0; sram < SRAMS; sram++) begin
        sram_word[sram][0] = draw_word();
        sram_word[sram][1] = draw_word();
      end

      // Reference load
      for (int flop = 0; flop < FLOPS; flop++) begin
        load_value[flop] = want[flop];
        loaded[flop] = want[flop];
      end
      reference_load = 1'b1;
      #1;
      load_clock = 1'b1;
      #1;
      load_clock = 1'b0;
      #1;
      reference_load = 1'b0;
      #1;
      read_reference();
      for (int flop = 0; flop < FLOPS; flop++)
        if (reference_state[flop] !== want[flop])
          reference_load_wrong++;

      // Outputs of both netlists from the loaded state
      #(SHIFT_PERIOD_NS / 2);
      if ({lct_word, lct_strobe, lct_bc0} !== {reference_lct_word, reference_lct_strobe, reference_lct_bc0}) begin
        output_wrong++;
        if (reported++ < REPORT_LIMIT)
          $display("mismatch: outputs after load %0d: %h %b %b, reference %h %b %b", pattern, lct_word, lct_strobe,
                   lct_bc0, reference_lct_word, reference_lct_strobe, reference_lct_bc0);
      end

      // CAPTURE
      scan_en = 1'b0;
      #(SHIFT_PERIOD_NS / 2);
      read_gates();
      read_reference_inputs();
      for (int gate = 0; gate < GATES; gate++)
        if (GATE_CLOCK[gate] == clock) begin
          if (gate_enable[gate] === 1'b1)
            gate_open[gate]++;
          else if (gate_enable[gate] === 1'b0)
            gate_closed[gate]++;
        end
      if (clock == CORE) begin
        clk_core = 1'b1;
        reference_clk_core = 1'b1;
      end else begin
        clk_gem = 1'b1;
        reference_clk_gem = 1'b1;
      end
      #(SHIFT_PERIOD_NS / 2);
      clk_core = 1'b0;
      clk_gem = 1'b0;
      reference_clk_core = 1'b0;
      reference_clk_gem = 1'b0;
      #(SHIFT_PERIOD_NS / 4);
      read_reference();
      for (int flop = 0; flop < FLOPS; flop++) begin
        logic clocked;
        logic predicted;
        expected[flop] = reference_state[flop];
        if (expected[flop] !== want[flop])
          changed[clock][FLOP_CLOCK[flop]]++;
        clocked = FLOP_CLOCK[flop] == clock && (FLOP_GATE[flop] < 0 || gate_enable[FLOP_GATE[flop]]);
        predicted = clocked === 1'b1 ? (reference_enable[flop] ? reference_data[flop] : want[flop]) :
                    clocked === 1'b0 ? want[flop] : 1'bx;
        if (FLOP_GATE[flop] >= 0 && FLOP_CLOCK[flop] == clock && predicted !== 1'bx &&
            (reference_enable[flop] ? reference_data[flop] : want[flop]) !== want[flop]) begin
          if (clocked)
            gate_took[FLOP_GATE[flop]]++;
          else
            gate_held[FLOP_GATE[flop]]++;
        end
        if (expected[flop] !== predicted) begin
          reference_edge_wrong++;
          if (reported++ < REPORT_LIMIT)
            $display("mismatch: reference %s after the %s capture: %b, its pins ahead of the edge give %b",
                     FLOP_NAME[flop], clock_name(clock), expected[flop], predicted);
        end
      end
      captures[clock]++;
      previous_clock = clock;
      #(SHIFT_PERIOD_NS / 4);
    end

    // SUMMARY
    for (int clock = 0; clock < 2; clock++)
      for (int chain = 0; chain < CHAINS; chain++)
        $display("capture %s chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown in the reference",
                 clock_name(clock), chain, CHAIN_LENGTH[chain], compared[clock][chain], wrong[clock][chain],
                 unknown[clock][chain]);
    for (int clock = 0; clock < 2; clock++)
      $display("capture %s: %0d edges, flops changed by the edge: %0d on clk_core, %0d on clk_gem",
               clock_name(clock), captures[clock], changed[clock][CORE], changed[clock][GEM]);
    $display("capture: %0d directed patterns", directed_patterns);
    for (int gate = 0; gate < GATES; gate++)
      if (gate_flops[gate] > 0)
        $display("clock gate %s (%s): %0d flops, open at %0d captures (%0d new bits taken), closed at %0d (%0d bits held against another D), %0d bits compared, %0d wrong, %0d not loaded by shift",
                 GATE_NAME[gate], clock_name(GATE_CLOCK[gate]), gate_flops[gate], gate_open[gate], gate_took[gate],
                 gate_closed[gate], gate_held[gate], gate_compared[gate], gate_wrong[gate], gate_load_wrong[gate]);
      else
        $display("clock gate %s (%s): clocks an SRAM port and no flop, open at %0d and closed at %0d captures",
                 GATE_NAME[gate], clock_name(GATE_CLOCK[gate]), gate_open[gate], gate_closed[gate]);

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (load_wrong[chain] > 0) begin
        $display("BENCH FAIL: chain %0d: %0d flop loads by shift differ from the bits shifted in", chain, load_wrong[chain]);
        failures++;
      end
      for (int clock = 0; clock < 2; clock++) begin
        if (wrong[clock][chain] > 0) begin
          $display("BENCH FAIL: chain %0d: %0d of %0d captured bits on %s differ from the reference", chain,
                   wrong[clock][chain], compared[clock][chain], clock_name(clock));
          failures++;
        end
        if (compared[clock][chain] == 0) begin
          $display("BENCH FAIL: chain %0d: no bit compared after the %s captures", chain, clock_name(clock));
          failures++;
        end
      end
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_load_wrong[gate] > 0) begin
        $display("BENCH FAIL: clock gate %s: %0d gated flop loads missed shift clocks", GATE_NAME[gate],
                 gate_load_wrong[gate]);
        failures++;
      end
      if (gate_flops[gate] > 0 && gate_held[gate] == 0) begin
        $display("BENCH FAIL: clock gate %s: no capture held a gated flop against another D, so its test enable is not shown off",
                 GATE_NAME[gate]);
        failures++;
      end
      if (gate_flops[gate] > 0 && gate_took[gate] == 0) begin
        $display("BENCH FAIL: clock gate %s: no capture with the gate open changed a gated flop, so its opening is not shown",
                 GATE_NAME[gate]);
        failures++;
      end
      if (gate_wrong[gate] > 0) begin
        $display("BENCH FAIL: clock gate %s: %0d gated bits differ after capture (open %0d, closed %0d)",
                 GATE_NAME[gate], gate_wrong[gate], gate_open[gate], gate_closed[gate]);
        failures++;
      end
    end
    for (int clock = 0; clock < 2; clock++)
      if (changed[clock][clock] == 0) begin
        $display("BENCH FAIL: no %s flop changed at its capture edges", clock_name(clock));
        failures++;
      end
    if (reference_load_wrong > 0) begin
      $display("BENCH FAIL: %0d reference flops did not take their load", reference_load_wrong);
      failures++;
    end
    if (reference_edge_wrong > 0) begin
      $display("BENCH FAIL: %0d reference flops did not take their D and enable pins at the capture edge",
               reference_edge_wrong);
      failures++;
    end
    if (output_wrong > 0) begin
      $display("BENCH FAIL: outputs differ from the reference after %0d loads", output_wrong);
      failures++;
    end
    if (srams_watched != 2 * SRAMS) begin
      $display("BENCH FAIL: %0d SRAM macros watched, and the two netlists have %0d", srams_watched, 2 * SRAMS);
      failures++;
    end
    if (sram_writes > 0) begin
      $display("BENCH FAIL: %0d SRAM clock edges with a write enabled", sram_writes);
      failures++;
    end else begin
      $display("%0d SRAM macros saw no write enable", srams_watched);
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule

module sora_capture_sram_watch (
  input clk0,
  input csb0,
  input web0
);

  initial sora_capture_tb.srams_watched++;

  always @(posedge clk0)
    if (csb0 !== 1'b1 && web0 !== 1'b1) begin
      sora_capture_tb.sram_writes++;
      if (sora_capture_tb.sram_writes <= 4)
        $display("BENCH FAIL: %m: write enabled at %0t (csb0 %b, web0 %b)", $time, csb0, web0);
    end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 sora_capture_sram_watch sram_watch (.clk0(clk0), .csb0(csb0), .web0(web0));
bind sky130_sram_1kbyte_1rw1r_32x256_8 sora_capture_sram_watch sram_watch (.clk0(clk0), .csb0(csb0), .web0(web0));
