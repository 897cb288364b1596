# REPAIR ON THE ROUTED WIRES
# Long nets across the lookup field are routed round the crowded column gap, and their routed load can
# break a limit that the estimates met, such as the SRAMs' 27.6 fF on dout. Timing and limits are
# repaired on wires extracted with the slow corner's rules, and the changed nets routed again. The
# router's own commands for these two steps stand in the hooks of TOOL_HOOKS.
source $::env(TOOL_HOOKS)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
routed_repair $::env(SLOW_RCX_RULES)

# LIMITS ON NETS HELD BY TEST_MODE
# Nets that test_mode holds constant get no slew in the repairs above, but sign-off still holds
# them to the limit, and one SRAM select net across the field came to 1.62 ns there. With test_mode
# free, slew and load are repaired with 15% in hand, since sign-off gives each cut more resistance
# than these rules, and the changed nets are routed again.
unset_case_analysis [get_ports test_mode]
routed_extract $::env(SLOW_RCX_RULES)
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10

# CLOCK TRIM ON THE ROUTED WIRES
# The leaves are trimmed once more on the extracted wires, which the trim on the global routes could
# only foretell to within about 0.1 ns, and resized cells are routed again with the repair's changes.
source [file join [file dirname [info script]] clock_trim.tcl]
clock_trim $::env(REPORTS_DIR)/5_2_clock_trim.txt {} 0.03 0
detailed_placement
foreach inst [lsort -unique $::clock_trim_changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getWire] != "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
set_case_analysis 0 [get_ports test_mode]
check_antennas -report_file $::env(REPORTS_DIR)/drt_repair_antennas.log

# The routing obstructions over the SRAMs have served.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
