# REVIEW PATHS
# Worst setup slack of the paths that the design review named, on a sign-off run's routed layout at
# one mode and corner: the SRAM read data and the SRAM inputs, and the pop cycle into the copad
# builder's pop register.
set out $::env(SIGNOFF_OUT)
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $out/layout/final.odb
read_spef $out/parasitics/$corner.spef
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc worst {label pins args} {
  set path [lindex [find_timing_paths -path_delay max {*}$args $pins -group_path_count 1] 0]
  if {$path eq ""} {
    puts [format "%-28s no path" $label]
    return
  }
  puts [format "%-22s slack %7.3f ns  %s" $label [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max {*}$args $pins -format full -digits 3
}

set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
worst "read data out"     [get_pins -of_objects $macros -filter "direction == output"] -through
worst "address and data in" [get_pins -of_objects $macros -filter "direction == input && name != clk0 && name != clk1"] -through

set pop [get_pins -of_objects [get_cells u_copad.pop_*] -filter "name == D"]
worst "pop register" $pop -to

# SRAM ARCS COUNTED TWICE
# The SRAM views are typical only, so every SRAM path must still meet with the SRAM's own arc counted
# SRAM_ARC_COUNT times: its setup at an input pin, or its clock-to-dout delay at a read data pin. The
# arc is fixed for one pin and one transition, so the worst path of each pin and transition gives
# that pin's least remaining slack.
set arc_count [expr {[info exists ::env(SRAM_ARC_COUNT)] ? $::env(SRAM_ARC_COUNT) : 2}]
set input_groups {addr0 csb0 web0 wmask0 din0 addr1 csb1}
set output_groups {dout0 dout1}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# The views launch read data on the falling clock edge, so the arc runs from the clock pin's fall.
proc read_arc {path_end pin} {
  set clock_name clk[string index [get_name $pin] 4]
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == $clock_name"]
  set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] fall max]
  set dout_path [[$path_end path] start_path]
  return [expr {[ns [$dout_path arrival]] - [ns [$clock_path arrival]]}]
}

proc has_load {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net ne "" && [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""}]
}

set failures 0
set worst_doubled {}
set timed_pins 0
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  regexp {_(\d+)x(\d+)_} $master -> width depth
  set size ${depth}x$width
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  if {$cells eq ""} {
    puts "sram $size: no instance of $master"
    incr failures
    continue
  }
  foreach group [concat $input_groups $output_groups] {
    set output [expr {$group in $output_groups}]
    set pins [get_pins -quiet -of_objects $cells -filter "name =~ $group*"]
    set worst {}
    set least {}
    set timed 0
    set untimed {}
    foreach pin $pins {
      set pin_timed 0
      foreach transition {rise fall} {
        if {$output} {
          set path_end [lindex [find_timing_paths -path_delay max -${transition}_from $pin -group_path_count 1] 0]
        } else {
          set path_end [lindex [find_timing_paths -path_delay max -${transition}_to $pin -group_path_count 1] 0]
        }
        if {$path_end eq ""} {
          continue
        }
        set pin_timed 1
        set slack [get_property $path_end slack]
        set arc [expr {$output ? [read_arc $path_end $pin] : [ns [$path_end margin]]}]
        set doubled [expr {$slack - ($arc_count - 1) * $arc}]
        set name [get_full_name $pin]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
          set worst [list $slack $arc $name]
        }
        if {$least eq {} || $doubled < [lindex $least 0]} {
          set least [list $doubled $arc $name]
        }
      }
      if {$pin_timed} {
        incr timed
      } elseif {$output && [has_load $pin]} {
        lappend untimed [get_full_name $pin]
      }
    }

    # A read data pin with a load and no timed path is a constraint gap, not a pass.
    foreach pin $untimed {
      puts "sram $size $group: $pin drives a load and has no timed path"
      incr failures
    }
    if {$worst eq {}} {
      puts [format "sram %s %-6s no timed path (%d pins)" $size $group [llength $pins]]
      continue
    }
    incr timed_pins $timed
    puts [format "sram %s %-6s worst slack %7.3f ns  arc %6.3f ns  %-58s arc x%s slack %7.3f ns  arc %6.3f ns  %s  (%d of %d pins)" \
            $size $group {*}$worst $arc_count {*}$least $timed [llength $pins]]
    if {[lindex $least 0] < 0} {
      incr failures
    }
    if {$worst_doubled eq {} || [lindex $least 0] < [lindex $worst_doubled 0]} {
      set worst_doubled [list [lindex $least 0] "$size $group" [lindex $least 2]]
    }
  }
}

if {$worst_doubled eq {}} {
  puts "sram arcs: no SRAM path was timed: FAIL"
  exit 1
}
set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "sram arcs x%s: %d pins timed, worst slack %.3f ns (%s, %s): %s" $arc_count $timed_pins \
        {*}$worst_doubled $verdict]
exit [expr {$failures == 0 ? 0 : 1}]
