# MACRO CLOCK PINS ON THE REGISTER TREE
# The partition's registers are to be clocked with the top's registers, so its clock pin is fed the
# mean register arrival less the partition's own insertion delay. No tree net passes near the pin,
# so a buffer beside the pin is fed from the free net (no clock gate and no inversion ahead of it)
# within reach that brings the pin nearest that aim. Estimates decide between the nearest few.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# TREE EVENED ON GLOBAL ROUTES
# Placement estimates miss the detours and layer changes of the routed clock nets: the tree that they
# balanced to 0.13 ns spread over 0.45 ns once extracted (release 2.0), while estimates on a global
# route with the extraction rules followed sign-off's arrival at each register to 0.03 ns (one
# standard deviation). The tree is therefore evened out on a global route of the placed design, with
# the SRAM clock pins held off, since their feeds follow below. That route serves the estimates only,
# and the routing step starts afresh.
if {$::env(CTS_EVEN_SKEW) > 0} {
  source $::env(TOOL_HOOKS)
  source [file join [file dirname [info script]] global_route_setup_sora_lct.tcl]
  global_route
  set held {}
  foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin_name {clk0 clk1} {
      set iterm [$inst findITerm $pin_name]
      if {[$iterm getNet] != "NULL"} {
        lappend held [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  even_clock_trees $::env(CLOCK_ESTIMATE_RULES) $::env(CTS_EVEN_SKEW) $::env(CTS_EVEN_SLEW)
  foreach entry $held {
    lassign $entry iterm net
    $iterm connect $net
  }
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  puts "clock plan: tree evened on a global route with [llength $held] SRAM clock pins held off"
}
estimate_parasitics -placement

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Midway between the early and late arrival of the rising clock at a pin, at one corner, as the
# constraints' mean arrival counts it.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock plan: no rising $clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc register_mean {clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set total [expr {$total + [clock_arrival [get_full_name $pin] $clock $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Walks a clock from its port through buffers, inverters and clock gates. Returns the nets that
# neither a gate nor an odd count of inverters lies ahead of.
proc free_clock_nets {block port} {
  set found {}
  set queue [list [list [[$block findBTerm $port] getNet] 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net gated inverted
    if {!$gated && !$inverted} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm GCLK] != "NULL" && [[$inst findITerm GCLK] getNet] != "NULL"} {
        lappend queue [list [[$inst findITerm GCLK] getNet] 1 $inverted]
      } elseif {[regexp {__(clk)?inv|__bufinv} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend queue [list $output $gated [expr {!$inverted}]]
        }
      } elseif {[regexp {__(clk)?(buf|dlygate|clkdlybuf)} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output != "NULL"} {
          lappend queue [list $output $gated $inverted]
        }
      }
    }
  }
  return $found
}

# The insertion delay in the partition's slow view, midway between its shortest and longest clock
# path at the sharpest slew.
proc partition_insertion {lib_files master} {
  foreach lib_file $lib_files {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    if {![regexp "cell *\\(\"?$master\"?\\)" $text]} {
      continue
    }
    set times {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {[regexp "timing_type *: *$type *;\[^\}\]*cell_rise\[^\}\]*values *\\(\"(\[0-9.\]+)" $text -> value]} {
        lappend times $value
      }
    }
    if {[llength $times] == 2} {
      return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }
  }
  error "clock plan: no clock tree path of $master in $lib_files"
}

# Feeds a macro clock pin through a new buffer beside it, from the free net that brings it nearest
# the aim. Returns the miss in ns, or "" with the pin left as it was if no net does better than keep.
# Every free net of the clock is a candidate, ranked by its estimated arrival at the pin: its arrival
# at the driver, the buffers and a wire from the net's nearest pin. The best few are then connected in
# turn and timed on the placement's parasitics.
# A net whose other sinks the new load delays by more than 0.05 ns is passed over, since that moves
# every register below it: a long wire on a trunk of the tree slowed one level by 0.8 ns.
set ::clock_feed_delay 0.4
set ::clock_feed_per_um 0.0005
set ::clock_feed_trials 16
set ::clock_feed_disturbance 0.05

# The clock port's own net is a candidate too, and each net is tapped at its pin nearest the macro's
# and at its driver. Where a feed through a buf_8 comes more than clock_feed_early off its aim, slower
# or faster tap cells are tried as well.
set ::clock_tap_masters {sky130_fd_sc_hd__buf_8}
set ::clock_tap_slower {sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set ::clock_tap_faster {sky130_fd_sc_hd__clkbuf_16}
set ::clock_feed_early 0.1

proc port_arrival {port corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_ports $port]]
  if {![regexp "\\($port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock plan: no rising arrival at port $port: $text"
  }
  return [expr {($early + $late) / 2}]
}

proc clock_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock plan: [$net getName] has no sink"
}
proc hang_on_tree {block iterm port aim keep} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [$iterm getInst]
  lassign [clock_point $iterm] x y
  set name "[$inst getName]_[[$iterm getMTerm] getName]"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set old_net [$iterm getNet]

  set candidates {}
  foreach free [free_clock_nets $block $port] {
    set driver [clock_driver $free]
    if {$driver == "NULL" && [llength [$free getBTerms]] == 0} {
      continue
    }
    set distance 1e12
    set tap {}
    foreach other [$free getITerms] {
      lassign [clock_point $other] ox oy
      if {abs($ox - $x) + abs($oy - $y) < $distance} {
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        set tap [list $ox $oy]
      }
    }
    set source [expr {$driver == "NULL" ? [port_arrival $port slow] : [clock_arrival [iterm_name $driver] $port slow]}]
    set estimate [expr {$source + $::clock_feed_delay + $::clock_feed_per_um * $distance / $dbu}]
    lappend candidates [list [expr {abs($estimate - $aim)}] $free $estimate $tap nearest]
    if {$driver != "NULL"} {
      lassign [clock_point $driver] dx dy
      set estimate [expr {$source + $::clock_feed_delay + $::clock_feed_per_um * (abs($dx - $x) + abs($dy - $y)) / $dbu}]
      lappend candidates [list [expr {abs($estimate - $aim)}] $free $estimate [list $dx $dy] driver]
    }
  }

  # The buffer beside the pin drives it, and a tap buffer at the candidate's nearest pin drives the wire
  # between them, so that the tree net takes one short stub.
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set net [odb::dbNet_create $block "clock_to_$name"]
  $net setSigType CLOCK
  $iterm connect $net
  set buffer [odb::dbInst_create $block $master "clock_buffer_$name"]
  [$buffer findITerm X] connect $net
  set row [expr {round(2.72 * $dbu)}]
  set box [$inst getBBox]
  set bx $x
  set by $y
  if {$x <= [$box xMin] + $dbu} {
    set bx [expr {[$box xMin] - 12 * $dbu}]
  } elseif {$x >= [$box xMax] - $dbu} {
    set bx [expr {[$box xMax] + 2 * $dbu}]
  } elseif {$y <= [$box yMin] + $dbu} {
    set by [expr {[$box yMin] - 2 * $row}]
  } else {
    set by [expr {[$box yMax] + $row}]
  }
  $buffer setLocation $bx [expr {$by - $by % $row}]
  $buffer setPlacementStatus PLACED
  set feed [odb::dbNet_create $block "clock_feed_$name"]
  $feed setSigType CLOCK
  [$buffer findITerm A] connect $feed
  set tap_buffer [odb::dbInst_create $block $master "clock_tap_$name"]
  [$tap_buffer findITerm X] connect $feed
  $tap_buffer setPlacementStatus PLACED
  global_connect

  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$::clock_feed_trials - 1}]] {
    lassign $candidate rank free estimate tap where
    lassign $tap tx ty
    $tap_buffer setLocation $tx [expr {$ty - $ty % $row}]
    set sink [clock_sink $free]
    set before [clock_arrival [iterm_name $sink] $port slow]
    set tap_masters [list [lindex $::clock_tap_masters 0]]
    for {set index 0} {$index < [llength $tap_masters]} {incr index} {
      set tap_master [lindex $tap_masters $index]
      $tap_buffer swapMaster [[ord::get_db] findMaster $tap_master]
      [$tap_buffer findITerm A] connect $free
      estimate_parasitics -placement
      set arrival [clock_arrival [iterm_name $iterm] $port slow]
      set miss [expr {$arrival - $aim}]
      set delay [expr {[clock_arrival [iterm_name $sink] $port slow] - $before}]
      puts [format "clock plan: %s from %s at %s through %s misses its aim by %+.3f ns (arrival %.3f ns, estimated %.3f ns), its other sinks %+.3f ns" \
              [iterm_name $iterm] [$free getName] $where $tap_master $miss $arrival $estimate $delay]
      if {$delay <= $::clock_feed_disturbance && ($best eq "" || abs($miss) < abs([lindex $best 1]))} {
        set best [list $free $miss $tap $tap_master]
      }
      [$tap_buffer findITerm A] disconnect
      if {$index == 0 && $miss < -$::clock_feed_early} {
        lappend tap_masters {*}$::clock_tap_slower
      } elseif {$index == 0 && $miss > $::clock_feed_early} {
        lappend tap_masters {*}$::clock_tap_faster
      }
    }
  }
  if {$best eq "" || ($keep ne "" && abs([lindex $best 1]) >= abs($keep))} {
    $iterm connect $old_net
    odb::dbInst_destroy $buffer
    odb::dbInst_destroy $tap_buffer
    odb::dbNet_destroy $net
    odb::dbNet_destroy $feed
    estimate_parasitics -placement
    return ""
  }
  lassign [lindex $best 2] tx ty
  $tap_buffer setLocation $tx [expr {$ty - $ty % $row}]
  $tap_buffer swapMaster [[ord::get_db] findMaster [lindex $best 3]]
  [$tap_buffer findITerm A] connect [lindex $best 0]
  $buffer setDoNotTouch 1
  $tap_buffer setDoNotTouch 1
  estimate_parasitics -placement
  return [lindex $best 1]
}

