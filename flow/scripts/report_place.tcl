# PLACEMENT REPORT
# Timing with placement parasitics at both corners, area and utilization, a routability check, and
# the placed DEF for the open tools and the early sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set summary $::env(REPORTS_DIR)/3_place_summary.txt
set paths $::env(REPORTS_DIR)/3_place_paths.txt
set report [open $summary w]

# TIMING
puts $report [format "setup worst slack, slow corner %.3f ns" [worst_slack -max -corner slow]]
puts $report [format "setup total negative slack, slow corner %.3f ns" [total_negative_slack -max -corner slow]]
puts $report [format "setup worst slack, fast corner %.3f ns" [worst_slack -max -corner fast]]
puts $report [format "hold worst slack, fast corner %.3f ns" [worst_slack -min -corner fast]]
puts $report [format "hold total negative slack, fast corner %.3f ns" [total_negative_slack -min -corner fast]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $paths
report_checks -path_delay max -scenes slow -fields {slew cap fanout} >> $paths
report_checks -path_delay min -scenes fast >> $paths

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {__tap} [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "core %.2f x %.2f um, %.0f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts $report [format "cells %d, %.0f um2; taps %.0f um2; macros %.0f um2" $cells $cell_area $tap_area $macro_area]
puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" \
                [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# ROUTABILITY
source $::env(TOOL_HOOKS)
set clean [place_routability $::env(REPORTS_DIR)/3_place_congestion.rpt]
puts $report "routability [expr {$clean ? "clean" : "congested"}]"
close $report

write_def $::env(RESULTS_DIR)/3_place.def

# GUARDS
# An unconstrained endpoint or an illegal placement stops the flow here. Names in the SDC that match
# nothing are caught by the early sign-off run on this DEF. The first stage of a synchronizer on an
# asynchronous input (ASYNC_INPUTS) has no clocked arrival, so it is listed too. It passes only
# when every path to it starts at such an input and is bounded by the SDC's max delay.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set async_inputs [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {}}]
set open_endpoints {}
set bounded_count 0
foreach line [lrange [split $unconstrained "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set bounded 0
  foreach path [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 100 -endpoint_path_count 100] {
    set start [get_full_name [get_property $path startpoint]]
    if {$start ni $async_inputs || [get_property $path slack] eq "INF"} {
      set bounded 0
      break
    }
    set bounded 1
  }
  if {$bounded} {
    incr bounded_count
    puts "placement guard: $name is bounded by the max delay from an asynchronous input"
  } else {
    lappend open_endpoints $name
  }
}
set listed 0
regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $unconstrained -> listed
if {[string match "*unconstrained*" $unconstrained] && ($listed == 0 || $listed != $bounded_count + [llength $open_endpoints])} {
  error "placement guard: cannot read the unconstrained endpoints: $unconstrained"
}
if {[llength $open_endpoints] > 0} {
  error "placement guard: unconstrained endpoints $open_endpoints"
}
check_placement -verbose
