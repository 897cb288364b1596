# ECO FINISH
# The spliced layout is read back, filled and written as the flow's last database before its report.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(OBJECTS_DIR)/eco_spliced.def

# The supply rules of the floorplan's grid, for the fill cells placed here.
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VSS$}

# The held wires were fixed shapes for the router, which does not hold such shapes to every spacing
# rule, so the spliced wiring is checked again. make eco-layout routes the held nets of any violation
# again and repeats the stage.
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_drc_spliced.rpt
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_spliced.log
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
