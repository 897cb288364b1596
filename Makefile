SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
THREADS ?= 8
SYNTH_EFFORT ?= medium

comma := ,
space := $(subst ,, )

# KIT
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_CELL_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(SRAMS:%=build/sram/%_TT_1p8V_25C.lib)
SRAM_LEFS = $(SRAMS:%=build/sram/%.lef)
APPROVED = build/cells/approved.txt

# DESIGN FILES
design_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $1 $2)
TOP_RTL = $(call design_list,design.json,files)
TOP_INC = $(call design_list,design.json,inc)
MATCH_RTL = $(call design_list,designs/sora_match.json,files)
MATCH_INC = $(call design_list,designs/sora_match.json,inc)

include tools/tools.mk tools/sim.mk tools/four_state.mk tools/port_clocks.mk tools/checks.mk

.PHONY: all cells sram-views match-models synth synth-sora_match synth-sora_lct equiv equiv-sora_match equiv-sora_lct \
	check-cells test-check-cells check-floorplan test-check-floorplan early placed-netlists equiv-placed early-placed \
	ci ci-function ci-checks ci-layout test-model signoff signoff-sora_match signoff-sora_lct signoff-checks \
	test-check-targets review-paths test-review-paths sram-dout test-sram-dout handoff views-release reset-paths-synth \
	reset-paths-layout test-reset-paths

all: synth

# APPROVED CELLS
cells: $(APPROVED)

$(APPROVED): scripts/approved_cells.py
	mkdir -p $(@D)
	$(PYTHON) scripts/approved_cells.py --out $@ --dont-use build/cells/dont_use.txt

# SRAM VIEWS
sram-views: $(SRAM_LIBS) $(SRAM_LEFS)

$(SRAM_LIBS) $(SRAM_LEFS) &: scripts/sram_views.py
	$(PYTHON) scripts/sram_views.py --out build/sram $(SRAMS)

# SYNTHESIS
synth: synth-sora_match synth-sora_lct

synth-sora_match: build/sora_match/synth/sora_match.v

synth-sora_lct: build/sora_lct/synth/sora_lct.v

build/sora_match/synth/sora_match.v: designs/sora_match.json $(MATCH_RTL) constraints/sora_match.func.sdc \
		constraints/sora_match.common.sdc tools/synth.tcl $(APPROVED) $(SRAM_LIBS) $(SRAM_LEFS)
	$(call synthesize,sora_match,$(MATCH_RTL),constraints/sora_match.func.sdc,,$(MATCH_INC))
	$(PYTHON) scripts/unit_cells.py $@ | tee build/sora_match/synth/units.txt

# PARTITION TIMING MODELS
MATCH_MODELS = $(foreach corner,slow typical fast,build/sora_match/views/sora_match_$(corner).lib)

match-models: $(MATCH_MODELS)

$(MATCH_MODELS) &: build/sora_match/synth/sora_match.v constraints/sora_match.func.sdc constraints/sora_match.common.sdc \
		scripts/partition_model.tcl
	$(call timing_model,sora_match,slow,$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib,constraints/sora_match.func.sdc)
	$(call timing_model,sora_match,typical,$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib,constraints/sora_match.func.sdc)
	$(call timing_model,sora_match,fast,$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib,constraints/sora_match.func.sdc)

# The partition is a black box here, timed by the model of its synthesized netlist.
build/sora_lct/synth/sora_lct.v: design.json $(TOP_RTL) constraints/sora_lct.func.sdc constraints/sora_lct.common.sdc \
		tools/synth.tcl $(APPROVED) $(SRAM_LIBS) $(SRAM_LEFS) build/sora_match/views/sora_match_slow.lib
	$(call synthesize,sora_lct,$(TOP_RTL),constraints/sora_lct.func.sdc,sora_match,$(TOP_INC),build/sora_match/views/sora_match_slow.lib)
	$(PYTHON) scripts/unit_cells.py $@ | tee build/sora_lct/synth/units.txt

# EQUIVALENCE
equiv: equiv-sora_match equiv-sora_lct

equiv-sora_match: build/sora_match/equiv/pass

equiv-sora_lct: build/sora_lct/equiv/pass

build/sora_match/equiv/pass: build/sora_match/synth/sora_match.v scripts/remove_ports.py
	$(call prove_equal,sora_match,$(MATCH_RTL),,clk_core,$(MATCH_INC))

build/sora_lct/equiv/pass: build/sora_lct/synth/sora_lct.v scripts/remove_ports.py
	$(call prove_equal,sora_lct,$(TOP_RTL),sora_match,clk_core clk_gem,$(TOP_INC))

# CELL CHECK
NETLISTS ?= build/sora_match/synth/sora_match.v build/sora_lct/synth/sora_lct.v

check-cells: $(APPROVED) $(NETLISTS)
	$(PYTHON) scripts/check_cells.py --approved $(APPROVED) $(SRAMS:%=--macro %) --macro sora_match $(NETLISTS)

