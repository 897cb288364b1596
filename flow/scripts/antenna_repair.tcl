# ANTENNA REPAIR
# Diodes go in on the global routes with 30% kept below the ratio limits, so that the detailed routes
# seldom need another repair, which would cost another routing pass.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
