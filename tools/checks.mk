# SIGN-OFF CHECKS OF THE PROJECT'S OWN
# Needs the variables of tools/tools.mk and tools/sim.mk, which are included first. The runs read the
# routed layouts and the sign-off command's output folders, and each is held to 4 threads.
CHECK_THREADS := 4
SIGNOFF_OUT := build/signoff
KIT_SRAM_LIBS = $(SRAMS:%=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)

# FLAT TIMING
# The top and the partition are linked as one hierarchy from their routed netlists, each with the
# parasitics that its own sign-off run extracted, and timed with the top's SDC of each mode. The
# functional sessions also write the clock arrivals at the SRAMs and the partition for check-targets.
FLAT_DIR := build/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
FLAT_LEVELS = - $(SIGNOFF_OUT)/sora_lct u_match $(SIGNOFF_OUT)/sora_match

# $1 top, $2 levels, $3 mode, $4 corner, $5 SDC files, $6 log, $7 clock arrival file or nothing
define flat_session
	FLAT_TOP=$1 FLAT_LEVELS="$2" FLAT_MODE=$3 FLAT_CORNER=$4 FLAT_SDC="$5" $(if $7,FLAT_CLOCKS=$7) \
	FLAT_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$4.lib $(KIT_SRAM_LIBS)" \
	$(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $6 2>&1
endef

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_DIR)/$$mode.$$corner.log; \
	  clocks=$$([ $$mode = func ] && echo $(FLAT_DIR)/$$corner.clocks); \
	  $(call flat_session,sora_lct,$(FLAT_LEVELS),$$mode,$$corner,constraints/sora_lct.$$mode.sdc,$$log,$$clocks) \
	    || status=1; \
	  grep '^flat timing' $$log || { tail -n 5 $$log; echo "flat timing $$mode $$corner: no result, see $$log"; }; \
	done; done; \
	if [ $$status = 0 ]; then echo "PASS flat timing"; else echo "FAIL flat timing (logs in $(FLAT_DIR))"; exit 1; fi

# The bad case times the signed-off partition alone with clk_core at 6 ns, so its setup must fail.
test-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@if $(call flat_session,sora_match,- $(SIGNOFF_OUT)/sora_match,func,ss_100C_1v60, \
	    tests/cases/flat_timing_short_period.sdc,$(FLAT_DIR)/short_period.log,); then \
	  tail -n 1 $(FLAT_DIR)/short_period.log; echo "FAIL flat timing passed a 6 ns clock"; exit 1; fi; \
	if grep -q '^flat timing func ss_100C_1v60: setup -.*FAIL$$' $(FLAT_DIR)/short_period.log; then \
	  grep '^flat timing' $(FLAT_DIR)/short_period.log; echo "PASS flat timing failed on negative slack as it must"; \
	else tail -n 20 $(FLAT_DIR)/short_period.log; echo "FAIL flat timing stopped without a setup figure"; exit 1; fi

# SCAN SHIFT SIMULATION
# The routed netlist of each level, as its sign-off run read it, shifts a pattern through every chain with
# scan_en and test_mode at 1 and both clocks at 20 MHz, from an unknown start. The chain lengths are traced
# from the same netlists, and the SRAM models are those of the bench runs.
SCAN_DIR := build/scan
SCAN_BENCH := tests/tb/sora_scan_tb.sv
SCAN_NETLISTS_sora_match = $(SIGNOFF_OUT)/sora_match/layout/final.v
SCAN_NETLISTS_sora_lct = $(SIGNOFF_OUT)/sora_lct/layout/final.v $(SIGNOFF_OUT)/sora_match/layout/final.v
SCAN_DEFINES_sora_lct = -DSCAN_TOP

