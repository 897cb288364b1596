include = "signoff/sora_lct_eco.limits.toml"
design = "build/eco/design.json"

# The 1.1 ECO on the routed top of release 1.0. Its sources are the patched copy that make eco-src
# writes, its synthesis that copy's, and its layout the ECO stage's, which starts from the top that
# make builds for 1.0. The partition is the one that 1.0 signs off.
[vars]
match_views = "build/sora_match/flow/results/sky130hd/sora_match/base"

[files]
synth = "build/eco/synth/sora_lct.v"
def = "build/eco/final/sora_lct.def"
gds = "build/eco/final/sora_lct.gds"

[[mode]]
name = "func"
sdc = ["constraints/sora_lct.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sora_lct.shift.sdc"]

# FROZEN
# Everything that chip assembly holds from 1.0 stays: ports, pin shapes and order, outline, clock tree,
# the place of every start cell, and met5 with its vias, which carry only the supply straps.
[frozen]
start = "build/sora_lct/final/sora_lct.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5", "via4"]
# The removed cells are the gates of the old cones of the changed registers that drive nothing once
# the new cones are in, as the ECO's estimate lists them.
except = [
  "_6857_", "_6897_", "_6898_", "_6899_", "_6900_", "_6902_", "_6903_", "_6904_", "_6917_", "_6918_",
  "_6925_", "_6926_", "_6927_", "_6928_", "_6929_", "_6930_", "rebuffer3313", "rebuffer3732", "rebuffer4986",
  "rebuffer4987", "rebuffer5003", "u_config._0471_", "u_config._0591_", "u_config._0592_", "u_config._0599_",
  "u_config._0603_", "u_config._0606_", "u_config._0607_", "u_config._0732_", "u_config._0735_",
  "u_config._0736_"
]
reason = "a functional change made after hand-off, on the routed 1.0 top; the removed cells are the swept dead gates of the changed registers' old input cones"

# ECO TARGETS
# From the estimate of the changed registers' input cones (make eco-cones): 33 cells added, 31 removed
# and 145 nets with new wiring, each with half as much again in hand.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 49

[[goal]]
figure = "cells_removed"
max = 46

[[goal]]
figure = "nets_rerouted"
max = 217

# MACROS
# The SRAMs' LEF copies carry an antenna gate area on every input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sora_match"
lef = "$match_views/sora_match.lef"
gds = "build/sora_match/final/sora_match.gds"
lib = { slow = "$match_views/sora_match_slow.lib", typical = "$match_views/sora_match_typical.lib", fast = "$match_views/sora_match_fast.lib" }

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, beyond their own table and met by no cell of the library; these pins are held to the SDC's limit"

