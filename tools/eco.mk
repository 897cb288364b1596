# ECO 1.1: SYNTHESIS, COMPARISON AND LAYOUT
# The patched copy is synthesized by the same script as the frozen top, and the changed registers are
# those whose next state differs between the two netlists.
ECO_RTL = $(call design_list,$(ECO_DESIGN),files)
ECO_INC = $(call design_list,$(ECO_DESIGN),inc)

eco-synth: build/eco/synth/sora_lct.v

build/eco/synth/sora_lct.v: $(ECO_DESIGN) constraints/sora_lct.func.sdc constraints/sora_lct.common.sdc \
		tools/synth.tcl $(APPROVED) $(SRAM_LIBS) $(SRAM_LEFS) build/sora_match/views/sora_match_slow.lib
	$(call synthesize,sora_lct,$(ECO_RTL),constraints/sora_lct.func.sdc,sora_match,$(ECO_INC),build/sora_match/views/sora_match_slow.lib,build/eco/synth)
	$(PYTHON) scripts/unit_cells.py $@ | tee build/eco/synth/units.txt

eco-equiv: build/eco/equiv/pass

build/eco/equiv/pass: build/eco/synth/sora_lct.v scripts/remove_ports.py
	$(call prove_equal,sora_lct,$(ECO_RTL),sora_match,clk_core clk_gem,$(ECO_INC),build/eco/synth/sora_lct.v,build/eco/equiv,build/eco/synth)

.PHONY: eco-synth eco-equiv

# CHANGED REGISTERS
# The two syntheses are compared register by register; the comparison must find differences, and
# its report lists every register whose next state changed.
ECO_COMPARE ?= build/eco/changed
ECO_PATCHED_SYNTH ?= build/eco/synth/sora_lct.v
KIT_LIB_FILES = $(SLOW_CELL_LIB) $(SRAM_LIBS) build/sora_match/views/sora_match_slow.lib

$(ECO_COMPARE)/report.json: $(ECO_PATCHED_SYNTH) build/sora_lct/synth/sora_lct.v scripts/remove_ports.py
	rm -rf $(ECO_COMPARE)
	mkdir -p $(ECO_COMPARE)/in
	$(PYTHON) scripts/remove_ports.py --top sora_lct --port scan_out build/sora_lct/synth/sora_lct.v $(ECO_COMPARE)/in/frozen.v
	$(PYTHON) scripts/remove_ports.py --top sora_lct --port scan_out $(ECO_PATCHED_SYNTH) $(ECO_COMPARE)/in/patched.v
	cd "$$(realpath $(ECO_COMPARE))" && $(EQCHECK) in/frozen.v in/patched.v --top sora_lct \
		$(foreach lib,$(abspath $(KIT_LIB_FILES)),--lib $(lib)) --paired --clock clk_core --clock clk_gem \
		--const scan_en=0 --report report.json --log compare.log --threads $(THREADS) > run.log 2>&1; \
		status=$$?; grep -E '^(EQUIVALENT|NOT-EQUIVALENT|  diagnosis.*points)' run.log; \
		if [ $$status != 1 ]; then tail -5 run.log; echo "FAIL eco compare: exit $$status, where the syntheses must differ"; \
		rm -f report.json; exit 1; fi

# CONES AND ESTIMATE
# Each net that a cone reuses from the frozen layout was matched by simulation. The frozen netlist with
# the edits is proved equal to the patched synthesis before any layout work, and a counterexample of a
# failed proof goes back into the simulation for the next round.
ECO_CONES = build/eco/cones
ECO_CONE_ROUNDS ?= 6
ECO_RANDOM_WIDTH ?= 16384

# $1 netlist, $2 folder
define eco_proof
	rm -rf $2 && mkdir -p $2/in && \
	$(PYTHON) scripts/remove_ports.py --top sora_lct --port scan_out $(ECO_PATCHED_SYNTH) $2/in/synth.v && \
	$(PYTHON) scripts/remove_ports.py --top sora_lct --port scan_out $1 $2/in/final.v && \
	printf '%s\n' \
		"input_paths: [in/synth.v, in/final.v]" \
		"verilog_design1_top: sora_lct" \
		"verilog_design2_top: sora_lct" \
		"liberty_files: [$(subst $(space),$(comma) ,$(abspath $(KIT_LIB_FILES)))]" \
		"registers: paired" \
		"clock: [clk_core, clk_gem]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQUIV_WALL_S)" \
		"report_json: report.json" \
		"log_file: equiv.log" > $2/job.yaml && \
	cd "$$(realpath $2)" && $(EQCHECK) --config job.yaml > run.log 2>&1
