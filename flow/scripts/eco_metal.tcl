# METAL-ONLY ECO OF THE ROUTED TOP: EDITS
# The edits of ECO_PLAN wire spares of the islands and move pins between nets. Every cell keeps its
# master and place. The nets whose pins change lose their wires, to be routed again.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set touched [dict create]
set used [dict create]

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# PLAN
# output INST PIN NET: a new net driven by a spare. input INST PIN NET: a spare input leaves its
# unit's tie net for NET. move INST PIN NET: a pin of the design goes over to NET. branch INST PIN NET
# X Y LAYER: as move, but NET keeps its wires and gains a branch from the point (um) on its wire.
set handle [open $::env(ECO_PLAN)]
set edits {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set kind [lindex $line 0]
  if {!($kind in {output input move} && [llength $line] == 4) && !($kind eq "branch" && [llength $line] == 7)} {
    error "eco: unreadable plan line: $line"
  }
  lappend edits $line
}
close $handle
set branches {}

foreach edit [lsearch -all -inline -index 0 $edits output] {
  lassign $edit kind inst_name pin net_name
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {![string match spare_* $inst_name] || [$iterm getNet] ne "NULL"} {
    error "eco: $inst_name/$pin is not an open spare output"
  }
  if {[$block findNet $net_name] ne "NULL"} {
    error "eco: net $net_name exists"
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
  $iterm connect $net
  $inst setDoNotTouch 0
  dict set used $inst_name 1
  dict set touched $net_name 1
}

foreach edit $edits {
  lassign $edit kind inst_name pin net_name
  if {$kind eq "output"} {
    continue
  }
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [find_net $net_name]
  set old [$iterm getNet]
  if {$kind eq "input"} {
    if {![string match spare_* $inst_name] || $old eq "NULL" || ![string match spare_i*_u*_low [$old getName]]} {
      error "eco: $inst_name/$pin is not a spare input on its tie net"
    }
    $old setDoNotTouch 0
    $inst setDoNotTouch 0
    dict set used $inst_name 1
  } elseif {[string match spare_* $inst_name] || $old eq "NULL"} {
    error "eco: $inst_name/$pin is a spare or open pin, which $kind does not take"
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched [$old getName] 1
  if {$kind eq "branch"} {
    lappend branches [list $net_name $inst_name $pin {*}[lrange $edit 4 6]]
  } else {
    dict set touched $net_name 1
  }
  puts "eco: $inst_name/$pin from [$old getName] to $net_name"
}

set handle [open $eco_dir/used.txt w]
puts $handle [join [lsort [dict keys $used]] "\n"]
close $handle
set handle [open $eco_dir/routed_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
set handle [open $eco_dir/branches.txt w]
puts $handle [join $branches "\n"]
close $handle
puts "eco: [dict size $used] spares used, [dict size $touched] nets to route again, [llength $branches] branches"

# The edited netlist with the start's placement, for timing on estimated parasitics before routing.
write_db $eco_dir/eco_edited.odb

# The changed nets lose their wires; the DEF written now keeps every other net's wires as they were.
set wire_length_before 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    incr wire_length_before [$wire getLength]
    odb::dbWire_destroy $wire
  }
}
write_def $eco_dir/eco_placed.def
puts [format "eco: wire of the nets to route again %.1f um before" \
  [expr {$wire_length_before / double([$block getDbUnitsPerMicron])}]]
