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
# The new cells go where the wires to the cells around them are shortest: each moves to the mean of
# the centres of its nets' other pins, over many rounds, with the start cells fixed. They are then
# legalized with every other cell locked.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set position [dict create]
foreach inst $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {![dict exists $new_names [[$other getInst] getName]]} {
        lappend points [inst_centre [$other getInst]]
      }
    }
  }
  if {[llength $points] > 0} {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
if {[dict size $position] == 0} {
  error "eco: no new cell has a start cell on its nets"
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_cells {
    set centres {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set x 0.0
      set y 0.0
      set count 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new_names [$other_inst getName]]} {
          if {![dict exists $position [$other_inst getName]]} {
            continue
          }
          lassign [dict get $position [$other_inst getName]] px py
        } else {
          lassign [inst_centre $other_inst] px py
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
      if {$count > 0} {
        lappend centres [list [expr {$x / $count}] [expr {$y / $count}]]
      }
    }
    if {[llength $centres] > 0} {
      set x 0.0
      set y 0.0
      foreach centre $centres {
        set x [expr {$x + [lindex $centre 0]}]
        set y [expr {$y + [lindex $centre 1]}]
      }
      dict set position [$inst getName] [list [expr {$x / [llength $centres]}] [expr {$y / [llength $centres]}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $position [$inst getName]]} {
    error "eco: new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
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
# PIN CLEARANCE
# A start net with met1 wires or cuts over a pin of a new cell must be routed again to free the pin, so
# each new cell moves, within a few rows and sites, to the legal place where the fewest such wires
# cross its pins, and the nearest of those.
proc shape_layer {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [[$via getBottomLayer] getName]
  }
  return [[$shape getTechLayer] getName]
}

proc grid_keys {x0 y0 x1 y1 grid} {
  set keys {}
  for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
    for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
      lappend keys "$gx,$gy"
    }
  }
  return $keys
}

# The count of start wires over the pins, a clock wire counting a thousand, since a clock net is never
# routed again.
proc pin_crossings {inst} {
  global start_shapes shape_grid access_margin
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $access_margin}]
    set y0 [expr {[$box yMin] - $access_margin}]
    set x1 [expr {[$box xMax] + $access_margin}]
    set y1 [expr {[$box yMax] + $access_margin}]
    set seen [dict create]
    foreach key [grid_keys $x0 $y0 $x1 $y1 $shape_grid] {
      if {![dict exists $start_shapes $key]} {
        continue
      }
      foreach shape [dict get $start_shapes $key] {
        lassign $shape sx0 sy0 sx1 sy1 clock
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0 && ![dict exists $seen $shape]} {
          dict set seen $shape 1
          incr count [expr {$clock ? 1000 : 1}]
        }
      }
    }
  }
  return $count
}

proc site_free {inst x y width} {
  global taken fixed_boxes site_width row_height
  for {set sx $x} {$sx < $x + $width} {incr sx $site_width} {
    if {[dict exists $taken "$y,$sx"] && [dict get $taken "$y,$sx"] ne [$inst getName]} {
      return 0
    }
  }
  foreach box $fixed_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x + $width > $bx0 && $y < $by1 && $y + $row_height > $by0} {
      return 0
    }
  }
  return 1
}

# A cell on a path with less than 1.5 ns of setup slack by the placement estimate stays where the
# placement put it for timing, and the start nets over its pins are routed again instead.
proc critical {inst} {
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < 1.5} {
      return 1
    }
  }
  return 0
}