endef

$(ECO_CONES)/edits.tcl: $(ECO_COMPARE)/report.json build/eco/synth/sora_lct.v build/sora_lct/final/sora_lct.v \
		scripts/eco_cones.py scripts/remove_ports.py
	rm -rf $(ECO_CONES)
	mkdir -p $(ECO_CONES)
	@for round in $$(seq 1 $(ECO_CONE_ROUNDS)); do \
	  $(PYTHON) scripts/eco_cones.py --liberty $(SLOW_CELL_LIB) --frozen build/sora_lct/final/sora_lct.v \
	    --patched build/eco/synth/sora_lct.v --comparison $(ECO_COMPARE)/report.json \
	    $$(for report in $(ECO_CONES)/counterexample_*.json; do [ -f $$report ] && echo --counterexamples $$report; done) \
	    --random-width $(ECO_RANDOM_WIDTH) --candidate $(ECO_CONES)/candidate.v --edits $(ECO_CONES)/edits_next.tcl \
	    --estimate $(ECO_CONES)/estimate.txt > $(ECO_CONES)/round_$$round.log || { cat $(ECO_CONES)/round_$$round.log; exit 1; }; \
	  ( $(call eco_proof,$(ECO_CONES)/candidate.v,$(ECO_CONES)/proof) ); status=$$?; \
	  if [ $$status = 0 ]; then \
	    echo "eco cones: round $$round proved equal to the patched synthesis"; \
	    sed -n '1,/^new cells/p' $(ECO_CONES)/estimate.txt; mv $(ECO_CONES)/edits_next.tcl $@; exit 0; fi; \
	  if [ $$status != 1 ]; then tail -5 $(ECO_CONES)/proof/run.log; echo "FAIL eco cones: the proof gave no answer"; exit 1; fi; \
	  grep 'Found difference for PO' $(ECO_CONES)/proof/run.log | sed 's/.*Found/eco cones: round '$$round' found/'; \
	  cp $(ECO_CONES)/proof/report.json $(ECO_CONES)/counterexample_$$round.json; \
	done; echo "FAIL eco cones: no candidate proved equal in $(ECO_CONE_ROUNDS) rounds"; exit 1

eco-cones: $(ECO_CONES)/edits.tcl

# LAYOUT
# The ECO stage runs in a flow folder of its own, from a copy of the frozen top's routed database.
# The flow's final report and GDS merge then run there as for any routed design.
ECO_FLOW = $(CURDIR)/build/eco/flow
ECO_RESULTS = $(ECO_FLOW)/results/sky130hd/sora_lct/base
ECO_OBJECTS = $(ECO_FLOW)/objects/sky130hd/sora_lct/base