# REGISTERS THAT TALK TO A MACRO
# Each macro clock pin against the registers that drive its inputs or take its outputs, through
# logic alone, at the slow corner. The partition's pin counts with its insertion delay.
proc cone_registers {inst direction} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] == "NULL"} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach other [$net getITerms] {
      if {($direction eq "in" && ![$other isOutputSignal]) || ($direction eq "out" && ![$other isInputSignal])} {
        continue
      }
      set cell [$other getInst]
      if {[dict exists $seen [$cell getName]]} {
        continue
      }
      dict set seen [$cell getName] 1
      if {[[$cell getMaster] isBlock] || [$cell findITerm GCLK] != "NULL"} {
        continue
      }
      if {[$cell findITerm CLK] != "NULL"} {
        if {$direction eq "in" || [[$other getMTerm] getName] ne "CLK"} {
          lappend found [$cell findITerm CLK]
        }
        continue
      }
      foreach pin [$cell getITerms] {
        if {[$pin getNet] == "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        if {($direction eq "in" && [$pin isInputSignal]) || ($direction eq "out" && [$pin isOutputSignal])} {
          lappend queue [$pin getNet]
        }
      }
    }
  }
  return $found
}

proc talking_arrivals {inst clock} {
  set registers {}
  foreach direction {in out} {
    foreach clock_pin [cone_registers $inst $direction] {
      dict set registers [iterm_name $clock_pin] 1
    }
  }
  set times {}
  foreach name [dict keys $registers] {
    if {![catch {clock_arrival $name $clock slow} time]} {
      lappend times $time
    }
  }
  return $times
}

