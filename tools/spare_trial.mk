# SPARE TRIAL
# A metal-only fix on the routed top of the release: spares of the islands wired onto existing
# nets, the changed nets routed with every other wire held, and the result judged by
# signoff/sora_lct_trial.toml (Sora-LCT specification, Using a spare). The edits leave the function as
# it is, so the synthesized netlist stays the reference.
TRIAL = build/spare_trial
TRIAL_FLOW = $(abspath $(TRIAL))/flow
TRIAL_RESULTS = $(TRIAL_FLOW)/results/sky130hd/sora_lct/base
TRIAL_START_DEF ?= build/sora_lct/final/sora_lct.def
TRIAL_LEFS = TECH_LEF=$(TECH_LEF) SC_LEF=$(CELL_LEF) \
	ADDITIONAL_LEFS="$(abspath $(SRAM_LEFS)) $(PARTITION_RESULTS)/sora_match.lef"

# {pair NET UNIT} puts the unit's two inv_2 in series on NET, {buffer NET UNIT} its buf_2. The two
# below come from spare-trial-pick on the 2.0 layout. Islands 14 and 11 lie north and east of the
# partition, in two of the least used channels of the top, and no group of the counter clear draws on
# them (the spare check takes the groups' cells, repair buffers included, from islands 0, 1, 12 and 15
# to 21). Both nets are synthesis's, so a layout of the same netlist has them whatever its buffers and
# clock tree are named. On a 1.3 development layout a buffer on u_lookup._0899_ from spare_i03_u0 left
# a short between its two nets on met2.
TRIAL_EDITS ?= {pair u_lct_builder._0207_ spare_i14_u0} {buffer u_lct_builder._0131_ spare_i11_u0}

# CANDIDATES
# Nets within TRIAL_REACH um of a unit's inv_2 pair or buf_2, with TRIAL_MIN_SLACK ns of setup slack
# at the slow corner by the flow's own extraction.
TRIAL_PICK = build/spare_trial_pick
TRIAL_REACH ?= 100
TRIAL_MIN_SLACK ?= 2.0

spare-trial-pick:
	mkdir -p $(TRIAL_PICK)
	$(TRIAL_LEFS) TRIAL_START_DEF=$(TRIAL_START_DEF) \
	TRIAL_LIBS="$(SLOW_CELL_LIB) $(abspath $(SRAM_LIBS)) $(PARTITION_RESULTS)/sora_match_slow.lib" \
	TRIAL_SDC=$(TOP_RESULTS)/6_final.sdc TRIAL_SPEF=$(TOP_RESULTS)/6_final.spef \
	TRIAL_REACH=$(TRIAL_REACH) TRIAL_MIN_SLACK=$(TRIAL_MIN_SLACK) TRIAL_CANDIDATES=$(TRIAL_PICK)/candidates.txt \
		$(PIN_CPUS) $(LAYPNR) -exit -no_init flow/scripts/spare_trial_pick.tcl > $(TRIAL_PICK)/pick.log 2>&1 \
		|| { tail -20 $(TRIAL_PICK)/pick.log; exit 1; }
	grep '^trial pick' $(TRIAL_PICK)/pick.log

