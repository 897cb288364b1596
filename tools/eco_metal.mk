# METAL-ONLY ECO ON THE ROUTED TOP
# Needs the variables of tools/tools.mk and tools/eco.mk, which are included first. The edits of the plan
# in ECO_PLAN wire spares and move pins on the routed top that make builds, only the changed nets are
# routed again, and the flow's final report and GDS merge run on the spliced layout. Release 1.4 used
# this stage on the 1.3 top with the plan of its release commit (Sora-LCT specification, Release 1.4 plan).
ECO_PLAN ?=
ECO_EDIT = build/eco/edit
ECO_START_DEF ?= build/sora_lct/final/sora_lct.def
ECO_LEFS = TOOL_HOOKS=$(CURDIR)/tools/hooks.tcl TECH_LEF=$(TECH_LEF) SC_LEF=$(CELL_LEF) \
	ADDITIONAL_LEFS="$(abspath $(SRAM_LEFS)) $(PARTITION_RESULTS)/sora_match.lef"

eco-metal:
	$(MAKE) eco-edit
	$(MAKE) eco-estimate
	$(MAKE) eco-route

# EDITS
eco-edit:
	@test -n "$(ECO_PLAN)" || { echo "FAIL eco edit: no plan given (ECO_PLAN)"; exit 1; }
	test -f $(ECO_START_DEF)
	rm -rf $(ECO_EDIT) $(ECO_FLOW) build/eco/final
	mkdir -p $(ECO_EDIT)
	$(ECO_LEFS) ECO_START_DEF=$(ECO_START_DEF) ECO_DIR=$(ECO_EDIT) ECO_PLAN=$(ECO_PLAN) \
		$(PIN_CPUS) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/scripts/eco_metal.tcl > $(ECO_EDIT)/edit.log 2>&1 \
		|| { tail -20 $(ECO_EDIT)/edit.log; exit 1; }
	grep -E '^eco: [0-9]|^eco: wire' $(ECO_EDIT)/edit.log

# ESTIMATE
# The start and the edited netlist, both on the placement's estimated parasitics, at each corner in the
# functional mode and at the fast corner in shift mode, with the worst paths across the partition's
# boundary. Every path through a spare output or a pin that the plan wires must meet.
ECO_ESTIMATE = $(ECO_EDIT)/estimate.txt
ECO_DRIVEN = $(shell awk '$$1 == "output" {print $$2 "/" $$3}' $(ECO_PLAN))
ECO_PINS = $(shell awk '($$1 == "input" || $$1 == "move") && $$3 != "CLK" {gsub(/[{}]/, "", $$2); print "{" $$2 "/" $$3 "}"}' $(ECO_PLAN))
ECO_ESTIMATE_RUNS = ss_100C_1v60:func:slow tt_025C_1v80:func:typical ff_n40C_1v95:func:fast ff_n40C_1v95:shift:fast

# $1 database, $2 corner, $3 mode, $4 view, $5 label, $6 log, $7 pins whose paths are reported
define eco_estimate
	EST_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$2.lib $(KIT_SRAM_LIBS) $(PARTITION_RESULTS)/sora_match_$4.lib" \
	EST_DB=$1 EST_SDC=constraints/sora_lct.$3.sdc EST_LABEL="$5 $2 $3" \
	EST_PATHS='$(if $7,max {$7} min {$7})' \
	$(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/eco_metal_estimate.tcl > $6 2>&1
endef

eco-estimate:
	@rm -f $(ECO_ESTIMATE)
	@for run in $(ECO_ESTIMATE_RUNS); do \
	  IFS=: read corner mode view <<< "$$run"; \
	  ( $(call eco_estimate,$(TOP_RESULTS)/6_final.odb,$$corner,$$mode,$$view,start,$(ECO_EDIT)/estimate_start_$$corner.$$mode.log,) ) & \
	  ( $(call eco_estimate,$(ECO_EDIT)/eco_edited.odb,$$corner,$$mode,$$view,edited,$(ECO_EDIT)/estimate_edited_$$corner.$$mode.log,$(ECO_DRIVEN) $(ECO_PINS)) ); \
	  wait; \
	  for label in start edited; do \
	    grep -q 'worst slack' $(ECO_EDIT)/estimate_$${label}_$$corner.$$mode.log || \
	      { tail -5 $(ECO_EDIT)/estimate_$${label}_$$corner.$$mode.log; echo "FAIL eco estimate: no result for $$label $$corner $$mode"; exit 1; }; \
	    grep '^eco estimate' $(ECO_EDIT)/estimate_$${label}_$$corner.$$mode.log >> $(ECO_ESTIMATE); done; \
	done
	@cat $(ECO_ESTIMATE)
	@if grep -E '^eco estimate edited.* through .*: slack -' $(ECO_ESTIMATE); then \
	  echo "FAIL eco estimate: a path through the change misses"; exit 1; fi
	@echo "PASS eco estimate: every path through the change meets on estimated parasitics"

