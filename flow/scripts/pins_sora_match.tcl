# PIN SIDES
# Copads come from the lookup field and stubs from the west band, so every input enters on the west
# edge. Pairings leave east toward the LCT builder, with the scan outputs.
set_io_pin_constraint -region left:* -pin_names [all_inputs]
set_io_pin_constraint -region right:* -pin_names [all_outputs]
