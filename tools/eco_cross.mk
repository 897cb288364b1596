# ECO CROSS CHECK
# Needs the variables of tools/tools.mk and tools/sim.mk, which are included first.
# Each release's bench must fail on the other release's netlist: the 1.3 bench and cases on the ECO's top, and
# the bench and cases of the patched copy on the 1.3 top. Poppy runs the netlists with the kit's cell models and
# the SRAM models of the bench runs, and the bench holds scan_en and test_mode at 0.
ECO_TOP_NETLIST ?= build/eco/final/sora_lct.v
FROZEN_TOP_NETLIST ?= build/sora_lct/final/sora_lct.v
PARTITION_NETLIST ?= build/sora_match/final/sora_match.v
CROSS_DIR ?= build/eco_cross
CROSS_THREADS ?= 4
CROSS_FROZEN_BENCH := tests/tb/sora_lct_tb.sv
CROSS_ECO_BENCH := build/eco/src/tests/tb/sora_lct_tb.sv
CROSS_FROZEN_RUNS ?= config fifo
CROSS_ECO_RUNS ?= config align

# A run counts only when it ends in BENCH FAIL, every error that the bench counted is printed, and each is a
# readback response of ID (0x00) or STATUS (0x05) whose value alone differs. A crash, a compile error, an
# unknown output, a wrong LCT or a suppressed report therefore fails the check.
CROSS_READBACK := ^ERROR test [a-z0-9_]+ cycle [0-9]+ \([0-9.]+ ns\): lct_word\[31:0\] expected (40|45)[0-9a-f]{6}( \(outcome branch [0-9]+\))? seen \1[0-9a-f]{6}$$

# $1 log, $2 what ran
define cross_verdict
counted=$$(sed -n 's/^test [a-z0-9_]*: .* \([0-9][0-9]*\) errors$$/\1/p' $1); \
readbacks=$$(grep -Ec '$(CROSS_READBACK)' $1); \
if grep -qx 'BENCH PASS' $1; then \
  echo "FAIL eco cross: $2 passed"; status=1; \
elif ! grep -q '^BENCH FAIL' $1 || [ -z "$$counted" ]; then \
  tail -n 20 $1; echo "FAIL eco cross: $2 stopped without a verdict (log $1)"; status=1; \
elif [ "$$readbacks" -gt 0 ] && [ "$$readbacks" = "$$counted" ]; then \
  grep -E -m 2 '$(CROSS_READBACK)' $1; echo "PASS eco cross: $2 failed on $$readbacks ID and STATUS readbacks alone"; \
else \
  grep '^ERROR' $1 | grep -Ev '$(CROSS_READBACK)' | head -n 4; \
  echo "FAIL eco cross: $2 counted $$counted errors, of which $$readbacks are ID or STATUS readbacks"; status=1; \
fi
endef

# $1 folder, $2 run name, $3 netlists, $4 bench, $5 test, $6 what ran
define cross_run
printf '%s\n' '--threads $(CROSS_THREADS)' '--timescale 1ns/1ps' $(SIM_CELLS) $(SIM_SRAMS) $3 $4 > $1/$2.f; \
$(call simulate_gates,$1/$2.f,$(SIM_TOP),+test=$5 +period_ns=$(SIM_PERIOD_NS)) > $1/$2.log 2>&1; \
$(call cross_verdict,$1/$2.log,$6)
endef

# $1 ECO top, $2 1.3 top, $3 folder
define eco_cross
for netlist in $1 $2 $(PARTITION_NETLIST); do \
  test -f $$netlist || { echo "FAIL eco cross: no netlist $$netlist"; exit 1; }; done; \
mkdir -p $3; \
status=0; \
for test in $(CROSS_FROZEN_RUNS); do \
  $(call cross_run,$3,frozen_bench.$$test,$1 $(PARTITION_NETLIST),$(CROSS_FROZEN_BENCH),$$test,1.3 bench test=$$test on $1); \
