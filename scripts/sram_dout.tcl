# SRAM READ DATA TO THE FIRST CELL
# Every dout pin of every SRAM is measured to its nearest load pin (Manhattan, between the centres of
# the pin shapes), and its net's routed wire is summed. The check fails when a used pin's nearest
# load lies beyond DOUT_LIMIT (um).
set layout $::env(DOUT_LAYOUT)
set limit [expr {[info exists ::env(DOUT_LIMIT)] ? double($::env(DOUT_LIMIT)) : 100.0}]

if {![file exists $layout]} {
  puts "sram dout: $layout is missing: FAIL"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(DOUT_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# GEOMETRY
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [box_centre [$iterm getBBox]]
  }
  return [list $x $y]
}

# One decoder serves every net, because deleting a decoder per net corrupted the session's memory.
set decoder [odb::dbWireDecoder]

proc routed_length {net} {
  global decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  $decoder begin $wire
  set length 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} {
        incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  return $length
}

# The database keeps the escapes of bus brackets in hierarchical names, which the report leaves out.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# LOADS
# Antenna diodes are no buffer, so the first cell is taken among the other loads.
proc loads {net pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $pin || [$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    if {[string match -nocase *diode* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend found [list [plain [$iterm getName]] [centre $iterm]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend found [list [plain [$bterm getName]] [box_centre [$bterm getBBox]]]
    }
  }
  return $found
}

# MEASURE
set macros {}
foreach inst [$block getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
    lappend macros [list [plain [$inst getName]] $inst]
  }
}
if {$macros eq {}} {
  puts "sram dout: no sky130_sram_* macro in $layout: FAIL"
  exit 1
}

set used 0
set unused 0
set beyond {}
set unrouted {}
set worst_distance {-1 -}
set worst_routed {-1 -}
set summary {}
foreach macro [lsort -index 0 $macros] {
  lassign $macro name inst
  foreach port {dout0 dout1} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[regexp "^${port}\\\[(\[0-9\]+)\\\]\$" [[$iterm getMTerm] getName] -> bit]} {
        lappend pins [list $bit $iterm]
      }
    }
    set port_used 0
    set port_unused {}
    set port_distance {-1 -}
    set port_routed {-1 -}
    foreach entry [lsort -integer -index 0 $pins] {
      lassign $entry bit iterm
      set pin "$name/$port\[$bit\]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend port_unused "$bit (no net)"
        continue
      }
      set candidates [loads $net $iterm]
      if {$candidates eq {}} {
        lappend port_unused "$bit (no load)"
        continue
      }

      lassign [centre $iterm] x y
      set nearest {}
      foreach load $candidates {
        lassign [lindex $load 1] load_x load_y
        set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
          set nearest [list $distance [lindex $load 0]]
        }
      }
      lassign $nearest distance load
      set length [routed_length $net]
      set routed [expr {$length < 0 ? -1 : $length / $dbu}]
      puts [format "pin %-58s distance %8.1f um  routed %8.1f um  loads %3d  nearest %s" $pin $distance \
              $routed [llength $candidates] $load]

      incr port_used
      if {$distance > $limit} {
        lappend beyond [format "%s %.1f um to %s" $pin $distance $load]
      }
      if {$routed < 0} {
        lappend unrouted $pin
      }
      if {$distance > [lindex $port_distance 0]} {
        set port_distance [list $distance "$port\[$bit\] to $load"]
      }
      if {$routed > [lindex $port_routed 0]} {
        set port_routed [list $routed "$port\[$bit\]"]
      }
      if {$distance > [lindex $worst_distance 0]} {
        set worst_distance [list $distance $pin]
      }
      if {$routed > [lindex $worst_routed 0]} {
        set worst_routed [list $routed $pin]
      }
    }

    incr used $port_used
    incr unused [llength $port_unused]
    if {$port_unused ne {}} {
      puts "unused $name/$port bits [join $port_unused {, }]"
    }
    if {$port_used > 0} {
      lappend summary [format "macro %-52s %s  used %2d  unused %2d  worst distance %7.1f um (%s)  worst routed %7.1f um (%s)" \
                         $name $port $port_used [llength $port_unused] {*}$port_distance {*}$port_routed]
    } else {
      lappend summary [format "macro %-52s %s  used  0  unused %2d" $name $port [llength $port_unused]]
    }
  }
}

# VERDICT
# A used net without routing means the layout is not the routed one, so the check cannot judge it.
puts ""
puts [join $summary "\n"]
foreach line $beyond {
  puts "beyond limit: $line"
}
foreach pin $unrouted {
  puts "unrouted: $pin"
}
set verdict [expr {$used > 0 && $beyond eq {} && $unrouted eq {} ? "PASS" : "FAIL"}]
puts [format "sram dout: %d macros, %d pins used, %d unused, worst distance %.1f um (%s), worst routed %.1f um (%s), limit %g um: %s" \
        [llength $macros] $used $unused {*}$worst_distance {*}$worst_routed $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
