# SPARE TRIAL: METAL-ONLY EDIT OF THE ROUTED TOP
# Spares from the islands are wired onto existing nets, and only the nets whose pins change are
# routed again; every cell keeps its master and place and every other net its wires.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(TRIAL_START_DEF)

set block [ord::get_db_block]
set trial_dir $::env(TRIAL_DIR)

# EDITS
# An edit is {pair NET UNIT}, the unit's two inv_2 in series, or {buffer NET UNIT}, its buf_2. The
# spare goes between the net's driver and all its loads; the loads move to the spare's output net.
set touched [dict create]
set used {}

proc spare {name} {
  global block used
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare trial: no spare $name"
  }
  $inst setDoNotTouch 0
  lappend used $name
  return $inst
}

# The input leaves the unit's tie net, which is routed again for the pins it keeps.
proc cut_input {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_i*_u*_low [$tie getName]]} {
    error "spare trial: [$inst getName]/$pin is not on a tie net"
  }
  $tie setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  dict set touched [$tie getName] 1
}

proc drive {inst pin} {
  global block touched
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "spare trial: [$inst getName]/$pin is not open"
  }
  set net [odb::dbNet_create $block "[$inst getName]_[string tolower $pin]"]
  $net setSigType SIGNAL
  $iterm connect $net
  dict set touched [$net getName] 1
  return $net
}

proc move_loads {from to} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $to
      incr moved
    }
  }
  return $moved
}

foreach edit $::env(TRIAL_EDITS) {
  lassign $edit kind net_name unit
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "spare trial: no net $net_name"
  }
  dict set touched $net_name 1
  switch $kind {
    pair {
      set first [spare ${unit}_inv_2_0]
      set second [spare ${unit}_inv_2_1]
      set middle [drive $first Y]
      set output [drive $second Y]
      set loads [move_loads $net $output]
      cut_input $first A $net
      cut_input $second A $middle
      puts "spare trial: $net_name -> [$first getName] -> [$middle getName] -> [$second getName] -> [$output getName] ($loads loads)"
    }
    buffer {
      set buffer [spare ${unit}_buf_2_0]
      set output [drive $buffer X]
      set loads [move_loads $net $output]
      cut_input $buffer A $net
      puts "spare trial: $net_name -> [$buffer getName] -> [$output getName] ($loads loads)"
    }
    default {
      error "spare trial: unknown edit $kind"
    }
  }
}

set handle [open $trial_dir/used.txt w]
puts $handle [join $used "\n"]
close $handle
set handle [open $trial_dir/routed_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

# The changed nets lose their wires; the DEF written now keeps every other net's wires as they were.
set wire_length_before 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    incr wire_length_before [$wire getLength]
    odb::dbWire_destroy $wire
  }
}
write_def $trial_dir/trial_placed.def

# HELD WIRES
# The router would move other nets' wires out of its way, so every other net becomes special for
# this session, its wires turned into fixed shapes. Their wiring in the result is taken from the DEF
# written above.
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
            [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "spare trial: $held nets held with their wires, [dict size $touched] nets routed again"

# ROUTING
# Cell pins are on li1 and reached through mcon, so met1 to met4 carry the new wiring.
set_routing_layers -signal met1-met4
global_route -verbose
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $trial_dir/route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
write_def $trial_dir/trial_routed.def

set wire_length_after 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "spare trial: $name has no wires after routing"
  }
  incr wire_length_after [$wire getLength]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "spare trial: wire of the routed nets %.1f um before, %.1f um after, %+.1f um" \
  [expr {$wire_length_before / double($dbu)}] [expr {$wire_length_after / double($dbu)}] \
  [expr {($wire_length_after - $wire_length_before) / double($dbu)}]]
