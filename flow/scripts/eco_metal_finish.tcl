# METAL-ONLY ECO: SPLICED LAYOUT
# The spliced layout is checked around the routed nets and written as the flow's filled database, from
# which the flow's final report and GDS merge run as for any routed design. Fill is already in place.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)

# The supply rules of the floorplan's grid, for the final report's global_connect.
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VSS$}

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# CHECKS AROUND THE ROUTED NETS
# The held wires were fixed shapes for the router, which does not hold such shapes to every spacing
# rule, so the area of the new wiring is checked again with every net regular.
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set handle [open $eco_dir/routed_nets.txt]
set routed [split [string trim [read $handle]] "\n"]
close $handle
if {[file exists $eco_dir/branch_nets.txt]} {
  set handle [open $eco_dir/branch_nets.txt]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} {
      lappend routed [lindex $line 1]
    }
  }
  close $handle
}
set x0 {}
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco: $name has no wires in the spliced layout"
  }
  set box [[$net getWire] getBBox]
  if {$x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  } else {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
drt::check_drc -output_file $eco_dir/spliced_drc.rpt \
  -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set antennas 0
foreach name $routed {
  incr antennas [check_antennas -net $name]
}
puts "eco: $antennas antenna violations on the routed nets"

write_db $::env(ECO_DB)
