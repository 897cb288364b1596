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
ECO_COMPARE = build/eco/changed
KIT_LIB_FILES = $(SLOW_CELL_LIB) $(SRAM_LIBS) build/sora_match/views/sora_match_slow.lib

$(ECO_COMPARE)/report.json: build/eco/synth/sora_lct.v build/sora_lct/synth/sora_lct.v scripts/remove_ports.py
	rm -rf $(ECO_COMPARE)
	mkdir -p $(ECO_COMPARE)/in
	$(PYTHON) scripts/remove_ports.py --top sora_lct --port scan_out build/sora_lct/synth/sora_lct.v $(ECO_COMPARE)/in/frozen.v
	$(PYTHON) scripts/remove_ports.py --top sora_lct --port scan_out build/eco/synth/sora_lct.v $(ECO_COMPARE)/in/patched.v
	cd "$$(realpath $(ECO_COMPARE))" && $(EQCHECK) in/frozen.v in/patched.v --top sora_lct \
		$(foreach lib,$(abspath $(KIT_LIB_FILES)),--lib $(lib)) --paired --clock clk_core --clock clk_gem \
		--const scan_en=0 --report report.json --log compare.log --threads $(THREADS) > run.log 2>&1; \
		status=$$?; grep -E '^(EQUIVALENT|NOT-EQUIVALENT|  diagnosis.*points)' run.log; \
		if [ $$status != 1 ]; then tail -5 run.log; echo "FAIL eco compare: exit $$status, where the syntheses must differ"; \
		rm -f report.json; exit 1; fi

# CONES AND ESTIMATE
build/eco/cones/edits.tcl: $(ECO_COMPARE)/report.json build/eco/synth/sora_lct.v build/sora_lct/final/sora_lct.v \
		scripts/eco_cones.py
	mkdir -p build/eco/cones
	$(PYTHON) scripts/eco_cones.py --liberty $(SLOW_CELL_LIB) --frozen build/sora_lct/final/sora_lct.v \
		--patched build/eco/synth/sora_lct.v --comparison $(ECO_COMPARE)/report.json \
		--edits $@ --estimate build/eco/cones/estimate.txt | sed -n '1,/^new cells/p'

eco-cones: build/eco/cones/edits.tcl

# LAYOUT
# The ECO stage runs in a flow folder of its own, from a copy of the frozen top's routed database.
# The flow's final report and GDS merge then run there as for any routed design.
ECO_FLOW = $(CURDIR)/build/eco/flow
ECO_RESULTS = $(ECO_FLOW)/results/sky130hd/sora_lct/base

# $1 extra variables, $2 flow target
define eco_flow_call
	$(PIN_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/sora_lct/config.mk \
		WORK_HOME=$(ECO_FLOW) OPENROAD_EXE=$(LAYPNR) \
		SYNTH_NETLIST_FILES=$(CURDIR)/build/eco/synth/sora_lct.v SDC_FILE=$(CURDIR)/constraints/sora_lct.flow.sdc \
		NUM_CORES=$(THREADS) $1 $2
endef

eco-layout: build/eco/cones/edits.tcl
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call eco_flow_call,ECO_EDITS=$(CURDIR)/build/eco/cones/edits.tcl RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_sora_lct.tcl RUN_LOG_NAME_STEM=eco,run)
	$(call eco_flow_call,,do-6_final.sdc do-6_report do-gds)
	mkdir -p build/eco/final
	LAYOUT_DB=$(ECO_RESULTS)/6_final.odb LAYOUT_DEF=build/eco/final/sora_lct.def LAYOUT_NETLIST=build/eco/final/sora_lct.v \
		$(LAYPNR) -exit -no_init scripts/write_layout.tcl > build/eco/final/export.log 2>&1 \
		|| { tail -20 build/eco/final/export.log; exit 1; }
	$(PYTHON) flow/scripts/gds_pin_metal.py $(ECO_RESULTS)/6_final.gds build/eco/final/sora_lct.gds

# The ECO's own views for chip assembly, one corner a session as for the frozen top.
eco-views:
	$(call eco_flow_call,CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=views_slow,run)
	$(call eco_flow_call,CORNERS=typical RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=views_typical,run)
	$(call eco_flow_call,CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=views_fast,run)

.PHONY: eco-cones eco-layout eco-views
