# SRAM PORT CLOCK CHECK
# Needs the variables of tools/sim.mk, which is included first.
# The bench runs with a watch bound into both SRAM wrappers: no port may be clocked in a cycle that does
# not select it, outside scan shift, and each port's clock edges are counted. The bad case holds the port-1
# gate of the copad table banks open and must fail.
PORT_WATCH := tests/tb/sram_port_watch.sv
PORT_RUNS ?= workload config reset_core
PORT_DIR := $(SIM_DIR)/port_clocks
PORT_BAD_PATCH := tests/faults/lookup_read_gate_stuck_on.patch

# $1 file list, $2 run, $3 log
define port_clock_run
	poppy sim -f $1 $(SIM_BENCH) $(PORT_WATCH) --top $(SIM_TOP) --seed $(SIM_SEED) \
	  +test=$2 +period_ns=$(SIM_PERIOD_NS) > $3 2>&1
endef

# $1 log: passes on BENCH PASS, eight port counts and no deselected edge
define port_clock_verdict
grep -qx 'BENCH PASS' $1 && ! grep -q 'BENCH FAIL' $1 && ! grep -q '^PORT CLOCK FAIL' $1 && \
  [ "$$(grep -c '^PORT CLOCK .* cycles ' $1)" = 8 ]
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

test-port-clocks: $(SIM_POPPY_FILES) $(PORT_WATCH)
	@rm -rf $(PORT_DIR)/bad && mkdir -p $(PORT_DIR)/bad/rtl
	@cp rtl/sora_sram_512x32.sv $(PORT_DIR)/bad/rtl/
	@patch -s -d $(PORT_DIR)/bad -p1 < $(PORT_BAD_PATCH)
	@sed 's|^rtl/sora_sram_512x32.sv$$|$(PORT_DIR)/bad/rtl/sora_sram_512x32.sv|' $(SIM_POPPY_FILES) > $(PORT_DIR)/bad/files.f
	@grep -q '^$(PORT_DIR)/bad/rtl/sora_sram_512x32.sv$$' $(PORT_DIR)/bad/files.f || { echo "FAIL port clocks: no wrapper to replace"; exit 1; }
	@$(call port_clock_run,$(PORT_DIR)/bad/files.f,workload,$(PORT_DIR)/bad/workload.log); \
	if $(call port_clock_verdict,$(PORT_DIR)/bad/workload.log); then \
	  echo "FAIL port clocks passed with the port-1 gates of the copad tables stuck on"; exit 1; fi; \
	if grep -q '^PORT CLOCK FAIL .*gen_bank.* port 1 clocked while deselected' $(PORT_DIR)/bad/workload.log \
	    && grep -qx 'BENCH PASS' $(PORT_DIR)/bad/workload.log; then \
	  grep -m 2 '^PORT CLOCK FAIL' $(PORT_DIR)/bad/workload.log; echo "PASS port clocks failed on the stuck gates as it must"; \
	else tail -n 20 $(PORT_DIR)/bad/workload.log; echo "FAIL port clocks stopped without a verdict"; exit 1; fi

.PHONY: port-clocks test-port-clocks