proc clear_pins {row_reach site_reach} {
  estimate_parasitics -placement
  global block start_names touched_nets itr path path_shape access_layers access_margin shape_grid
  global start_shapes taken fixed_boxes site_width row_height rows
  set access_layers {li1 mcon met1 via}
  set access_margin 300
  set shape_grid 2000
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]



  set start_shapes [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched_nets [$net getName]]} {
      continue
    }
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[lsearch -exact $access_layers [shape_layer $shape]] < 0} {
          continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [expr {[$net getSigType] eq "CLOCK"}]]
        foreach key [grid_keys {*}[lrange $box 0 3] $shape_grid] {
          dict lappend start_shapes $key $box
        }
      }
    }
  }


  # Rows by their lower edge, and the sites that standard cells take.
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] $row
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken [dict create]
  set fixed_boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend fixed_boxes [list [expr {[$box xMin] - 10000}] [expr {[$box yMin] - 10000}] \
        [expr {[$box xMax] + 10000}] [expr {[$box yMax] + 10000}]]
      continue
    }
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set taken "[$box yMin],$x" [$inst getName]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }


  set moved 0
  set crossings_before 0
  set crossings_after 0
  foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
      continue
    }
    if {[critical $inst] && [pin_crossings $inst] < 1000} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set home_x [$box xMin]
    set home_y [$box yMin]
    set home_orient [$inst getOrient]
    set best [pin_crossings $inst]
    incr crossings_before $best
    set best_place [list $home_x $home_y $home_orient 0]
    if {$best > 0} {
      for {set dy -$row_reach} {$dy <= $row_reach} {incr dy} {
        set y [expr {$home_y + $dy * $row_height}]
        if {![dict exists $rows $y]} {
          continue
        }
        set row [dict get $rows $y]
        set row_box [$row getBBox]
        for {set dx -$site_reach} {$dx <= $site_reach} {incr dx} {
          set x [expr {$home_x + $dx * $site_width}]
          if {$x < [$row_box xMin] || $x + $width > [$row_box xMax] || ![site_free $inst $x $y $width]} {
            continue
          }
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          set count [pin_crossings $inst]
          set distance [expr {abs($dx) * $site_width + abs($dy) * $row_height}]
          if {$count < $best || ($count == $best && $distance < [lindex $best_place 3])} {
            set best $count
            set best_place [list $x $y [$row getOrient] $distance]
          }
        }
      }
    }
    lassign $best_place x y orient distance
    $inst setOrient $orient
    $inst setLocation $x $y
    incr crossings_after $best
    if {$distance > 0} {
      incr moved
      for {set sx $home_x} {$sx < $home_x + $width} {incr sx $site_width} {
        dict unset taken "$home_y,$sx"
      }
      for {set sx $x} {$sx < $x + $width} {incr sx $site_width} {
        dict set taken "$y,$sx" [$inst getName]
      }
    }
  }
  puts "eco: $moved new cells moved to clear their pins, start wires over pins $crossings_before before, $crossings_after after"
}

legalize_new_cells $start_cells
clear_pins 8 60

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
# The new cells are placed by estimate, not by the placer, and sign-off read the first ECO's worst path
# 0.2 ns below this repair's figure, so setup is repaired with 0.5 ns in hand.
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin 0.5 -hold_margin $::env(HOLD_SLACK_MARGIN)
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

# Repair buffers that sit on start nets move only a little, since the repair placed them for timing.
clear_pins 1 10
check_placement -verbose
global_connect

# ROUTING
# Every net whose pins changed loses its wires and is routed again. The others keep theirs: the
# router would otherwise move the wires of neighbouring nets out of its way, so for the routing they
# are made special, with their wires as fixed shapes. Their own wiring is then taken from the DEF
# written before that, and the routed nets' wiring from the DEF written after.
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

# A net with met1 wires or cuts over a signal pin of a new cell, or within 0.3 um of it, would leave
# the pin no way in, so it is routed again too. Clock nets keep their wires, since the cells clear them.
set grid 10000
set margin 300
set access_layers {li1 mcon met1 via}
set cell_boxes [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
      for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
        dict lappend cell_boxes "$gx,$gy" [list $x0 $y0 $x1 $y1]
      }
    }
  }
}
proc over_new_cell {shape} {
  global cell_boxes grid
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
    for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
      if {![dict exists $cell_boxes "$gx,$gy"]} {
        continue
      }
      foreach box [dict get $cell_boxes "$gx,$gy"] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          return 1
        }
      }
    }
  }
  return 0
}
set released 0
if {[info exists ::env(ECO_RELEASE)] && [file exists $::env(ECO_RELEASE)]} {
  set handle [open $::env(ECO_RELEASE)]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name ne "" && [$block findNet $name] ne "NULL" && ![dict exists $touched_nets $name]} {
      dict set touched_nets $name 1
      incr released
    }
  }
  close $handle
  puts "eco: $released nets routed again for spacing at held wires of an earlier round"
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched_nets [$net getName]]
      || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set over 0
  $itr begin $wire
  while {!$over && [$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {[lsearch -exact $access_layers $layer] >= 0 && [over_new_cell $shape]} {
        set over 1
        break
      }
    }
  }
  if {$over} {
    dict set touched_nets [$net getName] 1
    incr released
  }
}
puts "eco: $released nets over the pins of new cells routed again"

set rerouted {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets routed again"
global_route -end_incremental
write_def $::env(OBJECTS_DIR)/eco_placed.def
set handle [open $::env(OBJECTS_DIR)/eco_routed_nets.txt w]
puts $handle [join [lsort $rerouted] "\n"]
close $handle

# A routed net on the track beside a clock wire would add its coupling to the clock tree's load, so the
# held clock wires on met2 to met4 are widened by a track each side for the routing.
set clock_keepout 460
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set keepout [expr {[$net getSigType] eq "CLOCK" ? $clock_keepout : 0}]
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        set layer [$shape getTechLayer]
        set bloat [expr {[$layer getName] in {met2 met3 met4} ? $keepout : 0}]
        odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $bloat}] [expr {[$shape yMin] - $bloat}] \
          [expr {[$shape xMax] + $bloat}] [expr {[$shape yMax] + $bloat}] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held with their wires"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_def $::env(OBJECTS_DIR)/eco_routed.def
