# ECO CROSS CHECK
# Needs the variables of tools/tools.mk and tools/sim.mk, which are included first.
# Each release's bench must fail on the other release's netlist: the 1.0 bench and cases on the ECO's top, and
# the bench and cases of the patched copy on the 1.0 top. Poppy runs the netlists with the kit's cell models and
# the SRAM models of the bench runs, and the bench holds scan_en and test_mode at 0.
ECO_TOP_NETLIST ?= build/eco/final/sora_lct.v
FROZEN_TOP_NETLIST ?= build/sora_lct/final/sora_lct.v
PARTITION_NETLIST ?= build/sora_match/final/sora_match.v
CROSS_DIR ?= build/eco_cross
CROSS_THREADS ?= 4
CROSS_FROZEN_BENCH := tests/tb/sora_lct_tb.sv
CROSS_ECO_BENCH := build/eco/src/tests/tb/sora_lct_tb.sv
CROSS_FROZEN_RUNS ?= config
CROSS_ECO_RUNS ?= config bc0

# A run counts only when it ends in BENCH FAIL and every ERROR line is a readback response of ID (0x00) or of a
# counter (0x10 to 0x1B) whose value alone differs. A crash, a compile error, an unknown output or a wrong LCT
# therefore fails the check.
CROSS_READBACK := ^ERROR test [a-z0-9_]+ cycle [0-9]+ \([0-9.]+ ns\): lct_word\[31:0\] expected (40|5[0-9ab])[0-9a-f]{6}( or one more)?( \(outcome branch [0-9]+\))?,? seen \1[0-9a-f]{6}$$

# $1 log, $2 what ran
define cross_verdict
if grep -qx 'BENCH PASS' $1; then \
  echo "FAIL eco cross: $2 passed"; status=1; \
elif ! grep -q '^BENCH FAIL' $1; then \
  tail -n 20 $1; echo "FAIL eco cross: $2 stopped without a verdict (log $1)"; status=1; \
elif ! grep '^ERROR' $1 | grep -v 'further reports suppressed' | grep -Evq '$(CROSS_READBACK)' \
    && grep -Eq '$(CROSS_READBACK)' $1; then \
  grep -E -m 2 '$(CROSS_READBACK)' $1; echo "PASS eco cross: $2 failed on a readback"; \
else \
  grep -m 4 '^ERROR' $1; echo "FAIL eco cross: $2 failed on something other than an ID or counter readback"; status=1; \
fi
endef

# $1 folder, $2 run name, $3 netlists, $4 bench, $5 test, $6 what ran
define cross_run
printf '%s\n' '--threads $(CROSS_THREADS)' '--timescale 1ns/1ps' $(SIM_CELLS) $(SIM_SRAMS) $3 $4 > $1/$2.f; \
$(call simulate_gates,$1/$2.f,$(SIM_TOP),+test=$5 +period_ns=$(SIM_PERIOD_NS)) > $1/$2.log 2>&1; \
$(call cross_verdict,$1/$2.log,$6)
endef

# $1 ECO top, $2 1.0 top, $3 folder
define eco_cross
for netlist in $1 $2 $(PARTITION_NETLIST); do \
  test -f $$netlist || { echo "FAIL eco cross: no netlist $$netlist"; exit 1; }; done; \
mkdir -p $3; \
status=0; \
for test in $(CROSS_FROZEN_RUNS); do \
  $(call cross_run,$3,frozen_bench.$$test,$1 $(PARTITION_NETLIST),$(CROSS_FROZEN_BENCH),$$test,1.0 bench test=$$test on $1); \
done; \
for test in $(CROSS_ECO_RUNS); do \
  $(call cross_run,$3,eco_bench.$$test,$2 $(PARTITION_NETLIST),$(CROSS_ECO_BENCH),$$test,1.1 bench test=$$test on $2); \
done; \
exit $$status
endef

eco-cross: eco-src $(SIM_SRAMS)
	@$(call eco_cross,$(ECO_TOP_NETLIST),$(FROZEN_TOP_NETLIST),$(CROSS_DIR))

# The bad case gives the 1.0 top as the ECO's too, so the 1.0 bench passes on it and the check must fail.
test-eco-cross: eco-src $(SIM_SRAMS)
	@mkdir -p $(CROSS_DIR)
	@if ( $(call eco_cross,$(FROZEN_TOP_NETLIST),$(FROZEN_TOP_NETLIST),$(CROSS_DIR)/same) ) > $(CROSS_DIR)/same.log 2>&1; then \
	  cat $(CROSS_DIR)/same.log; echo "FAIL eco cross passed with the 1.0 top given as the ECO's"; exit 1; fi; \
	if grep -q '^FAIL eco cross: 1.0 bench test=.* passed$$' $(CROSS_DIR)/same.log; then \
	  grep '^FAIL eco cross' $(CROSS_DIR)/same.log; echo "PASS eco cross failed on the 1.0 top given as the ECO's, as it must"; \
	else tail -n 20 $(CROSS_DIR)/same.log; echo "FAIL eco cross stopped without the 1.0 bench passing"; exit 1; fi

.PHONY: eco-cross test-eco-cross
