# FOUR-STATE RESET CHECK
# Needs the variables of tools/sim.mk, which is included first.
# The run starts with every register, memory and input unknown. tests/cases/xcheck must pass, and
# tests/cases/xcheck_unwritten, which reads tables that were never written, must fail on an unknown control output.
XCHECK_BENCH := tests/tb/sora_xcheck_tb.sv
XCHECK_DIR := $(SIM_DIR)/poppy

xcheck-pass: $(SIM_POPPY_FILES) $(XCHECK_BENCH)
	@poppy sim -f $(SIM_POPPY_FILES) $(XCHECK_BENCH) --top sora_xcheck_tb --seed $(SIM_SEED) \
	  +test=xcheck > $(XCHECK_DIR)/xcheck.log 2>&1; \
	$(call sim_verdict,$(XCHECK_DIR)/xcheck.log,poppy xcheck)

xcheck-fail: $(SIM_POPPY_FILES) $(XCHECK_BENCH)
	@if poppy sim -f $(SIM_POPPY_FILES) $(XCHECK_BENCH) --top sora_xcheck_tb --seed $(SIM_SEED) \
	  +test=xcheck_unwritten > $(XCHECK_DIR)/xcheck_unwritten.log 2>&1; then \
	  echo "FAIL poppy xcheck_unwritten passed, so the check does not see unknown outputs"; exit 1; fi; \
	if grep -q 'unknown control output' $(XCHECK_DIR)/xcheck_unwritten.log; then \
	  grep -m 3 'unknown control output' $(XCHECK_DIR)/xcheck_unwritten.log; \
	  echo "PASS poppy xcheck_unwritten failed as it must"; \
	else tail -n 20 $(XCHECK_DIR)/xcheck_unwritten.log; \
	  echo "FAIL poppy xcheck_unwritten failed without an unknown control output"; exit 1; fi

xcheck: xcheck-pass xcheck-fail

.PHONY: xcheck xcheck-pass xcheck-fail
