# CLOCK TREE REPORT
# Every register clock pin of the top on a sign-off run's routed layout at one corner: its clock, place,
# early and late arrival of the rising edge (with the SDC's derates), and the clock cells on its way
# from the port, root first. scripts/clock_tree_table.py reads the list into arrival ranges by region
# and by level.
set out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : ""}]
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
# With ESTIMATE_DB, a flow database is read instead and its wires are estimated from its global routes
# with the extraction rules of ESTIMATE_RULES, as the tree step and the trim see them.
if {[info exists ::env(ESTIMATE_DB)]} {
  read_db $::env(ESTIMATE_DB)
} else {
  read_db $out/layout/final.odb
  read_spef $out/parasitics/$corner.spef
}
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(ESTIMATE_DB)]} {
  source $::env(TOOL_HOOKS)
  estimate_by_rules $::env(ESTIMATE_RULES)
  estimate_parasitics -global_routing
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc place_of {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  return [list [format %.1f $x] [format %.1f $y]]
}

# The clock cells from the port to a pin: each step takes the driver of the pin's net and goes on from
# that cell's clock or buffer input.
proc way_to {pin} {
  set steps {}
  set here $pin
  for {set guard 0} {$guard < 64} {incr guard} {
    set net [get_nets -quiet -of_objects $here]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set next ""
    foreach input $inputs {
      if {[lindex [split [get_full_name $input] /] end] in {A CLK}} {
        set next $input
      }
    }
    # An inverting stage passes the port's rising edge as a falling one, which comes first.
    set rise [get_property $driver arrival_max_rise]
    set fall [get_property $driver arrival_max_fall]
    lappend steps "[get_full_name $cell]:$master:[format %.3f [expr {min($rise, $fall)}]]"
    if {$next eq ""} {
      break
    }
    set here $next
  }
  return [lreverse $steps]
}

set report [open $::env(REPORT) w]
puts $report "# clock tree report, $corner: clock, pin, x, y, early, late, cells from the port (name:master:late arrival of the edge from the port's rise at its output)"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sky130_sram_* $master] || [string match sora_match* $master]} {
      continue
    }
    lassign [place_of $cell] x y
    puts $report [join [list $clock_name [get_full_name $pin] $x $y \
                         [format %.4f [get_property $pin arrival_min_rise]] \
                         [format %.4f [get_property $pin arrival_max_rise]] {*}[way_to $pin]] "\t"]
  }
}
close $report
puts "clock tree report: [exec wc -l < $::env(REPORT)] lines in $::env(REPORT)"