# LAYOUT
# The edit and routing session writes the DEF before routing, with every other net's wires as routed,
# and the one after; the routed nets' wiring goes from the second into the first. The flow's final
# report and GDS merge then run from the spliced layout, in a flow folder of their own.
define trial_flow_call
	$(PIN_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/sora_lct/config.mk \
		WORK_HOME=$(TRIAL_FLOW) OPENROAD_EXE=$(LAYPNR) \
		SYNTH_NETLIST_FILES=$(CURDIR)/build/sora_lct/synth/sora_lct.v SDC_FILE=$(CURDIR)/constraints/sora_lct.flow.sdc \
		NUM_CORES=$(THREADS) $1
endef

spare-trial:
	test -f $(TRIAL_START_DEF)
	rm -rf $(TRIAL)
	mkdir -p $(TRIAL)/edit $(TRIAL)/final $(TRIAL_RESULTS)
	$(TRIAL_LEFS) TRIAL_START_DEF=$(TRIAL_START_DEF) TRIAL_DIR=$(TRIAL)/edit TRIAL_EDITS='$(TRIAL_EDITS)' \
		$(PIN_CPUS) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/scripts/spare_trial.tcl > $(TRIAL)/edit/trial.log 2>&1 \
		|| { tail -20 $(TRIAL)/edit/trial.log; exit 1; }
	grep '^spare trial' $(TRIAL)/edit/trial.log
	$(PYTHON) scripts/eco_splice.py --placed $(TRIAL)/edit/trial_placed.def --routed $(TRIAL)/edit/trial_routed.def \
		--nets $(TRIAL)/edit/routed_nets.txt --out $(TRIAL)/edit/trial_spliced.def
	$(TRIAL_LEFS) TRIAL_SPLICED_DEF=$(TRIAL)/edit/trial_spliced.def TRIAL_DIR=$(TRIAL)/edit \
	TRIAL_DB=$(TRIAL_RESULTS)/6_1_fill.odb \
		$(PIN_CPUS) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/scripts/spare_trial_finish.tcl > $(TRIAL)/edit/finish.log 2>&1 \
		|| { tail -20 $(TRIAL)/edit/finish.log; exit 1; }
	grep -E '^spare trial|check_drc:' $(TRIAL)/edit/finish.log
	@if [ -s $(TRIAL)/edit/spliced_drc.rpt ]; then echo "FAIL spare trial: rule violations at the new wiring"; exit 1; fi
	cp $(TOP_RESULTS)/6_final.sdc $(TRIAL_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TRIAL_RESULTS)/6_1_fill.sdc
	$(call trial_flow_call,do-6_final.sdc do-6_report do-gds)
	LAYOUT_DB=$(TRIAL_RESULTS)/6_final.odb LAYOUT_DEF=$(TRIAL)/final/sora_lct.def LAYOUT_NETLIST=$(TRIAL)/final/sora_lct.v \
		$(LAYPNR) -exit -no_init scripts/write_layout.tcl > $(TRIAL)/final/export.log 2>&1 \
		|| { tail -20 $(TRIAL)/final/export.log; exit 1; }
	$(PYTHON) flow/scripts/gds_pin_metal.py $(TRIAL_RESULTS)/6_final.gds $(TRIAL)/final/sora_lct.gds
	$(MAKE) --no-print-directory spare-trial-check

# The li1 pads of the routed nets' mcon vias, before and after, must lie on their nets' li1 pins, since
# the frozen check leaves li1 unheld. The spare check then reads the trial layout with the used spares'
# pins no longer held to their tie nets, and the mask list follows.
spare-trial-check:
	$(PYTHON) scripts/via_pads.py $(TRIAL_START_DEF) --lef $(CELL_LEF) --nets $(TRIAL)/edit/routed_nets.txt --label start
	$(PYTHON) scripts/via_pads.py $(TRIAL)/final/sora_lct.def --lef $(CELL_LEF) --nets $(TRIAL)/edit/routed_nets.txt --label trial
	$(call spare_check,sora_lct,$(TRIAL)/final/sora_lct.def) --used $(TRIAL)/edit/used.txt > $(TRIAL)/spares.txt; \
		status=$$?; cat $(TRIAL)/spares.txt; exit $$status
	$(MAKE) --no-print-directory spare-trial-masks

# The bad case moves the first li1 pad of the first routed net 1 um along its wire, off its pin.
spare-trial-pads-bad:
	mkdir -p $(TRIAL)/bad
	net=$$(head -n 1 $(TRIAL)/edit/routed_nets.txt); \
	perl -0pe "s/(\n *- \Q$$net\E .*?li1 \( )(\d+)/\$$1.(\$$2+1000)/se" $(TRIAL)/final/sora_lct.def > $(TRIAL)/bad/pads.def
	@if cmp -s $(TRIAL)/final/sora_lct.def $(TRIAL)/bad/pads.def; then echo "FAIL via pads bad case: no pad moved"; exit 1; fi
	@if $(PYTHON) scripts/via_pads.py $(TRIAL)/bad/pads.def --lef $(CELL_LEF) --nets $(TRIAL)/edit/routed_nets.txt \
	    --label bad > $(TRIAL)/bad/pads.txt; then \
	  cat $(TRIAL)/bad/pads.txt; echo "FAIL via pads passed a pad off its pin"; exit 1; fi; \
	if grep -q '^FAIL via pads: bad: 1 of ' $(TRIAL)/bad/pads.txt; then \
	  cat $(TRIAL)/bad/pads.txt; echo "PASS via pads failed on the moved pad as it must"; \
	else cat $(TRIAL)/bad/pads.txt; echo "FAIL via pads stopped without a verdict"; exit 1; fi

# MASKS
# The layers of the trial GDS that differ from the release's, compared flat where the cells differ: only
# mcon to met4 may. The bad cases are the trial GDS with a standard cell moved by a site, and with a
# met5 rectangle added.
TRIAL_START_GDS ?= $(TRIAL_START_DEF:.def=.gds)

spare-trial-masks:
	$(KLAYOUT_PYTHON) scripts/mask_diff.py compare $(TRIAL_START_GDS) $(TRIAL)/final/sora_lct.gds \
		--top sora_lct --label trial | tee $(TRIAL)/masks.txt; exit $${PIPESTATUS[0]}

spare-trial-masks-bad:
	@mkdir -p $(TRIAL)/bad
	@status=0; for entry in $(MASK_BAD_CASES); do \
	  case=$${entry%%:*}; message=$${entry#*:}; out=$(TRIAL)/bad/masks_$$case; \
	  $(KLAYOUT_PYTHON) scripts/mask_diff.py $$case $(TRIAL)/final/sora_lct.gds --top sora_lct --out $$out.gds \
	    > $$out.log 2>&1 || { cat $$out.log; status=1; continue; }; \
	  if $(KLAYOUT_PYTHON) scripts/mask_diff.py compare $(TRIAL_START_GDS) $$out.gds --top sora_lct \
	      --label $$case > $$out.txt 2>&1; then \
	    echo "FAIL mask diff passed the trial GDS of bad case $$case"; status=1; \
	  elif grep -q "^FAIL mask diff $$case: .*$$message" $$out.txt; then \
	    grep 'bad case' $$out.log; echo "PASS mask diff failed on bad case $$case of the trial as it must"; \
	  else tail -n 5 $$out.txt; echo "FAIL mask diff stopped without the layers of bad case $$case"; status=1; fi; done; \
	exit $$status

# SIGN-OFF OF THE TRIAL
TRIAL_CHECKS ?= frozen,equiv,structure,routing,antenna,slack,electrical,lvs

spare-trial-signoff:
	signoff run signoff/sora_lct_trial.toml --only $(TRIAL_CHECKS) --out $(SIGNOFF_OUT)/trial

# The bad case adds one buffer to the trial layout, which the frozen check must refuse.
spare-trial-bad:
	mkdir -p $(TRIAL)/bad
	$(TRIAL_LEFS) TRIAL_DEF=$(TRIAL)/final/sora_lct.def TRIAL_BAD_DEF=$(TRIAL)/bad/sora_lct.def TRIAL_EDITS='$(TRIAL_EDITS)' \
		$(LAYPNR) -exit -no_init flow/scripts/spare_trial_bad.tcl > $(TRIAL)/bad/bad.log 2>&1 \
		|| { tail -20 $(TRIAL)/bad/bad.log; exit 1; }
	cp $(TRIAL)/final/sora_lct.gds $(TRIAL)/bad/sora_lct.gds
	@if signoff run signoff/sora_lct_trial.toml -D trial=$(TRIAL)/bad --only frozen --out $(SIGNOFF_OUT)/trial_bad \
	    > $(TRIAL)/bad/signoff.log 2>&1; then \
	  echo "FAIL spare trial bad case: the frozen check passed a layout with a new cell"; exit 1; fi; \
	if grep -q 'fail base_layers' $(TRIAL)/bad/signoff.log; then \
	  grep -E '^(FAIL|PASS) +frozen|fail base_layers' $(TRIAL)/bad/signoff.log; \
	  echo "PASS spare trial bad case: the frozen check refused the new cell as it must"; \
	else tail -n 10 $(TRIAL)/bad/signoff.log; echo "FAIL spare trial bad case: the frozen check stopped without the new cell"; exit 1; fi

.PHONY: spare-trial-pick spare-trial spare-trial-check spare-trial-pads-bad spare-trial-masks spare-trial-masks-bad \
	spare-trial-signoff spare-trial-bad