# The bad case holds a four-deep stack and a drive-1 gate and must be refused.
test-check-cells: $(APPROVED)
	$(PYTHON) scripts/check_cells.py --approved $(APPROVED) tests/cases/check_cells_good.v
	if $(PYTHON) scripts/check_cells.py --approved $(APPROVED) tests/cases/check_cells_bad.v; then \
		echo "the cell check passed a netlist outside the approved list"; exit 1; fi

# EARLY SIGN-OFF
# The top is judged with the partition's synthesized model until its layout gives views.
MATCH_VIEWS ?= build/sora_match/views

early: synth $(MATCH_MODELS)
	signoff run signoff/sora_match.toml --early build/sora_match/synth/sora_match.v --out build/signoff/sora_match.early
	signoff run signoff/sora_lct.toml --early build/sora_lct/synth/sora_lct.v -D match_views=$(MATCH_VIEWS) \
		--out build/signoff/sora_lct.early

# FLOORPLAN CHECK
# Holds each placed level to the floorplan and scan targets: utilization, outline, keep-outs, pin
# sides, macro orientation, chains and routing layers.
PARTITION_RESULTS = build/sora_match/flow/results/sky130hd/sora_match/base
TOP_RESULTS = build/sora_lct/flow/results/sky130hd/sora_lct/base
FLOORPLAN_LEFS = $(CELL_LEF) $(SRAM_LEFS) $(PARTITION_RESULTS)/sora_match.lef

check-floorplan: report-place-sora_match report-place-sora_lct
	$(PYTHON) scripts/check_floorplan.py --level sora_match --def $(PARTITION_RESULTS)/3_place.def \
		$(FLOORPLAN_LEFS:%=--lef %)
	$(PYTHON) scripts/check_floorplan.py --level sora_lct --def $(TOP_RESULTS)/3_place.def \
		$(FLOORPLAN_LEFS:%=--lef %) --netlist build/sora_lct/synth/sora_lct.v --netlist build/sora_match/synth/sora_match.v

# The bad cases have lct_word[5] moved to the west edge, and the die and rows of releases 1.0 to 1.4,
# and must be refused.
test-check-floorplan:
	if $(PYTHON) scripts/check_floorplan.py --level sora_lct --checks pins \
		--def tests/cases/check_floorplan_pin_west.def; then \
		echo "the floorplan check passed a pin on the wrong edge"; exit 1; fi
	@mkdir -p build
	$(PYTHON) scripts/check_floorplan.py --level sora_lct --checks outline \
		--def tests/cases/check_floorplan_die_1x.def > build/check_floorplan_outline_bad.txt; \
	if [ $$? = 0 ]; then echo "the floorplan check passed the die of releases 1.0 to 1.4"; exit 1; fi; \
	grep '^FAIL outline: die 5192079 um2 against 3894000 um2' build/check_floorplan_outline_bad.txt

# PLACED NETLISTS
placed-netlists: report-place-sora_match report-place-sora_lct
	$(MAKE) placed-sora_match placed-sora_lct

# The placed partition, with its scan chains stitched, against the RTL.
equiv-placed: placed-netlists
	$(call prove_equal,sora_match,$(MATCH_RTL),,clk_core,$(MATCH_INC),build/sora_match/placed/sora_match.v,build/sora_match/equiv_placed)

early-placed: placed-netlists $(MATCH_MODELS)
	signoff run signoff/sora_match.toml --early build/sora_match/placed/sora_match.def --out build/signoff/sora_match.early
	signoff run signoff/sora_lct.toml --early build/sora_lct/placed/sora_lct.def -D match_views=$(MATCH_VIEWS) \
		--out build/signoff/sora_lct.early

# CONTINUOUS INTEGRATION
test-model:
	$(PYTHON) -m unittest tests/model/test_model.py

ci-function:
	signoff run signoff/sora_match.toml --only lock,design,bench,coverage,mutants --out build/ci/sora_match.function
	signoff run signoff/sora_lct.toml --only lock,design,bench,coverage,mutants --out build/ci/sora_lct.function

ci-checks: test-model test-check-cells test-check-floorplan test-check-targets test-reset-paths test-size test-sram-dout xcheck \
	port-clocks test-port-clocks test-rtl-rest

ci-layout: synth equiv check-cells reset-paths-synth check-floorplan equiv-placed early-placed
	$(MAKE) check-cells NETLISTS="build/sora_match/placed/sora_match.v build/sora_lct/placed/sora_lct.v"

ci: ci-checks ci-function ci-layout

# SIGN-OFF
# The partition is built from its RTL to GDS and judged first, since the top's run needs the partition's
# verdict on the same GDS. The top is then laid out from its RTL, judged, and held to the project's own
# checks. Every step runs, and the target fails if any of them failed.
signoff:
	@status=0; \
	$(MAKE) signoff-sora_match || status=1; \
	$(MAKE) signoff-sora_lct || status=1; \
	$(MAKE) -k signoff-checks || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=

signoff-sora_match:
	$(MAKE) views-sora_match
	signoff run signoff/sora_match.toml $(SIGNOFF_FLAGS) --out build/signoff/sora_match

# The routed top with its hand-off views.
layout-top:
	$(MAKE) flow-sora_lct FLOW_TARGET=finish
	$(MAKE) final-sora_lct
	$(MAKE) handoff

