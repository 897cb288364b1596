export DESIGN_NAME = sora_match
export DESIGN_NICKNAME = sora_match
export PLATFORM = sky130hd

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
BUILD_DIR ?= $(PROJECT_ROOT)/build
# Steps that need the router's own commands or options are procedures in the tools' hooks.
export TOOL_HOOKS ?= $(PROJECT_ROOT)/tools/hooks.tcl
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/sora_match/synth/sora_match.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sora_match.flow.sdc

# LIBRARIES
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TYPICAL_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

# Every cell outside the approved list is barred from every step that adds or resizes cells.
DONT_USE_LIST ?= $(BUILD_DIR)/cells/dont_use.txt
ifeq ($(wildcard $(DONT_USE_LIST)),)
  $(error $(DONT_USE_LIST) is missing: generate the approved cell list first)
endif
export DONT_USE_CELLS := $(shell cut -f1 $(DONT_USE_LIST))

# OUTLINE
# The block is sized for 50% of its core at its synthesized area, before scan and repair add their
# share, and stands 1.1 times as tall as it is wide for the 291 input pins on its west edge.
# OUTLINE_CELL_AREA is the measured synthesized area and fixes the outline at RTL freeze.
export OUTLINE_CELL_AREA ?= 92010
export OUTLINE_UTILIZATION = 0.50
export OUTLINE_ASPECT = 1.1
export CORE_MARGIN_X = 4.6
export CORE_MARGIN_Y = 5.44
CORE_WIDTH := $(shell awk 'BEGIN { area = $(OUTLINE_CELL_AREA) / $(OUTLINE_UTILIZATION); \
                 printf "%.2f", int(sqrt(area / $(OUTLINE_ASPECT)) / 0.46 + 0.5) * 0.46 }')
CORE_HEIGHT := $(shell awk 'BEGIN { area = $(OUTLINE_CELL_AREA) / $(OUTLINE_UTILIZATION); \
                  printf "%.2f", int(area / $(CORE_WIDTH) / 2.72 + 0.5) * 2.72 }')
export DIE_AREA := $(shell awk 'BEGIN { printf "0 0 %.2f %.2f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN_X), \
                     $(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y) }')
export CORE_AREA := $(shell awk 'BEGIN { printf "%.2f %.2f %.2f %.2f", $(CORE_MARGIN_X), $(CORE_MARGIN_Y), \
                      $(CORE_MARGIN_X) + $(CORE_WIDTH), $(CORE_MARGIN_Y) + $(CORE_HEIGHT) }')

# FLOORPLAN
# The flow's floorplan step offers no earlier hook than FOOTPRINT_TCL (meant for pad rings) before
# its timing repair, so the approved list is applied there.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins_sora_match.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_sora_match.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/grid_check.tcl

# ROUTING LAYERS
# The block routes on met1 to met4 and has its supply pins on met4, so the top crosses it on met5.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl

# SPARE CELLS
# Islands of the spare mix go onto the global placement, each register within SPARE_RADIUS um of one
# (Sora-LCT specification, Spare cells).
export SPARE_MIX = $(PROJECT_ROOT)/flow/spare_mix.txt
export SPARE_TIE = sky130_fd_sc_hd__conb_1
export SPARE_RADIUS = 130

# SCAN
# The block's own ports carry its two chains, both on clk_core.
export SCAN_CHAINS = clk_core:0,1

# CLOCK TREE
# The port budgets follow the tree, so timing is repaired in the hook once the constraints have
# been read again. SDC_FILE is gone by then, hence a name of its own.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cell_padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export REPAIR_SDC_FILE = $(PROJECT_ROOT)/constraints/sora_match.flow.sdc
export HOLD_SLACK_MARGIN = 0.15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antenna_repair.tcl

# VIEWS
# The routed block's views are timed on wires extracted with each corner's rules.
export ABSTRACT_SOURCE ?= 6_final
RCX_RULE_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
export SLOW_RCX_RULES = $(RCX_RULE_DIR)/rules.openrcx.sky130A.max.calibre
export TYPICAL_RCX_RULES = $(RCX_RULE_DIR)/rules.openrcx.sky130A.nom.calibre
export FAST_RCX_RULES = $(RCX_RULE_DIR)/rules.openrcx.sky130A.min.calibre
