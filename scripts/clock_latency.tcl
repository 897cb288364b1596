# CLOCK LATENCY AT THE SINKS
# LATENCY_LEVELS pairs each level's instance with its sign-off output folder, the top first with "-".
set corner $::env(LATENCY_CORNER)
set levels $::env(LATENCY_LEVELS)

# LIBRARIES AND NETLISTS
foreach lib $::env(LATENCY_LIBS) {
  read_liberty $lib
}
foreach {instance folder} $levels {
  read_verilog $folder/layout/final.v
}
link_design $::env(LATENCY_TOP)

# PARASITICS
foreach {instance folder} $levels {
  set spef $folder/parasitics/$corner.spef
  if {![file exists $spef]} {
    error "clock latency: $spef is missing"
  }
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# CONSTRAINTS
# With LATENCY_IDEAL_PORTS set, the SDC's driving cell is left off, as in the timing model, so the
# figures start from an ideal edge at the clock pin.
set edge_at_pins "SDC driver at the clock pins"
if {[info exists ::env(LATENCY_IDEAL_PORTS)] && $::env(LATENCY_IDEAL_PORTS)} {
  proc set_driving_cell {args} {}
  set edge_at_pins "ideal edge at the clock pins"
}
set ::clock_tree_built 1
foreach sdc $::env(LATENCY_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# GROUPS OF SINKS
# Every register and SRAM clock pin goes to one group: the top's registers, each partition's
# registers, and the SRAMs by clock pin name. The port registers are also listed on their own, since
# the port budgets count from them.
set blocks {}
foreach {instance folder} $levels {
  if {$instance ne "-"} {
    lappend blocks $instance
  }
}

proc group_of {pin blocks} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_full_name $pin]
  if {[string match sky130_sram_* $master]} {
    return "SRAM [lindex [split $name /] end]"
  }
  foreach block $blocks {
    if {[string match $block/* $name]} {
      return "$block registers"
    }
  }
  return "top registers"
}

set sinks {}
set clock_of {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    dict lappend sinks [list $clock_name [group_of $pin $blocks]] $pin
    dict lappend clock_of [get_full_name $pin] $clock_name
  }
}

# Registers that take a data input port or drive a data output port, found through their data pins.
proc data_ports {ports} {
  set found {}
  foreach port $ports {
    if {![regexp {^(clk_\w+|rst_\w+|scan_\w+|test_mode)} [get_full_name $port]]} {
      lappend found $port
    }
  }
  return $found
}

set port_registers {}
foreach pin [concat [get_fanout -from [data_ports [all_inputs]] -endpoints_only] \
               [get_fanin -to [data_ports [all_outputs]] -startpoints_only]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin ne ""} {
    dict set port_registers [get_full_name $clock_pin] $clock_pin
  }
}
foreach {name pin} $port_registers {
  if {![dict exists $clock_of $name]} {
    continue
  }
  foreach clock_name [dict get $clock_of $name] {
    dict lappend sinks [list $clock_name "port registers"] $pin
  }
}

# The hierarchical clock pin of a block has no arrival of its own, so the first cell input behind it
# stands for it.
foreach block $blocks {
  foreach block_pin [get_pins $block/clk_*] {
    set clock_name [lindex [split [get_full_name $block_pin] /] end]
    foreach pin [get_fanout -from $block_pin -pin_levels 1] {
      if {[get_property $pin direction] eq "input" && [string match $block/* [get_full_name $pin]]} {
        dict lappend sinks [list $clock_name "$block clock pin"] $pin
      }
    }
  }
}

# FIGURES
# Early is the minimum-delay arrival and late the maximum-delay one, both of the rising edge with the
# SDC's derates. The mean is taken midway between early and late, as the port budgets count it.
if {![dict size $sinks]} {
  error "clock latency: no clocked register found"
}
puts "clock latency $corner, $edge_at_pins"
puts [format "%-9s %-26s %6s %9s %9s %9s %9s" clock sinks count "early min" "late max" mean spread]
foreach key [lsort [dict keys $sinks]] {
  lassign $key clock_name group
  set early {}
  set late {}
  set middle {}
  foreach pin [dict get $sinks $key] {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    lappend early $low
    lappend late $high
    lappend middle [expr {($low + $high) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  set spread [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
  puts [format "%-9s %-26s %6d %9.3f %9.3f %9.3f %9.3f" $clock_name $group [llength $middle] \
          [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean $spread]
}

# The first cell behind each clock port, which carries the driver's share.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach pin [get_fanout -from $source -pin_levels 1] {
      if {[get_full_name $pin] ne [get_full_name $source]} {
        puts [format "first cell input behind %s: %s early %.3f late %.3f" [get_full_name $source] \
                [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
      }
    }
  }
}
