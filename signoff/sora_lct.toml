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

# SUPPLY
# The die takes its supply at both ends of each met5 strap that spans the core, 12 um from the west and
# east edges, as the grid is sized in the floorplan notes. The points are the straps of the routed top,
# listed by scripts/supply_points.py from its DEF.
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
reason = "FIFO words, read in clk_core only at entries that the synchronized write pointer has passed, from the second edge after"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_gem_n"]
modes = ["func"]
reason = "asynchronous reset pins: rst_core_n sampled by the core reset sequencer's two-stage synchronizer, both pins released through a two-stage reset synchronizer on the FIFO's write side, and held by a first stage and sampled by two more on its read side"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.third"]
modes = ["func"]
reason = "the core reset into clk_gem, where a two-stage reset synchronizer clears the FIFO's overflow toggle once the core is in reset, so that a GEM reset keeps the drops on their way into clk_core"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_gem_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets inactive during shift"

# SLOT
# Releases 2.1 and 2.2 are drop-ins for 2.0: the same die and core, ports, pin shapes and pin order as the slot that
# make slot-2.0 wrote from the routed top of the 2.0 release commit.
[frozen]
start = "views/2.0/sora_lct_slot.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "releases 2.1 and 2.2 keep 2.0's slot for chip assembly: 2.1 changes the clock tree only, and 2.2 mends the alignment and the GEM reset"

# OUTLINE
# Release 2.0's slot: at most three quarters of the die of releases 1.0 to 1.4, at the locked aspect.
[[goal]]
figure = "die_area_um2"
max = 3894000

# CLOCK TREE
# The top's registers within 0.25 ns of each other at ss (Sora-LCT floorplan notes, Clock tree).
[[goal]]
figure = "clock_skew_ns"
max = 0.25

# POWER
# The workload's power with the SRAM port clocks gated (Sora-LCT specification, Power).
[[goal]]
figure = "power_mw"
max = 85

# HAND-OFF VIEWS
# The committed abstract and timing models of the release must equal those that make handoff writes from
# this layout.
[[rebuilt]]
committed = "views/sora_lct.lef"
built = "build/handoff/sora_lct.lef"

[[rebuilt]]
committed = "views/sora_lct_*.lib"
built = "build/handoff/sora_lct_*.lib"

# The spare maps of both levels, from their routed layouts.
[[rebuilt]]
committed = "views/*_spares.csv"
built = "build/handoff/*_spares.csv"

# FAULTS
# Each brings back the failing case of a serious row of the design review, and the run or check that
# covers the row must fail on it. The last three need synthesis or a layout and run only at a release.
[[fault]]
name = "payload_one_crossing_off"
patch = "tests/faults/payload_one_crossing_off.patch"
fails = "bench:run/test=review"

[[fault]]
name = "slot_one_by_rank"
patch = "tests/faults/slot_one_by_rank.patch"
fails = "bench:run/test=review"

[[fault]]
name = "packet_unchecked"
patch = "tests/faults/packet_unchecked.patch"
fails = "bench:run/test=config"

[[fault]]
name = "head_by_fixed_delay"
patch = "tests/faults/head_by_fixed_delay.patch"
fails = "bench:run/test=align"

[[fault]]
name = "marker_moves_at_once"
patch = "tests/faults/marker_moves_at_once.patch"
fails = "bench:run/test=bc0"

[[fault]]
name = "full_fifo_overwrites"
patch = "tests/faults/full_fifo_overwrites.patch"
fails = "bench:run/test=fifo"

[[fault]]
name = "restart_keeps_labels"
patch = "tests/faults/restart_keeps_labels.patch"
fails = "bench:run/test=strobe"

# R24: the gates of the lookup and the LCT builder were open in capture cycles. Of these only the
# builder's word gate shows at the ports.
[[fault]]
name = "word_gate_open_in_capture"
patch = "tests/faults/word_gate_open_in_capture.patch"
fails = "bench:run/test=reset_core"

[[fault]]
name = "asynchronous_core_reset"
patch = "tests/faults/asynchronous_core_reset.patch"
build = "make synth-sora_lct THREADS=4"
command = "make reset-paths-synth"
says = "FAIL reset paths synth"
needs = ["build/sora_match/synth/sora_match.v"]
release = true

