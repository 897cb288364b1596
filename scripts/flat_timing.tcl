# FLAT TIMING ACROSS THE HIERARCHY
# FLAT_LEVELS pairs each level's instance with its sign-off output folder, the top first with "-".
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set levels $::env(FLAT_LEVELS)

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
set blocks {}
foreach {instance folder} $levels {
  set netlist $folder/layout/final.v
  if {![file exists $netlist]} {
    error "flat timing: $netlist is missing; run sign-off of that level first"
  }
  read_verilog $netlist
  if {$instance ne "-"} {
    lappend blocks $instance
  }
}
link_design -hier $::env(FLAT_TOP)

# PARASITICS
foreach {instance folder} $levels {
  set spef $folder/parasitics/$corner.spef
  if {![file exists $spef]} {
    error "flat timing: $spef is missing"
  }
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

report_parasitic_annotation

# CONSTRAINTS
# The SDC reads its own sources from the project's root, and counts port budgets from the propagated tree.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# WORST SLACK
proc worst_slack {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set failures 0
set figures {}
foreach {label side} {setup max hold min} {
  set slack [worst_slack $side]
  if {$slack eq ""} {
    incr failures
    lappend figures "$label none"
    continue
  }
  lappend figures "$label [format %.3f $slack]"
  if {$slack < 0} {
    incr failures
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 3
  }
}

# Paths into, out of and through each block, against the flops on the other side.
foreach instance $blocks {
  set boundary [get_pins $instance/*]
  foreach {label side} {setup max hold min} {
    set slack [worst_slack $side -through $boundary]
    if {$slack eq ""} {
      incr failures
      lappend figures "$instance $label none"
      continue
    }
    lappend figures "$instance $label [format %.3f $slack]"
    if {$slack < 0} {
      incr failures
      report_checks -path_delay $side -through $boundary -group_path_count 3 -format full_clock_expanded -digits 3
    }
  }
}

# CLOCK ARRIVALS
# With FLAT_CLOCKS set, the late arrival of the rising clock edge at each SRAM clock pin and at each
# block's clock input, and at the registers that launch into them or capture from them, one line each:
# macro INSTANCE PIN ARRIVAL REGISTERS, and block INSTANCE INSERTION INSIDE OUTSIDE, where the register
# fields are count:mean:min:max in ns.
proc clock_pins_of {pins registers} {
  set found {}
  foreach pin $pins {
    set clock [get_full_name [get_cells -of_objects $pin]]/CLK
    if {[dict exists $registers $clock]} {
      dict set found $clock 1
    }
  }
  return [dict keys $found]
}

proc arrivals {names} {
  if {![llength $names]} {
    return 0:::
  }
  set times [lmap name $names { get_property [get_pins $name] arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  format %d:%.4f:%.4f:%.4f [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) ne ""} {
  # Clock gates hold a latch but launch no data, so they are left out.
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {![string match *clkp_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set registers [get_full_name $pin] 1
    }
  }
  set clocks [open $::env(FLAT_CLOCKS) w]

  foreach sram [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    set name [get_full_name $sram]
    foreach {clock inputs outputs} {clk0 {csb0 web0 wmask0* addr0* din0*} dout0* clk1 {csb1 addr1*} dout1*} {
      set into [get_pins [lmap pin $inputs { string cat $name/$pin }]]
      set from [get_pins $name/$outputs]
      set talking [concat [clock_pins_of [get_fanin -to $into -startpoints_only] $registers] \
                     [clock_pins_of [get_fanout -from $from -endpoints_only] $registers]]
      set arrival [get_property [get_pins $name/$clock] arrival_max_rise]
      puts $clocks "macro $name $clock [format %.4f $arrival] [arrivals [lsort -unique $talking]]"
    }
  }

  # Clock, reset, scan and test pins reach every register of a block, so only its data pins count.
  foreach instance $blocks {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $instance/*] {
      if {[regexp {/(clk_\w+|rst_\w+|scan_\w+|test_mode)(\[\d+\])?$} [get_full_name $pin]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set inside {}
    set outside {}
    foreach clock [concat [clock_pins_of [get_fanin -to $inputs -startpoints_only] $registers] \
                     [clock_pins_of [get_fanout -from $outputs -endpoints_only] $registers] \
                     [clock_pins_of [get_fanout -from $inputs -endpoints_only] $registers] \
                     [clock_pins_of [get_fanin -to $outputs -startpoints_only] $registers]] {
      if {[string match $instance/* $clock]} {
        lappend inside $clock
      } else {
        lappend outside $clock
      }
    }
    # The hierarchical clock pin has no arrival of its own, so the first cell input behind it stands for it.
    set entry ""
    foreach pin [get_fanout -from [get_pins $instance/clk_core] -pin_levels 1] {
      if {[get_property $pin direction] eq "input" && [string match $instance/* [get_full_name $pin]]} {
        set entry $pin
      }
    }
    if {$entry eq ""} {
      error "flat timing: no cell behind $instance/clk_core"
    }
    puts $clocks "block $instance [format %.4f [get_property $entry arrival_max_rise]]\
      [arrivals [lsort -unique $inside]] [arrivals [lsort -unique $outside]]"
  }
  close $clocks
}

puts "flat timing $mode $corner: [join $figures {, }] ns[expr {$failures ? {, FAIL} : {}}]"
if {$failures} {
  exit 1
}