set hung {}
foreach entry $::macro_clock_pins {
  lassign $entry port inst_name pin_name
  set inst [$block findInst $inst_name]
  set insertion [partition_insertion $::env(SLOW_LIB_FILES) [[$inst getMaster] getName]]
  set times [talking_arrivals $inst $port]
  set aim [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $insertion}]
  set miss [hang_on_tree $block [$inst findITerm $pin_name] $port $aim ""]
  lappend hung [list $inst_name/$pin_name $miss]
}

# The SRAMs stay with the tree builder, but a pin that it clocks more than 0.15 ns off the registers
# that talk to its SRAM gets a buffer of its own where that comes nearer. Every SRAM clock pin stands
# behind its port's clock gate, whose delay the tree builder does not see, so the buffer feeds the
# gate's clock input, aimed the pin's miss earlier.
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  set times [talking_arrivals $inst clk_core]
  set aim [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach pin_name {clk0 clk1} {
    set iterm [$inst findITerm $pin_name]
    set miss [expr {[clock_arrival [iterm_name $iterm] clk_core slow] - $aim}]
    if {abs($miss) <= 0.15} {
      continue
    }
    set driver [clock_driver [$iterm getNet]]
    set fed $iterm
    set fed_aim $aim
    if {$driver != "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
      set fed [[$driver getInst] findITerm CLK]
      set fed_aim [expr {[clock_arrival [iterm_name $fed] clk_core slow] - $miss}]
    }
    set new_miss [hang_on_tree $block $fed clk_core $fed_aim $miss]
    if {$new_miss ne ""} {
      lappend hung [list [iterm_name $iterm] $new_miss]
    }
  }
}