signoff-sora_lct: layout-top
	signoff run signoff/sora_lct.toml $(SIGNOFF_FLAGS) --out build/signoff/sora_lct

# The project's own checks, on the layouts and sign-off folders of both levels.
signoff-checks: flat-timing scan capture test-capture check-targets reset-paths-layout xcheck sram-dout review-paths \
	clock-tree clock-latency port-clocks rtl-rest spare-check test-spare-check test-full-scan partition-base \
	test-partition-base supply-points test-supply-points

# SUPPLY POINTS
# Sign-off feeds the grid at both ends of each met5 strap, 12 um inside the die, as power.sources lists
# them. The list must match the straps of the routed top, in the trial fix's configuration too. The bad
# case is the list of releases 1.0 to 1.4.
supply-points:
	$(PYTHON) scripts/supply_points.py build/sora_lct/final/sora_lct.def --check signoff/sora_lct.toml
	$(PYTHON) scripts/supply_points.py build/sora_lct/final/sora_lct.def --check signoff/sora_lct_trial.toml

test-supply-points:
	@mkdir -p build/supply_points_bad
	@if $(PYTHON) scripts/supply_points.py build/sora_lct/final/sora_lct.def --check tests/cases/supply_points_1x.toml \
	    > build/supply_points_bad/check.txt; then \
	  cat build/supply_points_bad/check.txt; echo "FAIL supply points passed the list of releases 1.0 to 1.4"; exit 1; fi; \
	if grep -q '^FAIL supply points: tests/cases/supply_points_1x.toml differs' build/supply_points_bad/check.txt; then \
	  echo "PASS supply points failed on the list of releases 1.0 to 1.4 as it must"; \
	else cat build/supply_points_bad/check.txt; echo "FAIL supply points stopped without a verdict"; exit 1; fi

.PHONY: supply-points test-supply-points

# PARTITION OF RELEASE 1.3
# The partition must be the released one of 1.3, cell for cell, with the same grid and die.
# views/1.3/base.txt was written from the release layouts of 1.3. The bad case swaps the master of one
# fill cell in a copy of the partition's DEF.
partition-base:
	$(PYTHON) scripts/base_print.py --level sora_match:build/sora_match/final/sora_match.def --expect views/1.3/base.txt

test-partition-base:
	@mkdir -p build/partition_base_bad
	@perl -pe 'if (!$$done && s/^(\s*- FILLER_\S+ sky130_fd_sc_hd__fill_)8 /$${1}4 /) { $$done = 1 }' \
	  build/sora_match/final/sora_match.def > build/partition_base_bad/sora_match.def
	@if $(PYTHON) scripts/base_print.py --level sora_match:build/partition_base_bad/sora_match.def \
	    --expect views/1.3/base.txt > build/partition_base_bad/print.txt; then \
	  echo "FAIL base print passed a partition with one fill cell swapped"; exit 1; fi; \
	if grep -q '^FAIL base print: sora_match cells differ' build/partition_base_bad/print.txt; then \
	  echo "PASS base print failed on the swapped fill cell as it must"; \
	else cat build/partition_base_bad/print.txt; echo "FAIL base print stopped without a verdict"; exit 1; fi

.PHONY: layout-top signoff-checks partition-base test-partition-base

# The reset path check reads the synthesized top and the partition's model, or the top's sign-off layout.
reset-paths-synth: build/sora_lct/synth/sora_lct.v $(MATCH_MODELS)
test-reset-paths: $(SRAM_LIBS)

# The bad case puts an SRAM clock pin 0.67 ns after the registers that talk to it and the partition's
# registers 0.41 ns after the top's, and both must be refused.
test-check-targets:
	@if $(PYTHON) scripts/check_targets.py --clocks tests/cases/check_targets_late_sram.clocks; then \
		echo "the target check passed skews over their limits"; exit 1; fi

# RTL PROOF REMAINDER
# Sign-off's rtl check leaves compare points that its SAT budget does not settle to random simulation. Its
# remainder must be proved with a larger budget. The bad case is a miter whose output no proof can make 0.
REST_CONFLICTS ?= 200000

rtl-rest:
	$(PYTHON) scripts/rest_proof.py $(SIGNOFF_OUT)/sora_lct/rtl/abc.rest.aig --conflicts $(REST_CONFLICTS)

test-rtl-rest:
	@if $(PYTHON) scripts/rest_proof.py tests/cases/rest_proof_bad.aig --conflicts $(REST_CONFLICTS) > build/rest_proof_bad.log 2>&1; then \
	  cat build/rest_proof_bad.log; echo "FAIL rest proof passed a miter that differs"; exit 1; fi; \
	if grep -q '^FAIL rest proof: 1 of 1 open points not proved' build/rest_proof_bad.log; then \
	  tail -n 1 build/rest_proof_bad.log; echo "PASS rest proof failed on the differing miter as it must"; \
	else cat build/rest_proof_bad.log; echo "FAIL rest proof stopped without a verdict"; exit 1; fi

.PHONY: rtl-rest test-rtl-rest

