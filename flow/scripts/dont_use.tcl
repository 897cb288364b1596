# APPROVED CELLS
# The floorplan step repairs timing before any later stage sets the dont-use list, and it resized
# hundreds of gates to cells outside the approved list. This hook is sourced ahead of that repair.
set_dont_use $::env(DONT_USE_CELLS)
