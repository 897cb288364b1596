# ROUTABILITY AFTER PLACEMENT
# Returns 1 when the placement's congestion estimate is clean.
proc place_routability {report} {
  return [check_routability -report_file $report]
}

# REPAIR ON ROUTED WIRES
# Timing and limits are repaired on wires extracted exactly with the given rules, and the changed
# nets are routed again by the same command.
proc routed_repair {rules} {
  repair_routed_timing -extract_args [list -ext_model_file $rules -exact] -hold_margin 0.05
}

proc routed_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules -exact
}

# METAL-ONLY ECO ROUTING
# No cell may be added, so an antenna fault is cured by a jumper to a higher metal, not by a diode.
proc eco_route_options {} {
  return {-bridge_antennas}
}

# ESTIMATES FROM THE EXTRACTION RULES
# Wire estimates that foretell extraction by the given rules, in place of the platform's values per
# layer. They stay in force for later estimates.
proc estimate_by_rules {rules} {
  set_extraction_rules_file -flow $rules
}

# TREE EVENED ON GLOBAL ROUTES
# The standing trees are evened out on wire estimates from the global routes that foretell extraction
# by the given rules, without regard to the data paths.
proc even_clock_trees {rules max_skew max_slew} {
  estimate_by_rules $rules
  estimate_parasitics -global_routing
  repair_clock_tree -max_skew $max_skew -max_slew $max_slew -no_timing -judge_by skew -rounds 8 -more_rounds
}
