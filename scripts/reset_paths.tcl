# RESET PATHS INTO THE SRAMS
# An SRAM samples its selects, write enable, address and data at its clock edge. A change that an
# asynchronous reset pin starts can reach those pins at any time, where setup and hold analysis does not
# see it, and a write can then land in the wrong row with valid check bits. This check times paths
# through the flip-flops' clear and preset arcs and fails on any path from a reset pin to an SRAM input.
# RESET_TOP, RESET_NETLIST, RESET_SDC, RESET_LIBS and RESET_PORTS come from the make target.
set top $::env(RESET_TOP)
set reset_ports $::env(RESET_PORTS)

foreach lib $::env(RESET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RESET_NETLIST)
link_design $top
foreach sdc $::env(RESET_SDC) {
  source $sdc
}
set sta_preset_clear_arcs_enabled 1

# SRAM INPUTS
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] == 0} {
  error "reset paths: no SRAM instance in $::env(RESET_NETLIST)"
}
set inputs [get_pins -of_objects $macros -filter "direction == input"]
puts "reset paths: [llength $macros] SRAMs, [llength $inputs] input pins"

# CONTROL
# The search must see the clear arcs, so the reset pins must reach some data pin through them.
set ports [get_ports $reset_ports]
if {[llength $ports] != [llength $reset_ports]} {
  error "reset paths: $top lacks one of the ports $reset_ports"
}
set through_clear [find_timing_paths -from $ports -to [all_registers -data_pins] -unconstrained \
                     -group_path_count 1 -endpoint_path_count 1]
if {[llength $through_clear] == 0} {
  error "reset paths: no path from $reset_ports to any register data pin; the clear arcs are not timed"
}

# PATHS
set paths [find_timing_paths -from $ports -to $inputs -unconstrained -group_path_count 100000 -endpoint_path_count 1]
set count 0
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts "reset paths: $start reaches $pin"
  incr count
}
if {$count > 0} {
  report_checks -from $ports -to $inputs -unconstrained -format full -fields {net}
  puts "reset paths: FAIL, $count SRAM input pins are reached from $reset_ports"
  exit 1
}
puts "reset paths: PASS, no path from $reset_ports reaches the [llength $inputs] SRAM input pins"
