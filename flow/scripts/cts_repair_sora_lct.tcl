# MACRO CLOCK PINS ON THE REGISTER TREE
# The partition's registers are to be clocked with the top's registers, so its clock pin is fed the
# mean register arrival less the partition's own insertion delay. No tree net passes near the pin,
# so a buffer beside the pin is fed from the free net (no clock gate and no inversion ahead of it)
# within reach that brings the pin nearest that aim. Estimates decide between the nearest few.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# TREE EVENED ON GLOBAL ROUTES
# Placement estimates miss the detours and layer changes of the routed clock nets: the tree that they
# balanced to 0.13 ns spread over 0.45 ns once extracted (release 2.0), while estimates on a global
# route with the extraction rules followed sign-off's arrival at each register to 0.03 ns (one
# standard deviation). The tree is therefore evened out on a global route of the placed design, with
# the SRAM clock pins held off, since their feeds follow below. That route serves the estimates only,
# and the routing step starts afresh.
if {$::env(CTS_EVEN_SKEW) > 0} {
  source $::env(TOOL_HOOKS)
  source [file join [file dirname [info script]] global_route_setup_sora_lct.tcl]
  global_route
  set held {}
  foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin_name {clk0 clk1} {
      set iterm [$inst findITerm $pin_name]
      if {[$iterm getNet] != "NULL"} {
        lappend held [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  even_clock_trees $::env(CLOCK_ESTIMATE_RULES) $::env(CTS_EVEN_SKEW) $::env(CTS_EVEN_SLEW)
  foreach entry $held {
    lassign $entry iterm net
    $iterm connect $net
  }
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  puts "clock plan: tree evened on a global route with [llength $held] SRAM clock pins held off"
}
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_feed.tcl]

set hung {}
foreach entry $::macro_clock_pins {
  lassign $entry port inst_name pin_name
  set inst [$block findInst $inst_name]
  set insertion [partition_insertion $::env(SLOW_LIB_FILES) [[$inst getMaster] getName]]
  set times [talking_arrivals $inst $port]
  set aim [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $insertion}]
  set miss [hang_on_tree $block [$inst findITerm $pin_name] $port $aim ""]
  lappend hung [list $inst_name/$pin_name $miss]
}

# The SRAMs stay with the tree builder, but a pin that it clocks more than 0.15 ns off the registers
# that talk to its SRAM gets a buffer of its own where that comes nearer. Every SRAM clock pin stands
# behind its port's clock gate, whose delay the tree builder does not see, so the buffer feeds the
# gate's clock input, aimed the pin's miss earlier. The SRAMs are listed first, since a feed may remove
# tree cells that it leaves without a sink.
set srams {}
foreach inst [$block getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
foreach inst $srams {
  set times [talking_arrivals $inst clk_core]
  set aim [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach pin_name {clk0 clk1} {
    set iterm [$inst findITerm $pin_name]
    set miss [expr {[clock_arrival [iterm_name $iterm] clk_core slow] - $aim}]
    if {abs($miss) <= 0.15} {
      continue
    }
    set driver [clock_driver [$iterm getNet]]
    set fed $iterm
    set fed_aim $aim
    if {$driver != "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
      set fed [[$driver getInst] findITerm CLK]
      set fed_aim [expr {[clock_arrival [iterm_name $fed] clk_core slow] - $miss}]
    }
    set new_miss [hang_on_tree $block $fed clk_core $fed_aim $miss]
    if {$new_miss ne ""} {
      lappend hung [list [iterm_name $iterm] $new_miss]
    }
  }
}

# BALANCE AT THE MACROS
set report [open $::env(REPORTS_DIR)/4_cts_macro_clocks.txt w]
puts $report [format "clk_core registers: mean %.3f ns at the slow corner" [register_mean clk_core slow]]
foreach entry $hung {
  puts $report [format "%s fed by a buffer of its own, %+.3f ns from its aim" {*}$entry]
}
puts $report [format "%-58s %8s %8s %8s %8s %5s" pin arrival mean min max count]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set times [talking_arrivals $inst clk_core]
  set insertion 0.0
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    set insertion [partition_insertion $::env(SLOW_LIB_FILES) [[$inst getMaster] getName]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL" || [[$iterm getMTerm] getName] ni {clk0 clk1 clk_core}} {
      continue
    }
    set arrival [expr {[clock_arrival [iterm_name $iterm] clk_core slow] + $insertion}]
    puts $report [format "%-58s %8.3f %+8.3f %+8.3f %+8.3f %5d" [iterm_name $iterm] $arrival \
                    [expr {$arrival - [tcl::mathop::+ {*}$times] / [llength $times]}] \
                    [expr {$arrival - [tcl::mathfunc::max {*}$times]}] [expr {$arrival - [tcl::mathfunc::min {*}$times]}] \
                    [llength $times]]
  }
}
close $report
puts "clock plan: [llength $hung] macro clock pins fed by buffers of their own"

# TIMING REPAIR BEHIND THE TREE
# The port budgets count from the registers' mean clock arrival, which the constraints can find only
# once the tree is built. They are read again here, and the repair follows.
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# SUMMARY
set summary [open $::env(REPORTS_DIR)/4_cts_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "setup worst slack, %s corner %.3f ns" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "hold worst slack, %s corner %.3f ns" $corner [worst_slack -min -corner $corner]]
}
close $summary
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.txt
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_cts_latency.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $::env(REPORTS_DIR)/4_cts_paths.txt
report_checks -path_delay max -scenes slow >> $::env(REPORTS_DIR)/4_cts_paths.txt
report_checks -path_delay min -scenes fast >> $::env(REPORTS_DIR)/4_cts_paths.txt
