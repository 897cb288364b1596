export DESIGN_NAME = sora_lct
export DESIGN_NICKNAME = sora_lct
export PLATFORM = sky130hd

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
BUILD_DIR ?= $(PROJECT_ROOT)/build
# Steps that need the router's own commands or options are procedures in the tools' hooks.
export TOOL_HOOKS ?= $(PROJECT_ROOT)/tools/hooks.tcl
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/sora_lct/synth/sora_lct.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sora_lct.flow.sdc

# MACROS
# The SRAMs' run-time views drop the kit's 0.04 ns pin slew limit and add antenna gate areas. The
# partition's views come from its own run, until it is routed from its placement.
SRAM_VIEW_DIR ?= $(BUILD_DIR)/sram
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
PARTITION_RESULTS ?= $(BUILD_DIR)/sora_match/flow/results/sky130hd/sora_match/base
SRAM_LIBS := $(foreach sram,$(SRAMS),$(SRAM_VIEW_DIR)/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEW_DIR)/$(sram).lef) $(PARTITION_RESULTS)/sora_match.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds) \
                        $(BUILD_DIR)/sora_match/final/sora_match.gds

# LIBRARIES
# The SRAMs have a typical view only, which serves both corners under the SDC's derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS) $(PARTITION_RESULTS)/sora_match_slow.lib
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS) $(PARTITION_RESULTS)/sora_match_fast.lib
export TYPICAL_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS) $(PARTITION_RESULTS)/sora_match_typical.lib

# Every cell outside the approved list is barred from every step that adds or resizes cells.
DONT_USE_LIST ?= $(BUILD_DIR)/cells/dont_use.txt
ifeq ($(wildcard $(DONT_USE_LIST)),)
  $(error $(DONT_USE_LIST) is missing: generate the approved cell list first)
endif
export DONT_USE_CELLS := $(shell cut -f1 $(DONT_USE_LIST))

# OUTLINE
# The core height is the macro stack of the lookup field with its channels, in whole rows, and the die
# is 1.5 times as wide as it is tall, with a margin of 4 rows and 20 sites inside it (Sora-LCT
# floorplan notes, Outline). OUTLINE_CELL_AREA is the measured synthesized area of both levels, which
# the floorplan check holds to the netlists.
export OUTLINE_CELL_AREA ?= 247582
export OUTLINE_SRAM_AREA = 2088636
export CORE_ROWS = 583
export CORE_MARGIN_X = 9.2
export CORE_MARGIN_Y = 10.88
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(CORE_ROWS) * 2.72 + 2 * $(CORE_MARGIN_Y) }')
DIE_WIDTH := $(shell awk 'BEGIN { printf "%.2f", 1.5 * $(DIE_HEIGHT) }')
CORE_WIDTH := $(shell awk 'BEGIN { printf "%.2f", int(($(DIE_WIDTH) - 2 * $(CORE_MARGIN_X)) / 0.46) * 0.46 }')
export DIE_AREA := 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA := $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell awk 'BEGIN { printf "%.2f %.2f", \
                      $(CORE_MARGIN_X) + $(CORE_WIDTH), $(DIE_HEIGHT) - $(CORE_MARGIN_Y) }')

# FLOORPLAN
# The flow's floorplan step offers no earlier hook than FOOTPRINT_TCL (meant for pad rings) before
# its timing repair, so the approved list is applied there.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins_sora_lct.tcl
export PIN_SLOT_DEF = $(PROJECT_ROOT)/views/1.1/sora_lct_slot.def
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place_sora_lct.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/placement_blockages.tcl
# The macro placer finds every macro fixed and only keeps cells this far off them.
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_sora_lct.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/grid_spares.tcl

# ROUTING LAYERS
# Signals route on met1 to met4, and met5 carries the supply alone.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl

# SPARE CELLS
# Islands of the spare mix, each register within SPARE_RADIUS um of one, from the committed plan
# (Sora-LCT specification, Spare cells). They are placed after the grid, since islands dropped onto the
# global placement pushed the logic of the channels aside and cost 0.32 ns of setup. The plan comes
# from the flow's own planning on its placement without a plan (make spare-plan-sora_lct), with the
# register places of the last routed top where there is one, and the islands nearest the registers of
# the counter clear of 1.1 hold more units.
export SPARE_PLAN = $(PROJECT_ROOT)/flow/sora_lct/spare_plan.txt
export SPARE_MIX = $(PROJECT_ROOT)/flow/spare_mix.txt
export SPARE_TIE = sky130_fd_sc_hd__conb_1
export SPARE_RADIUS = 200
export SPARE_MACRO_KEEPOUT = 10
export SPARE_ECO = $(PROJECT_ROOT)/flow/sora_lct/spare_eco.txt

# SCAN
# clk_gem flops take chains 0 and 1 and clk_core flops chains 2 to 5. Chains 6 and 7 pass through
# the partition's own scan ports and are stitched in its run.
export SCAN_CHAINS = clk_gem:0,1 clk_core:2,3,4,5
# The asynchronous inputs: the scan stitch keeps a synchronizer's first stage on one of them next to its
# second stage, and the placement guard takes that stage as bounded by the SDC's max delay from the pin.
export ASYNC_INPUTS = rst_core_n rst_gem_n

# CLOCK TREE
# The tree is built without the partition's clock pin, which is fed afterwards from the net that
# clocks the partition's registers with the top's. An SRAM clock pin more than 0.15 ns off the
# registers that talk to its SRAM gets a buffer of its own. The port budgets follow the tree, so
# timing is repaired in the hook once the constraints have been read again. SDC_FILE is gone by
# then, hence a name of its own.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_detach_macros.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair_sora_lct.tcl
export REPAIR_SDC_FILE = $(PROJECT_ROOT)/constraints/sora_lct.flow.sdc
export HOLD_SLACK_MARGIN = 0.15
# The tree is evened out on a global route of the placed design within the tree step, and trimmed at
# its leaves on the routing step's own global routes, both with estimates from the slow extraction rules
# (Sora-LCT floorplan notes, Clock tree).
export CTS_EVEN_SKEW = 0.08
export CTS_EVEN_SLEW = 0.21
export CLOCK_ESTIMATE_RULES = $(SLOW_RCX_RULES)
# In the smaller outline the packet check from the stub input registers to the configuration unit runs
# about 700 um along the port-0 channel, and came to +0.50 ns at sign-off when repair stopped at zero
# slack, so repair keeps 0.4 ns in hand.
export SETUP_SLACK_MARGIN = 0.4

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers_sora_lct.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/clock_trim_sora_lct.tcl
# Antennas are left to the repair after detailed routing, which bridges with metal. Diodes or
# repeaters on the global routes loaded the long nets across the lookup field and broke their slew.
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
RCX_RULE_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
export SLOW_RCX_RULES = $(RCX_RULE_DIR)/rules.openrcx.sky130A.max.calibre
export TYPICAL_RCX_RULES = $(RCX_RULE_DIR)/rules.openrcx.sky130A.nom.calibre
export FAST_RCX_RULES = $(RCX_RULE_DIR)/rules.openrcx.sky130A.min.calibre

# HAND-OFF VIEWS
export ABSTRACT_SOURCE ?= 6_final
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap_sora_lct.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair_sora_lct.tcl
