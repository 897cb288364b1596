module sora_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_DEPTH = 4096;
  localparam int GEM_DEPTH = 2048;
  localparam int PARAM_DEPTH = 16;
  localparam longint CORE_PERIOD_PS = 12475;
  localparam longint GEM_PERIOD_PS = 24950;
  localparam longint FIRST_CORE_EDGE_PS = 10000;
  localparam longint APPLY_DELAY_PS = 200; 
  localparam longint SAMPLE_LEAD_PS = 250;
  localparam int REPORT_LIMIT = 12;

  // DESIGN PORTS
  // Every input but the clocks and the test controls starts unknown.
  logic clk_core = 1'b0;
  logic clk_gem = 1'b0;
  logic rst_core_n;
  logic rst_gem_n;
  logic [239:0] gem_cluster;
  logic gem_bc0;
  logic [63:0] stub_word;
  logic stub_strobe;
  logic stub_bc0;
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

  // STIMULUS
  logic [31:0] params [PARAM_DEPTH];
  logic [67:0] core_data [CORE_DEPTH];
  logic [243:0] gem_data [GEM_DEPTH];

  string test_name = "xcheck";
  int core_cycles;
  int gem_cycles;
  longint gem_phase_ps;
  int errors = 0;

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

  // Entries are preset with a bit that the format keeps zero, so a short file is found.
  task automatic load_case(output bit ok);
    string folder;

    ok = 1'b1;
    folder = {"tests/cases/", test_name, "/"};
    if (!readable({folder, "params.hex"}) || !readable({folder, "core.hex"}) || !readable({folder, "gem.hex"})) begin
      $display("ERROR cannot read params.hex, core.hex and gem.hex in %s", folder);
      ok = 1'b0;
      return;
    end

    for (int i = 0; i < PARAM_DEPTH; i++)
      params[i] = '1;
    for (int i = 0; i < CORE_DEPTH; i++)
      core_data[i] = {1'b1, 67'h0};
    for (int i = 0; i < GEM_DEPTH; i++)
      gem_data[i] = {2'b11, 242'h0};
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "core.hex"}, core_data);
    $readmemh({folder, "gem.hex"}, gem_data);

    core_cycles = int'(params[0]);
    gem_cycles = int'(params[1]);
    gem_phase_ps = longint'(params[2]);
    if ($isunknown({params[0], params[1], params[2]}) || core_cycles < 1 || core_cycles >= CORE_DEPTH ||
        gem_cycles >= GEM_DEPTH || gem_phase_ps >= GEM_PERIOD_PS) begin
      $display("ERROR params.hex gives %0d core cycles, %0d GEM cycles, phase %0d ps", core_cycles, gem_cycles,
               gem_phase_ps);
      ok = 1'b0;
      return;
    end
    if (core_data[core_cycles - 1][67] === 1'b1 || core_data[core_cycles][67] !== 1'b1 ||
        (gem_cycles > 0 && gem_data[gem_cycles - 1][243] === 1'b1) || gem_data[gem_cycles][243] !== 1'b1) begin
      $display("ERROR core.hex or gem.hex does not hold the number of lines that params.hex gives");
      ok = 1'b0;
    end
  endtask

  // CLOCKS AND INPUTS
  initial begin : core_clock
    wait_ps(FIRST_CORE_EDGE_PS);
    forever begin
      clk_core = 1'b1;
      wait_ps(CORE_PERIOD_PS / 2);
      clk_core = 1'b0;
      wait_ps(CORE_PERIOD_PS - CORE_PERIOD_PS / 2);
    end
  end

  task automatic run_gem();
    fork
      begin
        wait_ps(gem_phase_ps);
        forever begin
          clk_gem = 1'b1;
          wait_ps(GEM_PERIOD_PS / 2);
          clk_gem = 1'b0;
          wait_ps(GEM_PERIOD_PS - GEM_PERIOD_PS / 2);
        end
      end
      for (int cycle = 0; cycle < gem_cycles; cycle++) begin
        @(posedge clk_gem);
        wait_ps(APPLY_DELAY_PS);
        rst_gem_n = gem_data[cycle][241];
        gem_bc0 = gem_data[cycle][240];
        gem_cluster = gem_data[cycle][239:0];
      end
    join_none
  endtask

  // CONTROL OUTPUTS
  // Judged from the cycle after the third clk_core edge in a row that saw rst_core_n low. The core reset
  // sequencer holds three registers, so fewer edges can leave the core's clears unknown.
  int reset_low_edges = 0;
  bit reset_seen = 1'b0;
  int unknown_before_reset = 0;
  bit strobe_seen = 1'b0;
  bit response_seen = 1'b0;

  task automatic check_cycle(int cycle);
    logic [4:0] control;

    control = {lct_strobe, lct_bc0, lct_word[63], lct_word[31], lct_word[30]};
    if (!reset_seen) begin
      if ($isunknown(control))
        unknown_before_reset++;
      return;
    end
    if ($isunknown(control)) begin
      if (errors < REPORT_LIMIT)
        $display("ERROR test %s cycle %0d (%0.3f ns): unknown control output, lct_strobe %b lct_bc0 %b valid %b %b response %b",
                 test_name, cycle, $realtime, lct_strobe, lct_bc0, lct_word[63], lct_word[31], lct_word[30]);
      errors++;
    end
    if (lct_strobe === 1'b1)
      strobe_seen = 1'b1;
    if (lct_strobe === 1'b1 && lct_word[30] === 1'b1)
      response_seen = 1'b1;
  endtask

  // MAIN
  initial begin : main
    bit ok;

    void'($value$plusargs("test=%s", test_name));
    load_case(ok);
    if (!ok) begin
      $display("BENCH FAIL test %s", test_name);
      $fatal(1, "case files");
    end
    run_gem();

    fork
      begin
        wait_ps(FIRST_CORE_EDGE_PS + 64'(core_cycles + 16) * CORE_PERIOD_PS);
        $display("ERROR watchdog");
        $display("BENCH FAIL test %s", test_name);
        $fatal(1, "watchdog");
      end
    join_none

    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      @(posedge clk_core);
      reset_low_edges = rst_core_n === 1'b0 ? reset_low_edges + 1 : 0;
      if (reset_low_edges >= 3)
        reset_seen = 1'b1;
      wait_ps(APPLY_DELAY_PS);
      rst_core_n = core_data[cycle][66];
      stub_strobe = core_data[cycle][65];
      stub_bc0 = core_data[cycle][64];
      stub_word = core_data[cycle][63:0];
      wait_ps(CORE_PERIOD_PS - APPLY_DELAY_PS - SAMPLE_LEAD_PS);
      check_cycle(cycle);
    end

    // the run must reach the outputs it judges
    if (!reset_seen) begin
      $display("ERROR rst_core_n was never low at three clk_core edges in a row");
      errors++;
    end
    if (!strobe_seen || !response_seen) begin
      $display("ERROR no known lct_strobe%s after reset", strobe_seen ? " with a readback response" : "");
      errors++;
    end

    $display("test %s: %0d cycles, control outputs unknown in %0d cycles before reset, %0d errors", test_name,
             core_cycles, unknown_before_reset, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test %s", test_name);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