done; \
for test in $(CROSS_ECO_RUNS); do \
  $(call cross_run,$3,eco_bench.$$test,$2 $(PARTITION_NETLIST),$(CROSS_ECO_BENCH),$$test,1.4 bench test=$$test on $2); \
done; \
exit $$status
endef

eco-cross: eco-src $(SIM_SRAMS) test-eco-cross-readback
	@$(call eco_cross,$(ECO_TOP_NETLIST),$(FROZEN_TOP_NETLIST),$(CROSS_DIR))

# The bad case gives the 1.3 top as the ECO's too, so the 1.3 bench passes on it and the check must fail.
test-eco-cross: eco-src $(SIM_SRAMS) test-eco-cross-readback
	@mkdir -p $(CROSS_DIR)
	@if ( $(call eco_cross,$(FROZEN_TOP_NETLIST),$(FROZEN_TOP_NETLIST),$(CROSS_DIR)/same) ) > $(CROSS_DIR)/same.log 2>&1; then \
	  cat $(CROSS_DIR)/same.log; echo "FAIL eco cross passed with the 1.3 top given as the ECO's"; exit 1; fi; \
	if grep -q '^FAIL eco cross: 1.3 bench test=.* passed$$' $(CROSS_DIR)/same.log; then \
	  grep '^FAIL eco cross' $(CROSS_DIR)/same.log; echo "PASS eco cross failed on the 1.3 top given as the ECO's, as it must"; \
	else tail -n 20 $(CROSS_DIR)/same.log; echo "FAIL eco cross stopped without the 1.3 bench passing"; exit 1; fi

# The readback pattern takes the ID and STATUS responses, and none of these: another register or counter, an
# address that changed, a high word, a control output or an unknown value.
CROSS_TAKEN := \
  'ERROR test config cycle 50 (624.750 ns): lct_word[31:0] expected 405c7a03 seen 405c7a02' \
  'ERROR test align cycle 420 (5249.750 ns): lct_word[31:0] expected 4500001f (outcome branch 0) seen 4500000f'
CROSS_REFUSED := \
  'ERROR test fifo cycle 348 (4351.750 ns): lct_word[31:0] expected 55000002 seen 55000001' \
  'ERROR test config cycle 60 (748.500 ns): lct_word[31:0] expected 41000007 seen 41000005' \
  'ERROR test config cycle 60 (748.500 ns): lct_word[31:0] expected 45000003 seen 40000003' \
  'ERROR test fifo cycle 348 (4351.750 ns): lct_word[31:0] expected 45000003 or one more, seen 45000004' \
  'ERROR test align cycle 300 (3749.750 ns): lct_word[31:0] expected 9c0a5a5b seen 00000000' \
  'ERROR test align cycle 300 (3749.750 ns): lct_word[63:32] expected 45000003 seen 4500000f' \
  'ERROR test align cycle 300 (3749.750 ns): lct_strobe expected 1 seen 0, lct_bc0 expected 0 seen 0' \
  'ERROR test align cycle 300 (3749.750 ns): lct_word[31:0] expected 4500000f seen 450000xf' \
  'ERROR test align cycle 300 (3749.750 ns): unknown output after reset, lct_word 0 lct_strobe x lct_bc0 0'

test-eco-cross-readback:
	@status=0; \
	for line in $(CROSS_TAKEN); do \
	  printf '%s\n' "$$line" | grep -Eq '$(CROSS_READBACK)' || { echo "FAIL eco cross readback: refused $$line"; status=1; }; done; \
	for line in $(CROSS_REFUSED); do \
	  printf '%s\n' "$$line" | grep -Eq '$(CROSS_READBACK)' && { echo "FAIL eco cross readback: took $$line"; status=1; }; done; \
	[ $$status = 0 ] && echo "PASS eco cross readback: 2 lines taken, 9 refused"; exit $$status

.PHONY: eco-cross test-eco-cross test-eco-cross-readback
