# TIMING REPAIR BEHIND THE TREE
# The port budgets count from the registers' mean clock arrival, which the constraints can find
# only once the tree is built. They are read again here, and the repair follows.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# SUMMARY
set summary [open $::env(REPORTS_DIR)/4_cts_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "setup worst slack, %s corner %.3f ns" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "hold worst slack, %s corner %.3f ns" $corner [worst_slack -min -corner $corner]]
}
close $summary
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $::env(REPORTS_DIR)/4_cts_paths.txt
report_checks -path_delay max -scenes slow >> $::env(REPORTS_DIR)/4_cts_paths.txt
report_checks -path_delay min -scenes fast >> $::env(REPORTS_DIR)/4_cts_paths.txt
