# CLOCK FEEDS OF THE MACROS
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

proc has_clock_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0 && [clock_driver $net] != "NULL"}]
}

# A tree net whose last sink a feed took is removed with the buffer or inverter that drove it, and so
# on up the tree while each net above is left without a sink. Returns the names of the removed cells.
proc prune_clock_net {net} {
  set removed {}
  while {$net != "NULL" && ![has_clock_sink $net]} {
    set driver [clock_driver $net]
    if {$driver == "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]] || [$inst findITerm A] == "NULL"} {
      break
    }
    set above [[$inst findITerm A] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
  return $removed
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
    # A net that an earlier feed left without a sink is no candidate.
    if {![has_clock_sink $free]} {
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
    # The pin's own net may have had no other sink, which the tap then delays alone.
    set sink ""
    if {[has_clock_sink $free]} {
      set sink [clock_sink $free]
      set before [clock_arrival [iterm_name $sink] $port slow]
    }
    set tap_masters [list [lindex $::clock_tap_masters 0]]
    for {set index 0} {$index < [llength $tap_masters]} {incr index} {
      set tap_master [lindex $tap_masters $index]
      $tap_buffer swapMaster [[ord::get_db] findMaster $tap_master]
      [$tap_buffer findITerm A] connect $free
      estimate_parasitics -placement
      set arrival [clock_arrival [iterm_name $iterm] $port slow]
      set miss [expr {$arrival - $aim}]
      set delay [expr {$sink eq "" ? 0.0 : [clock_arrival [iterm_name $sink] $port slow] - $before}]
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
  if {$old_net != "NULL"} {
    set removed [prune_clock_net $old_net]
    if {[llength $removed] > 0} {
      puts "clock plan: [iterm_name $iterm] left its tree net without a sink: removed [join $removed {, }]"
    }
  }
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

# FEEDS AIMED AGAIN ON THE ROUTED WIRES
# A feed's tap and its buffer beside the pin are tried at other clock buffer sizes on the extracted
# wires, which a change of size leaves as they are, and the pair that brings the pin nearest its aim is
# kept, with the pin's slew at most clock_refeed_slew at the slow corner. Returns the old and new miss.
set ::clock_refeed_masters {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2}
set ::clock_refeed_slew 0.25

proc aim_feed_again {iterm port aim} {
  set buffer [[clock_driver [$iterm getNet]] getInst]
  set tap [[clock_driver [[$buffer findITerm A] getNet]] getInst]
  set pin [iterm_name $iterm]
  set originals [list [[$tap getMaster] getName] [[$buffer getMaster] getName]]
  set before [expr {[clock_arrival $pin $port slow] - $aim}]
  set best [list $before {*}$originals]
  $tap setDoNotTouch 0
  $buffer setDoNotTouch 0
  foreach tap_master $::clock_refeed_masters {
    $tap swapMaster [[ord::get_db] findMaster $tap_master]
    foreach buffer_master $::clock_refeed_masters {
      $buffer swapMaster [[ord::get_db] findMaster $buffer_master]
      set miss [expr {[clock_arrival $pin $port slow] - $aim}]
      set pins [get_pins $pin]
      set slew [expr {max([get_property $pins slew_max_rise], [get_property $pins slew_max_fall])}]
      if {$slew <= $::clock_refeed_slew && abs($miss) < abs([lindex $best 0])} {
        set best [list $miss $tap_master $buffer_master]
      }
    }
  }
  $tap swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 2]]
  $tap setDoNotTouch 1
  $buffer setDoNotTouch 1
  if {[lrange $best 1 2] ne $originals} {
    lappend ::clock_trim_changed $tap $buffer
  }
  return [list $before [lindex $best 0] {*}$originals {*}[lrange $best 1 2]]
}
