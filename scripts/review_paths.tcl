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