# $1 extra variables, $2 flow target
define eco_flow_call
	$(PIN_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/sora_lct/config.mk \
		WORK_HOME=$(ECO_FLOW) OPENROAD_EXE=$(LAYPNR) \
		SYNTH_NETLIST_FILES=$(CURDIR)/build/eco/synth/sora_lct.v SDC_FILE=$(CURDIR)/constraints/sora_lct.flow.sdc \
		NUM_CORES=$(THREADS) $1 $2
endef

# A round that leaves spacing violations at held wires is repeated with those held nets routed too.
ECO_ROUTE_ROUNDS ?= 3
ECO_RELEASE = $(CURDIR)/build/eco/release_nets.txt

eco-layout: build/eco/cones/edits.tcl
	rm -f $(ECO_RELEASE)
	@for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
	  $(MAKE) --no-print-directory eco-layout-round || exit 1; \
	  report=$(ECO_FLOW)/reports/sky130hd/sora_lct/base/eco_drc_spliced.rpt; \
	  test -f $$report || { echo "FAIL eco layout: no check of the spliced wiring"; exit 1; }; \
	  if ! grep -q 'violation type' $$report; then echo "eco layout: round $$round spliced wiring clean"; break; fi; \
	  grep -c 'violation type' $$report | sed 's/^/eco layout: violations in round '$$round': /'; \
	  if [ $$round = $(ECO_ROUTE_ROUNDS) ]; then echo "FAIL eco layout: violations left after $$round rounds"; exit 1; fi; \
	  grep -o 'net:[^ ]*' $$report | sed 's/^net://' | sort -u | \
	    grep -vxFf $(ECO_OBJECTS)/eco_routed_nets.txt >> $(ECO_RELEASE); \
	done
	$(call eco_flow_call,,do-6_final.sdc do-6_report do-gds)
	mkdir -p build/eco/final
	LAYOUT_DB=$(ECO_RESULTS)/6_final.odb LAYOUT_DEF=build/eco/final/sora_lct.def LAYOUT_NETLIST=build/eco/final/sora_lct.v \
		$(LAYPNR) -exit -no_init scripts/write_layout.tcl > build/eco/final/export.log 2>&1 \
		|| { tail -20 build/eco/final/export.log; exit 1; }
	$(PYTHON) flow/scripts/gds_pin_metal.py $(ECO_RESULTS)/6_final.gds build/eco/final/sora_lct.gds
	$(MAKE) eco-equiv-layout

# The ECO's final netlist against the patched synthesis, register by register, before sign-off: a cone
# copied wrongly shows here in seconds.
ECO_PROOF ?= build/eco/equiv_layout
ECO_FINAL_NETLIST ?= build/eco/final/sora_lct.v

eco-equiv-layout:
	rm -rf $(ECO_PROOF)
	mkdir -p $(ECO_PROOF)/in
	$(PYTHON) scripts/remove_ports.py --top sora_lct --port scan_out build/eco/synth/sora_lct.v $(ECO_PROOF)/in/synth.v
	$(PYTHON) scripts/remove_ports.py --top sora_lct --port scan_out $(ECO_FINAL_NETLIST) $(ECO_PROOF)/in/final.v
	printf '%s\n' \
		"input_paths: [in/synth.v, in/final.v]" \
		"verilog_design1_top: sora_lct" \
		"verilog_design2_top: sora_lct" \
		"liberty_files: [$(subst $(space),$(comma) ,$(abspath $(KIT_LIB_FILES)))]" \
		"registers: paired" \
		"clock: [clk_core, clk_gem]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQUIV_WALL_S)" \
		"report_json: report.json" \
		"log_file: equiv.log" > $(ECO_PROOF)/job.yaml
	cd "$$(realpath $(ECO_PROOF))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; grep 'Verdict' run.log | sed 's/.*Verdict/Verdict/' | cut -c1-200; \
		if [ $$status = 0 ]; then echo "PASS eco netlist equals the patched synthesis"; \
		else tail -5 run.log; echo "FAIL eco netlist against the patched synthesis: exit $$status"; exit 1; fi

# The ECO's own views for chip assembly, one corner a session as for the frozen top.
eco-views: eco-view-parasitics
	$(call eco_flow_call,CORNERS=slow VIEW_SPEF=$(CURDIR)/build/eco/final/sora_lct_slow.spef \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=views_slow,run)
	$(call eco_flow_call,CORNERS=typical VIEW_SPEF=$(CURDIR)/build/eco/final/sora_lct_typical.spef \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=views_typical,run)
	$(call eco_flow_call,CORNERS=fast VIEW_SPEF=$(CURDIR)/build/eco/final/sora_lct_fast.spef \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=views_fast,run)

# The bad case gives the frozen top's routed netlist as the ECO's, which must not prove equal.
test-eco-equiv-layout:
	@if $(MAKE) --no-print-directory eco-equiv-layout ECO_FINAL_NETLIST=build/sora_lct/final/sora_lct.v \
	    ECO_PROOF=build/eco/equiv_layout_bad > build/eco/equiv_layout_bad.log 2>&1; then \
	  echo "FAIL eco netlist check passed the frozen netlist"; exit 1; fi; \
	if grep -q '^FAIL eco netlist against the patched synthesis: exit 1$$' build/eco/equiv_layout_bad.log; then \
	  echo "PASS eco netlist check refused the frozen netlist, as it must"; \
	else tail -n 10 build/eco/equiv_layout_bad.log; echo "FAIL eco netlist check stopped without a difference"; exit 1; fi

# The bad case compares the frozen synthesis with itself, where no register changed.
test-eco-compare: build/sora_lct/synth/sora_lct.v
	@if $(MAKE) --no-print-directory $(ECO_COMPARE)_bad/report.json ECO_COMPARE=$(ECO_COMPARE)_bad \
	    ECO_PATCHED_SYNTH=build/sora_lct/synth/sora_lct.v > $(ECO_COMPARE)_bad.log 2>&1; then \
	  echo "FAIL eco compare found changes between a synthesis and itself"; exit 1; fi; \
	if grep -q '^FAIL eco compare: exit 0' $(ECO_COMPARE)_bad.log; then \
	  echo "PASS eco compare refused two equal syntheses, as it must"; \
	else tail -n 10 $(ECO_COMPARE)_bad.log; echo "FAIL eco compare stopped without a verdict"; exit 1; fi

eco-layout-round:
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call eco_flow_call,ECO_EDITS=$(CURDIR)/build/eco/cones/edits.tcl ECO_RELEASE=$(ECO_RELEASE) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_sora_lct.tcl RUN_LOG_NAME_STEM=eco,run)
	$(PYTHON) scripts/eco_splice.py --placed $(ECO_OBJECTS)/eco_placed.def --routed $(ECO_OBJECTS)/eco_routed.def \
		--nets $(ECO_OBJECTS)/eco_routed_nets.txt --out $(ECO_OBJECTS)/eco_spliced.def
	$(call eco_flow_call,RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_finish_sora_lct.tcl RUN_LOG_NAME_STEM=eco_finish,run)