# CLOCK TREE REPORT
# Arrival of the top's register clock pins by clock, corner, floorplan region and tree level on the top's
# sign-off layout, with the earliest and latest register and the branch to each. A report beside
# sign-off's clock_skew_ns, which is the spread of the same arrivals at ss.
CLOCK_TREE_DIR = $(SIGNOFF_OUT)/clock_tree

# $1 corner, $2 view corner of the partition
define clock_tree
	SIGNOFF_OUT=$(SIGNOFF_OUT)/sora_lct CORNER=$1 SDC=constraints/sora_lct.func.sdc REPORT=$(CLOCK_TREE_DIR)/$1.tsv \
	LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$1.lib $(KIT_SRAM_LIBS) $(PARTITION_RESULTS)/sora_match_$2.lib" \
	openroad -no_splash -no_init -exit -threads $(CHECK_THREADS) scripts/clock_tree_report.tcl > $(CLOCK_TREE_DIR)/$1.log 2>&1 \
		|| { tail -n 20 $(CLOCK_TREE_DIR)/$1.log; exit 1; }
	for clock in clk_core clk_gem; do \
		$(PYTHON) scripts/clock_tree_table.py $(CLOCK_TREE_DIR)/$1.tsv $(SIGNOFF_OUT)/sora_lct/layout/final.def \
			--clock $$clock --label $1 > $(CLOCK_TREE_DIR)/$1_$$clock.txt || exit 1; \
		head -n 1 $(CLOCK_TREE_DIR)/$1_$$clock.txt; done
endef

clock-tree:
	@mkdir -p $(CLOCK_TREE_DIR)
	@$(call clock_tree,ss_100C_1v60,slow)
	@$(call clock_tree,tt_025C_1v80,typical)
	@$(call clock_tree,ff_n40C_1v95,fast)

.PHONY: clock-tree

# CLOCK INSERTION
# Insertion delay from each clock pin to the sinks of both levels at ss, tt and ff on the sign-off
# layouts and parasitics, from an ideal edge at the pins as the timing models count it, for the
# integration notes.
# $1 corner, $2 view corner of the partition
define clock_latency
	LATENCY_CORNER=$1 LATENCY_TOP=sora_lct LATENCY_IDEAL_PORTS=1 \
	LATENCY_LEVELS="- $(SIGNOFF_OUT)/sora_lct u_match $(SIGNOFF_OUT)/sora_match" LATENCY_SDC=constraints/sora_lct.func.sdc \
	LATENCY_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$1.lib $(KIT_SRAM_LIBS)" \
	sta -no_splash -exit scripts/clock_latency.tcl > $(CLOCK_TREE_DIR)/latency_$1.txt 2>&1 \
		|| { tail -n 20 $(CLOCK_TREE_DIR)/latency_$1.txt; exit 1; }
	grep -A12 '^clock latency' $(CLOCK_TREE_DIR)/latency_$1.txt
endef

clock-latency:
	@mkdir -p $(CLOCK_TREE_DIR)
	@$(call clock_latency,ss_100C_1v60)
	@$(call clock_latency,tt_025C_1v80)
	@$(call clock_latency,ff_n40C_1v95)

.PHONY: clock-latency

# REVIEW PATHS
# The SRAM paths and the pop cycle that the design review named, on the top's sign-off layout. Every
# SRAM path must also meet with the SRAM's own arc counted SRAM_ARC_COUNT times, since the SRAM views
# are typical only.
SRAM_ARC_COUNT ?= 2
REVIEW_REPORT ?= $(SIGNOFF_OUT)/review_paths.txt

# $1 arc count, $2 report
define review_paths
	SIGNOFF_OUT=$(SIGNOFF_OUT)/sora_lct CORNER=ss_100C_1v60 SDC=constraints/sora_lct.func.sdc SRAM_ARC_COUNT=$1 \
	LIBS="$(SLOW_CELL_LIB) $(KIT_SRAM_LIBS) $(PARTITION_RESULTS)/sora_match_slow.lib" \
	openroad -no_splash -no_init -exit -threads $(CHECK_THREADS) scripts/review_paths.tcl > $2 2>&1
endef

review-paths:
	@mkdir -p $(dir $(REVIEW_REPORT))
	@$(call review_paths,$(SRAM_ARC_COUNT),$(REVIEW_REPORT)); status=$$?; \
	grep -E '^[a-z].* slack +-?[0-9]|^sram ' $(REVIEW_REPORT) || tail -n 20 $(REVIEW_REPORT); exit $$status

# The bad case counts every SRAM arc 20 times, which no read data path can meet.
test-review-paths:
	@mkdir -p $(dir $(REVIEW_REPORT))
	@if $(call review_paths,20,$(REVIEW_REPORT:.txt=_bad.txt)); then \
	  tail -n 1 $(REVIEW_REPORT:.txt=_bad.txt); echo "FAIL review paths passed with the SRAM arcs counted 20 times"; exit 1; fi; \
	if grep -q '^sram arcs x20: .*: FAIL$$' $(REVIEW_REPORT:.txt=_bad.txt); then \
	  grep '^sram arcs' $(REVIEW_REPORT:.txt=_bad.txt); echo "PASS review paths failed on the arcs counted 20 times as it must"; \
	else tail -n 20 $(REVIEW_REPORT:.txt=_bad.txt); echo "FAIL review paths stopped without a verdict"; exit 1; fi

