# CHANNEL BLOCKAGES
# Global placement fills the channels between macros with logic, and global routing then overflows
# where the channels open. Channels up to 110 um wide, between two macros or between a macro and the
# core edge, are covered by a soft blockage whole: the column gaps, which carry the address buses north
# and south, the outer bands and the tables' outer channels. Wider ones up to 160 um get one over each
# mouth, 40 um deep, and keep their middle for the registers next to the SRAM data pins. Repair
# buffers may still go into a soft blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set narrow [expr {110 * $dbu}]
set wide [expr {160 * $dbu}]
set mouth [expr {40 * $dbu}]

# Only the SRAMs bound channels. Beside the partition the top places its input buffers, and east of it
# the LCT builder and the output registers.
set boxes {}
foreach inst [$block getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Gaps to the core edge count as channels too, to a macro of no size on the edge.
set edges [list \
  [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
  [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
  [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
  [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]]

proc channel_blockage {block x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

set count 0
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1
  foreach b [concat $boxes $edges] {
    lassign $b bx0 by0 bx1 by1

    # b east of a, facing it across a vertical channel
    set gap [expr {$bx0 - $ax1}]
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$gap > 0 && $gap <= $wide && $y1 > $y0} {
      if {$gap <= $narrow} {
        channel_blockage $block $ax1 $y0 $bx0 $y1
        incr count
      } else {
        channel_blockage $block $ax1 $y0 $bx0 [expr {$y0 + $mouth}]
        channel_blockage $block $ax1 [expr {$y1 - $mouth}] $bx0 $y1
        incr count 2
      }
    }

    # b west of a, only against the core edge, since macro pairs are seen from the west already
    set gap [expr {$ax0 - $bx1}]
    if {$b in $edges && $gap > 0 && $gap <= $narrow && $y1 > $y0} {
      channel_blockage $block $bx1 $y0 $ax0 $y1
      incr count
    }

    # b north of a, facing it across a horizontal channel
    set gap [expr {$by0 - $ay1}]
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    if {$gap > 0 && $gap <= $wide && $x1 > $x0} {
      if {$gap <= $narrow} {
        channel_blockage $block $x0 $ay1 $x1 $by0
        incr count
      } else {
        channel_blockage $block $x0 $ay1 [expr {$x0 + $mouth}] $by0
        channel_blockage $block [expr {$x1 - $mouth}] $ay1 $x1 $by0
        incr count 2
      }
    }

    # b south of a, only against the core edge
    set gap [expr {$ay0 - $by1}]
    if {$b in $edges && $gap > 0 && $gap <= $narrow && $x1 > $x0} {
      channel_blockage $block $x0 $by1 $x1 $ay0
      incr count
    }
  }
}
puts "placement blockages: $count soft blockages over macro channels"

