# SPARE TRIAL: BAD CASE
# The trial layout with one new buffer on the first edited net, placed on its first cell, as a fix
# that adds a cell would be. The frozen check must refuse it.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(TRIAL_DEF)

set block [ord::get_db_block]
set db [ord::get_db]
set net [$block findNet [lindex $::env(TRIAL_EDITS) 0 1]]
set anchor [[lindex [$net getITerms] 0] getInst]
lassign [$anchor getLocation] x y

set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] trial_extra_buffer]
$buffer setOrient [$anchor getOrient]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $net
puts "spare trial bad case: trial_extra_buffer added at [expr {$x / 1000.0}] [expr {$y / 1000.0}] on [$net getName]"

write_def $::env(TRIAL_BAD_DEF)
