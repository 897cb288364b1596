GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
EQUIV_WALL_S ?= 3600

# SYNTHESIS
# $1 level, $2 RTL files, $3 SDC, $4 black boxes, $5 include folders, $6 timing models of the black boxes,
# $7 folder (default: build/$1/synth)
define synthesize
	rm -rf $(or $7,build/$1/synth)
	mkdir -p $(or $7,build/$1/synth)
	SYNTH_TOP=$1 SYNTH_OUT=$(or $7,build/$1/synth) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CELL_LIB=$(SLOW_CELL_LIB) SYNTH_MACRO_LIBS="$(SRAM_LIBS) $6" SYNTH_APPROVED=$(APPROVED) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_FILES="$2" SYNTH_SDC=$3 SYNTH_BLACKBOXES="$4" SYNTH_INCLUDES="$5" \
	$(GATESYN) tools/synth.tcl > $(or $7,build/$1/synth)/synth.log 2>&1 || { tail -30 $(or $7,build/$1/synth)/synth.log; exit 1; }
	grep -E '^(Warning|Error|Note: \[FLOW-04[0-6]\]|Note: \[PROOF)' $(or $7,build/$1/synth)/synth.log | cut -c1-400 || true
endef

# PARTITION TIMING MODEL
# $1 level, $2 corner, $3 cell library, $4 SDC; from the synthesized netlist, for the top until the
# partition's layout gives its own views
define timing_model
	mkdir -p build/$1/views
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MODEL_CELL_LIB=$3 MODEL_NETLIST=build/$1/synth/$1.v \
	MODEL_TOP=$1 MODEL_SDC=$4 MODEL_CORNER=$2 MODEL_LIB=build/$1/views/$1_$2.lib \
		$(LAYPNR) -exit -no_init scripts/partition_model.tcl > build/$1/views/$2.log 2>&1 \
		|| { tail -20 build/$1/views/$2.log; exit 1; }
endef