# SRAM READ DATA
# Every used dout pin of the SRAMs reaches its nearest load within SRAM_DOUT_LIMIT (um) on the top's
# sign-off layout. The routed length of each net is reported beside it.
SRAM_DOUT_LIMIT ?= 100
SRAM_DOUT_REPORT ?= $(SIGNOFF_OUT)/sram_dout.txt
KIT_SRAM_LEFS = $(SRAMS:%=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef)

# $1 layout (odb, or DEF with the LEFs of $2), $2 LEFs, $3 limit (um), $4 report
define sram_dout
	DOUT_LAYOUT=$1 DOUT_LEFS="$2" DOUT_LIMIT=$3 \
	openroad -no_splash -no_init -exit -threads $(CHECK_THREADS) scripts/sram_dout.tcl > $4 2>&1
endef

sram-dout:
	@mkdir -p $(dir $(SRAM_DOUT_REPORT))
	@$(call sram_dout,$(SIGNOFF_OUT)/sora_lct/layout/final.odb,,$(SRAM_DOUT_LIMIT),$(SRAM_DOUT_REPORT)); status=$$?; \
	grep -E '^(macro|beyond limit|unrouted|sram dout)' $(SRAM_DOUT_REPORT) || tail -n 20 $(SRAM_DOUT_REPORT); exit $$status

# The bad case has a read data register 646 um from its SRAM pin and must be refused.
test-sram-dout:
	@mkdir -p $(dir $(SRAM_DOUT_REPORT))
	@if $(call sram_dout,tests/cases/sram_dout_far.def,$(TECH_LEF) $(CELL_LEF) $(KIT_SRAM_LEFS),100,$(SRAM_DOUT_REPORT:.txt=_bad.txt)); then \
	  tail -n 1 $(SRAM_DOUT_REPORT:.txt=_bad.txt); echo "FAIL sram dout passed a register 646 um from its SRAM"; exit 1; fi; \
	if grep -q '^beyond limit: u_ram/dout0\[1\] 646.4 um' $(SRAM_DOUT_REPORT:.txt=_bad.txt); then \
	  grep '^beyond limit' $(SRAM_DOUT_REPORT:.txt=_bad.txt); echo "PASS sram dout failed on the far register as it must"; \
	else tail -n 20 $(SRAM_DOUT_REPORT:.txt=_bad.txt); echo "FAIL sram dout stopped without a verdict"; exit 1; fi

# SPARE CELLS
# Count, mix, tie-offs and register distances of each level's spare islands on its sign-off layout,
# against the islands that its flow placed (Sora-LCT specification, Spare cells).
SPARE_LIMIT_sora_match = 150
SPARE_LIMIT_sora_lct = 250
SPARE_ECO_sora_lct = --eco flow/sora_lct/spare_eco.txt
SPARE_REPORT = $(SIGNOFF_OUT)/spares_$1.txt

# $1 level, $2 DEF
define spare_check
	$(PYTHON) scripts/spares.py check $2 --level $1 --lef $(CELL_LEF) --mix flow/spare_mix.txt \
		--plan $(call flow_results,$1)/spares/islands.txt --limit $(SPARE_LIMIT_$1) $(SPARE_ECO_$1)
endef

spare-check-sora_match spare-check-sora_lct: spare-check-%:
	@mkdir -p $(SIGNOFF_OUT)
	@$(call spare_check,$*,build/$*/final/$*.def) > $(call SPARE_REPORT,$*); status=$$?; \
	cat $(call SPARE_REPORT,$*); exit $$status

spare-check: spare-check-sora_match spare-check-sora_lct

# The bad cases are copies of the top's layout with one fault each, and each must be refused with its
# own message.
SPARE_BAD_CASES = island:'every planned island is in the layout (missing 0)' \
	open-input:'spare_i00_u0_sdfrtp_1_0/CLK is open' output:'spare_i00_u0_inv_2_0/Y is on' \
	tie-high:'spare_i00_u0_tie/HI is on' moved:'first off: spare_i01_u0_xor2_2_0' far-register:'registers beyond' \
	eco:'group response: .*short: .*o22a_2'

