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
except = ["eco_clkbuf_*", "u_lookup.rate_ahead_q*",
          "u_lookup.order_ahead_q*", "u_lookup.window_ahead_q*",
          "u_lookup.rise_q*", "u_lookup.fall_q*", "u_lookup.match_q*",
          "_17318_", "_17319_", "_17320_", "_17326_", "_17328_", "_17757_",
          "_17785_", "_17790_", "_17791_", "_18081_", "_18082_", "_18083_",
          "_18084_", "_18085_", "_18086_", "_18087_", "_18088_", "_18089_",
          "_18090_", "_18091_", "_18092_", "_18093_", "_18094_", "_18095_",
          "_18096_", "_18097_", "_18098_", "_18099_", "_18100_", "_18101_",
          "_18102_", "_18103_", "_18104_", "_18105_", "_18106_", "_18107_",
          "_18108_", "_18435_", "_18436_", "_18437_", "_18438_", "_18439_",
          "_18440_", "_18441_", "_19386_", "_19392_", "_19393_", "_19394_",
          "_19395_", "_19396_", "_19397_", "_19398_", "_19400_", "_19401_",
          "_19402_", "_19403_", "_19404_", "_19405_", "_19406_", "_19408_",
          "_19409_", "_19410_", "_19411_", "_19412_", "_19413_", "_19414_",
          "_19415_", "_19416_", "_19417_", "_19418_", "_19419_", "_19422_",
          "_19709_", "_19710_", "_19711_", "_19714_", "_19716_", "_19717_",
          "_19720_", "_19723_", "_19724_", "_19727_", "_19728_", "_20013_",
          "_20016_", "_20018_", "_20019_", "_20020_", "_20023_", "_20025_",
          "_20027_", "_20031_", "_20205_", "_20207_", "_20209_", "_20211_",
          "_20212_", "_20213_", "_20215_", "_20218_", "_20536_", "_20539_",
          "_20541_", "_20542_", "_20545_", "_20547_", "_20548_", "_20551_",
          "_20884_", "_20886_", "_20888_", "_20890_", "_20892_", "_20893_",
          "_20895_", "_20899_", "_21162_", "_21163_", "_21164_", "_21166_",
          "_21168_", "_21170_", "_21172_", "_21174_", "_21176_", "_21177_",
          "_21437_", "_21438_", "_21439_", "_21440_", "_21441_", "_21442_",
          "_21445_", "_21446_", "_21447_", "_21448_", "_21449_", "_21452_",
          "_22422_", "_22426_", "_22427_", "_22428_", "_22429_", "_22431_",
          "_22432_", "_22433_", "_22434_", "_22435_", "_22436_", "_22437_",
          "_22438_", "_22439_", "_22440_", "_22441_", "_22442_", "_22443_",
          "_22444_", "_22445_", "_22446_", "_22447_", "_22448_", "_22449_",
          "_22450_", "_22451_", "_22452_", "_22453_", "_22454_", "_22455_",
          "_22456_", "_22457_", "_22458_", "_22459_", "_22460_", "_22461_",
          "_22462_", "_22463_", "_22464_", "_22465_", "_22466_", "_22467_",
          "_22468_", "_22469_", "_22470_", "_22471_", "_22472_", "_22473_",
          "_22474_", "_22475_", "_22476_", "_22477_", "_22478_", "_22479_",
          "_22480_", "_22481_", "_22482_", "_22483_", "_22484_", "_22485_",
          "_22486_", "_22487_", "_22488_", "_22489_", "_22490_", "_22491_",
          "_22492_", "_22493_", "_22494_", "_22495_", "_22496_", "_22497_",
          "_22498_", "_22499_", "_22500_", "_22501_", "_22502_", "_22503_",
          "_22504_", "_22505_", "_22506_", "_22507_", "_22508_", "_22509_",
          "_22510_", "_22511_", "_22512_", "_22513_", "_22514_", "_22515_",
          "_22516_", "_22517_", "_22518_", "_22519_", "_22520_", "_22521_",
          "_22522_", "_22523_", "_22524_", "_22525_", "_22526_", "_22527_",
          "_22528_", "_22529_", "_22530_", "_22531_", "_22532_", "_22533_",
          "_22534_", "_22535_", "_22536_", "_22537_", "_22538_", "_22539_",
          "_22540_", "_22541_", "_22542_", "_22543_", "_22544_", "_22545_",
          "_22546_", "_22547_", "_22548_", "_22549_", "_22550_", "_22551_",
          "_22552_", "_22553_", "_22554_", "_22555_", "_22556_", "_22557_",
          "_22558_", "_22559_", "_22560_", "_22561_", "_22562_", "_22563_",
          "_22564_", "_22565_", "_22566_", "_22567_", "_22568_", "_22569_",
          "_22570_", "_22571_", "_22572_", "_22573_", "_22574_", "_22575_",
          "_22576_", "_22577_", "_22578_", "_22579_", "_22580_", "_22581_",
          "_22582_", "_22583_", "_22584_", "_22585_", "_22586_", "_22587_",
          "_22588_", "_22589_", "_22590_", "_22591_", "_22592_", "_22593_",
          "_22594_", "_22595_", "_22596_", "_22597_", "_22598_", "_22599_",
          "_22600_", "_22601_", "_22602_", "_22603_", "_22604_", "_22605_",
          "_22606_", "_22607_", "_22608_", "_22609_", "_22610_", "_22611_",
          "_22612_", "rebuffer548", "rebuffer670", "rebuffer672",
          "rebuffer673", "rebuffer675", "rebuffer676", "rebuffer679",
          "remap2103", "remap2183", "remap2184", "remap2185", "remap2186",
          "remap2187", "remap3426", "remap3427", "spare_164", "spare_82"]
reason = "the ECO adds the lookup's new registers to the clock tree on leaf buffers of their own (eco_clkbuf_*), and removes the gates of the old lookup cones that it left without readers (listed by name; flow/eco/frozen_except.py writes the names from the two DEFs)"
