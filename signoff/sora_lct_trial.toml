include = "signoff/sora_lct.limits.toml"
design = "design.json"

# The routed top of the release with the trial metal-only fix wired from its spare islands (Sora-LCT
# specification, Using a spare). make spare-trial writes the layout; -D trial=FOLDER judges another.
[vars]
match_views = "build/sora_match/flow/results/sky130hd/sora_match/base"
trial = "build/spare_trial/final"

[files]
synth = "build/sora_lct/synth/sora_lct.v"
def = "$trial/sora_lct.def"
gds = "$trial/sora_lct.gds"

[[mode]]
name = "func"
sdc = ["constraints/sora_lct.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sora_lct.shift.sdc"]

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
# The top's supply points, at both ends of each met5 strap of the routed top. The fix leaves via4 and
# met5 as they are.
[power]
sources.VDD = [
  ["met5", 12.0, 51.68], ["met5", 2399.3, 51.68], ["met5", 12.0, 106.08], ["met5", 2399.3, 106.08],
  ["met5", 12.0, 160.48], ["met5", 2399.3, 160.48], ["met5", 12.0, 214.88], ["met5", 2399.3, 214.88],
  ["met5", 12.0, 269.28], ["met5", 2399.3, 269.28], ["met5", 12.0, 323.68], ["met5", 2399.3, 323.68],
  ["met5", 12.0, 378.08], ["met5", 2399.3, 378.08], ["met5", 12.0, 432.48], ["met5", 2399.3, 432.48],
  ["met5", 12.0, 486.88], ["met5", 2399.3, 486.88], ["met5", 12.0, 541.28], ["met5", 2399.3, 541.28],
  ["met5", 12.0, 595.68], ["met5", 2399.3, 595.68], ["met5", 12.0, 650.08], ["met5", 2399.3, 650.08],
  ["met5", 12.0, 704.48], ["met5", 2399.3, 704.48], ["met5", 12.0, 758.88], ["met5", 2399.3, 758.88],
  ["met5", 12.0, 813.28], ["met5", 2399.3, 813.28], ["met5", 12.0, 867.68], ["met5", 2399.3, 867.68],
  ["met5", 12.0, 922.08], ["met5", 2399.3, 922.08], ["met5", 12.0, 976.48], ["met5", 2399.3, 976.48],
  ["met5", 12.0, 1030.88], ["met5", 2399.3, 1030.88], ["met5", 12.0, 1085.28], ["met5", 2399.3, 1085.28],
  ["met5", 12.0, 1139.68], ["met5", 2399.3, 1139.68], ["met5", 12.0, 1194.08], ["met5", 2399.3, 1194.08],
  ["met5", 12.0, 1248.48], ["met5", 2399.3, 1248.48], ["met5", 12.0, 1302.88], ["met5", 2399.3, 1302.88],
  ["met5", 12.0, 1357.28], ["met5", 2399.3, 1357.28], ["met5", 12.0, 1411.68], ["met5", 2399.3, 1411.68],
  ["met5", 12.0, 1466.08], ["met5", 2399.3, 1466.08], ["met5", 12.0, 1520.48], ["met5", 2399.3, 1520.48],
  ["met5", 12.0, 1574.88], ["met5", 2399.3, 1574.88],
]
sources.VSS = [
  ["met5", 12.0, 24.48], ["met5", 2399.3, 24.48], ["met5", 12.0, 78.88], ["met5", 2399.3, 78.88],
  ["met5", 12.0, 133.28], ["met5", 2399.3, 133.28], ["met5", 12.0, 187.68], ["met5", 2399.3, 187.68],
  ["met5", 12.0, 242.08], ["met5", 2399.3, 242.08], ["met5", 12.0, 296.48], ["met5", 2399.3, 296.48],
  ["met5", 12.0, 350.88], ["met5", 2399.3, 350.88], ["met5", 12.0, 405.28], ["met5", 2399.3, 405.28],
  ["met5", 12.0, 459.68], ["met5", 2399.3, 459.68], ["met5", 12.0, 514.08], ["met5", 2399.3, 514.08],
  ["met5", 12.0, 568.48], ["met5", 2399.3, 568.48], ["met5", 12.0, 622.88], ["met5", 2399.3, 622.88],
  ["met5", 12.0, 677.28], ["met5", 2399.3, 677.28], ["met5", 12.0, 731.68], ["met5", 2399.3, 731.68],
  ["met5", 12.0, 786.08], ["met5", 2399.3, 786.08], ["met5", 12.0, 840.48], ["met5", 2399.3, 840.48],
  ["met5", 12.0, 894.88], ["met5", 2399.3, 894.88], ["met5", 12.0, 949.28], ["met5", 2399.3, 949.28],
  ["met5", 12.0, 1003.68], ["met5", 2399.3, 1003.68], ["met5", 12.0, 1058.08], ["met5", 2399.3, 1058.08],
  ["met5", 12.0, 1112.48], ["met5", 2399.3, 1112.48], ["met5", 12.0, 1166.88], ["met5", 2399.3, 1166.88],
  ["met5", 12.0, 1221.28], ["met5", 2399.3, 1221.28], ["met5", 12.0, 1275.68], ["met5", 2399.3, 1275.68],
  ["met5", 12.0, 1330.08], ["met5", 2399.3, 1330.08], ["met5", 12.0, 1384.48], ["met5", 2399.3, 1384.48],
  ["met5", 12.0, 1438.88], ["met5", 2399.3, 1438.88], ["met5", 12.0, 1493.28], ["met5", 2399.3, 1493.28],
  ["met5", 12.0, 1547.68], ["met5", 2399.3, 1547.68],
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

# FIX
# Only wiring may change: every cell and its place, fill included, stays as the release routed it, and
# so do the pins and outline. The spares used keep their cells and places, so nothing is excepted.
# layers holds the masks that it names, so it names those above the fix's wiring. li1 is left out
# although no wire runs on it: each mcon via of a routed net carries a li1 pad of its cut's size,
# which the check counts as a li1 change. make spare-trial proves every such pad lies on a li1 pin of
# its own net, before and after, so the li1 mask is the same.
[frozen]
start = "build/sora_lct/final/sora_lct.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "a fix on the routed top of the release may change only the wiring from mcon to met4"

# TARGETS
# The two edits route their two nets, the three new spare outputs and the two tie nets they leave.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7

# The workload's power with the SRAM port clocks gated (Sora-LCT specification, Power).
[[goal]]
figure = "power_mw"
max = 85