# ROUTING
# The edit session wrote the DEF before routing, with every other net's wires as routed; the routed
# nets' wiring goes from the routing session's DEF into it. The spliced layout is checked around the
# new wiring and becomes the flow's filled database.
eco-route:
	$(ECO_LEFS) ECO_DIR=$(ECO_EDIT) \
		$(PIN_CPUS) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/scripts/eco_metal_route.tcl > $(ECO_EDIT)/route.log 2>&1 \
		|| { tail -20 $(ECO_EDIT)/route.log; exit 1; }
	grep '^eco' $(ECO_EDIT)/route.log
	$(PYTHON) scripts/eco_splice.py --placed $(ECO_EDIT)/eco_placed.def --routed $(ECO_EDIT)/eco_routed.def \
		--nets $(ECO_EDIT)/routed_nets.txt --branches $(ECO_EDIT)/branch_nets.txt --out $(ECO_EDIT)/eco_spliced.def
	mkdir -p $(ECO_RESULTS) build/eco/final
	$(ECO_LEFS) ECO_SPLICED_DEF=$(ECO_EDIT)/eco_spliced.def ECO_DIR=$(ECO_EDIT) ECO_DB=$(ECO_RESULTS)/6_1_fill.odb \
		$(PIN_CPUS) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/scripts/eco_metal_finish.tcl > $(ECO_EDIT)/finish.log 2>&1 \
		|| { tail -20 $(ECO_EDIT)/finish.log; exit 1; }
	grep -E '^eco|check_drc:' $(ECO_EDIT)/finish.log
	@if [ -s $(ECO_EDIT)/spliced_drc.rpt ]; then echo "FAIL eco route: rule violations at the new wiring"; exit 1; fi
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call eco_flow_call,,do-6_final.sdc do-6_report do-gds)
	LAYOUT_DB=$(ECO_RESULTS)/6_final.odb LAYOUT_DEF=build/eco/final/sora_lct.def LAYOUT_NETLIST=build/eco/final/sora_lct.v \
		$(LAYPNR) -exit -no_init scripts/write_layout.tcl > build/eco/final/export.log 2>&1 \
		|| { tail -20 build/eco/final/export.log; exit 1; }
	$(PYTHON) flow/scripts/gds_pin_metal.py $(ECO_RESULTS)/6_final.gds build/eco/final/sora_lct.gds

.PHONY: eco-metal eco-edit eco-estimate eco-route

# MASKS
# The layers of 1.4's GDS that differ from 1.3's, compared flat where the cells differ. li1 and every
# layer below it, via4 and met5 must be equal. The bad cases are 1.4's GDS with one standard cell moved
# by a site, and with a met5 rectangle added.
eco-masks:
	$(KLAYOUT_PYTHON) scripts/mask_diff.py compare build/sora_lct/final/sora_lct.gds build/eco/final/sora_lct.gds \
		--top sora_lct --label 1.4 | tee build/eco/final/masks.txt; exit $${PIPESTATUS[0]}

MASK_BAD_CASES = move:'li1 (67/20).* differ, where only mcon to met4 may' met5:'met5 (72/20) differ, where only mcon to met4 may'

test-eco-masks:
	@mkdir -p build/eco/masks_bad
	@status=0; for entry in $(MASK_BAD_CASES); do \
	  case=$${entry%%:*}; message=$${entry#*:}; out=build/eco/masks_bad/$$case; \
	  $(KLAYOUT_PYTHON) scripts/mask_diff.py $$case build/eco/final/sora_lct.gds --top sora_lct --out $$out.gds \
	    > $$out.log 2>&1 || { cat $$out.log; status=1; continue; }; \
	  if $(KLAYOUT_PYTHON) scripts/mask_diff.py compare build/sora_lct/final/sora_lct.gds $$out.gds --top sora_lct \
	      --label $$case > $$out.txt 2>&1; then \
	    echo "FAIL mask diff passed the GDS of bad case $$case"; status=1; \
	  elif grep -q "^FAIL mask diff $$case: .*$$message" $$out.txt; then \
	    grep 'bad case' $$out.log; echo "PASS mask diff failed on bad case $$case as it must"; \
	  else tail -n 5 $$out.txt; echo "FAIL mask diff stopped without the layers of bad case $$case"; status=1; fi; done; \
	exit $$status

# LI1 PADS
# The li1 pads of the mcon vias of the routed nets and of the net that gained a branch, before and after, lie on
# li1 pins of their own nets.
ECO_CHANGED_NETS = $(ECO_EDIT)/changed_nets.txt

eco-pads:
	{ cat $(ECO_EDIT)/routed_nets.txt; awk '{print $$2}' $(ECO_EDIT)/branch_nets.txt; } > $(ECO_CHANGED_NETS)
	$(PYTHON) scripts/via_pads.py $(ECO_START_DEF) --lef $(CELL_LEF) --nets $(ECO_CHANGED_NETS) --label 1.3
	$(PYTHON) scripts/via_pads.py build/eco/final/sora_lct.def --lef $(CELL_LEF) --nets $(ECO_CHANGED_NETS) --label 1.4

# The bad case moves the first li1 pad of the first routed net 1 um along its wire, off its pin.
test-eco-pads:
	@mkdir -p build/eco/pads_bad
	@net=$$(head -n 1 $(ECO_CHANGED_NETS)); \
	perl -0pe "s/(\n *- \Q$$net\E .*?li1 \( )(\d+)/\$$1.(\$$2+1000)/se" build/eco/final/sora_lct.def > build/eco/pads_bad/pads.def
	@if cmp -s build/eco/final/sora_lct.def build/eco/pads_bad/pads.def; then echo "FAIL via pads bad case: no pad moved"; exit 1; fi
	@if $(PYTHON) scripts/via_pads.py build/eco/pads_bad/pads.def --lef $(CELL_LEF) --nets $(ECO_CHANGED_NETS) \
	    --label bad > build/eco/pads_bad/pads.txt; then \
	  cat build/eco/pads_bad/pads.txt; echo "FAIL via pads passed a pad off its pin"; exit 1; fi; \
	if grep -q '^FAIL via pads: bad: 1 of ' build/eco/pads_bad/pads.txt; then \
	  tail -n 1 build/eco/pads_bad/pads.txt; echo "PASS via pads failed on the moved pad as it must"; \
	else cat build/eco/pads_bad/pads.txt; echo "FAIL via pads stopped without a verdict"; exit 1; fi

.PHONY: eco-masks test-eco-masks eco-pads test-eco-pads
