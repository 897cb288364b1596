# SCAN STITCH BY LOCATION
# Runs on the first global placement. SCAN_CHAINS names each clock port with its chain numbers, for
# example "clk_gem:0,1 clk_core:2,3,4,5", and chain k runs from scan_in[k] to scan_out[k]. A chain
# holds the flops of one clock alone, so no lockup latch is needed.
set block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm GCLK] != "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      error "scan stitch: the clock of [[$iterm getInst] getName] comes from $master [$inst getName]"
    }
  }
  error "scan stitch: clock path too deep at [[$iterm getInst] getName]"
}

# Follows a data pin back through buffers to the cell that drives it: PORT for an input port,
# ASYNC_PORT for one that ASYNC_INPUTS names, CONSTANT for a net with no driver.
proc scan_data_source {iterm} {
  set async_inputs [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {}}]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return CONSTANT
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      if {[[lindex $ports 0] getName] in $async_inputs} {
        return ASYNC_PORT
      }
      return PORT
    }
    set driver [scan_driver $net]
    if {$driver == "NULL"} {
      return CONSTANT
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return CONSTANT
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS AND THEIR CLOCKS
set clock_of [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] == "NULL" || [$master findMTerm SCE] == "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] != "NULL"} {
    error "scan stitch: [$inst getName] is stitched already"
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict set clock_of $inst $port
  lappend flops $inst
}
if {[llength $flops] == 0} {
  error "scan stitch: no scan flop found; the swap after the floorplan did not run"
}

# PLACES OF THE FLOPS
# The flow skips its placement without pins when every pin is placed already, as the top's pins are,
# and the flops then all stand at one point. They are placed here first. Stitching unplaced flops
# strings each chain in name order across the die.
if {[all_pins_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}
set places [dict create]
foreach inst $flops {
  dict incr places [scan_location $inst]
}
set crowded [tcl::mathfunc::max {*}[dict values $places]]
if {$crowded > [llength $flops] / 10} {
  error "scan stitch: $crowded of [llength $flops] scan flops share one place; the flops are not placed"
}

# SYNCHRONIZER PAIRS
# A first stage takes its data from a flop of the other clock, from an asynchronous input port or from
# a constant (a reset synchronizer), and feeds only the second stage. The pair is kept together in its
# chain, so no chain ends on a first stage and the first stage's output reaches no other scan input.
# Other input ports are taken as synchronous to the flop's own clock.
set second_of [dict create]
set is_second [dict create]
foreach inst $flops {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net == "NULL" || [llength [$q_net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $clock_of $next]} {
    continue
  }
  if {[dict get $clock_of $next] ne [dict get $clock_of $inst]} {
    continue
  }
  set source [scan_data_source [$inst findITerm D]]
  if {$source eq "CONSTANT" || $source eq "ASYNC_PORT"} {
    set crossing 1
  } elseif {$source eq "PORT"} {
    set crossing 0
  } elseif {[dict exists $clock_of $source]} {
    set crossing [expr {[dict get $clock_of $source] ne [dict get $clock_of $inst]}]
  } else {
    set crossing [regexp {__conb_} [[$source getMaster] getName]]
  }
  if {$crossing} {
    dict set second_of $inst $next
    dict set is_second $next 1
  }
}
puts "scan stitch: [dict size $second_of] synchronizer pairs kept together"

# CHAINS BY LOCATION
# Each clock's flops are split into horizontal bands, one chain a band from the bottom up, and every
# chain runs west to east in columns that alternate up and down.
set column_width [expr {50 * [$block getDbUnitsPerMicron]}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chained 0
set chain_count 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock numbers
  set chains [split $numbers ,]

  set units {}
  foreach inst $flops {
    if {[dict get $clock_of $inst] ne $clock || [dict exists $is_second $inst]} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $second_of $inst]} {
      lappend unit [dict get $second_of $inst]
    }
    lassign [scan_location $inst] x y
    lappend units [list $x $y $unit]
  }
  if {[llength $units] < [llength $chains]} {
    error "scan stitch: $clock has [llength $units] flops for [llength $chains] chains"
  }

  set units [lsort -integer -index 1 $units]
  set band_count [llength $chains]
  for {set band 0} {$band < $band_count} {incr band} {
    set first [expr {$band * [llength $units] / $band_count}]
    set last [expr {($band + 1) * [llength $units] / $band_count - 1}]
    set columns [dict create]
    foreach unit [lrange $units $first $last] {
      dict lappend columns [expr {[lindex $unit 0] / $column_width}] $unit
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
      set members [lsort -integer -index 1 [dict get $columns $column]]
      if {!$upward} {
        set members [lreverse $members]
      }
      foreach unit $members {
        lappend order {*}[lindex $unit 2]
      }
      set upward [expr {!$upward}]
    }

    # scan_in[k] feeds the first flop, each output the next, and the last drives scan_out[k]
    set chain [lindex $chains $band]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in == "NULL" || $scan_out == "NULL"} {
      error "scan stitch: ports of chain $chain are missing"
    }
    set net [$scan_in getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
        $q connect $net
      }
    }

    # The RTL ties scan_out low. The tie is cut off and removed once it drives nothing else.
    set old_net [$scan_out getNet]
    if {$old_net != "NULL"} {
      $scan_out disconnect
      if {[llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
          set tie [$iterm getInst]
          if {[regexp {__conb_} [[$tie getMaster] getName]]} {
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
              if {[$other getNet] != "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                set used 1
              }
            }
            if {!$used} {
              odb::dbInst_destroy $tie
            }
          }
        }
        if {[llength [$old_net getITerms]] == 0} {
          odb::dbNet_destroy $old_net
        }
      }
    }
    $scan_out connect $net

    puts $report "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    incr chained [llength $order]
    incr chain_count
  }
}
close $report

if {$chained != [llength $flops]} {
  error "scan stitch: [expr {[llength $flops] - $chained}] scan flops on clocks that SCAN_CHAINS does not name"
}
puts "scan stitch: $chained flops in $chain_count chains"

source [file join [file dirname [info script]] scan_enable_tree.tcl]
