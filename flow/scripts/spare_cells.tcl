source [file join [file dirname [info script]] cell_padding.tcl]

# SPARE CELL ISLANDS
# Islands of spare cells for metal-only fixes. Each island's cells are fixed, kept from every repair, and
# have their inputs on a tie cell's low output and their outputs open. The islands are planned by
# scripts/spare_islands.py from the registers' places. This script runs after the grid (with
# ::spare_stage at grid) and again before legalisation, and acts at one of them.
set plan_given [expr {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) ne ""}]
if {$plan_given != ([info exists ::spare_stage] && $::spare_stage eq "grid")} {
  return
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_dir $::env(RESULTS_DIR)/spares
file mkdir $spare_dir

if {[llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]] > 0} {
  error "spare cells: the database already holds spare cells"
}

set spare_tie $::env(SPARE_TIE)

# PLAN
# A level with a committed plan (SPARE_PLAN) takes it right after the grid, so that global placement makes
# room for the islands. One without plans them here on its global placement.
if {$plan_given} {
  file copy -force $::env(SPARE_PLAN) $spare_dir/islands.txt
} else {
  # FLOOR DUMP
  set floor [open $spare_dir/floor.txt w]
  puts $floor "dbu $dbu"
  set core [$block getCoreArea]
  puts $floor "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    puts $floor "row [$row getName] $x $y [$row getOrient] [$row getSiteCount] [$row getSpacing] [$site getHeight]"
  }
  set keepout [expr {[info exists ::env(SPARE_MACRO_KEEPOUT)] ? $::env(SPARE_MACRO_KEEPOUT) : 0}]
  set halo [expr {round($keepout * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      puts $floor "macro [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]"
    } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      puts $floor "fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    } elseif {[regexp {__(s?e?df\w*|dl[xr]\w*)_\d+$} [$master getName]]} {
      puts $floor "register [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]"
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $floor "[expr {[$blockage isSoft] ? "soft" : "blockage"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }

  set spare_mix $::env(SPARE_MIX)
  set masters [list $spare_tie]
  set mix_file [open $spare_mix]
  foreach line [split [read $mix_file] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
      lappend masters [lindex $line 0]
    }
  }
  close $mix_file
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master == "NULL"} {
      error "spare cells: no master $name"
    }
    puts $floor "width $name [expr {[$master getWidth] / [[$master getSite] getWidth]}]"
  }
  close $floor

  # PLAN
  set eco [expr {[info exists ::env(SPARE_ECO)] ? [list --eco $::env(SPARE_ECO)] : {}}]
  if {[info exists ::env(SPARE_PLAN_REGISTERS)] && $::env(SPARE_PLAN_REGISTERS) ne ""} {
    lappend eco --registers-def $::env(SPARE_PLAN_REGISTERS)
  }
  exec python3 [file join [file dirname [info script]] .. .. scripts spare_islands.py] $spare_dir/floor.txt \
    --mix $spare_mix --tie $spare_tie --radius $::env(SPARE_RADIUS) {*}$eco --out $spare_dir/islands.txt >@ stdout
}

# INSTANCES AND TIES
# Every unit of an island has its own tie cell, whose low output takes every input pin of the unit's
# spares; the high output is left open for a fix that needs a constant 1.
set plan [open $spare_dir/islands.txt]
set cells {}
foreach line [split [read $plan] \n] {
  if {[lindex $line 0] eq "cell"} {
    lappend cells [lrange $line 1 end]
  }
}
close $plan

set low_nets [dict create]
foreach cell $cells {
  lassign $cell name master_name x y orient island unit
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set key "$island $unit"
  if {![dict exists $low_nets $key]} {
    set net [odb::dbNet_create $block [format "spare_i%02d_u%d_low" $island $unit]]
    $net setSigType SIGNAL
    dict set low_nets $key $net
  }
  if {$master_name eq $spare_tie} {
    [$inst findITerm LO] connect [dict get $low_nets $key]
  }
}
foreach cell $cells {
  lassign $cell name master_name x y orient island unit
  if {$master_name eq $spare_tie} {
    continue
  }
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [dict get $low_nets "$island $unit"]
    }
  }
}
global_connect
foreach cell $cells {
  [$block findInst [lindex $cell 0]] setDoNotTouch 1
}
dict for {key net} $low_nets {
  $net setDoNotTouch 1
}
puts "spare cells: [llength $cells] cells in [dict size $low_nets] units"
