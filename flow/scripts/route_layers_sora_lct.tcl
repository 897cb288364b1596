source [file join [file dirname [info script]] cell_padding.tcl]

source [file join [file dirname [info script]] global_route_setup_sora_lct.tcl]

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
