# SEXTANS-DPU partition after the breakpoint hysteresis ECO: sign-off
include = "signoff/dpu_part.limits.toml"
name    = "dpu_part-eco"
design  = "designs/dpu_part_eco.json"

# The ECO's own build: the patched RTL's netlist and the edited layout
[files]
synth = "build/part_eco/synth/dpu_part.v"
def   = "build/part_eco/final.def"
gds   = "build/part_eco/final.gds"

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
# ECO
# ---------------------------------------------------------------------------
# The ECO edits the signed-off layout: pins, outline and the place of every
# cell that it did not change are kept.
[frozen]
start  = "build/part/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_clkbuf_*",
          "u_lookup.rate_ahead_q*", "u_lookup.order_ahead_q*", "u_lookup.window_ahead_q*",
          "u_lookup.rise_q*", "u_lookup.fall_q*", "u_lookup.match_q*",
          "_14938_", "_16118_", "_16120_", "_16121_", "_16122_", "_16123_",
          "_16124_", "_16125_", "_16126_", "_16127_", "_16128_", "_16129_",
          "_16130_", "_16131_", "_16132_", "_16133_", "_16134_", "_16135_",
          "_16136_", "_16137_", "_16138_", "_16139_", "_16140_", "_16141_",
          "_16142_", "_16143_", "_16144_", "_16145_", "_16146_", "_16147_",
          "_16149_", "_16151_", "_16152_", "_16153_", "_16154_", "_16155_",
          "_16156_", "_16157_", "_16158_", "_16161_", "_16162_", "_16163_",
          "_16164_", "_16165_", "_16166_", "_16167_", "_16170_", "_16171_",
          "_16172_", "_16173_", "_16174_", "_16175_", "_16176_", "_16178_",
          "_16179_", "_16180_", "_16181_", "_16182_", "_16183_", "_16184_",
          "_16187_", "_16188_", "_16189_", "_16190_", "_16191_", "_16192_",
          "_16193_", "_16195_", "_16197_", "_16512_", "_16513_", "_16514_",
          "_16515_", "_16516_", "_16518_", "_16520_", "_16522_", "_16524_",
          "_16526_", "_16528_", "_16794_", "_16795_", "_16796_", "_16797_",
          "_16798_", "_16799_", "_16801_", "_16803_", "_16805_", "_16807_",
          "_16809_", "_17092_", "_17093_", "_17094_", "_17095_", "_17096_",
          "_17097_", "_17098_", "_17099_", "_17100_", "_17101_", "_17103_",
          "_17105_", "_17426_", "_17427_", "_17428_", "_17429_", "_17430_",
          "_17431_", "_17432_", "_17433_", "_17434_", "_17435_", "_17436_",
          "_17437_", "_17438_", "_17440_", "_17741_", "_17742_", "_17743_",
          "_17744_", "_17746_", "_17748_", "_17750_", "_17752_", "_17754_",
          "_18010_", "_18011_", "_18012_", "_18013_", "_18014_", "_18015_",
          "_18017_", "_18019_", "_18021_", "_18022_", "_18023_", "_18345_",
          "_18346_", "_18347_", "_18348_", "_18349_", "_18350_", "_18351_",
          "_18352_", "_18353_", "_18354_", "_18356_", "_18358_", "_19301_",
          "_19303_", "_19305_", "_19307_", "_19308_", "_19309_", "_19310_",
          "_19314_", "_19315_", "_19316_", "_19317_", "_19319_", "_19320_",
          "_19321_", "_19322_", "_19323_", "_19324_", "_19325_", "_19326_",
          "_19327_", "_19328_", "_19329_", "_19330_", "_19331_", "_19332_",
          "_19333_", "_19334_", "_19335_", "_19336_", "_19337_", "_19338_",
          "_19339_", "_19340_", "_19341_", "_19342_", "_19343_", "_19344_",
          "_19345_", "_19346_", "_19347_", "_19348_", "_19349_", "_19350_",
          "_19351_", "_19352_", "_19353_", "_19354_", "_19355_", "_19356_",
          "_19357_", "_19358_", "_19359_", "_19360_", "_19361_", "_19362_",
          "_19363_", "_19364_", "_19365_", "_19366_", "_19367_", "_19368_",
          "_19369_", "_19370_", "_19371_", "_19372_", "_19373_", "_19374_",
          "_19375_", "_19376_", "_19377_", "_19378_", "_19379_", "_19380_",
          "_19381_", "_19382_", "_19383_", "_19384_", "_19385_", "_19386_",
          "_19387_", "_19388_", "_19389_", "_19390_", "_19391_", "_19392_",
          "_19393_", "_19394_", "_19395_", "_19396_", "_19397_", "_19398_",
          "_19399_", "_19400_", "_19401_", "_19402_", "_19403_", "_19404_",
          "_19405_", "_19406_", "_19407_", "_19408_", "_19409_", "_19410_",
          "_19411_", "_19412_", "_19413_", "_19414_", "_19415_", "_19416_",
          "_19417_", "_19418_", "_19419_", "_19420_", "_19421_", "_19422_",
          "_19423_", "_19424_", "_19425_", "_19426_", "_19427_", "_19428_",
          "_19429_", "_19430_", "_19431_", "_19432_", "_19433_", "_19434_",
          "_19435_", "_19436_", "_19437_", "_19438_", "_19439_", "_19440_",
          "_19441_", "_19442_", "_19443_", "_19444_", "_19445_", "_19446_",
          "_19447_", "_19448_", "_19449_", "_19450_", "_19451_", "_19452_",
          "_19453_", "_19454_", "_19455_", "_19456_", "_19457_", "_19458_",
          "_19459_", "_19460_", "_19461_", "_19462_", "_19463_", "_19464_",
          "_19465_", "_19466_", "_19467_", "_19468_", "_19469_", "_19470_",
          "_19471_", "_19472_", "_19473_", "_19474_", "_19475_", "_19476_",
          "_19477_", "_19478_", "_19479_", "_19480_", "_19481_", "_19482_",
          "_19483_", "_19484_", "_19485_", "_19486_", "_19487_", "rebuffer1025",
          "rebuffer730", "remap2106",
         ]
reason = "the ECO adds the lookup's new registers to the clock tree on leaf buffers of their own (eco_clkbuf_*), and removes the gates of the old lookup cones that it left without readers (listed by name, as flow/eco/eco_patch.tcl records them)"
