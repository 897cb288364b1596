source [file join [file dirname [info script]] cell_padding.tcl]

# PARTITION CLOCK PIN
# The tree builder balances the partition by its insertion delay, and at this top it delayed every
# register by about 1.6 ns to do so. The partition's clock pin is taken off the clock net here and
# hung on the register tree once it stands (cts_repair_sora_lct.tcl). The SRAMs stay in the tree,
# which clocks them with the registers next to them.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach port {clk_core clk_gem} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && ![string match sky130_sram_* [[$inst getMaster] getName]]} {
      lappend ::macro_clock_pins [list $port [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
puts "clock plan: [llength $::macro_clock_pins] partition clock pins taken off the clock nets before the tree"
