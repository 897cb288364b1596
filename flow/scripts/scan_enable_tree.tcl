# SCAN ENABLE TREE
# Built right after stitching, on the first global placement. The loads of scan_en are grouped by
# location, one buffer to a group of at most 32, and further levels drive the groups while there are
# more than 32. The tree's buffers are kept from the buffer removal ahead of timing-driven placement.
set block [ord::get_db_block]
set db [ord::get_db]
set fanout 32
set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
set trunk_master [$db findMaster sky130_fd_sc_hd__buf_8]

set port [$block findBTerm scan_en]
if {$port == "NULL" || [$port getNet] == "NULL"} {
  error "scan enable tree: no scan_en net"
}
set root_net [$port getNet]
set loads {}
set scan_loads 0
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[regexp {__(buf|clkbuf|inv|clkinv)_} [[[$iterm getInst] getMaster] getName]]} {
    error "scan enable tree: scan_en is buffered already"
  }
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    incr scan_loads
  }
  lappend loads $iterm
}
if {$scan_loads == 0} {
  error "scan enable tree: scan_en reaches no scan flop"
}
foreach iterm $loads {
  $iterm disconnect
}

proc scan_enable_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {x y item} in two along its longer side until each part holds at most fanout items.
proc scan_enable_groups {points fanout} {
  if {[llength $points] <= $fanout} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
            [scan_enable_groups [lrange $sorted $half end] $fanout]]
}

proc scan_enable_level {block master groups level} {
  set drivers {}
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach point $group {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    [$buffer findITerm X] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $drivers
}

set points {}
foreach iterm $loads {
  lappend points [list {*}[scan_enable_point $iterm] $iterm]
}
set drivers [scan_enable_level $block $leaf_master [scan_enable_groups $points $fanout] leaf]
set leaf_count [llength $drivers]
set level 0
while {[llength $drivers] > $fanout} {
  incr level
  set drivers [scan_enable_level $block $trunk_master [scan_enable_groups $drivers $fanout] trunk$level]
}
foreach driver $drivers {
  [lindex $driver 2] connect $root_net
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect
puts "scan enable tree: $scan_loads scan enables and [expr {[llength $loads] - $scan_loads}] other loads behind $leaf_count buffers, [llength $drivers] on [$root_net getName]"
