include = "signoff/sora_match.limits.toml"
design = "designs/sora_match.json"

[files]
synth = "build/sora_match/synth/sora_match.v"
def = "build/sora_match/final/sora_match.def"
gds = "build/sora_match/final/sora_match.gds"

[[mode]]
name = "func"
sdc = ["constraints/sora_match.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sora_match.shift.sdc"]

# PORT BUDGETS
# Derived from the top's floorplan in the integration notes, Partition port budgets.
[[timing.port]]
name = ["copad_*"]
modes = ["func"]
input_ns = [0.0, 7.8]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement; the scan ports stand in the RTL with their outputs tied low"

# UNREAD PORTS
# The match reads half-strip, wire group and quality of each stub. The cathode pattern bits and the
# reserved anode bits cross the partition boundary with the rest of the stub word and end there.
# test_mode has nothing to bypass here, because the reset arrives synchronized from the top and the
# clock gates open through scan_en.
[[allow]]
what = "unread_input"
names = [
  "stub_word[3]", "stub_word[4]", "stub_word[5]", "stub_word[6]",
  "stub_word[19]", "stub_word[20]", "stub_word[21]", "stub_word[22]",
  "stub_word[41]", "stub_word[42]", "stub_word[43]", "stub_word[44]", "stub_word[45]", "stub_word[46]",
  "stub_word[57]", "stub_word[58]", "stub_word[59]", "stub_word[60]", "stub_word[61]", "stub_word[62]",
  "test_mode",
]
reason = "cathode pattern bits, reserved anode bits and a test control that the partition does not use"

# MACROS
# The copad and LCT tables stand outside the partition. The top's RTL around it is simulated with them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
