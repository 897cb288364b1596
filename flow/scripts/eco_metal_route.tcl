# METAL-ONLY ECO OF THE ROUTED TOP: ROUTING
# Only the nets that the edits changed are routed; every other net keeps its wires.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/eco_placed.def

set block [ord::get_db_block]
set touched [dict create]
set handle [open $eco_dir/routed_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set touched $name 1
}
close $handle

# HELD WIRES
# The router would move other nets' wires out of its way, so every other net becomes special for
# this session, its wires turned into fixed shapes. Their wiring in the result is taken from the DEF
# that the edit session wrote.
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
puts "eco: $held nets held with their wires, [dict size $touched] nets routed again"

# ROUTING
# Cell pins are on li1 and reached through mcon, so met1 to met4 carry the new wiring.
set_routing_layers -signal met1-met4
global_route -verbose
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $eco_dir/route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
write_def $eco_dir/eco_routed.def

set wire_length_after 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "eco: $name has no wires after routing"
  }
  incr wire_length_after [$wire getLength]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "eco: wire of the routed nets %.1f um after" [expr {$wire_length_after / double($dbu)}]]