# Each kind of SRAM port clock gate, with its enable one cycle late or stuck off.
[[fault]]
name = "lookup_read_gate_late"
patch = "tests/faults/lookup_read_gate_late.patch"
fails = "bench:run/test=random"

[[fault]]
name = "lookup_port0_gate_off"
patch = "tests/faults/lookup_port0_gate_off.patch"
fails = "bench:run/test=tables"

[[fault]]
name = "table_read_gate_late"
patch = "tests/faults/table_read_gate_late.patch"
fails = "bench:run/test=review"

[[fault]]
name = "table_write_gate_off"
patch = "tests/faults/table_write_gate_off.patch"
fails = "bench:run/test=config"

# A gate held open loses the power measure and changes no output, so the SRAM port clock check must see it.
[[fault]]
name = "lookup_read_gate_stuck_on"
patch = "tests/faults/lookup_read_gate_stuck_on.patch"
command = "make port-clocks PORT_RUNS=workload"
says = "FAIL port clocks workload"

# A read left open on port 1 while port 0 writes changes no output in the model, so the SRAM port clock
# check must see it.
[[fault]]
name = "table_read_kept_at_write"
patch = "tests/faults/table_read_kept_at_write.patch"
command = "make port-clocks PORT_RUNS=workload"
says = "FAIL port clocks workload"

# Releases 2.2 and 2.3's mend of the alignment and the GEM reset (design review R80 to R84).
[[fault]]
name = "words_kept_past_age"
patch = "tests/faults/words_kept_past_age.patch"
fails = "bench:run/test=strobe"

[[fault]]
name = "head_seen_at_once"
patch = "tests/faults/head_seen_at_once.patch"
fails = "bench:run/test=bc0"

[[fault]]
name = "pops_during_label_move"
patch = "tests/faults/pops_during_label_move.patch"
fails = "bench:run/test=bc0"

[[fault]]
name = "aged_word_popped_aligned"
patch = "tests/faults/aged_word_popped_aligned.patch"
fails = "bench:run/test=reset_core"

[[fault]]
name = "drops_lost_at_gem_reset"
patch = "tests/faults/drops_lost_at_gem_reset.patch"
fails = "bench:run/test=fifo"

[[fault]]
name = "asynchronous_read_clear"
patch = "tests/faults/asynchronous_read_clear.patch"
build = "make synth-sora_lct THREADS=4"
command = "make reset-paths-synth"
says = "FAIL reset paths synth"
needs = ["build/sora_match/synth/sora_match.v"]
release = true

# Release 1.4's change: a fall of STATUS[3] sets STATUS[4], and ID names the release.
[[fault]]
name = "align_lost_never_set"
patch = "tests/faults/align_lost_never_set.patch"
fails = "bench:run/test=align"

[[fault]]
name = "identifier_of_1_3"
patch = "tests/faults/identifier_of_1_3.patch"
fails = "bench:run/test=config"

# The flow places the top's macros again when their script has changed.
[[fault]]
name = "tables_on_core_edge"
patch = "tests/faults/tables_on_core_edge.patch"
command = "make check-floorplan THREADS=4"
says = "FAIL channels: outer channels of the tables"
needs = ["build/sora_match/synth/sora_match.v"]
release = true

# The top is laid out again from its new netlist, and the shift runs on that layout rather than on
# the signed-off one. The flow does not start over for a new netlist alone, so its folder goes first.
[[fault]]
name = "sram_writes_in_shift"
patch = "tests/faults/sram_writes_in_shift.patch"
build = "make synth-sora_lct THREADS=4 && rm -rf build/sora_lct/flow && make layout-sora_lct final-sora_lct THREADS=4"
command = "make scan-sora_lct SCAN_NETLISTS_sora_lct='build/sora_lct/final/sora_lct.v build/sora_match/final/sora_match.v'"
says = "SRAM clock edges during shift with a write enabled"
needs = [
  "build/sora_lct/final/sora_lct.v", "build/sora_match/final/sora_match.v", "build/sora_match/final/sora_match.gds",
  "build/sora_match/flow/results/sky130hd/sora_match/base/sora_match_slow.lib",
  "build/sora_match/flow/results/sky130hd/sora_match/base/sora_match_typical.lib",
  "build/sora_match/flow/results/sky130hd/sora_match/base/sora_match_fast.lib",
]
release = true
