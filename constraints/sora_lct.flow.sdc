source constraints/sora_lct.func.sdc

# TEST CONTROLS
# Placement and repair see the scan enable free, so the shift paths through the scan multiplexers get
# hold repair at the functional clock. test_mode stays at 0: it is static in every mode, and left free
# it would time the reset bypass as a data path from the pin at the functional clock.
unset_case_analysis [get_ports scan_en]
