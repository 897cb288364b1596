include = "signoff/sora_lct.limits.toml"
design = "design.json"

# The routed top of release 1.3 with a trial metal-only fix wired from its spare islands (Sora-LCT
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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement; the scan ports stand in the RTL with their outputs tied low"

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
reason = "a fix on the routed 1.3 top may change only the wiring from mcon to met4"
