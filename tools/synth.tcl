set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow corner's cells come first, since the first library sets the units, and the macros last.
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set handle [open $::env(SYNTH_APPROVED)]
set approved [split [string trim [read $handle]] "\n"]
close $handle
set barred {}
foreach cell [get_lib_cells sky130_fd_sc_hd__*] {
    set name [get_name $cell]
    if {$name ni $approved} {
        lappend barred $name
    }
}
set_dont_use $barred
puts "approved list: [llength $approved] cells, [llength $barred] barred"

# The technology LEF gives the wire estimate in place of the library's wire load model.
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# DESIGN
set rtl_options {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend rtl_options -include $folder
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_FILES)

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and equal ones too, so that the
# register-by-register checks of the RTL against each netlist can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay visible by name in the flat netlist, with optimization across their borders.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis spends all spare time on area, so its late derate is 5% over the sign-off derate to leave
# room for the wires and repair of the layout.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
# Slack is reported under the sign-off derate.
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
report_results > $out/results.txt
report_self_check > $out/self_check.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_check_types -violators > $out/electrical.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
