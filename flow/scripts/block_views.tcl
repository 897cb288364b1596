# BLOCK VIEWS
# One corner a session: with several corners loaded every view takes the slow clock-to-output and
# hides hold at the top. The model is written from the constraints less set_driving_cell, which
# would otherwise add the port driver's delay to every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set model_corner $::env(CORNERS)
if {[llength $model_corner] != 1} {
  error "block views: give one corner a run, not $model_corner"
}
set stage $::env(ABSTRACT_SOURCE)

set source_sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set model_sdc [open $::env(OBJECTS_DIR)/${stage}_${model_corner}_model.sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $model_sdc $line
  }
}
close $source_sdc
close $model_sdc

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(OBJECTS_DIR)/${stage}_${model_corner}_model.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed block is timed with the corner's own rules: maximum RC at the slow corner, nominal at the
# typical one and minimum at the fast one. The top's hand-off views read the SPEF that VIEW_SPEF names,
# extracted from the exported DEF as sign-off extracts it, since the router's own extraction puts the
# clock tree 3 to 7% early and every arc of the model moves with it. The router's extraction below
# serves only a run without VIEW_SPEF.
if {[string match 6_* $stage] && [info exists ::env(VIEW_SPEF)]} {
  set_propagated_clock [all_clocks]
  if {![file exists $::env(VIEW_SPEF)]} {
    error "block views: no parasitics of the routed layout for $model_corner ($::env(VIEW_SPEF))"
  }
  read_spef $::env(VIEW_SPEF)
} elseif {[string match 6_* $stage]} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env([string toupper $model_corner]_RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/${stage}_$model_corner.spef
  read_spef $::env(OBJECTS_DIR)/${stage}_$model_corner.spef
} else {
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $model_corner -library_name $::env(DESIGN_NAME)_$model_corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$model_corner.lib

# ABSTRACT
# An abstract without antenna values would let the top's repair see no gate behind an input pin
# and no diffusion behind an output. A pin written without them gets the gate and diffusion area
# on its net inside.
if {$model_corner eq "slow"} {
  set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  set antenna [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK} || [$bterm getNet] == "NULL"} {
      continue
    }
    set gate_area 0.0
    set diff_area 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set mterm [$iterm getMTerm]
      foreach pair [$mterm getDiffArea] {
        set diff_area [expr {$diff_area + [lindex $pair 0]}]
      }
      if {[$iterm isInputSignal] && [$mterm hasDefaultAntennaModel]} {
        foreach pair [[$mterm getDefaultAntennaModel] getGateArea] {
          set gate_area [expr {$gate_area + [lindex $pair 0]}]
        }
      }
    }
    dict set antenna [$bterm getName] [list $gate_area $diff_area]
  }

  set lef [open $lef_file]
  set text [read -nonewline $lef]
  close $lef
  set output {}
  set pin_lines {}
  set pin ""
  set annotated 0
  foreach line [split $text "\n"] {
    if {$pin eq ""} {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set pin_lines [list $line]
      } else {
        lappend output $line
      }
      continue
    }
    lappend pin_lines $line
    if {![regexp {^\s*END\s+(\S+)} $line -> name] || $name ne $pin} {
      continue
    }
    if {![regexp {ANTENNA(GATE|DIFF)AREA} [join $pin_lines "\n"]] && [dict exists $antenna $pin]} {
      lassign [dict get $antenna $pin] gate_area diff_area
      set index [lsearch -regexp $pin_lines {^\s*DIRECTION\s}]
      set extra {}
      if {$gate_area > 0} {
        lappend extra [format "    ANTENNAGATEAREA %.4f ;" $gate_area]
      }
      if {$diff_area > 0} {
        lappend extra [format "    ANTENNADIFFAREA %.4f ;" $diff_area]
      }
      if {[llength $extra] > 0} {
        set pin_lines [linsert $pin_lines [expr {$index + 1}] {*}$extra]
        incr annotated
      }
    }
    lappend output {*}$pin_lines
    set pin ""
  }
  set lef [open $lef_file w]
  puts $lef [join $output "\n"]
  close $lef
  puts "block views: [dict size $antenna] signal pins, antenna areas added to $annotated"
}
