# CLOCK TRIM ON THE GLOBAL ROUTES
source $::env(TOOL_HOOKS)
source [file join [file dirname [info script]] clock_trim.tcl]
estimate_by_rules $::env(CLOCK_ESTIMATE_RULES)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
global_route -start_incremental
estimate_parasitics -global_routing
clock_trim $::env(REPORTS_DIR)/5_1_clock_trim.txt {estimate_parasitics -global_routing} 0.05 1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