# $1 level, $2 netlists, $3 run name, $4 more plusargs
define scan_shift
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) scripts/scan_chains.py --top $1 --args $(SCAN_DIR)/$1.args $(SCAN_NETLISTS_$1) > $(SCAN_DIR)/$1.chains
	@printf '%s\n' '--threads $(CHECK_THREADS)' '--timescale 1ns/1ps' $(SCAN_DEFINES_$1) $(SIM_CELLS) $(SIM_SRAMS) \
	  $2 $(SCAN_BENCH) > $(SCAN_DIR)/$3.f
	@$(call simulate_gates,$(SCAN_DIR)/$3.f,sora_scan_tb,$$(cat $(SCAN_DIR)/$1.args) $4) > $(SCAN_DIR)/$3.log 2>&1 || true
endef

scan-sora_match scan-sora_lct: scan-%: $(SIM_SRAMS)
	$(call scan_shift,$*,$(SCAN_NETLISTS_$*),$*)
	@grep -E '^chain|SRAM macros' $(SCAN_DIR)/$*.log || true
	@$(call sim_verdict,$(SCAN_DIR)/$*.log,scan shift $*)

scan: scan-sora_match scan-sora_lct

# The bad case ties low the scan input of the flop of that level named in tests/cases/scan_cut_link.txt,
# in a copy of the netlist, while the lengths stay those of the layout, and the chain must fail.
test-scan-sora_match test-scan-sora_lct: test-scan-%: $(SIM_SRAMS)
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) scripts/scan_chains.py --top $* --cut tests/cases/scan_cut_link.txt --cut-out $(SCAN_DIR)/$*_cut.v \
	  $(SCAN_NETLISTS_$*) > /dev/null
	$(call scan_shift,$*,$(SCAN_DIR)/$*_cut.v $(wordlist 2,9,$(SCAN_NETLISTS_$*)),$*_cut)
	@if grep -qx 'BENCH PASS' $(SCAN_DIR)/$*_cut.log; then \
	  echo "FAIL scan shift $* passed with a cut chain"; exit 1; fi; \
	if grep -q 'BENCH FAIL: chain .* passes no pattern' $(SCAN_DIR)/$*_cut.log; then \
	  grep 'passes no pattern' $(SCAN_DIR)/$*_cut.log; echo "PASS scan shift $* failed on the cut chain as it must"; \
	else tail -n 20 $(SCAN_DIR)/$*_cut.log; echo "FAIL scan shift $* failed without a broken chain"; exit 1; fi

# Shifting the top with test_mode low leaves the SRAM enables to the scan data, which must show writes.
test-scan-sram: $(SIM_SRAMS)
	$(call scan_shift,sora_lct,$(SCAN_NETLISTS_sora_lct),sora_lct_test_mode_low,+test_mode=0)
	@if grep -q 'SRAM clock edges during shift with a write enabled' $(SCAN_DIR)/sora_lct_test_mode_low.log; then \
	  grep 'write enabled' $(SCAN_DIR)/sora_lct_test_mode_low.log | tail -n 1; \
	  echo "PASS scan shift with test_mode low showed SRAM writes, as it must"; \
	else tail -n 20 $(SCAN_DIR)/sora_lct_test_mode_low.log; echo "FAIL scan shift saw no SRAM write with test_mode low"; \
	  exit 1; fi

test-scan: test-scan-sora_match test-scan-sora_lct test-scan-sram

