source constraints/sora_match.func.sdc

# TEST CONTROLS
# Placement and repair see the scan enable and test mode free, so the shift paths through the scan
# multiplexers get hold repair at the functional clock. The sign-off modes hold both by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
