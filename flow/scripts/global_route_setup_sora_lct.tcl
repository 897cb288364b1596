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
