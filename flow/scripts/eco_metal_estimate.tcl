# METAL-ONLY ECO: TIMING ON ESTIMATED PARASITICS
# One corner and one mode a session. The start and the edited netlist are read alike, so that the
# difference between them is the edit's and not the extraction's.
foreach lib $::env(EST_LIBS) {
  read_liberty $lib
}
read_db $::env(EST_DB)
set ::clock_tree_built 1
read_sdc $::env(EST_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set label $::env(EST_LABEL)

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return "none"
  }
  return [format %.3f [expr {$total / $count}]]
}

# CLOCK
set registers {}
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend registers $pin
  }
}
puts "eco estimate $label: partition clock pin [mean_arrival [get_pins u_match/clk_core]] ns,\
 top registers [mean_arrival $registers] ns ([llength $registers])"

# PATHS OF THE EDIT
foreach {kind pins} $::env(EST_PATHS) {
  foreach pin $pins {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts "eco estimate $label: $kind through $pin: no path"
      continue
    }
    set path [lindex $paths 0]
    puts [format "eco estimate %s: %s through %s: slack %.3f ns (%s to %s)" $label $kind $pin \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# PARTITION BOUNDARY
set boundary [get_pins -of_objects [get_cells u_match] -filter "direction != input || name !~ clk*"]
foreach kind {max min} {
  set path [lindex [find_timing_paths -through $boundary -path_delay $kind -group_path_count 1] 0]
  if {$path ne ""} {
    puts [format "eco estimate %s: %s at the partition boundary: slack %.3f ns (%s to %s)" $label $kind \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# WHOLE DESIGN
with_output_to_variable setup {report_worst_slack -max -digits 3}
with_output_to_variable hold {report_worst_slack -min -digits 3}
puts "eco estimate $label: [string trim $setup], [string trim $hold]"
