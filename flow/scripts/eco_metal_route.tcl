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

# BRANCHES
# A net that gains a pin by a branch keeps its wires. The branch is routed as a net of its own, with
# the net's routing rule, from the moved pin to a pin placed on the net's wire at the planned point.
# That wire is held but for a window around the point; the branch's wiring joins the net's in the splice.
set dbu [$block getDbUnitsPerMicron]
set windows [dict create]
set handle [open $eco_dir/branches.txt]
set number 0
set branch_map {}
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line net_name inst_name pin x y layer_name
  set net [$block findNet $net_name]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set branch [odb::dbNet_create $block "eco_branch_$number"]
  $branch setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $branch setNonDefaultRule [$net getNonDefaultRule]
  }
  $iterm disconnect
  $iterm connect $branch
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set bterm [odb::dbBTerm_create $branch "eco_branch_${number}_tap"]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  $bpin setPlacementStatus FIRM
  set gap [expr {$half + [$layer getSpacing]}]
  dict set windows $net_name [list $layer [expr {$cx - $gap}] [expr {$cy - $gap}] [expr {$cx + $gap}] [expr {$cy + $gap}]]
  dict set touched [$branch getName] 1
  lappend branch_map "[$branch getName] $net_name"
  puts "eco: branch [$branch getName] from $net_name at $x $y on $layer_name to $inst_name/$pin"
  incr number
}
close $handle
set handle [open $eco_dir/branch_nets.txt w]
puts $handle [join $branch_map "\n"]
close $handle

# A held rectangle that meets a branch's window is held in up to four pieces around it.
proc hold_box {swire layer x0 y0 x1 y1 window} {
  if {$window ne "" && [lindex $window 0] eq $layer} {
    lassign $window - wx0 wy0 wx1 wy1
    if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
      foreach piece [list [list $x0 $y0 $wx0 $y1] [list $wx1 $y0 $x1 $y1] \
          [list [expr {max($x0, $wx0)}] $y0 [expr {min($x1, $wx1)}] $wy0] \
          [list [expr {max($x0, $wx0)}] $wy1 [expr {min($x1, $wx1)}] $y1]] {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
          odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 NONE
        }
      }
      return
    }
  }
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
}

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
  set window [expr {[dict exists $windows [$net getName]] ? [dict get $windows [$net getName]] : ""}]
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
          hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $window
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
# No cell may be added, so antenna faults are left to the router's own options (TOOL_HOOKS).
source $::env(TOOL_HOOKS)
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 {*}[eco_route_options] \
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
puts [format "eco: wire of the routed nets %.1f um after" [expr {$wire_length_after / double($dbu)}]]