# EQUIVALENCE
# $1 level, $2 RTL files, $3 black boxes, $4 clocks, $5 include folders, $6 netlist (default: synthesized),
# $7 work folder (default: build/$1/equiv), $8 synthesis folder for the hints (default: build/$1/synth)
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down. Scan outputs come off both sides, since the chains are
# stitched after synthesis, and scan_en is held at 0.
define prove_equal
	rm -rf $(or $7,build/$1/equiv)
	mkdir -p $(or $7,build/$1/equiv)/in
	$(GATESYN) ref --top $1 --lib $(SLOW_CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
		$(foreach box,$3,--blackbox $(box)) $(foreach folder,$5,-I $(folder)) --remove-port scan_out \
		--findings $(or $7,build/$1/equiv)/in/findings.txt -o $(or $7,build/$1/equiv)/in/ref.v $2 > $(or $7,build/$1/equiv)/ref.log 2>&1 \
		|| { tail -20 $(or $7,build/$1/equiv)/ref.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py --top $1 --port scan_out $(or $6,build/$1/synth/$1.v) $(or $7,build/$1/equiv)/in/net.v
	cp -r $(or $8,build/$1/synth)/stages $(or $7,build/$1/equiv)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$1'" \
		"verilog_design2_top: '$1'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(abspath $(SLOW_CELL_LIB) $(SRAM_LIBS)))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [$(subst $(space),$(comma) ,$4)]" \
		$(if $(word 2,$4),"control_rule: off") \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQUIV_WALL_S)" \
		"report_json: report.json" \
		"log_file: equiv.log" > $(or $7,build/$1/equiv)/job.yaml
	cd "$$(realpath $(or $7,build/$1/equiv))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; exit $$status
	touch $(or $7,build/$1/equiv)/pass
endef

# PLACE AND ROUTE
# The flow starts from the synthesized netlist and the flow SDC, which make is told are up to date.
# $1 level
flow_results = $(CURDIR)/build/$1/flow/results/sky130hd/$1/base
FLOW_TARGET ?= place
# The partition always runs to its views, which the top's flow reads; that takes little over a minute.
MATCH_FLOW_TARGET ?= finish

PIN_CPUS ?= taskset -c 0-7
OPENROAD_VIEWER ?= openroad

# The tree builder spends skew on data paths unless a bound is given.
CTS_ARGS_sora_match = -sink_clustering_enable -repair_clock_nets -max_skew 0.2

# $1 level, $2 extra variables, $3 flow target
define flow_call
	$(PIN_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$1/config.mk \
		WORK_HOME=$(CURDIR)/build/$1/flow OPENROAD_EXE=$(LAYPNR) \
		SYNTH_NETLIST_FILES=$(CURDIR)/build/$1/synth/$1.v SDC_FILE=$(CURDIR)/constraints/$1.flow.sdc \
		NUM_CORES=$(THREADS) -o $(call flow_results,$1)/1_2_yosys.v -o $(call flow_results,$1)/1_2_yosys.sdc \
		$(if $(CTS_ARGS_$1),CTS_ARGS='$(CTS_ARGS_$1)') $2 $3
endef

define place_and_route
	mkdir -p $(call flow_results,$1)
	cp build/$1/synth/$1.v $(call flow_results,$1)/1_2_yosys.v
	cp constraints/$1.flow.sdc $(call flow_results,$1)/1_2_yosys.sdc
	$(call flow_call,$1,,$2)
endef

# $1 level, $2 database in the flow's results, $3 folder (default: build/$1/final)
define export_layout
	mkdir -p $(or $3,build/$1/final)
	LAYOUT_DB=$(call flow_results,$1)/$2 LAYOUT_DEF=$(or $3,build/$1/final)/$1.def LAYOUT_NETLIST=$(or $3,build/$1/final)/$1.v \
		$(LAYPNR) -exit -no_init scripts/write_layout.tcl > $(or $3,build/$1/final)/export.log 2>&1 \
		|| { tail -20 $(or $3,build/$1/final)/export.log; exit 1; }
	$(if $(filter 6_final.odb,$2),$(PYTHON) flow/scripts/gds_pin_metal.py $(call flow_results,$1)/6_final.gds $(or $3,build/$1/final)/$1.gds)
endef

flow-sora_match: build/sora_match/synth/sora_match.v
	$(call place_and_route,sora_match,$(MATCH_FLOW_TARGET))

flow-sora_lct: build/sora_lct/synth/sora_lct.v
	$(call place_and_route,sora_lct,$(FLOW_TARGET))

# The committed plan of the top's spare islands: the flow, given no plan, plans them on its own placement.
# It runs to detailed placement in a work folder of its own.
SPARE_PLAN_WORK = $(CURDIR)/build/spare_plan
SPARE_PLAN_RESULTS = $(SPARE_PLAN_WORK)/results/sky130hd/sora_lct/base

spare-plan-sora_lct: build/sora_lct/synth/sora_lct.v views-sora_match
	rm -rf $(SPARE_PLAN_WORK) && mkdir -p $(SPARE_PLAN_RESULTS)
	cp build/sora_lct/synth/sora_lct.v $(SPARE_PLAN_RESULTS)/1_2_yosys.v
	cp constraints/sora_lct.flow.sdc $(SPARE_PLAN_RESULTS)/1_2_yosys.sdc
	$(PIN_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/sora_lct/config.mk \
		WORK_HOME=$(SPARE_PLAN_WORK) OPENROAD_EXE=$(LAYPNR) SPARE_PLAN= \
		SPARE_PLAN_REGISTERS=$(if $(wildcard build/sora_lct/final/sora_lct.def),$(CURDIR)/build/sora_lct/final/sora_lct.def) \
		SYNTH_NETLIST_FILES=$(CURDIR)/build/sora_lct/synth/sora_lct.v SDC_FILE=$(CURDIR)/constraints/sora_lct.flow.sdc \
		NUM_CORES=$(THREADS) -o $(SPARE_PLAN_RESULTS)/1_2_yosys.v -o $(SPARE_PLAN_RESULTS)/1_2_yosys.sdc \
		CTS_ARGS='$(CTS_ARGS_sora_lct)' $(SPARE_PLAN_RESULTS)/3_5_place_dp.odb
	{ echo "# Plan of the top's spare islands, generated by 'make spare-plan-sora_lct' from its placement without a plan and the register places of the routed top. Do not edit."; \
		cat $(SPARE_PLAN_RESULTS)/spares/islands.txt; } > flow/sora_lct/spare_plan.txt

.PHONY: spare-plan-sora_lct

# Sign-off reads the layout as DEF, and the routed one with its GDS beside it.
FINAL_DB ?= 6_final.odb

final-sora_match:
	$(call export_layout,sora_match,$(FINAL_DB))

final-sora_lct:
	$(call export_layout,sora_lct,$(FINAL_DB))

# The placed layouts, for the checks that CI runs before routing.
placed-sora_match placed-sora_lct: placed-%:
	$(call export_layout,$*,3_place.odb,build/$*/placed)

# SIMULATION
# $1 file list, $2 top, $3 plusargs
SEED ?= 1
simulate = $(POPPY) sim -f $1 --top $2 --seed $(SEED) $3

# $1 file list, $2 top, $3 plusargs; a netlist with the kit's cell models and no timing
simulate_gates = $(POPPY) sim -f $1 --top $2 --seed $(SEED) -nospecify -DFUNCTIONAL -DUNIT_DELAY= $3

# The partition's timing views are written one corner a session, its LEF with the slow one, each on the
# parasitics that view-parasitics-sora_match extracts from its exported layout.
# The layout is exported only when the routed database is newer, since the export writes a new GDS, and the
# top's sign-off needs the partition's GDS as the partition's own run judged it.
views-sora_match: flow-sora_match
	test build/sora_match/final/sora_match.gds -nt $(call flow_results,sora_match)/6_final.odb || $(MAKE) final-sora_match
	$(MAKE) view-parasitics-sora_match
	$(call flow_call,sora_match,CORNERS=slow VIEW_SPEF=$(CURDIR)/build/sora_match/final/sora_match_slow.spef \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=views_slow,run)
	$(call flow_call,sora_match,CORNERS=typical VIEW_SPEF=$(CURDIR)/build/sora_match/final/sora_match_typical.spef \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=views_typical,run)
	$(call flow_call,sora_match,CORNERS=fast VIEW_SPEF=$(CURDIR)/build/sora_match/final/sora_match_fast.spef \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=views_fast,run)

flow-sora_lct: views-sora_match

# The top's own stages, on the partition's views and GDS as they stand, so that the partition's rules
# above are not run again. LAYOUT_TARGET names the flow's target, or do-STAGE to start a stage over.
LAYOUT_TARGET ?= finish
# The top's tree aims at 0.25 ns of slew at the slow corner: at the builder's own aim of 0.16 ns it took 12 to
# 15 levels and 3.4 ns to reach the registers, at 0.25 ns 8 to 10 levels and 2.7 ns, and the evening and trim
# that follow keep the typical corner's clock slew under sign-off's 150 ps.
CTS_ARGS_sora_lct = -sink_clustering_enable -repair_clock_nets -max_skew 0.2 -max_slew 0.25

layout-sora_lct:
	test -f build/sora_lct/synth/sora_lct.v
	mkdir -p $(call flow_results,sora_lct)
	cp build/sora_lct/synth/sora_lct.v $(call flow_results,sora_lct)/1_2_yosys.v
	cp constraints/sora_lct.flow.sdc $(call flow_results,sora_lct)/1_2_yosys.sdc
	$(call flow_call,sora_lct,,$(LAYOUT_TARGET))

.PHONY: layout-sora_lct

# Placement summary (slack per corner, area, routability) and the placed DEF in the results.
report-place-sora_match: flow-sora_match
report-place-sora_lct: flow-sora_lct
report-place-sora_match report-place-sora_lct: report-place-%:
	$(call flow_call,$*,RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl,run)

# Picture of the placed DEF, drawn by the open tools.
picture-place-sora_match picture-place-sora_lct: picture-place-%: report-place-%
	QT_QPA_PLATFORM=offscreen $(PIN_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/$*/flow \
		OPENROAD_EXE=$$(command -v $(OPENROAD_VIEWER)) NUM_CORES=$(THREADS) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl run

# Picture of the routed DEF that sign-off reads.
picture-final-sora_match picture-final-sora_lct: picture-final-%:
	QT_QPA_PLATFORM=offscreen $(PIN_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/$*/flow \
		OPENROAD_EXE=$$(command -v $(OPENROAD_VIEWER)) NUM_CORES=$(THREADS) \
		IMAGE_DEF=$(CURDIR)/build/$*/final/$*.def IMAGE_PNG=$(CURDIR)/build/$*/final/$*.png \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image_final.tcl RUN_LOG_NAME_STEM=picture_final run

# Picture of the top's clock nets over its macros, from the same DEF.
picture-clock-sora_lct:
	QT_QPA_PLATFORM=offscreen $(PIN_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/sora_lct/config.mk WORK_HOME=$(CURDIR)/build/sora_lct/flow \
		OPENROAD_EXE=$$(command -v $(OPENROAD_VIEWER)) NUM_CORES=$(THREADS) \
		IMAGE_DEF=$(CURDIR)/build/sora_lct/final/sora_lct.def IMAGE_PNG=$(CURDIR)/build/sora_lct/final/sora_lct_clock.png \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image_clock.tcl RUN_LOG_NAME_STEM=picture_clock run

.PHONY: picture-final-sora_match picture-final-sora_lct picture-clock-sora_lct
# The top's own views for chip assembly, from its routed layout: LEF, and Liberty and SPEF per corner.
# Each model is timed on the parasitics that view-parasitics-sora_lct extracts from the exported layout.
views-sora_lct: view-parasitics-sora_lct
	$(call flow_call,sora_lct,CORNERS=slow VIEW_SPEF=$(CURDIR)/build/sora_lct/final/sora_lct_slow.spef \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=views_slow,run)
	$(call flow_call,sora_lct,CORNERS=typical VIEW_SPEF=$(CURDIR)/build/sora_lct/final/sora_lct_typical.spef \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=views_typical,run)
	$(call flow_call,sora_lct,CORNERS=fast VIEW_SPEF=$(CURDIR)/build/sora_lct/final/sora_lct_fast.spef \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=views_fast,run)

.PHONY: views-sora_lct
.PHONY: views-sora_match report-place-sora_match report-place-sora_lct picture-place-sora_match picture-place-sora_lct

.PHONY: flow-sora_match flow-sora_lct final-sora_match final-sora_lct