.PHONY: eco-cones eco-layout eco-layout-round eco-equiv-layout eco-views test-eco-equiv-layout test-eco-compare

# FOUR-STATE RESET CHECK ON THE ECO'S LAYOUT
# The check of the frozen RTL, run on the ECO's routed netlist and the partition's with the kit's cell
# models: tests/cases/xcheck must pass and tests/cases/xcheck_unwritten must fail on an unknown control output.
ECO_XCHECK_DIR = build/eco/xcheck
ECO_XCHECK_FILES = $(ECO_XCHECK_DIR)/files.f

eco-xcheck: $(SIM_SRAMS) $(XCHECK_BENCH)
	@mkdir -p $(ECO_XCHECK_DIR)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= '--timescale 1ns/1ps' '--threads $(CHECK_THREADS)' $(SIM_CELLS) $(SIM_SRAMS) \
	  $(ECO_TOP_NETLIST) $(PARTITION_NETLIST) > $(ECO_XCHECK_FILES)
	@$(POPPY) sim -f $(ECO_XCHECK_FILES) $(XCHECK_BENCH) --top sora_xcheck_tb --seed $(SIM_SEED) -nospecify \
	  +test=xcheck > $(ECO_XCHECK_DIR)/xcheck.log 2>&1; \
	$(call sim_verdict,$(ECO_XCHECK_DIR)/xcheck.log,poppy xcheck on the eco netlist)
	@if $(POPPY) sim -f $(ECO_XCHECK_FILES) $(XCHECK_BENCH) --top sora_xcheck_tb --seed $(SIM_SEED) -nospecify \
	  +test=xcheck_unwritten > $(ECO_XCHECK_DIR)/xcheck_unwritten.log 2>&1; then \
	  echo "FAIL poppy xcheck_unwritten passed on the eco netlist"; exit 1; fi; \
	if grep -q 'unknown control output' $(ECO_XCHECK_DIR)/xcheck_unwritten.log; then \
	  grep -m 1 'unknown control output' $(ECO_XCHECK_DIR)/xcheck_unwritten.log; \
	  echo "PASS poppy xcheck_unwritten failed on the eco netlist as it must"; \
	else tail -n 20 $(ECO_XCHECK_DIR)/xcheck_unwritten.log; \
	  echo "FAIL poppy xcheck_unwritten failed on the eco netlist without an unknown control output"; exit 1; fi

.PHONY: eco-xcheck