test-spare-check:
	@mkdir -p $(SIGNOFF_OUT)/spares_bad
	@status=0; for entry in $(SPARE_BAD_CASES); do \
	  case=$${entry%%:*}; message=$${entry#*:}; out=$(SIGNOFF_OUT)/spares_bad/$$case; \
	  $(PYTHON) scripts/spares.py bad build/sora_lct/final/sora_lct.def --case $$case --out $$out.def > /dev/null || { status=1; continue; }; \
	  if $(call spare_check,sora_lct,$$out.def) > $$out.txt; then \
	    echo "FAIL spare check passed the layout with $$case"; status=1; \
	  elif grep -q "^FAIL sora_lct: .*$$message" $$out.txt; then \
	    echo "PASS spare check failed on $$case as it must"; \
	  else tail -n 5 $$out.txt; echo "FAIL spare check stopped without the message for $$case"; status=1; fi; done; \
	exit $$status

# Full scan: the chain trace of the shift simulation counts every flip-flop but the spares. The bad case
# renames one spare flip-flop of the partition, which must then be found on no chain.
test-full-scan:
	@mkdir -p $(SIGNOFF_OUT)/spares_bad
	@sed 's/spare_i00_u0_sdfrtp_1_0/unchained_flop/' $(SIGNOFF_OUT)/sora_match/layout/final.v > $(SIGNOFF_OUT)/spares_bad/unchained.v
	@if $(PYTHON) scripts/scan_chains.py --top sora_match $(SIGNOFF_OUT)/spares_bad/unchained.v > $(SIGNOFF_OUT)/spares_bad/unchained.txt 2>&1; then \
	  echo "FAIL full scan passed a flip-flop on no chain"; exit 1; fi; \
	if grep -q '^sora_match: 1 flip-flops are on no chain$$' $(SIGNOFF_OUT)/spares_bad/unchained.txt; then \
	  tail -n 1 $(SIGNOFF_OUT)/spares_bad/unchained.txt; echo "PASS full scan failed on a flip-flop on no chain as it must"; \
	else cat $(SIGNOFF_OUT)/spares_bad/unchained.txt; echo "FAIL full scan stopped without a verdict"; exit 1; fi

# Picture of the routed top with its spare cells highlighted, cells alone drawn.
picture-spares:
	grep -v "^#" $(HANDOFF)/sora_lct_spares.csv | tail -n +2 | cut -d, -f4 > build/sora_lct/final/spare_cells.txt
	TECH_LEF=$(TECH_LEF) SC_LEF=$(CELL_LEF) ADDITIONAL_LEFS="$(SRAM_LEFS) $(PARTITION_RESULTS)/sora_match.lef" \
	IMAGE_DEF=build/sora_lct/final/sora_lct.def IMAGE_CELLS=build/sora_lct/final/spare_cells.txt \
	IMAGE_AREA="$$(awk '/^DIEAREA/ {print $$3 / 1000, $$4 / 1000, $$7 / 1000, $$8 / 1000; exit}' build/sora_lct/final/sora_lct.def)" IMAGE_WIDTH=1000 IMAGE_PNG=build/sora_lct/final/sora_lct_spares.png \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/scripts/save_image_eco.tcl > build/sora_lct/final/picture_spares.log 2>&1 \
		|| { tail -20 build/sora_lct/final/picture_spares.log; exit 1; }

.PHONY: spare-check spare-check-sora_match spare-check-sora_lct test-spare-check test-full-scan picture-spares

# CHANNEL USE AND CONGESTION
# The routing use of each channel of the macro field at the worst cut, and a picture of the gcells over the
# global router's adjusted capacity, from the top's global route (Sora-LCT floorplan notes, Channel plan).
CHANNEL_LEFS = $(SRAM_LEFS:%=--lef %) --lef $(PARTITION_RESULTS)/sora_match.lef

channel-use:
	$(call export_layout,sora_lct,5_1_grt.odb,build/sora_lct/grt)
	$(PYTHON) scripts/channel_use.py --def build/sora_lct/grt/sora_lct.def --guide $(TOP_RESULTS)/route.guide \
		$(CHANNEL_LEFS) --out build/sora_lct/grt/channel_use.txt
	$(PYTHON) scripts/congestion_map.py --def build/sora_lct/grt/sora_lct.def $(CHANNEL_LEFS) \
		--report build/sora_lct/flow/reports/sky130hd/sora_lct/base/congestion.rpt --png build/sora_lct/grt/congestion.png

.PHONY: channel-use

# SRAM SLICE
# A transistor-level slice of the 512x32 macro holds a port-1 read and a port-0 write open through long
# low clocks, with and without the release edges of the SRAM port clocks, at ss and ff (Sora-LCT design
# review, R29). About 15 minutes a deck at ss and longer at ff; not part of make signoff.
SLICE_DIR = build/slice

sram-slice:
	$(PYTHON) scripts/sram_slice.py gen $(SLICE_DIR) --corners ss ff
	$(PYTHON) scripts/sram_slice.py run $(SLICE_DIR) --jobs 4 --timeout 3600
	$(PYTHON) scripts/sram_slice.py report $(SLICE_DIR)

.PHONY: sram-slice

# ECO
# For an ECO on the routed top, the frozen sources stay as they are. The ECO's RTL and test changes are
# patches in eco/, applied in name order to a copy of the sources, whose design description names the
# copy's files. The bench faults are written again for the copy.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SOURCES = $(shell git ls-files rtl tests designs design.json 2>/dev/null || find rtl tests designs design.json -type f)

eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --design $(ECO_SRC)/design.json --copy $(ECO_SRC) --out $@
	rm -rf $(ECO_DIR)/faults
	mkdir -p $(ECO_DIR)/faults
	for fault in tests/faults/*.patch; do \
		sed -E 's#^(---|\+\+\+) (a|b)/(rtl|tests)/#\1 \2/$(ECO_SRC)/\3/#' $$fault > $(ECO_DIR)/faults/$$(basename $$fault); done

.PHONY: eco-src

include tools/eco.mk tools/eco_metal.mk tools/spare_trial.mk

# PARASITICS OF THE TOP'S VIEWS
# The timing views and the hand-off SPEF of the routed top are written on the extraction that sign-off
# times it on: the open tool's, of the exported DEF, with each corner's RC rules.
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEW_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(PARTITION_RESULTS)/sora_match.lef

# $1 folder of the exported layout, $2 corner, $3 RC rules, $4 level (default: sora_lct), $5 LEFs
define view_parasitics
	VIEW_LEFS="$(or $5,$(VIEW_LEFS))" VIEW_DEF=$1/$(or $4,sora_lct).def VIEW_RCX_RULES=$(RCX_RULES).$3.calibre \
	VIEW_SPEF=$1/$(or $4,sora_lct)_$2.spef openroad -no_splash -no_init -exit -threads $(CHECK_THREADS) \
		scripts/view_parasitics.tcl > $1/parasitics_$2.log 2>&1 || { tail -20 $1/parasitics_$2.log; exit 1; }
endef

# The partition's views, which the top's flow reads, are timed on the same extraction of its own
# exported layout.
view-parasitics-sora_match:
	test -f build/sora_match/final/sora_match.def
	$(call view_parasitics,build/sora_match/final,slow,max,sora_match,$(TECH_LEF) $(CELL_LEF))
	$(call view_parasitics,build/sora_match/final,typical,nom,sora_match,$(TECH_LEF) $(CELL_LEF))
	$(call view_parasitics,build/sora_match/final,fast,min,sora_match,$(TECH_LEF) $(CELL_LEF))

view-parasitics-sora_lct:
	test -f build/sora_lct/final/sora_lct.def
	$(call view_parasitics,build/sora_lct/final,slow,max)
	$(call view_parasitics,build/sora_lct/final,typical,nom)
	$(call view_parasitics,build/sora_lct/final,fast,min)

eco-view-parasitics:
	test -f build/eco/final/sora_lct.def
	$(call view_parasitics,build/eco/final,slow,max)
	$(call view_parasitics,build/eco/final,typical,nom)
	$(call view_parasitics,build/eco/final,fast,min)

.PHONY: view-parasitics-sora_lct view-parasitics-sora_match eco-view-parasitics

# HAND-OFF
# The views for chip assembly, from the routed layouts: GDS, abstract LEF, Liberty and SPEF for each
# corner, netlist and SDC of the top, and the partition's own views beside them.
HANDOFF = build/handoff
CORNER_NAMES = slow typical fast

# The abstract and the timing models carry a first line that names this target, since their copies
# in views/ are committed and compared with these at sign-off. The writer's own stamp line is dropped.
handoff: views-sora_lct
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sora_match
	cp build/sora_lct/final/sora_lct.gds build/sora_lct/final/sora_lct.v $(HANDOFF)/
	{ echo "# Abstract of sora_lct, generated by 'make handoff' from the routed top. Do not edit."; \
		grep -v '^# generated-by:' $(TOP_RESULTS)/sora_lct.lef; } > $(HANDOFF)/sora_lct.lef
	for corner in $(CORNER_NAMES); do \
		{ echo "/* Timing model of sora_lct at the $$corner corner, generated by 'make handoff' from the routed top. Do not edit. */"; \
		grep -v '^/\* generated-by:' $(TOP_RESULTS)/sora_lct_$$corner.lib; } > $(HANDOFF)/sora_lct_$$corner.lib; done
	for corner in $(CORNER_NAMES); do \
		cp build/sora_lct/final/sora_lct_$$corner.spef $(HANDOFF)/sora_lct_$$corner.spef; done
	cp constraints/sora_lct.func.sdc constraints/sora_lct.shift.sdc constraints/sora_lct.common.sdc $(HANDOFF)/
	cp build/sora_match/final/sora_match.gds build/sora_match/final/sora_match.v $(PARTITION_RESULTS)/sora_match.lef \
		$(foreach corner,$(CORNER_NAMES),$(PARTITION_RESULTS)/sora_match_$(corner).lib) $(HANDOFF)/sora_match/
	for corner in $(CORNER_NAMES); do \
		cp build/sora_match/final/sora_match_$$corner.spef $(HANDOFF)/sora_match/sora_match_$$corner.spef; done
	for level in sora_lct sora_match; do \
		$(PYTHON) scripts/spares.py map build/$$level/final/$$level.def --level $$level --lef $(CELL_LEF) \
			--out $(HANDOFF)/$${level}_spares.csv || exit 1; done
	ls -l $(HANDOFF) $(HANDOFF)/sora_match

# SLOT OF RELEASE 2.0
# Die, rows, macros and pins of the 2.0 top, which later releases keep; written once from the routed top
# built at the 2.0 release commit (4f6a7e3), as the frozen table's start.
SLOT_LAYOUT ?= build/sora_lct/final/sora_lct.def

slot-2.0:
	test -f $(SLOT_LAYOUT)
	mkdir -p views/2.0
	$(PYTHON) scripts/slot_def.py --def $(SLOT_LAYOUT) --macro 'sky130_sram_.*' --macro sora_match \
		--note "Slot of release 2.0 (die, rows, macros and pins), generated by 'make slot-2.0' from its routed top. Do not edit." \
		--out views/2.0/sora_lct_slot.def

.PHONY: slot-2.0

# SCAN CHAINS AGAINST ANOTHER LAYOUT
# The chain map of this build's routed netlists against that of another build's, as of a release commit
# (CHAIN_BASE, that build's folder), flop by flop and chain by chain with the inversions and clocks; then
# three changed maps, each of which the comparison must fail: two flops swapped, one inversion flipped,
# and the map of a copy of the routed top with one flop taken off its chain. That copy is made by
# scripts/scan_chains.py --bypass, which stops on a flop whose scan input net is an escaped name, so the first
# flop of chain 4 from position 50 that it takes is used.
CHAIN_DIR := build/scan/chains
CHAIN_NETLISTS = build/sora_lct/final/sora_lct.v build/sora_match/final/sora_match.v
CHAIN_BASE ?=

# $1 case, $2 text that the failure must print, $3 what was changed
define chain_bad_case
	if $(PYTHON) scripts/chain_map.py compare $(CHAIN_DIR)/sora_lct.map $(CHAIN_DIR)/$1.map > $(CHAIN_DIR)/$1.log 2>&1; then \
	  echo "FAIL chain compare passed with $3"; exit 1; fi; \
	if grep -q "^$2" $(CHAIN_DIR)/$1.log && grep -q '^FAIL chain maps differ' $(CHAIN_DIR)/$1.log; then \
	  grep "^$2" $(CHAIN_DIR)/$1.log | head -n 2; echo "PASS chain compare with $3 failed as it must"; \
	else cat $(CHAIN_DIR)/$1.log; echo "FAIL chain compare with $3 failed without: $2"; exit 1; fi
endef

chain-compare:
	@test -n "$(CHAIN_BASE)" || { echo "FAIL chain compare: CHAIN_BASE names no build folder"; exit 1; }
	@for netlist in $(CHAIN_NETLISTS) $(CHAIN_NETLISTS:build/%=$(CHAIN_BASE)/%); do \
	  test -f $$netlist || { echo "FAIL chain compare: no $$netlist"; exit 1; }; done
	@mkdir -p $(CHAIN_DIR)
	$(PYTHON) scripts/chain_map.py map --top sora_lct --out $(CHAIN_DIR)/base.map $(CHAIN_NETLISTS:build/%=$(CHAIN_BASE)/%)
	$(PYTHON) scripts/chain_map.py map --top sora_lct --out $(CHAIN_DIR)/sora_lct.map $(CHAIN_NETLISTS)
	$(PYTHON) scripts/chain_map.py compare $(CHAIN_DIR)/base.map $(CHAIN_DIR)/sora_lct.map
	@awk '$$1 == 3 && $$2 == 100 { keep = $$5; held = $$0; next } \
	  $$1 == 3 && $$2 == 101 { name = $$5; $$5 = keep; print; split(held, f, " "); f[5] = name; \
	  print f[1], f[2], f[3], f[4], f[5]; next } { print }' $(CHAIN_DIR)/sora_lct.map > $(CHAIN_DIR)/swapped.map
	@$(call chain_bad_case,swapped,chain 3 position 100: flop ,two flops of chain 3 swapped)
	@awk '$$1 == 5 && $$2 == 200 { $$3 = 1 - $$3 } { print }' $(CHAIN_DIR)/sora_lct.map > $(CHAIN_DIR)/inverted.map
	@$(call chain_bad_case,inverted,chain 5 position 200: inversion ,an inversion flipped on chain 5)
	@for position in $$(seq 50 69); do \
	  flop=$$(awk -v p=$$position '$$1 == 4 && $$2 == p { print $$5 }' $(CHAIN_DIR)/sora_lct.map); \
	  $(PYTHON) scripts/scan_chains.py --top sora_lct --bypass "$$flop" --bypass-out $(CHAIN_DIR)/dropped.v \
	    build/sora_lct/final/sora_lct.v > $(CHAIN_DIR)/dropped_copy.log 2>&1 && break; \
	  rm -f $(CHAIN_DIR)/dropped.v; done; \
	test -f $(CHAIN_DIR)/dropped.v || { echo "FAIL chain compare: no flop of chain 4 taken off"; exit 1; }; \
	echo "chain 4 position $$position: $$flop taken off its chain"; \
	length=$$(awk '$$1 == "chain" && $$2 == 4 { print $$3 }' $(CHAIN_DIR)/sora_lct.map); \
	$(PYTHON) scripts/chain_map.py map --top sora_lct --out $(CHAIN_DIR)/dropped.map \
	  $(CHAIN_DIR)/dropped.v build/sora_match/final/sora_match.v > /dev/null && \
	$(call chain_bad_case,dropped,chain 4: $$length flops against $$(($$length - 1)),a flop taken off chain 4 in the netlist)

.PHONY: chain-compare

# The committed copies of the release's abstract, timing models and spare maps.
views-release: handoff
	cp $(HANDOFF)/sora_lct.lef $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/sora_lct_$(corner).lib) \
		$(HANDOFF)/sora_lct_spares.csv $(HANDOFF)/sora_match_spares.csv views/

.PHONY: views-release
