# SCAN FLOP SWAP
# Every flop becomes its scan twin of the same drive, under the same name and on the same nets, so the
# netlist keeps its register names. The scan data pin stays open until the chains are stitched after
# global placement. Clock gates (sdlclkp) already carry a test enable and are left as they are.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port == "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net == "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

set swapped 0
set latches 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__dl[a-z]+_[0-9]+$} $master_name]} {
    incr latches
    continue
  }
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $master_name -> family drive]} {
    continue
  }

  set scan_name sky130_fd_sc_hd__s${family}_$drive
  set scan_master [$db findMaster $scan_name]
  if {$scan_master == "NULL" || $scan_name in $::env(DONT_USE_CELLS)} {
    error "scan swap: $master_name ([$inst getName]) has no approved scan twin $scan_name"
  }

  set name [$inst getName]
  set keep [$inst isDoNotTouch]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  if {$keep} {
    $scan_inst setDoNotTouch 1
  }
  incr swapped
}

if {$swapped == 0} {
  error "scan swap: no flop found"
}
puts "scan swap: $swapped flops replaced by scan flops"
if {$latches > 0} {
  puts "Warning: scan swap: $latches latches stay outside the chains"
}
