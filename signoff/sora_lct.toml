include = "signoff/sora_lct.limits.toml"
design = "design.json"

# The partition's views come from its own run: abstract and timing models in its results (or, with
# -D match_views=..., another set of its views), and the GDS in its hand-off folder.
[vars]
match_views = "build/sora_match/flow/results/sky130hd/sora_match/base"

[files]
synth = "build/sora_lct/synth/sora_lct.v"
def = "build/sora_lct/final/sora_lct.def"
gds = "build/sora_lct/final/sora_lct.gds"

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
reason = "asynchronous reset pins, released through a two-stage reset synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_gem_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets inactive during shift"