# BALANCE AT THE MACROS
set report [open $::env(REPORTS_DIR)/4_cts_macro_clocks.txt w]
puts $report [format "clk_core registers: mean %.3f ns at the slow corner" [register_mean clk_core slow]]
foreach entry $hung {
  puts $report [format "%s fed by a buffer of its own, %+.3f ns from its aim" {*}$entry]
}
puts $report [format "%-58s %8s %8s %8s %8s %5s" pin arrival mean min max count]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set times [talking_arrivals $inst clk_core]
  set insertion 0.0
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    set insertion [partition_insertion $::env(SLOW_LIB_FILES) [[$inst getMaster] getName]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL" || [[$iterm getMTerm] getName] ni {clk0 clk1 clk_core}} {
      continue
    }
    set arrival [expr {[clock_arrival [iterm_name $iterm] clk_core slow] + $insertion}]
    puts $report [format "%-58s %8.3f %+8.3f %+8.3f %+8.3f %5d" [iterm_name $iterm] $arrival \
                    [expr {$arrival - [tcl::mathop::+ {*}$times] / [llength $times]}] \
                    [expr {$arrival - [tcl::mathfunc::max {*}$times]}] [expr {$arrival - [tcl::mathfunc::min {*}$times]}] \
                    [llength $times]]
  }
}
close $report
puts "clock plan: [llength $hung] macro clock pins fed by buffers of their own"

# TIMING REPAIR BEHIND THE TREE
# The port budgets count from the registers' mean clock arrival, which the constraints can find only
# once the tree is built. They are read again here, and the repair follows.
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# SUMMARY
set summary [open $::env(REPORTS_DIR)/4_cts_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "setup worst slack, %s corner %.3f ns" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "hold worst slack, %s corner %.3f ns" $corner [worst_slack -min -corner $corner]]
}
close $summary
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.txt
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_cts_latency.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $::env(REPORTS_DIR)/4_cts_paths.txt
report_checks -path_delay max -scenes slow >> $::env(REPORTS_DIR)/4_cts_paths.txt
report_checks -path_delay min -scenes fast >> $::env(REPORTS_DIR)/4_cts_paths.txt
