source [file join [file dirname [info script]] cell_padding.tcl]

# LAYER ADJUSTMENTS
# Global routing leaves part of each layer to pin access and to the detailed router. Set here and
# not in the floorplan, since the placer reads them too and would inflate the cells.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

# SRAM OUTLINES
# The SRAMs' obstructions leave a strip along each edge free on met1 to met3. The router put a via
# under a met4 pin there, and sign-off's antenna check found that pin cut off from its driver's
# diffusion, which it does not find once the same via stands outside the outline. met1 to met3 are
# closed over each SRAM but for 1.2 um along the west and east edges, which carry its met3 pins, so
# that the met4 pins on the north and south edges are reached from outside.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set side [expr {round(1.2 * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {met1 met2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  odb::dbObstruction_create $block [$tech findLayer met3] [expr {[$box xMin] + $side}] [$box yMin] \
    [expr {[$box xMax] - $side}] [$box yMax]
}

# PARTITION INPUT BUFFERS
# The partition's abstract counts the met3 behind each input pin (up to 2,300 times its gate area by
# side area), and sign-off's antenna check counts it with the top's wire, while the router's check
# passes it over. A diode at each pin left one net over its ratio where the top's met3 into the pin was
# long. Every signal input of the partition is now driven by a buf_4 beside its pin instead, whose
# output diffusion (0.89 um2) raises the allowed side-area ratio to about 2,950 and whose short net
# keeps the top's share small. The inputs have over 1.7 ns of setup slack for the buffer's delay.
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match sky130_sram_* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pin \
                  -location [list [expr {($x - 10 * $dbu) / double($dbu)}] [expr {$y / double($dbu)}]] \
                  -buffer_name partition_input -net_name partition_input]
    set_dont_touch $buffer
    incr buffers
  }
}
detailed_placement
puts "partition inputs: $buffers buffers beside the partition's input pins"