# SCAN CAPTURE SIMULATION
# The routed top with the routed partition is loaded by shift, takes one capture edge with scan_en low on
# clk_core (even patterns) or clk_gem (odd ones) while the other clock stays low, and is unloaded by shift.
# Every unloaded bit is compared with the netlists before scan insertion of both levels, loaded directly
# with the same pattern in the same run. That reference keeps the layout's flop names, so the chains map
# onto it by name.
CAPTURE_DIR := build/scan/capture
CAPTURE_BENCH := tests/tb/sora_capture_tb.sv
CAPTURE_REFERENCE := build/sora_lct/synth/sora_lct.v build/sora_match/synth/sora_match.v
CAPTURE_FAULTS := tests/cases/scan_capture_faults.txt
CAPTURE_DIRECTED := tests/cases/scan_capture_directed.txt
# Each clock gate must be seen open at a capture that changes a flop behind it. A FIFO entry's gate opens
# only at a clk_gem capture whose drawn write pointer selects it, and 24 such captures missed one of the
# eight entries on 2.3's chains, so 48 of each clock are run.
CAPTURE_PATTERNS := 96
CAPTURE_BAD_PATTERNS := 4
CAPTURE_MAP = $(PYTHON) scripts/scan_capture.py --top sora_lct --reference $(CAPTURE_REFERENCE) --directed $(CAPTURE_DIRECTED) \
  --reference-out $(CAPTURE_DIR)/reference.v --map-out $(CAPTURE_DIR)/sora_capture_map.svh \
  --access-out $(CAPTURE_DIR)/sora_capture_access.svh --list-out $(CAPTURE_DIR)/flops.txt

# $1 run name, $2 layout netlists, $3 patterns, $4 further plusargs
define scan_capture
	@printf '%s\n' '--threads $(CHECK_THREADS)' '--timescale 1ns/1ps' -I$(CAPTURE_DIR) $(SIM_CELLS) $(SIM_SRAMS) \
	  $2 $(CAPTURE_DIR)/reference.v $(CAPTURE_BENCH) > $(CAPTURE_DIR)/$1.f
	@$(call simulate_gates,$(CAPTURE_DIR)/$1.f,sora_capture_tb,+patterns=$3 $4) > $(CAPTURE_DIR)/$1.log 2>&1 || true
endef

# $1 run name, $2 and $3 texts of the expected BENCH FAIL line, $4 the fault
define capture_bad_case
	if grep -qx 'BENCH PASS' $(CAPTURE_DIR)/$1.log; then echo "FAIL scan capture passed $4"; exit 1; fi; \
	if grep 'BENCH FAIL' $(CAPTURE_DIR)/$1.log | grep -F "$2" | grep -qF "$3"; then \
	  grep 'BENCH FAIL' $(CAPTURE_DIR)/$1.log | grep -F "$2" | grep -F "$3" | head -n 2; \
	  echo "PASS scan capture with $4 failed as it must"; \
	else tail -n 20 $(CAPTURE_DIR)/$1.log; echo "FAIL scan capture with $4 failed without: $2 ... $3"; exit 1; fi
endef

capture: $(SIM_SRAMS)
	@mkdir -p $(CAPTURE_DIR)
	@$(CAPTURE_MAP) $(SCAN_NETLISTS_sora_lct) > $(CAPTURE_DIR)/map.log 2>&1 || { cat $(CAPTURE_DIR)/map.log; \
	  echo "FAIL scan capture: no map of the chains (log $(CAPTURE_DIR)/map.log)"; exit 1; }
	@cat $(CAPTURE_DIR)/map.log
	$(call scan_capture,sora_lct,$(SCAN_NETLISTS_sora_lct),$(CAPTURE_PATTERNS))
	@grep -E '^capture|^clock gate|SRAM macros|BENCH FAIL' $(CAPTURE_DIR)/sora_lct.log || true
	@$(call sim_verdict,$(CAPTURE_DIR)/sora_lct.log,scan capture sora_lct)

