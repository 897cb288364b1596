# ECO ON THE ROUTED TOP
# The changed registers' new input cones go into the routed 1.0 database, the gates that then drive
# nothing are swept, and only the new cells are placed, repaired and routed. Every start cell keeps
# its place and every untouched net its wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_EDITS)

remove_fillers
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
set start_nets {}
foreach net [$block getNets] {
  lappend start_nets [$net getName]
}
global_route -start_incremental

# NETS OF THE EDIT LIST
# A pin of a new cell joins a new net, or the net of a start cell's output pin or of a port.
proc eco_net {kind args} {
  global block
  switch $kind {
    new {
      set name [lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: start cell $name is missing"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "eco: port [lindex $args 0] is missing"
      }
      return [$bterm getNet]
    }
  }
  error "eco: unknown reference $kind"
}

# NEW CELLS
set touched_nets [dict create]
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach entry $eco_pins {
  set inst [$block findInst [lindex $entry 0]]
  set iterm [$inst findITerm [lindex $entry 1]]
  set net [eco_net {*}[lrange $entry 2 end]]
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# CHANGED REGISTERS
# Each data pin leaves its old net for the new cone, and the old net is swept below if nothing else
# reads it.
set old_nets {}
foreach entry $eco_registers {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst eq "NULL"} {
    error "eco: register [lindex $entry 0] is missing"
  }
  set iterm [$inst findITerm [lindex $entry 1]]
  set old_net [$iterm getNet]
  lappend old_nets [$old_net getName]
  dict set touched_nets [$old_net getName] 1
  $iterm disconnect
  set net [eco_net {*}[lrange $entry 2 end]]
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# DEAD GATES
# A logic cell whose outputs reach no pin and no port goes, and then the cells that fed it only.
proc net_is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_cells {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [net_is_read $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_is_read [$iterm getNet]]} {
        set read 1
      }
    }
    if {$read} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal]} {
        dict set touched_nets [$input_net getName] 1
        lappend queue [$input_net getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed"
foreach name [lsort $removed_cells] {
  puts "eco: removed $name"
}

# PLACEMENT
# A new cell starts at the mean place of the start cells on its nets, or of the new cells placed so
# far, and is then legalized with every other cell locked.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
for {set pass 0} {$pass < 20 && [dict size $placed] < [llength $new_cells]} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $new_cells $other_inst] < 0 || [dict exists $placed [$other_inst getName]]} {
          lappend points [inst_centre $other_inst]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] < [llength $new_cells]} {
  error "eco: [expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}
global_connect

set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
    lappend start_cells $inst
  }
}

proc legalize_new_cells {start_cells} {
  set statuses {}
  foreach inst $start_cells {
    lappend statuses [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  source $::env(PRE_DETAIL_PLACE_TCL)
  detailed_placement
  foreach inst $start_cells status $statuses {
    $inst setPlacementStatus $status
  }

  # The 1.0 layout has decap cells beside tie cells, put in after its last legalization, so the
  # placement is checked without the tie cells' padding.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
}
legalize_new_cells $start_cells

# REPAIR
# Only what the ECO made is repaired: every start cell and net is held, so that buffers and sizes
# change on the new cones alone.
set held_nets {}
foreach inst $start_cells {
  $inst setDoNotTouch 1
}
foreach name $start_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $touched_nets $name]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst $start_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend repair_cells $inst
  }
}
puts "eco: [llength $repair_cells] cells added by repair"
foreach inst $repair_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
legalize_new_cells $start_cells
global_connect

# ROUTING
# Every net whose pins changed loses its wires and is routed again. The others keep theirs.
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Long rerouted nets can break the antenna rules again, so diodes go in and the router runs once more.
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3
  legalize_new_cells $start_cells
  detailed_route {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_fill.odb