# SUPPLY
# The die takes its supply at both ends of each met5 strap that spans the core, 12 um and 2,778 um
# from its west edge, as the grid is sized in the floorplan notes. The short strap at the south-east
# corner is fed through the grid.
[power]
sources.VDD = [
  ["met5", 12.0, 51.68], ["met5", 2778.0, 51.68], ["met5", 12.0, 106.08], ["met5", 2778.0, 106.08],
  ["met5", 12.0, 160.48], ["met5", 2778.0, 160.48], ["met5", 12.0, 214.88], ["met5", 2778.0, 214.88],
  ["met5", 12.0, 269.28], ["met5", 2778.0, 269.28], ["met5", 12.0, 323.68], ["met5", 2778.0, 323.68],
  ["met5", 12.0, 378.08], ["met5", 2778.0, 378.08], ["met5", 12.0, 432.48], ["met5", 2778.0, 432.48],
  ["met5", 12.0, 486.88], ["met5", 2778.0, 486.88], ["met5", 12.0, 541.28], ["met5", 2778.0, 541.28],
  ["met5", 12.0, 595.68], ["met5", 2778.0, 595.68], ["met5", 12.0, 650.08], ["met5", 2778.0, 650.08],
  ["met5", 12.0, 704.48], ["met5", 2778.0, 704.48], ["met5", 12.0, 758.88], ["met5", 2778.0, 758.88],
  ["met5", 12.0, 813.28], ["met5", 2778.0, 813.28], ["met5", 12.0, 867.68], ["met5", 2778.0, 867.68],
  ["met5", 12.0, 922.08], ["met5", 2778.0, 922.08], ["met5", 12.0, 976.48], ["met5", 2778.0, 976.48],
  ["met5", 12.0, 1030.88], ["met5", 2778.0, 1030.88], ["met5", 12.0, 1085.28], ["met5", 2778.0, 1085.28],
  ["met5", 12.0, 1139.68], ["met5", 2778.0, 1139.68], ["met5", 12.0, 1194.08], ["met5", 2778.0, 1194.08],
  ["met5", 12.0, 1248.48], ["met5", 2778.0, 1248.48], ["met5", 12.0, 1302.88], ["met5", 2778.0, 1302.88],
  ["met5", 12.0, 1357.28], ["met5", 2778.0, 1357.28], ["met5", 12.0, 1411.68], ["met5", 2778.0, 1411.68],
  ["met5", 12.0, 1466.08], ["met5", 2778.0, 1466.08], ["met5", 12.0, 1520.48], ["met5", 2778.0, 1520.48],
  ["met5", 12.0, 1574.88], ["met5", 2778.0, 1574.88], ["met5", 12.0, 1629.28], ["met5", 2778.0, 1629.28],
  ["met5", 12.0, 1683.68], ["met5", 2778.0, 1683.68], ["met5", 12.0, 1738.08], ["met5", 2778.0, 1738.08],
  ["met5", 12.0, 1792.48], ["met5", 2778.0, 1792.48], ["met5", 12.0, 1846.88], ["met5", 2778.0, 1846.88],
]
sources.VSS = [
  ["met5", 12.0, 24.48], ["met5", 2778.0, 24.48], ["met5", 12.0, 78.88], ["met5", 2778.0, 78.88],
  ["met5", 12.0, 133.28], ["met5", 2778.0, 133.28], ["met5", 12.0, 187.68], ["met5", 2778.0, 187.68],
  ["met5", 12.0, 242.08], ["met5", 2778.0, 242.08], ["met5", 12.0, 296.48], ["met5", 2778.0, 296.48],
  ["met5", 12.0, 350.88], ["met5", 2778.0, 350.88], ["met5", 12.0, 405.28], ["met5", 2778.0, 405.28],
  ["met5", 12.0, 459.68], ["met5", 2778.0, 459.68], ["met5", 12.0, 514.08], ["met5", 2778.0, 514.08],
  ["met5", 12.0, 568.48], ["met5", 2778.0, 568.48], ["met5", 12.0, 622.88], ["met5", 2778.0, 622.88],
  ["met5", 12.0, 677.28], ["met5", 2778.0, 677.28], ["met5", 12.0, 731.68], ["met5", 2778.0, 731.68],
  ["met5", 12.0, 786.08], ["met5", 2778.0, 786.08], ["met5", 12.0, 840.48], ["met5", 2778.0, 840.48],
  ["met5", 12.0, 894.88], ["met5", 2778.0, 894.88], ["met5", 12.0, 949.28], ["met5", 2778.0, 949.28],
  ["met5", 12.0, 1003.68], ["met5", 2778.0, 1003.68], ["met5", 12.0, 1058.08], ["met5", 2778.0, 1058.08],
  ["met5", 12.0, 1112.48], ["met5", 2778.0, 1112.48], ["met5", 12.0, 1166.88], ["met5", 2778.0, 1166.88],
  ["met5", 12.0, 1221.28], ["met5", 2778.0, 1221.28], ["met5", 12.0, 1275.68], ["met5", 2778.0, 1275.68],
  ["met5", 12.0, 1330.08], ["met5", 2778.0, 1330.08], ["met5", 12.0, 1384.48], ["met5", 2778.0, 1384.48],
  ["met5", 12.0, 1438.88], ["met5", 2778.0, 1438.88], ["met5", 12.0, 1493.28], ["met5", 2778.0, 1493.28],
  ["met5", 12.0, 1547.68], ["met5", 2778.0, 1547.68], ["met5", 12.0, 1602.08], ["met5", 2778.0, 1602.08],
  ["met5", 12.0, 1656.48], ["met5", 2778.0, 1656.48], ["met5", 12.0, 1710.88], ["met5", 2778.0, 1710.88],
  ["met5", 12.0, 1765.28], ["met5", 2778.0, 1765.28], ["met5", 12.0, 1819.68], ["met5", 2778.0, 1819.68],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement; the scan ports stand in the RTL with their outputs tied low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_gem_fifo.write_gray", "u_gem_fifo.read_gray"]
reason = "FIFO pointers in Gray code, each through a two-stage synchronizer into the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_gem_fifo.overflow_toggle"]
reason = "a toggle per dropped GEM word, counted in clk_core on each change of its synchronized copy"

[[crossing]]
scheme = "qualified"
from = ["u_gem_fifo.gen_entry*.word"]
reason = "FIFO words, read in clk_core only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_gem_n"]
modes = ["func"]
reason = "asynchronous reset pins: rst_core_n sampled by the core reset sequencer's two-stage synchronizer, and both pins released through a two-stage reset synchronizer on each side of the FIFO"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_gem_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets inactive during shift"

# HAND-OFF VIEWS
# The committed abstract and timing models of 1.1 must equal those that make eco-handoff writes.
[[rebuilt]]
committed = "views/1.1/sora_lct.lef"
built = "build/eco/handoff/sora_lct.lef"

[[rebuilt]]
committed = "views/1.1/sora_lct_*.lib"
built = "build/eco/handoff/sora_lct_*.lib"

# FAULTS
# Each takes part of the change back in the patched copy, and the bench must fail on it.
[[fault]]
name = "clear_drops_own_edge"
patch = "eco/faults/clear_drops_own_edge.patch"
fails = "bench:run/test=bc0"

[[fault]]
name = "identifier_of_1_0"
patch = "eco/faults/identifier_of_1_0.patch"
fails = "bench:run/test=config"
