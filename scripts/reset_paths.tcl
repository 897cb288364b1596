# RESET PATHS FROM THE PINS
# An SRAM samples its selects, write enable, address and data at its clock edge. A change that an
# asynchronous reset pin starts can reach those pins at any time, where setup and hold analysis does not
# see it, and a write can then land in the wrong row with valid check bits. This check times paths
# through the flip-flops' clear and preset arcs and fails on any path from a reset pin to an SRAM input.
# It also fails where a register that such a clear changes in mid-cycle is sampled by a register or clock
# gate that the same clear leaves running, since no setup or hold check relates that change to the clock.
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

# ACCEPTED SAMPLERS
# Synchronizer stages exist to sample asynchronous changes. The netlists are flat and keep no module
# names, so every instance of a sora_reset module is named here; levels are written with / for either
# separator. The FIFO's write side takes its clear at once, so that the read side never sees a pointer
# it has passed. The entry that the clear catches mid-write is the one at the write pointer, which the
# read side cannot take, and a drop that meets the clear may flip the overflow toggle or not, which only
# the synchronizer into clk_core reads.
set accepted {
  u_gem_fifo/u_write_sync/*/u_first     "synchronizes the write pointer into clk_core"
  u_gem_fifo/u_read_sync/*/u_first      "synchronizes the read pointer into clk_gem"
  u_gem_fifo/u_overflow_sync/*/u_first  "synchronizes the overflow toggle into clk_core"
  u_write_reset/*                       "stage of the write side reset synchronizer"
  u_read_reset/*                        "stage of the read side reset synchronizer"
  u_toggle_reset/*                      "stage of the overflow toggle's reset synchronizer"
  u_gem_fifo/gen_entry*/u_gate/*        "FIFO entry clock gate, stopped by the write side's clear"
  u_gem_fifo/gen_entry*/word*           "FIFO entry word, written only through its clock gate"
  u_gem_fifo/overflow_toggle*           "overflow toggle, read only through its synchronizer"
}

proc accepted_reason {instance} {
  set name [string map {\\ {} . /} [get_full_name $instance]]
  foreach {pattern reason} $::accepted {
    if {[string match $pattern $name]} {
      return $reason
    }
  }
  return ""
}

proc clear_pins {objects} {
  get_pins -quiet -of_objects $objects -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B"
}

# A buffer passes a clear on unchanged, so the clears behind a buffer tree count as the net ahead of it.
proc clear_source {pin} {
  set net [get_nets -of_objects $pin]
  while {true} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return [get_full_name $net]
}

# SRAM INPUTS
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] == 0} {
  error "reset paths: no SRAM instance in $::env(RESET_NETLIST)"
}
set inputs [get_pins -of_objects $macros -filter "direction == input"]
puts "reset paths: [llength $macros] SRAMs, [llength $inputs] input pins"

# SAMPLING PINS
# A scan flop takes SCD only while its SCE is 1. Where the SDC's case analysis holds SCE at 0, as scan_en
# is in the functional mode, its SCD samples nothing and is not judged.
set registers [all_registers]
set clears [clear_pins $registers]
set data_pins {}
set sampling [dict create]
set unselected 0
foreach pin [all_registers -data_pins] {
  set name [get_property $pin lib_pin_name]
  if {$name eq "RESET_B" || $name eq "SET_B"} {
    continue
  }
  lappend data_pins $pin
  set cell [get_cells -of_objects $pin]
  if {$name eq "SCD"} {
    set select [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCE"]
    if {[llength $select] == 1 && [sta::pin_sim_logic_value $select] eq "0"} {
      incr unselected
      continue
    }
  }
  if {![string match sky130_sram_* [get_property $cell ref_name]]} {
    dict set sampling [get_full_name $pin] 1
  }
}
puts "reset paths: $unselected scan data inputs not judged, their SCE held at 0"

set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"]
foreach pin [get_pins -quiet -of_objects $gates -filter "direction == input && lib_pin_name != CLK"] {
  lappend data_pins $pin
  dict set sampling [get_full_name $pin] 1
}
puts "reset paths: [llength $clears] clear pins, [dict size $sampling] register and clock gate inputs"

# CLEARS THAT THE PINS REACH
# A path from a clear pin to a data pin must pass a clear arc, so it shows that the search sees them.
set ports [get_ports $reset_ports]
if {[llength $ports] != [llength $reset_ports]} {
  error "reset paths: $top lacks one of the ports $reset_ports"
}
if {[llength $clears] == 0} {
  error "reset paths: no register of $top has a clear or preset pin"
}
set cleared [dict create]
foreach pin $clears {
  dict lappend cleared [clear_source $pin] $pin
}
set reached [dict create]
foreach source [lsort [dict keys $cleared]] {
  set paths [find_timing_paths -from $ports -through [dict get $cleared $source] -to $data_pins -unconstrained \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] > 0} {
    dict set reached $source [get_full_name [get_property [lindex $paths 0] startpoint]]
    puts "reset paths: [dict get $reached $source] reaches the [llength [dict get $cleared $source]] clears on $source"
  }
}
if {[dict size $reached] == 0} {
  error "reset paths: no path from $reset_ports passes a clear arc to a register input; the clear arcs are not timed"
}

# PATHS INTO THE SRAMS
set paths [find_timing_paths -from $ports -to $inputs -unconstrained -group_path_count 100000 -endpoint_path_count 1]
set sram_count 0
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts "reset paths: $start reaches $pin"
  incr sram_count
}

# PATHS PAST A CLEAR
# The clear arcs are turned off here, so that each path from a cleared register stops at the first input
# it reaches. The clear passed last then decides, and a reset synchronizer output that clears a whole side
# is judged at the registers of that side, not at the synchronizer.
set sta_preset_clear_arcs_enabled 0
set found [dict create]
foreach source [dict keys $reached] {
  set passed [dict create]
  foreach pin [dict get $cleared $source] {
    dict set passed [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  set cells [lsort -unique [get_cells -of_objects [dict get $cleared $source]]]
  set paths [find_timing_paths -from $cells -unconstrained -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![dict exists $sampling $name] || [dict exists $found $name]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set own {}
    foreach clear [clear_pins $cell] {
      lappend own [clear_source $clear]
    }
    if {$source in $own} {
      continue
    }
    set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    set line "[dict get $reached $source] clears [dict get $passed $start] and reaches $name"
    dict set found $name [list $line [accepted_reason $cell]]
  }
}
set sta_preset_clear_arcs_enabled 1

set clear_count 0
set accepted_count 0
foreach name [lsort [dict keys $found]] {
  lassign [dict get $found $name] line reason
  if {$reason ne ""} {
    puts "reset paths: accepted, $line ($reason)"
    incr accepted_count
  } else {
    puts "reset paths: $line"
    incr clear_count
  }
}

# VERDICT
if {$sram_count > 0} {
  report_checks -from $ports -to $inputs -unconstrained -format full -fields {net}
  puts "reset paths: FAIL, $sram_count SRAM input pins are reached from $reset_ports"
}
if {$clear_count > 0} {
  puts "reset paths: FAIL, $clear_count endpoints are reached through a clear that does not reset them\
        ($accepted_count more accepted)"
}
if {$sram_count > 0 || $clear_count > 0} {
  exit 1
}
puts "reset paths: PASS, no path from $reset_ports reaches the [llength $inputs] SRAM input pins, and their\
      clears reach only inputs that they reset ($accepted_count accepted)"
