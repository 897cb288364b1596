source [file join [file dirname [info script]] grid_check.tcl]

# SPARE CELLS FROM A COMMITTED PLAN
set ::spare_stage grid
source [file join [file dirname [info script]] spare_cells.tcl]
unset ::spare_stage
