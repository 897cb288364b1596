module sora_lct_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_DEPTH = 1 << 17;
  localparam int GEM_DEPTH = 1 << 16;
  localparam int PARAM_DEPTH = 16;
  localparam int MAX_BRANCHES = 4;
  localparam longint FIRST_CORE_EDGE_PS = 10000;
  localparam longint GEM_PERIOD_PS = 24950;
  localparam longint APPLY_DELAY_PS = 200;    // inputs change this long after their edge
  localparam longint SAMPLE_LEAD_PS = 250;    // outputs are sampled this long before the next edge
  localparam int REPORT_LIMIT = 12;
  localparam int LATENCY_CYCLES = 11;
  localparam real CROSSING_CYCLES_LIMIT = 2.0;
  localparam int FULL_CROSSINGS_MIN = 1000;

  // DESIGN PORTS
  logic clk_core = 1'b0;
  logic clk_gem = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_gem_n = 1'b0;
  logic [239:0] gem_cluster = '0;
  logic gem_bc0 = 1'b0;
  logic [63:0] stub_word = '0;
  logic stub_strobe = 1'b0;
  logic stub_bc0 = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [63:0] lct_word;
  wire lct_strobe;
  wire lct_bc0;
  wire [7:0] scan_out;

  sora_lct dut (
    .clk_core(clk_core),
    .clk_gem(clk_gem),
    .rst_core_n(rst_core_n),
    .rst_gem_n(rst_gem_n),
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

  // CASE DATA
  logic [31:0] params [PARAM_DEPTH];
  logic [67:0] core_data [CORE_DEPTH];
  logic [243:0] gem_data [GEM_DEPTH];
  logic [71:0] expected_data [MAX_BRANCHES * CORE_DEPTH];  // branch b from entry b * CORE_DEPTH

  string test_name;
  real period_ns = 12.475;
  longint period_ps;
  int core_cycles;
  int gem_cycles;
  longint gem_phase_ps;
  bit workload;
  int span_first;
  int span_last;
  int test_mode_row;    // first core row in test mode, 0 for none
  int branches;         // synchronizer outcome branches, one expect file each
  bit branch_live [MAX_BRANCHES];

  int errors = 0;
  int reports = 0;

  task automatic report(string message);
    errors++;
    if (reports < REPORT_LIMIT)
      $display("ERROR %s", message);
    else if (reports == REPORT_LIMIT)
      $display("ERROR further reports suppressed");
    reports++;
  endtask

  task automatic wait_ps(longint delay_ps);
    #(delay_ps * 1ps);
  endtask

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // LOADING
  // Every entry is preset with a bit that the format keeps zero, so a short file is found.
  task automatic load_case(output bit ok);
    string folder;
    string names [$];

    ok = 1'b1;
    folder = {"tests/cases/", test_name, "/"};
    if (!readable({folder, "params.hex"})) begin
      $display("ERROR cannot read %sparams.hex", folder);
      ok = 1'b0;
      return;
    end
    for (int i = 0; i < PARAM_DEPTH; i++)
      params[i] = '1;
    $readmemh({folder, "params.hex"}, params);
    for (int i = 0; i < 8; i++) begin
      if ($isunknown(params[i]) || params[i] == '1) begin
        $display("ERROR params.hex has no value %0d", i);
        ok = 1'b0;
      end
    end
    if (!ok)
      return;

    core_cycles = int'(params[0]);
    gem_cycles = int'(params[1]);
    gem_phase_ps = longint'(params[2]);
    workload = params[3] != 0;
    span_first = int'(params[4]);
    span_last = int'(params[5]);
    test_mode_row = int'(params[6]);
    branches = int'(params[7]);
    if (branches < 1 || branches > MAX_BRANCHES) begin
      $display("ERROR params.hex gives %0d outcome branches, the bench takes 1 to %0d", params[7], MAX_BRANCHES);
      ok = 1'b0;
      return;
    end

    names = '{"core.hex", "gem.hex", "expect.hex"};
    for (int b = 1; b < branches; b++)
      names.push_back($sformatf("expect_%0d.hex", b));
    foreach (names[i]) begin
      if (!readable({folder, names[i]})) begin
        $display("ERROR cannot read %s%s", folder, names[i]);
        ok = 1'b0;
      end
    end
    if (!ok)
      return;

    for (int i = 0; i < CORE_DEPTH; i++)
      core_data[i] = {1'b1, 67'h0};
    for (int i = 0; i < branches * CORE_DEPTH; i++)
      expected_data[i] = {1'b1, 71'h0};
    for (int i = 0; i < GEM_DEPTH; i++)
      gem_data[i] = {2'b11, 242'h0};

    $readmemh({folder, "core.hex"}, core_data);
    $readmemh({folder, "gem.hex"}, gem_data);
    for (int b = 0; b < branches; b++)
      $readmemh({folder, names[2 + b]}, expected_data, b * CORE_DEPTH);

    if (core_cycles < 1 || core_cycles >= CORE_DEPTH || gem_cycles >= GEM_DEPTH) begin
      $display("ERROR case size %0d core and %0d GEM cycles is outside the bench's %0d and %0d", core_cycles,
               gem_cycles, CORE_DEPTH - 1, GEM_DEPTH - 1);
      ok = 1'b0;
      return;
    end
    if (params[6] >= params[0]) begin
      $display("ERROR test_mode from core row %0d is not within the case's %0d core cycles", params[6], core_cycles);
      ok = 1'b0;
    end
    if (gem_phase_ps >= GEM_PERIOD_PS + FIRST_CORE_EDGE_PS) begin
      $display("ERROR first clk_gem edge at %0d ps is too late", gem_phase_ps);
      ok = 1'b0;
    end

    // file lengths against params.hex
    for (int i = 0; i < core_cycles; i++) begin
      if ($isunknown(core_data[i]) || core_data[i][67]) begin
        $display("ERROR core.hex has no valid line %0d (params.hex gives %0d cycles)", i, core_cycles);
        ok = 1'b0;
        break;
      end
    end
    for (int b = 0; b < branches; b++) begin
      for (int i = 0; i < core_cycles; i++) begin
        if ($isunknown(expected_data[b * CORE_DEPTH + i]) || expected_data[b * CORE_DEPTH + i][71]) begin
          $display("ERROR %s has no valid line %0d (params.hex gives %0d cycles)", names[2 + b], i, core_cycles);
          ok = 1'b0;
          break;
        end
      end
      if (expected_data[b * CORE_DEPTH + core_cycles][71] !== 1'b1) begin
        $display("ERROR %s is longer than params.hex gives", names[2 + b]);
        ok = 1'b0;
      end
    end

    // the plus-one allowance only on checked readback responses
    for (int b = 0; b < branches; b++) begin
      for (int i = 0; i < core_cycles; i++) begin
        logic [71:0] line;
        line = expected_data[b * CORE_DEPTH + i];
        if (line[70] && !(line[66] && line[31:30] == 2'b01)) begin
          $display("ERROR %s line %0d allows one more on a value that is no checked readback", names[2 + b], i);
          ok = 1'b0;
          break;
        end
      end
    end
    for (int i = 0; i < gem_cycles; i++) begin
      if ($isunknown(gem_data[i]) || gem_data[i][243:242] != 0) begin
        $display("ERROR gem.hex has no valid line %0d (params.hex gives %0d cycles)", i, gem_cycles);
        ok = 1'b0;
        break;
      end
    end
    if (core_data[core_cycles][67] !== 1'b1 || gem_data[gem_cycles][243:242] !== 2'b11) begin
      $display("ERROR core.hex or gem.hex is longer than params.hex gives");
      ok = 1'b0;
    end
  endtask

  // CLOCKS
  task automatic run_core_clock();
    longint high_ps;

    high_ps = period_ps / 2;
    wait_ps(FIRST_CORE_EDGE_PS);
    forever begin
      clk_core = 1'b1;
      wait_ps(high_ps);
      clk_core = 1'b0;
      wait_ps(period_ps - high_ps);
    end
  endtask

  task automatic run_gem_clock();
    wait_ps(gem_phase_ps);
    forever begin
      clk_gem = 1'b1;
      wait_ps(GEM_PERIOD_PS / 2);
      clk_gem = 1'b0;
      wait_ps(GEM_PERIOD_PS - GEM_PERIOD_PS / 2);
    end
  endtask

  // GEM STIMULUS
  // The last word is held once gem.hex runs out.
  task automatic run_gem_stimulus();
    for (int cycle = 0; cycle < gem_cycles; cycle++) begin
      @(posedge clk_gem);
      wait_ps(APPLY_DELAY_PS);
      rst_gem_n = gem_data[cycle][241];
      gem_bc0 = gem_data[cycle][240];
      gem_cluster = gem_data[cycle][239:0];
    end
  endtask

  task automatic run_watchdog();
    wait_ps(FIRST_CORE_EDGE_PS + 64'(core_cycles + 16) * period_ps);
    $display("ERROR watchdog: the run did not end after %0d clk_core cycles", core_cycles + 16);
    $display("BENCH FAIL test %s", test_name);
    $fatal(1, "watchdog");
  endtask

  // CROSSING TRACKER
  // Follows the crossing phase from the stub pins as the specification states it, to find the edge E(N) that
  // samples each stub word. The queue holds those edges until the output crossing appears.
  bit reset_seen = 1'b0;
  int reset_low_edges = 0;    // in a row
  int reset_high_edges = 0;   // in a row
  bit core_running = 1'b0;
  bit locked = 1'b0;
  bit next_is_phase_b = 1'b0;
  bit phase_a_out_of_phase = 1'b0;
  int faults_in_row = 0;
  int sample_edges [$];

  task automatic track_edge(int edge_index);
    int reset_edges;

    if (rst_core_n === 1'b1) begin
      reset_low_edges = 0;
      if (reset_high_edges < 3)
        reset_high_edges++;
    end else begin
      reset_high_edges = 0;
      if (reset_low_edges < 3)
        reset_low_edges++;
    end

    // core reset
    // The core enters reset only at the third edge in a row that sees rst_core_n low, so the two edges before
    // it are tracked as crossings. It leaves reset at the third high edge and takes the pins from the next.
    // test_mode bypasses the sequencer, so there the core follows the pin at every edge. test_mode rises while
    // the core runs, so the state is kept at the switch and only the count changes.
    reset_edges = test_mode ? 1 : 3;
    if (reset_low_edges >= reset_edges) begin
      reset_seen = 1'b1;
      core_running = 1'b0;
      locked = 1'b0;
      faults_in_row = 0;
      sample_edges.delete();
      return;
    end
    if (!core_running && !test_mode) begin
      core_running = reset_high_edges == 3;
      return;
    end
    core_running = 1'b1;

    // phase
    if (!locked) begin
      if (stub_strobe === 1'b1) begin
        locked = 1'b1;
        next_is_phase_b = 1'b1;
        phase_a_out_of_phase = 1'b0;
        faults_in_row = 0;
        sample_edges.push_back(edge_index);
      end
    end else if (!next_is_phase_b) begin
      sample_edges.push_back(edge_index);
      phase_a_out_of_phase = stub_strobe !== 1'b1;
      next_is_phase_b = 1'b1;
    end else begin
      next_is_phase_b = 1'b0;
      if (phase_a_out_of_phase || stub_strobe !== 1'b0) begin
        faults_in_row++;
        if (faults_in_row == 2) begin
          locked = 1'b0;
          faults_in_row = 0;
          sample_edges.delete();
        end
      end else begin
        faults_in_row = 0;
      end
    end
  endtask

  // OUTPUT CHECK
  int checked_cycles = 0;
  int output_index = -1;
  int crossing_start = 0;
  bit crossing_good = 1'b0;
  bit crossing_full = 1'b0;
  int span_crossings = 0;
  int span_start_cycle = -1;
  int span_end_cycle = -1;
  int matched_crossings = 0;
  int full_crossings = 0;
  int latency_min = 0;
  int latency_max = 0;
  int latency_count = 0;
  int latency_unpaired = 0;

  function automatic bit in_span(int index);
    return index >= span_first && index <= span_last;
  endfunction

  // Bits 0 to 2 flag the low word, the high word and the control outputs.
  // A readback with bit 70 set may also return one more, because the model knows that count only to
  // within one synchronizer step.
  function automatic logic [2:0] field_errors(logic [71:0] expected);
    logic [2:0] bad;

    bad[0] = expected[66] && lct_word[31:0] !== expected[31:0]
             && !(expected[70] && lct_word[31:0] === {expected[31:24], expected[23:0] + 24'd1});
    bad[1] = expected[67] && lct_word[63:32] !== expected[63:32];
    bad[2] = expected[68] && {lct_bc0, lct_strobe} !== expected[65:64];
    return bad;
  endfunction

  task automatic check_cycle(int cycle);
    logic [71:0] expected;
    logic [2:0] branch_errors [MAX_BRANCHES];
    bit slot0_bad;
    bit slot1_bad;
    bit control_bad;
    bit some_branch_holds;
    int first_live;
    bit fully_checked;
    bit cycle_good;
    string time_text;
    string branch_text;

    time_text = $sformatf("test %s cycle %0d (%0.3f ns)", test_name, cycle, $realtime);

    // model comparison
    // Each branch is one synchronizer outcome for the whole run. A cycle drops the branches that it
    // contradicts, and it is in error only when it contradicts every branch still held.
    first_live = -1;
    some_branch_holds = 1'b0;
    for (int b = 0; b < branches; b++) begin
      if (branch_live[b]) begin
        branch_errors[b] = field_errors(expected_data[b * CORE_DEPTH + cycle]);
        if (first_live < 0)
          first_live = b;
        if (branch_errors[b] == 0)
          some_branch_holds = 1'b1;
      end
    end
    expected = expected_data[first_live * CORE_DEPTH + cycle];
    if (some_branch_holds) begin
      for (int b = 0; b < branches; b++) begin
        if (branch_live[b] && branch_errors[b] != 0) begin
          branch_live[b] = 1'b0;
          $display("test %s cycle %0d: outcome branch %0d dropped", test_name, cycle, b);
        end
      end
      slot0_bad = 1'b0;
      slot1_bad = 1'b0;
      control_bad = 1'b0;
    end else begin
      {control_bad, slot1_bad, slot0_bad} = branch_errors[first_live];
    end
    branch_text = branches > 1 ? $sformatf(" (outcome branch %0d)", first_live) : "";
    if (slot0_bad && expected[70])
      report($sformatf("%s: lct_word[31:0] expected %h or one more%s, seen %h", time_text, expected[31:0],
                       branch_text, lct_word[31:0]));
    else if (slot0_bad)
      report($sformatf("%s: lct_word[31:0] expected %h%s seen %h", time_text, expected[31:0], branch_text,
                       lct_word[31:0]));
    if (slot1_bad)
      report($sformatf("%s: lct_word[63:32] expected %h%s seen %h", time_text, expected[63:32], branch_text,
                       lct_word[63:32]));
    if (control_bad)
      report($sformatf("%s: lct_strobe expected %b seen %b, lct_bc0 expected %b seen %b%s", time_text,
                       expected[64], lct_strobe, expected[65], lct_bc0, branch_text));
    if (expected[68:66] != 0)
      checked_cycles++;

    // unknown outputs
    // Judged once three clk_core edges in a row have seen rst_core_n low, so that a gate-level run from a random
    // start has passed the three registers of the core reset sequencer. In test mode the first such edge is
    // enough. scan_out is left out: once the chains are stitched it follows the last register of each chain,
    // which holds no reset.
    if (reset_seen) begin
      if ($isunknown({lct_word, lct_strobe, lct_bc0}))
        report($sformatf("%s: unknown output after reset, lct_word %h lct_strobe %b lct_bc0 %b",
                         time_text, lct_word, lct_strobe, lct_bc0));
    end

    // output crossings, numbered by the model's strobes
    fully_checked = expected[68:66] == 3'b111;
    cycle_good = fully_checked && !slot0_bad && !slot1_bad && !control_bad;
    if (expected[64]) begin
      output_index++;
      crossing_start = cycle;
      crossing_good = cycle_good;
      crossing_full = expected[69];
    end else if (output_index >= 0 && cycle == crossing_start + 1 && in_span(output_index)) begin
      crossing_good &= cycle_good;
      span_crossings++;
      if (span_start_cycle < 0)
        span_start_cycle = crossing_start;
      span_end_cycle = cycle + 1;
      if (crossing_good) begin
        matched_crossings++;
        if (crossing_full)
          full_crossings++;
      end
    end

    // latency from the pins
    if (lct_strobe === 1'b1) begin
      if (sample_edges.size() == 0) begin
        if (expected[64] && in_span(output_index))
          latency_unpaired++;
      end else begin
        int latency;
        latency = cycle - sample_edges.pop_front();
        if (expected[64] && in_span(output_index)) begin
          if (latency_count == 0 || latency < latency_min)
            latency_min = latency;
          if (latency_count == 0 || latency > latency_max)
            latency_max = latency;
          latency_count++;
        end
      end
    end
  endtask

  // FIGURES
  task automatic report_figures();
    real crossing_cycles;

    crossing_cycles = 0.0;
    if (matched_crossings > 0)
      crossing_cycles = real'(span_end_cycle - span_start_cycle) / real'(matched_crossings);
    $display("FIGURE crossing_cycles %0.3f", crossing_cycles);
    $display("FIGURE full_crossings %0d", full_crossings);
    $display("FIGURE latency_min %0d", latency_min);
    $display("FIGURE latency_max %0d", latency_max);

    if (span_crossings != span_last - span_first + 1)
      report($sformatf("counted span %0d to %0d holds %0d output crossings", span_first, span_last,
                       span_crossings));
    if (matched_crossings == 0)
      report("no output crossing of the counted span matched");
    else if (crossing_cycles > CROSSING_CYCLES_LIMIT)
      report($sformatf("crossing_cycles %0.3f is above %0.1f", crossing_cycles, CROSSING_CYCLES_LIMIT));
    if (full_crossings < FULL_CROSSINGS_MIN)
      report($sformatf("full_crossings %0d is below %0d", full_crossings, FULL_CROSSINGS_MIN));
    if (latency_count != span_crossings || latency_unpaired != 0)
      report($sformatf("latency measured on %0d of %0d output crossings, %0d strobes without a sampled stub word",
                       latency_count, span_crossings, latency_unpaired));
    if (latency_min != LATENCY_CYCLES || latency_max != LATENCY_CYCLES)
      report($sformatf("latency %0d to %0d cycles, specified %0d on every crossing", latency_min, latency_max,
                       LATENCY_CYCLES));
  endtask

  // MAIN
  initial begin : main
    bit ok;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME");
      $display("BENCH FAIL");
      $fatal(1, "no test");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    if (period_ps <= APPLY_DELAY_PS + SAMPLE_LEAD_PS) begin
      $display("ERROR +period_ns=%f is too short for this bench", period_ns);
      $display("BENCH FAIL test %s", test_name);
      $fatal(1, "period");
    end

    load_case(ok);
    if (!ok) begin
      $display("BENCH FAIL test %s", test_name);
      $fatal(1, "case files");
    end
    for (int b = 0; b < branches; b++)
      branch_live[b] = 1'b1;
    $display("test %s: %0d clk_core cycles of %0d ps, %0d clk_gem cycles from %0d ps, %s%s", test_name,
             core_cycles, period_ps, gem_cycles, gem_phase_ps,
             test_mode_row > 0 ? $sformatf("test_mode from cycle %0d", test_mode_row) : "test_mode 0",
             workload ? ", workload" : "");

    fork
      run_core_clock();
      run_gem_clock();
      run_gem_stimulus();
      run_watchdog();
    join_none

    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      @(posedge clk_core);
      track_edge(cycle);
      wait_ps(APPLY_DELAY_PS);
      rst_core_n = core_data[cycle][66];
      stub_strobe = core_data[cycle][65];
      stub_bc0 = core_data[cycle][64];
      stub_word = core_data[cycle][63:0];
      test_mode = test_mode_row > 0 && cycle >= test_mode_row;
      wait_ps(period_ps - APPLY_DELAY_PS - SAMPLE_LEAD_PS);
      check_cycle(cycle);
    end

    if (!reset_seen)
      report($sformatf("rst_core_n was never low at three clk_core edges in a row%s",
                       test_mode_row > 0 ? " nor at an edge in test mode" : ""));
    if (checked_cycles == 0)
      report("expect.hex checks no cycle");
    if (workload)
      report_figures();

    if (branches > 1) begin
      string held;
      held = "";
      for (int b = 0; b < branches; b++)
        if (branch_live[b])
          held = {held, $sformatf(" %0d", b)};
      $display("test %s: outcome branches held to the end of %0d:%s", test_name, branches, held);
    end
    $display("test %s: %0d cycles, %0d checked, %0d output crossings, %0d errors", test_name, core_cycles,
             checked_cycles, output_index + 1, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test %s", test_name);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
