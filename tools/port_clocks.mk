# SRAM PORT CLOCK CHECK
# Needs the variables of tools/sim.mk, which is included first.
# The bench runs with watches bound into both SRAM wrappers and the lookup: no port may be clocked in a
# cycle that does not select it, outside scan shift, but port 1 at a write and port 0 after one, which must
# be clocked; no copad table port may be selected but for a slot or a table write in its place of the
# schedule; and each port's clock edges are counted.
PORT_WATCH := tests/tb/sram_port_watch.sv
PORT_RUNS ?= workload config reset_core
PORT_DIR := $(SIM_DIR)/port_clocks
PORT_BAD_PATCH := tests/faults/lookup_read_gate_stuck_on.patch

# $1 file list, $2 run, $3 log
define port_clock_run
	poppy sim -f $1 $(SIM_BENCH) $(PORT_WATCH) --top $(SIM_TOP) --seed $(SIM_SEED) \
	  +test=$2 +period_ns=$(SIM_PERIOD_NS) > $3 2>&1
endef

# $1 log: passes on BENCH PASS, eight port counts, the schedule's count and no failure
define port_clock_verdict
grep -qx 'BENCH PASS' $1 && ! grep -q 'BENCH FAIL' $1 && ! grep -q '^PORT CLOCK FAIL' $1 && \
  [ "$$(grep -c '^PORT CLOCK .* cycles ' $1)" = 8 ] && grep -q '^PORT SCHEDULE .* unneeded selects 0$$' $1
endef

port-clocks: $(SIM_POPPY_FILES) $(PORT_WATCH)
	@mkdir -p $(PORT_DIR)
	@status=0; for run in $(PORT_RUNS); do \
	  $(call port_clock_run,$(SIM_POPPY_FILES),$$run,$(PORT_DIR)/$$run.log); \
	  if $(call port_clock_verdict,$(PORT_DIR)/$$run.log); then echo "PASS port clocks $$run"; \
	  else grep -m 4 -E '^PORT CLOCK FAIL|BENCH FAIL' $(PORT_DIR)/$$run.log || tail -n 20 $(PORT_DIR)/$$run.log; \
	    echo "FAIL port clocks $$run (log $(PORT_DIR)/$$run.log)"; status=1; fi; done; \
	grep '^PORT CLOCK .* cycles ' $(PORT_DIR)/workload.log | sed 's/^PORT CLOCK sora_lct_tb.dut./workload /; s/.u_port_watch//'; \
	exit $$status

# $1 patch, $2 patched files, $3 folder, $4 expected message (extended regular expression)
define port_clock_bad_case
	@rm -rf $3 && mkdir -p $3/rtl
	@cp $2 $3/rtl/
	@patch -s -d $3 -p1 < $1
	@sed $(foreach file,$2,-e 's|^$(file)$$|$3/$(file)|') $(SIM_POPPY_FILES) > $3/files.f
	@for file in $2; do grep -q "^$3/$$file\$$" $3/files.f || { echo "FAIL port clocks: no $$file to replace"; exit 1; }; done
	@$(call port_clock_run,$3/files.f,workload,$3/workload.log); \
	if $(call port_clock_verdict,$3/workload.log); then \
	  echo "FAIL port clocks passed with $(notdir $1)"; exit 1; fi; \
	if grep -Eq '^PORT CLOCK FAIL .*$4' $3/workload.log && grep -qx 'BENCH PASS' $3/workload.log; then \
	  grep -m 2 '^PORT CLOCK FAIL' $3/workload.log; echo "PASS port clocks failed on $(notdir $1) as it must"; \
	else tail -n 20 $3/workload.log; echo "FAIL port clocks stopped without a verdict on $(notdir $1)"; exit 1; fi
endef

# The bad cases hold the port-1 gates of the copad tables open, select bank 0 of each copy for every
# valid slot, leave the LCT tables' port 1 unclocked at a write, and leave port 0 of one copad bank
# unclocked after a write. None changes an output, and each must fail.
test-port-clocks: $(SIM_POPPY_FILES) $(PORT_WATCH)
	$(call port_clock_bad_case,$(PORT_BAD_PATCH),rtl/sora_sram_512x32.sv,$(PORT_DIR)/bad_gate,gen_bank.* port 1 clocked while deselected)
	$(call port_clock_bad_case,tests/faults/lookup_select_unneeded.patch,rtl/sora_lookup.sv,$(PORT_DIR)/bad_select,bank 0 selected for no slot)
	$(call port_clock_bad_case,tests/faults/table_read_kept_at_write.patch,rtl/sora_sram_256x32.sv,$(PORT_DIR)/bad_release,gen_table.* no edge to end an access next to a write)
	$(call port_clock_bad_case,tests/faults/lookup_write_kept_in_one_bank.patch,rtl/sora_sram_512x32.sv rtl/sora_lookup.sv,$(PORT_DIR)/bad_bank_release,gen_copy\[1\]\.gen_bank\[1\]\.u_ram\.u_port_watch no edge to end an access next to a write)

.PHONY: port-clocks test-port-clocks
