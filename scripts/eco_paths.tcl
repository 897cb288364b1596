# PATHS THROUGH THE ECO'S CELLS
# The worst setup and hold paths through any cell that the ECO added, on its sign-off run's routed layout at
# one corner of the functional mode.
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

set handle [open $::env(NEW_CELLS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set cells [get_cells $names]
puts "eco paths: [llength $cells] of [llength $names] new cells found"
if {[llength $cells] != [llength $names]} {
  error "eco paths: some new cells are not in the layout"
}

foreach {check label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $check -through $cells -group_path_count 5 -endpoint_path_count 1]
  foreach path $paths {
    puts [format "eco paths %s %s: slack %7.3f ns, %s to %s" $label $corner [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $check -through $cells -format full -digits 3
}