# The bad cases are copies of the top's layout netlist under the map of the real layout: one clock gate's
# test enable tied low, which must miss shift clocks, another's tied high, which must capture where its
# enable is low, and one flop taken off its chain, whose chain must fail. The real layout with the directed
# bits inverted in every clk_core capture must then fail on the gate that those bits open.
test-capture: $(SIM_SRAMS)
	@mkdir -p $(CAPTURE_DIR)
	@gate=$$(awk '$$1 == "gate_low" {print $$2}' $(CAPTURE_FAULTS)); \
	$(CAPTURE_MAP) --tie "$$gate/SCE=1'b0" --tie-out $(CAPTURE_DIR)/gate_low.v $(SCAN_NETLISTS_sora_lct) \
	  > $(CAPTURE_DIR)/gate_low.map.log 2>&1 || { cat $(CAPTURE_DIR)/gate_low.map.log; exit 1; }
	$(call scan_capture,gate_low,$(CAPTURE_DIR)/gate_low.v $(SIGNOFF_OUT)/sora_match/layout/final.v,$(CAPTURE_BAD_PATTERNS))
	@gate=$$(awk '$$1 == "gate_low" {print $$2}' $(CAPTURE_FAULTS)); \
	$(call capture_bad_case,gate_low,clock gate $$gate: ,missed shift clocks,the test enable of $$gate tied low)
	@gate=$$(awk '$$1 == "gate_high" {print $$2}' $(CAPTURE_FAULTS)); \
	$(CAPTURE_MAP) --tie "$$gate/SCE=1'b1" --tie-out $(CAPTURE_DIR)/gate_high.v $(SCAN_NETLISTS_sora_lct) \
	  > $(CAPTURE_DIR)/gate_high.map.log 2>&1 || { cat $(CAPTURE_DIR)/gate_high.map.log; exit 1; }
	$(call scan_capture,gate_high,$(CAPTURE_DIR)/gate_high.v $(SIGNOFF_OUT)/sora_match/layout/final.v,$(CAPTURE_BAD_PATTERNS))
	@gate=$$(awk '$$1 == "gate_high" {print $$2}' $(CAPTURE_FAULTS)); \
	$(call capture_bad_case,gate_high,clock gate $$gate: ,differ after capture,the test enable of $$gate tied high)
	@flop=$$(awk '$$1 == "dropped" {print $$2}' $(CAPTURE_FAULTS)); \
	$(PYTHON) scripts/scan_chains.py --top sora_lct --bypass "$$flop" --bypass-out $(CAPTURE_DIR)/dropped.v \
	  $(SCAN_NETLISTS_sora_lct) || exit 1
	$(call scan_capture,dropped,$(CAPTURE_DIR)/dropped.v $(SIGNOFF_OUT)/sora_match/layout/final.v,$(CAPTURE_BAD_PATTERNS))
	@flop=$$(awk '$$1 == "dropped" {print $$2}' $(CAPTURE_FAULTS)); \
	chain=$$(awk -v flop="$$flop" '$$5 == flop {print $$1}' $(CAPTURE_DIR)/flops.txt); \
	test -n "$$chain" || { echo "FAIL scan capture: $$flop is on no chain of the map"; exit 1; }; \
	$(call capture_bad_case,dropped,chain $$chain: ,captured bits on,$$flop taken off chain $$chain)
	$(call scan_capture,undirected,$(SCAN_NETLISTS_sora_lct),$(CAPTURE_PATTERNS),+directed=-1)
	@gate=$$(awk '$$1 == "undirected" {print $$2}' $(CAPTURE_FAULTS)); \
	$(call capture_bad_case,undirected,clock gate $$gate: ,no capture with the gate open,the directed bits inverted)

.PHONY: capture test-capture

# CLOCK TREE ESTIMATE
# The clock tree report on a flow database of the top, with wire estimates from its global routes and the
# slow extraction rules, as the tree step and the trim see the tree (ESTIMATE_STAGE: 4_cts after the
# evening, 5_1_grt after the first trim). Beside make clock-tree, for the plan's estimates.
ESTIMATE_STAGE ?= 4_cts

