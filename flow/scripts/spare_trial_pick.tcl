# SPARE TRIAL: CANDIDATE NETS
# Lists signal nets that a unit's spare inv_2 pair or buf_2 could be put on: every pin within
# TRIAL_REACH um of the spares, no clock, reset or scan net, no macro or port, and setup slack to spare
# at the slow corner on the routed layout's parasitics.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(TRIAL_START_DEF)
foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TRIAL_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(TRIAL_REACH) * $dbu}]
set min_slack $::env(TRIAL_MIN_SLACK)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARES BY UNIT
set pairs {}
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_i\d+_u\d+)_inv_2_0$} [$inst getName] -> unit]} {
    set other [$block findInst ${unit}_inv_2_1]
    if {$other ne "NULL"} {
      lassign [centre $inst] x0 y0
      lassign [centre $other] x1 y1
      lappend pairs [list $unit [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  } elseif {[regexp {^(spare_i\d+_u\d+)_buf_2_0$} [$inst getName] -> unit]} {
    lappend buffers [list $unit {*}[centre $inst]]
  }
}
puts "trial pick: [llength $pairs] inv_2 pairs, [llength $buffers] buf_2 spares"

# NETS IN REACH
# A load on a register's clock, scan or asynchronous pin, or on a clock gate, is left out, and so is
# a net whose name tells of a clock, reset or scan.
set excluded_pins {CLK GATE SCD SCE RESET_B SET_B}
set candidates {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
      || [regexp -nocase {clk|clock|rst|reset|scan|spare_} $name]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 4} {
    continue
  }
  set drivers 0
  set points {}
  set usable 1
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]
        || [string match *dlclkp* [$master getName]]} {
      set usable 0
      break
    }
    if {[$iterm isOutputSignal]} {
      incr drivers
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] in $excluded_pins} {
      set usable 0
      break
    }
    lappend points [centre $inst]
  }
  if {!$usable || $drivers != 1} {
    continue
  }
  foreach kind {pair buffer} units [list $pairs $buffers] {
    foreach unit $units {
      lassign $unit unit_name ux uy
      set farthest 0
      foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $ux) + abs($py - $uy)}]
        if {$distance > $farthest} {
          set farthest $distance
        }
      }
      if {$farthest <= $reach} {
        lappend candidates [list $kind $name $unit_name [expr {$farthest / double($dbu)}] \
          "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [llength $iterms]]
      }
    }
  }
}

# SLACK
set report [open $::env(TRIAL_CANDIDATES) w]
set kept 0
foreach candidate $candidates {
  lassign $candidate kind name unit distance driver pins
  if {[catch {get_property [get_pins [string map {[ \\[ ] \\]} $driver]] slack_max} slack]} {
    continue
  }
  if {$slack eq "" || $slack eq "INF" || $slack < $min_slack} {
    continue
  }
  puts $report [format "%s %s %s %.1f %.3f %s %d" $kind $name $unit $distance $slack $driver $pins]
  incr kept
}
close $report
puts "trial pick: $kept of [llength $candidates] candidates with $min_slack ns of setup slack or more"
