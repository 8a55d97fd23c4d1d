# SEXTANS-DPU partition after the full-scale metal ECO: sign-off
include = "signoff/dpu_part.limits.toml"
name    = "dpu_part-metal"
design  = "designs/dpu_part_metal.json"

# The metal ECO's own build: the patched RTL's netlist and the rewired layout
[files]
synth = "build/part_metal/synth/dpu_part.v"
def   = "build/part_metal/final.def"
gds   = "build/part_metal/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dpu_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpu_part_shift.sdc"]

# Port budgets, one set for all four placed instances
[[timing.port]]
name     = ["fe_*"]
modes    = ["func"]
input_ns = [0.0, 4.5]              # front end

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]             # 54% of the clk period
output_ns = [0.0, 5.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name   = ["clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan twins and stitched into chains in layout"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The partition holds no macro. The top's SRAM is named here because the
# partition is tested where it stands, in the top's bench.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]", "test_mode"]
reason = "the configuration bus is 32 bits wide for every entry, and no partition entry has fields in these bits; test_mode is a port of every level for the test controller, and the partition takes its reset already synchronized, so nothing inside it bypasses"

# ---------------------------------------------------------------------------
# Faults of the full-scale logic
# ---------------------------------------------------------------------------
# Each patch plants one wrong form of the new logic in the patched RTL
# copy; the bench's rate test must fail on it.

[[fault]]
patch = "tests/faults/full_detect_bits_17_8.patch"   # detect on rate bits 17 to 8, asserted from 261,888
fails = "bench"

[[fault]]
patch = "tests/faults/full_detect_bits_17_6.patch"   # detect on rate bits 17 to 6, asserted from 262,080 only
fails = "bench"

[[fault]]
patch = "tests/faults/full_detect_bits_16_7.patch"   # detect without rate bit 17
fails = "bench"

[[fault]]
patch = "tests/faults/full_stuck_low.patch"   # full-scale bit never set, the behaviour of release 1.0
fails = "bench"

[[fault]]
patch = "tests/faults/full_select_swapped.patch"   # the step select's arms swapped
fails = "bench"

[[fault]]
patch = "tests/faults/full_without_reached.patch"   # R >= F alone, which cycles at an entry of 4095
fails = "bench"

[[fault]]
patch = "tests/faults/full_ignored_from_entry_0.patch"   # the step up from BP0 ignores full scale
fails = "bench"

# ---------------------------------------------------------------------------
# Metal ECO
# ---------------------------------------------------------------------------
# The change rewires spare cells of release 1.0's partition on the metal
# layers alone: every cell, fill included, keeps its master, place and
# orientation.
[frozen]
start  = "build/part_eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_179"]
reason = "spare_179, the spare flop that holds the full-scale bit, is clocked from the leaf net of above_q[2] beside it (flow/eco/metal_patch.tcl), which adds one sink to that leaf of the clock tree"