clock-tree-estimate:
	@mkdir -p $(CLOCK_TREE_DIR)
	ESTIMATE_DB=$(TOP_RESULTS)/$(ESTIMATE_STAGE).odb ESTIMATE_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
	TOOL_HOOKS=tools/hooks.tcl CORNER=ss_100C_1v60 SDC=constraints/sora_lct.func.sdc \
	REPORT=$(CLOCK_TREE_DIR)/estimate_$(ESTIMATE_STAGE).tsv \
	LIBS="$(SLOW_CELL_LIB) $(KIT_SRAM_LIBS) $(PARTITION_RESULTS)/sora_match_slow.lib" \
		$(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) scripts/clock_tree_report.tcl \
		> $(CLOCK_TREE_DIR)/estimate_$(ESTIMATE_STAGE).log 2>&1 || { tail -n 20 $(CLOCK_TREE_DIR)/estimate_$(ESTIMATE_STAGE).log; exit 1; }
	$(PYTHON) scripts/clock_tree_table.py $(CLOCK_TREE_DIR)/estimate_$(ESTIMATE_STAGE).tsv build/sora_lct/final/sora_lct.def \
		--label "estimate $(ESTIMATE_STAGE)" > $(CLOCK_TREE_DIR)/estimate_$(ESTIMATE_STAGE).txt
	head -n 1 $(CLOCK_TREE_DIR)/estimate_$(ESTIMATE_STAGE).txt

.PHONY: clock-tree-estimate

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Every stage's database of each level is written out so that each netlist from synthesis to routing is
# held to the approved cells.
TARGET_DIR := build/targets
TARGET_STAGES := 2_floorplan 3_place 4_cts 5_route 6_final
TARGET_LAYOUTS = $(foreach level,sora_match sora_lct,$(TARGET_STAGES:%=$(TARGET_DIR)/$(level)/%.def))

define stage_layout
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_DEF=$@ LAYOUT_NETLIST=$(@:.def=.v) $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) \
	  scripts/write_layout.tcl > $(@:.def=.log) 2>&1 || { tail -n 5 $(@:.def=.log); exit 1; }
endef

$(TARGET_DIR)/sora_match/%.def: build/sora_match/flow/results/sky130hd/sora_match/base/%.odb
	$(stage_layout)

$(TARGET_DIR)/sora_lct/%.def: build/sora_lct/flow/results/sky130hd/sora_lct/base/%.odb
	$(stage_layout)

check-targets: $(APPROVED) $(TARGET_LAYOUTS)
	$(PYTHON) scripts/check_targets.py --approved $(APPROVED) $(SRAMS:%=--macro %) --macro sora_match \
	  --level sora_match:build/sora_match/final/sora_match.def --level sora_lct:build/sora_lct/final/sora_lct.def \
	  $(FLOORPLAN_LEFS:%=--lef %) --synth build/sora_match/synth/sora_match.v --synth build/sora_lct/synth/sora_lct.v \
	  $(TARGET_LAYOUTS:%=--cells %) --cells build/sora_match/final/sora_match.v --cells build/sora_lct/final/sora_lct.v \
	  $(FLAT_CORNERS:%=--clocks $(FLAT_DIR)/%.clocks)

.PHONY: flat-timing test-flat-timing scan scan-sora_match scan-sora_lct test-scan test-scan-sora_match test-scan-sora_lct \
	test-scan-sram check-targets

# RESET PATHS
# No path from a reset pin reaches an SRAM input through the registers' clear arcs, in functional mode, and
# no clear that such a path passes changes a register or clock gate input that the same clear leaves
# running, outside the samplers that the script accepts with their reasons. Run on the synthesized top in
# CI and on its routed netlist after sign-off.
RESET_DIR := build/reset_paths
RESET_PORTS := rst_core_n rst_gem_n

# $1 top, $2 netlist, $3 SDC files, $4 libraries, $5 reset ports, $6 log
define reset_paths
	RESET_TOP=$1 RESET_NETLIST=$2 RESET_SDC="$3" RESET_LIBS="$4" RESET_PORTS="$5" \
	$(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) scripts/reset_paths.tcl > $6 2>&1
endef

