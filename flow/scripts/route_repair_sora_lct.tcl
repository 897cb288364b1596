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

# PARTITION FEED ON THE ROUTED WIRES
# The partition's feed was aimed on placement estimates, and its 2.5 mm wire put the partition's port
# registers 0.22 ns ahead of the top's registers that talk to them once routed (p124), against 0.06 ns
# foretold. It is aimed again here, at the same aim, on the extracted wires.
source [file join [file dirname [info script]] clock_feed.tcl]
set report [open $::env(REPORTS_DIR)/5_2_clock_trim.txt a]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match sky130_sram_* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk_core]
  set times [talking_arrivals $inst clk_core]
  set aim [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [partition_insertion $::env(SLOW_LIB_FILES) [$master getName]]}]
  lassign [aim_feed_again $iterm clk_core $aim] before after old_tap old_buffer tap buffer
  puts $report [format "%s: %+.3f ns from its aim through %s and %s, now %+.3f ns through %s and %s" [iterm_name $iterm] \
                  $before $old_tap $old_buffer $after $tap $buffer]
}
close $report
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

# TIMING AFTER THE TRIMS
# The trims and the feed come after the repair on the routed wires above, so it runs once more.
routed_repair $::env(SLOW_RCX_RULES)
check_antennas -report_file $::env(REPORTS_DIR)/drt_repair_antennas.log

# The routing obstructions over the SRAMs have served.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
