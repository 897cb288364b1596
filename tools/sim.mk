# SIMULATION

SIM_DIR := build/sim
SIM_TOP := sora_lct_tb
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 12.475
SIM_THREADS ?= 8

design_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))' 2>/dev/null)
SIM_RTL := $(call design_json,d["files"])
SIM_INC := $(call design_json,d.get("inc") or [])
SIM_BENCH := $(call design_json,d["bench"]["files"])
SIM_TESTS := $(patsubst +test=%,%,$(filter +test=%,$(call design_json,d["bench"]["plusargs"])))

# KIT MODELS
# The SRAM models print every access, so the runs take a copy with VERBOSE cleared. Verilator takes the
# behavioural cell models of tests/tb/kit_cells.sv, and Poppy the kit's own.
SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref
SIM_CELLS := $(SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SIM_VERILATOR_CELLS := tests/tb/kit_cells.sv
SIM_SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SIM_SRAMS := $(patsubst %,$(SIM_DIR)/models/%.v,$(SIM_SRAM_NAMES))

$(SIM_DIR)/models/%.v: $(SIM_KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed 's/VERBOSE = 1/VERBOSE = 0/' $< > $@

# A run passes on a BENCH PASS line and no BENCH FAIL, whatever the simulator prints after it.
define sim_verdict
if grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); then echo "PASS $(2)"; \
else tail -n 30 $(1); echo "FAIL $(2) (log $(1))"; exit 1; fi
endef

# VERILATOR
SIM_VERILATOR := $(SIM_DIR)/verilator/sim
SIM_VERILATOR_RUNS := $(addprefix sim-verilator-,$(SIM_TESTS))

$(SIM_VERILATOR): design.json $(SIM_RTL) $(SIM_BENCH) $(SIM_VERILATOR_CELLS) $(SIM_SRAMS)
	@test -n "$(SIM_RTL)" -a -n "$(SIM_TESTS)" || { echo "design.json gives no RTL files or no bench runs"; exit 1; }
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SIM_THREADS) \
	  --top-module $(SIM_TOP) --Mdir $(@D) -o sim $(addprefix -I,$(SIM_INC)) $(SIM_VERILATOR_CELLS) $(SIM_SRAMS) \
	  $(SIM_RTL) $(SIM_BENCH) > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

$(SIM_VERILATOR_RUNS): sim-verilator-%: $(SIM_VERILATOR)
	@$(SIM_VERILATOR) +test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/verilator/$*.log 2>&1; \
	$(call sim_verdict,$(SIM_DIR)/verilator/$*.log,verilator $*)

sim-verilator: $(SIM_VERILATOR_RUNS)

# POPPY
# Poppy compiles and runs in one call, so each run reads the same option file.
SIM_POPPY_FILES := $(SIM_DIR)/poppy/files.f
SIM_POPPY_RUNS := $(addprefix sim-poppy-,$(SIM_TESTS))

$(SIM_POPPY_FILES): design.json $(SIM_SRAMS)
	@test -n "$(SIM_RTL)" -a -n "$(SIM_TESTS)" || { echo "design.json gives no RTL files or no bench runs"; exit 1; }
	@mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= '--timescale 1ns/1ps' $(addprefix -I,$(SIM_INC)) \
	  $(SIM_CELLS) $(SIM_SRAMS) $(SIM_RTL) > $@

$(SIM_POPPY_RUNS): sim-poppy-%: $(SIM_POPPY_FILES)
	@poppy sim -f $(SIM_POPPY_FILES) $(SIM_BENCH) --top $(SIM_TOP) --seed $(SIM_SEED) \
	  +test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy/$*.log 2>&1; \
	$(call sim_verdict,$(SIM_DIR)/poppy/$*.log,poppy $*)

sim-poppy: $(SIM_POPPY_RUNS)

sim: sim-verilator sim-poppy

.PHONY: sim sim-verilator sim-poppy $(SIM_VERILATOR_RUNS) $(SIM_POPPY_RUNS)
