# MACRO PLACEMENT
# Macros are found by master name. The lookup SRAMs are told apart by the copy and bank numbers in
# their instance names, and the LCT tables by their table number.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site_width 0.46
set row_height 2.72

# LOOKUP FIELD
# Rows and channels as sized in the floorplan notes: the port-1 channel over bank 0 is narrower than
# the port-0 channel over bank 1, which also carries the write data. The outer bands take the rest of
# the core's height.
set lookup_master sky130_sram_2kbyte_1rw1r_32x512_8
set west_band 250.0                     ;# logic west of the field
set west_gap 60.0                       ;# copy 0's port-0 address
set column_gap 100.0                    ;# copy 1's port-0 and copy 0's port-1 address
set port1_channel 120.0                 ;# over bank 0
set port0_channel 150.0                 ;# over bank 1

# EAST REGION
set table_master sky130_sram_1kbyte_1rw1r_32x256_8
set partition_master sora_match
set table_channel 40.0                  ;# on the east edge of each LCT table
set table_band 30.0                     ;# north of table 0 and south of table 1
set builder_band 100.0                  ;# east of the partition, for the LCT builder

# Every SRAM's top edge sits 0.8 um above a multiple of 6.9 um, an offset at which the macros' pins
# route on this kit.
proc sram_top {y direction} {
  set step [expr {($y - 0.8) / 6.9}]
  set step [expr {$direction eq "down" ? floor($step) : $direction eq "up" ? ceil($step) : round($step)}]
  return [expr {$step * 6.9 + 0.8}]
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc place_fixed {inst x y orientation} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc masters_of {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

# Three rows of two macros, one column per table copy. Bank 1 is mirrored so that rows 1 and 2 share
# a port-1 channel and rows 2 and 3 a port-0 channel.
set lookup [masters_of $block $lookup_master]
if {[llength $lookup] != 6} {
  error "macro placement: [llength $lookup] instances of $lookup_master, 6 expected"
}
set master [[lindex $lookup 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set stack [expr {3 * $sram_height + $port1_channel + $port0_channel}]
set stack_y0 [expr {($core_y0 + $core_y1 - $stack) / 2}]
set row_y0 [list $stack_y0 [expr {$stack_y0 + $sram_height + $port1_channel}] \
              [expr {$stack_y0 + 2 * $sram_height + $port1_channel + $port0_channel}]]
set column_x [list [snap [expr {$core_x0 + $west_band + $west_gap}] $core_x0 $site_width]]
lappend column_x [snap [expr {[lindex $column_x 0] + $sram_width + $column_gap}] $core_x0 $site_width]

set placed {}
foreach inst $lookup {
  set name [$inst getName]
  if {![regexp {copy[^0-9]*([0-9]+)} $name -> copy] || ![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    error "macro placement: no copy and bank number in $name"
  }
  if {$copy > 1 || $bank > 2 || "$copy $bank" in $placed} {
    error "macro placement: copy $copy bank $bank of $name is out of the plan"
  }
  lappend placed "$copy $bank"
  set top [sram_top [expr {[lindex $row_y0 $bank] + $sram_height}] nearest]
  set orientation [expr {$bank == 1 ? "MX" : "R0"}]
  place_fixed $inst [lindex $column_x $copy] [expr {$top - $sram_height}] $orientation
  puts [format "macro placement: %s copy %d bank %d at %.2f %.2f %s" $name $copy $bank [lindex $column_x $copy] [expr {$top - $sram_height}] $orientation]
}
set field_x1 [expr {[lindex $column_x 1] + $sram_width}]

# LCT tables in the north-east and south-east corners, each with its port-1 edge toward the
# partition: table 0 mirrored at the top, table 1 upright at the bottom.
set tables [masters_of $block $table_master]
if {[llength $tables] != 2} {
  error "macro placement: [llength $tables] instances of $table_master, 2 expected"
}
set master [[lindex $tables 0] getMaster]
set table_width [expr {double([$master getWidth]) / $dbu}]
set table_height [expr {double([$master getHeight]) / $dbu}]
set table_x [snap [expr {$core_x1 - $table_channel - $table_width}] $core_x0 $site_width]
if {$table_x + $table_width > $core_x1 - $table_channel} {
  set table_x [expr {$table_x - $site_width}]
}
set table_bottom {}
foreach inst $tables {
  set name [$inst getName]
  if {![regexp {table[^0-9]*([0-9]+)} $name -> table]} {
    error "macro placement: no table number in $name"
  }
  if {$table == 0} {
    set y [expr {[sram_top [expr {$core_y1 - $table_band}] down] - $table_height}]
    place_fixed $inst $table_x $y MX
  } elseif {$table == 1} {
    set y [expr {[sram_top [expr {$core_y0 + $table_band + $table_height}] up] - $table_height}]
    place_fixed $inst $table_x $y R0
  } else {
    error "macro placement: table $table of $name is out of the plan"
  }
  dict set table_bottom $table $y
  puts [format "macro placement: %s table %d at %.2f %.2f" $name $table $table_x $y]
}
if {[dict size $table_bottom] != 2} {
  error "macro placement: the two LCT tables do not carry the numbers 0 and 1"
}

# The partition sits between the LCT tables, with a band for the LCT builder east of it.
set partitions [masters_of $block $partition_master]
if {[llength $partitions] != 1} {
  error "macro placement: [llength $partitions] instances of $partition_master, 1 expected"
}
set partition [lindex $partitions 0]
set master [$partition getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set x [snap [expr {$core_x1 - $builder_band - $partition_width}] $core_x0 $site_width]
set y [snap [expr {([dict get $table_bottom 1] + $table_height + [dict get $table_bottom 0] - $partition_height) / 2}] \
         $core_y0 $row_height]
set north_gap [expr {[dict get $table_bottom 0] - $y - $partition_height}]
set south_gap [expr {$y - [dict get $table_bottom 1] - $table_height}]
if {$north_gap < 60 || $south_gap < 60} {
  error "macro placement: the partition leaves [format %.1f $north_gap] and [format %.1f $south_gap] um to the LCT tables"
}
place_fixed $partition $x $y R0
puts [format "macro placement: %s at %.2f %.2f, %.1f um below table 0 and %.1f um above table 1" \
        [$partition getName] $x $y $north_gap $south_gap]
