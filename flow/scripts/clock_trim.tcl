# CLOCK TRIM
# The tree is evened out before routing, but the routes of the crowded row channels still move whole
# branches: the clock gate of the lookup's held words drives 170 registers across 1.5 mm, and its
# branch came 0.1 ns behind the rest once routed. On the global routes with estimates from the
# extraction rules, and again on the extracted wires, each leaf whose registers sit more than a band
# off the registers' mean is tried at the other sizes of its cell, and then of each cell above it up
# to clock_trim_ancestors cells, through clock gates, since a gated branch can run late as a whole:
# 2.2's first layout with its own spare plan had the response and output gates' 215 registers 0.09 to
# 0.18 ns behind the mean, where no size of a leaf or its driver helped. The size that brings the
# leaf nearest the mean is kept if no other leaf leaves the band, or the offset it had when the pass
# began, by more than clock_trim_disturbance, the spread of the leaves does not grow, and no leaf's
# register slew goes over clock_trim_slew at the slow corner, or further over it. Without the fixed
# reference, small disturbances added up: the siblings of resized leaves drifted later trial by trial,
# and the trim on the extracted wires took the spread from 0.252 to 0.292 ns. Sign-off's limit is 150 ps at the typical corner, which came to about 60% of the
# slow corner's figure on these trees. Leaves over clock_trim_slew are first given the size that meets
# it nearest the mean, and one that no size brings under it is split if it is over
# clock_trim_split_slew, since a split leaf runs early and no size brings it back within the limit.
set ::clock_trim_disturbance 0.02
set ::clock_trim_slew 0.225
set ::clock_trim_split_slew 0.24
set ::clock_trim_ancestors 6
set ::clock_trim_delay_masters {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__buf_8}

proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\((clk_\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Leaves of the clock: cells that drive register clock pins, with their registers.
proc clock_leaves {clock} {
  set leaves {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[regexp {^(sky130_sram_|sora_match)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
  }
  return $leaves
}

proc leaf_means {leaves} {
  set means {}
  dict for {leaf pins} $leaves {
    set total 0.0
    set count 0
    foreach pin $pins {
      set arrival [slow_arrival $pin]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    if {$count} {
      dict set means $leaf [expr {$total / $count}]
    }
  }
  return $means
}

proc overall_mean {leaves means} {
  set total 0.0
  set count 0
  dict for {leaf mean} $means {
    set weight [llength [dict get $leaves $leaf]]
    set total [expr {$total + $mean * $weight}]
    incr count $weight
  }
  return [expr {$total / $count}]
}

# Other drive strengths of the same cell family, from the approved cells.
proc family_sizes {master} {
  if {![regexp {^(sky130_fd_sc_hd__(?:clk)?(?:buf|inv))_(\d+)$} $master -> family size]} {
    return {}
  }
  set sizes {}
  foreach candidate [get_lib_cells ${family}_*] {
    set name [get_name $candidate]
    if {[regexp "^${family}_\\d+\$" $name] && $name ne $master && [lsearch -exact $::env(DONT_USE_CELLS) $name] < 0} {
      lappend sizes $name
    }
  }
  return [lsort -unique $sizes]
}

# The cells above a leaf, nearest first: each cell's clock input back to its driver, through buffers,
# inverters and clock gates, up to count cells or the port.
proc clock_ancestors {cell count} {
  set found {}
  while {[llength $found] < $count} {
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    if {[llength $input] != 1} {
      break
    }
    set parent [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
    if {[llength $parent] != 1} {
      break
    }
    set cell [get_cells -of_objects $parent]
    lappend found $cell
  }
  return $found
}

proc leaf_slews {leaves} {
  set slews {}
  dict for {leaf pins} $leaves {
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    dict set slews $leaf $worst
  }
  return $slews
}

proc spread_of {means} {
  set values [dict values $means]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# A leaf that no size brings under the slew limit is split: a copy of its cell, on the same input net,
# takes the half of its registers on the far side of their middle along the wider span, from the
# middle of that half.
proc split_leaf {leaf pins} {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [get_cells $leaf]]
  set places {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    lappend places [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $places]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set input_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set name [$inst getName]_split
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  set x 0
  set y 0
  foreach place $moved {
    lassign $place iterm px py
    $iterm disconnect
    $iterm connect $net
    incr x $px
    incr y $py
  }
  $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  global_connect
  return $name
}

# An early leaf that no size brings within the band is given a buffer ahead of it, beside it, on its input
# net, at the size of clock_trim_delay_masters that brings it nearest the mean under the same rules as a
# size, if that is under limit. The buffer is only added where new nets are still routed afterwards.
# Returns the kept master and the leaf's offset, or an empty list where no master brings it nearer.
proc delay_leaf {leaf refresh accept limit} {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [get_cells $leaf]]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      set input $iterm
    }
  }
  if {$input eq ""} {
    return {}
  }
  set input_net [$input getNet]
  set name [$inst getName]_delay
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_trim_delay_masters 0]] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  $input disconnect
  $input connect $net
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  global_connect
  set best {}
  foreach master $::clock_trim_delay_masters {
    if {[lsearch -exact $::env(DONT_USE_CELLS) $master] >= 0} {
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster $master]
    {*}$refresh
    set miss [{*}$accept]
    if {$miss ne "" && $miss < $limit && ($best eq {} || $miss < [lindex $best 1])} {
      set best [list $master $miss]
    }
  }
  if {$best eq {}} {
    $input disconnect
    $input connect $input_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    {*}$refresh
    return {}
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  lappend ::clock_trim_changed $buffer $inst
  {*}$refresh
  return $best
}

# A trial's offset of the leaf from the mean, or empty where the trial takes another leaf beyond the
# band, or the offset it had when the pass began, by more than clock_trim_disturbance, makes the leaves'
# spread grow, or takes a leaf's register slew over clock_trim_slew, or further over it.
proc trial_miss {leaves leaf target band start_offsets spread_before slews_before} {
  set trial [leaf_means $leaves]
  dict for {other mean} $trial {
    set before [dict get $start_offsets $other]
    if {$other ne $leaf && abs($mean - $target) > max($band, $before) + $::clock_trim_disturbance} {
      return ""
    }
  }
  if {[spread_of $trial] > $spread_before + 0.001} {
    return ""
  }
  dict for {other slew} [leaf_slews $leaves] {
    if {$slew > max($::clock_trim_slew, [dict get $slews_before $other] + 0.001)} {
      return ""
    }
  }
  return [expr {abs([dict get $trial $leaf] - $target)}]
}

# Trims the leaves of both clocks to within band of their mean. refresh is the command that brings the
# parasitics up to date after a cell changes, or empty where the wires are extracted and a change of
# size leaves them as they are. Leaves are split only where split is 1, since a new net has no wires
# to extract once the routes are detailed.
proc clock_trim {report_file refresh band split} {
  set ::clock_trim_changed {}
  set report [open $report_file w]
  foreach clock {clk_core clk_gem} {
    set leaves [clock_leaves $clock]
    set means [leaf_means $leaves]
    set target [overall_mean $leaves $means]
    puts $report [format "%s: %d leaves, mean %.3f ns, leaf spread %.3f ns before" $clock [dict size $means] $target \
                    [spread_of $means]]
    set slews [leaf_slews $leaves]
    dict for {leaf slew} $slews {
      if {$slew <= $::clock_trim_slew} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells $leaf]]
      set original [[$inst getMaster] getName]
      set best ""
      foreach size [family_sizes $original] {
        $inst swapMaster [[ord::get_db] findMaster $size]
        {*}$refresh
        set trial_slew [dict get [leaf_slews [dict create $leaf [dict get $leaves $leaf]]] $leaf]
        set trial_mean [dict get [leaf_means [dict create $leaf [dict get $leaves $leaf]]] $leaf]
        if {$trial_slew <= $::clock_trim_slew && ($best eq "" || abs($trial_mean - $target) < [lindex $best 0])} {
          set best [list [expr {abs($trial_mean - $target)}] $size $trial_slew]
        }
        $inst swapMaster [[ord::get_db] findMaster $original]
      }
      if {$best ne ""} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        lappend ::clock_trim_changed $inst
        puts $report [format "  %s: slew %.3f ns, %s -> %s, slew %.3f ns" $leaf $slew $original [lindex $best 1] [lindex $best 2]]
      } elseif {[family_sizes $original] eq "" || !$split || $slew <= $::clock_trim_split_slew} {
        puts $report [format "  %s: slew %.3f ns, over %.3f ns, no size meets it" $leaf $slew $::clock_trim_slew]
      } else {
        set copy [split_leaf $leaf [dict get $leaves $leaf]]
        {*}$refresh
        puts $report [format "  %s: slew %.3f ns, no size meets %.3f ns, split with %s" $leaf $slew $::clock_trim_slew $copy]
      }
    }
    {*}$refresh
    set leaves [clock_leaves $clock]
    set means [leaf_means $leaves]
    set slews [leaf_slews $leaves]
    puts $report [format "%s: worst register clock slew %.3f ns after the slew pass" $clock [tcl::mathfunc::max {*}[dict values $slews]]]
    set start_offsets [dict map {leaf mean} $means {expr {abs($mean - $target)}}]
    set above [dict create]
    dict for {leaf mean} $means {
      dict set above $leaf [lmap cell [clock_ancestors [get_cells $leaf] $::clock_trim_ancestors] {get_full_name $cell}]
    }
    foreach entry [lsort -real -decreasing -index 1 [lmap {leaf mean} $means {list $leaf [expr {abs($mean - $target)}]}]] {
      # The order is that of the pass's start, but each leaf is judged by its offset now, since the trials
      # before it move it too: judged by its first offset, the copad gate's inverter was swapped back and
      # forth between two sizes, once for each of its leaves.
      set leaf [lindex $entry 0]
      set offset [expr {abs([dict get $means $leaf] - $target)}]
      if {[lindex $entry 1] <= $band} {
        break
      }
      if {$offset <= $band} {
        continue
      }
      set cell [get_cells $leaf]
      # A cell above the leaf is tried only where no leaf below it sits beyond the band on the other side
      # of the mean.
      set sign [expr {[dict get $means $leaf] > $target ? 1 : -1}]
      set candidates [list $cell]
      foreach name [dict get $above $leaf] {
        set opposite 0
        dict for {other names} $above {
          if {$name in $names && $sign * ([dict get $means $other] - $target) < -$band} {
            set opposite 1
            break
          }
        }
        if {$opposite} {
          break
        }
        lappend candidates [get_cells $name]
      }
      set best [list $offset "" ""]
      set slews_before [leaf_slews $leaves]
      set spread_before [spread_of $means]
      foreach candidate $candidates {
        set inst [sta::sta_to_db_inst $candidate]
        set original [[$inst getMaster] getName]
        foreach size [family_sizes $original] {
          $inst swapMaster [[ord::get_db] findMaster $size]
          {*}$refresh
          set miss [trial_miss $leaves $leaf $target $band $start_offsets $spread_before $slews_before]
          if {$miss ne "" && $miss < [lindex $best 0] - 0.005} {
            set best [list $miss $inst $size]
          }
          $inst swapMaster [[ord::get_db] findMaster $original]
        }
      }
      if {[lindex $best 1] ne ""} {
        lassign $best miss inst size
        set original [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $size]
        lappend ::clock_trim_changed $inst
        {*}$refresh
        set means [leaf_means $leaves]
        puts $report [format "  %s: %.3f ns off, %s %s -> %s, now %.3f ns off" $leaf $offset [$inst getName] $original \
                        $size $miss]
      } else {
        puts $report [format "  %s: %.3f ns off, no size nearer" $leaf $offset]
      }
      set now [expr {[dict get $means $leaf] - $target}]
      if {$split && $now < -$band} {
        set kept [delay_leaf $leaf $refresh [list trial_miss $leaves $leaf $target $band $start_offsets \
                                              [spread_of $means] [leaf_slews $leaves]] [expr {-$now - 0.005}]]
        if {$kept ne {}} {
          set means [leaf_means $leaves]
          puts $report [format "  %s: %.3f ns early, %s added ahead of it, now %.3f ns off" $leaf [expr {-$now}] {*}$kept]
        } else {
          puts $report [format "  %s: %.3f ns early, no buffer ahead of it nearer" $leaf [expr {-$now}]]
        }
      }
    }
    puts $report [format "%s: leaf spread %.3f ns after" $clock [spread_of $means]]
  }
  close $report
}