reset-paths-synth reset-paths-layout: reset-paths-%:
	@mkdir -p $(RESET_DIR)
	@netlist=$(if $(filter synth,$*),build/sora_lct/synth/sora_lct.v,$(SIGNOFF_OUT)/sora_lct/layout/final.v); \
	log=$(RESET_DIR)/sora_lct.$*.log; \
	$(call reset_paths,sora_lct,$$netlist,constraints/sora_lct.func.sdc,$(SLOW_CELL_LIB) $(SRAM_LIBS) \
	  $(if $(filter synth,$*),build/sora_match/views,$(PARTITION_RESULTS))/sora_match_slow.lib,$(RESET_PORTS),$$log); \
	status=$$?; grep '^reset paths: \(PASS\|FAIL\)' $$log || tail -n 20 $$log; \
	if [ $$status = 0 ] && grep -q '^reset paths: PASS' $$log; then echo "PASS reset paths $*"; \
	else echo "FAIL reset paths $* (log $$log)"; exit 1; fi

# $1 bad case, $2 text of its expected FAIL line, $3 the fault
define reset_paths_bad_case
	if $(call reset_paths,$1,tests/cases/$1.v,tests/cases/reset_paths_bad.sdc, \
	    $(SLOW_CELL_LIB) $(SRAM_LIBS),rst_n,$(RESET_DIR)/$1.log); then \
	  echo "FAIL reset paths passed $3"; exit 1; fi; \
	if grep -q '^reset paths: FAIL, [0-9]* $2' $(RESET_DIR)/$1.log; then \
	  grep '^reset paths: ' $(RESET_DIR)/$1.log; \
	else tail -n 20 $(RESET_DIR)/$1.log; echo "FAIL reset paths stopped on $1 without: $2"; exit 1; fi
endef

# One bad case clears an SRAM select register from its reset pin, one a register that a flip-flop without a
# clear samples, and one a register that feeds the scan data input of such a flop with its scan enable free.
# Each must be refused for its own fault.
test-reset-paths:
	@mkdir -p $(RESET_DIR)
	@$(call reset_paths_bad_case,reset_paths_bad,SRAM input pins are reached,a reset pin that reaches an SRAM select)
	@$(call reset_paths_bad_case,reset_paths_clear_bad,endpoints are reached through a clear,a sampled clear)
	@$(call reset_paths_bad_case,reset_paths_scan_bad,endpoints are reached through a clear,a clear sampled by a scan input)
	@echo "PASS reset paths failed on the three bad cases as they must"

# BUILT SIZE
# The top is built only with eight copad slots, so elaboration must stop at any other size and pass at eight.
SIZE_DIR := build/size

test-size: $(SRAM_LIBS)
	@mkdir -p $(SIZE_DIR)
	@for slots in 6 7 8; do \
	  $(GATESYN) ref --top sora_lct -G COPAD_SLOTS=$$slots --lib $(SLOW_CELL_LIB) $(SRAM_LIBS:%=--lib %) \
	    --blackbox sora_match $(TOP_INC:%=-I %) -o $(SIZE_DIR)/slots$$slots.v $(TOP_RTL) > $(SIZE_DIR)/slots$$slots.log 2>&1; \
	  status=$$?; \
	  if [ $$slots = 8 ]; then \
	    if [ $$status != 0 ]; then tail -n 5 $(SIZE_DIR)/slots$$slots.log; echo "FAIL size: eight slots do not elaborate"; exit 1; fi; \
	  elif [ $$status = 0 ] || ! grep -q "only with COPAD_SLOTS = 8, not $$slots" $(SIZE_DIR)/slots$$slots.log; then \
	    tail -n 5 $(SIZE_DIR)/slots$$slots.log; echo "FAIL size: $$slots slots did not stop with the size message"; exit 1; \
	  fi; \
	done; echo "PASS size: 6 and 7 slots stop at elaboration, 8 elaborates"

.PHONY: test-size
