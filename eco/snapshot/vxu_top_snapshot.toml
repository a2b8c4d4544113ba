# ===========================================================================
# vxu_top_snapshot.toml  Sign-off of the counter snapshot ECO (1.1)
# ===========================================================================

include = "signoff/vxu_top.limits.toml"
design = "eco/snapshot/design.json"
patience = 4

# reg_clk is divided from clk outside the block with aligned rising edges
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/snapshot/1_synth.v"
odb   = "build/snapshot/final.odb"
gds   = "build/snapshot/final.gds"

# ---------------------------------------------------------------------------
# Clocks and modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vxu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vxu_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/vxu_top.mbist.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
# Test, scan and reset inputs come from the tester or the reset tree and get
# 30% of the core period. The TAP gets half a tck period.

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name     = "test_mode"
input_ns = [0.0, 0.320]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.320]

[[timing.port]]
name     = "reg_rst_n"
input_ns = [0.0, 0.320]

[[timing.port]]
name      = "t*"
input_ns  = [0.0, 5.0]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

# ---------------------------------------------------------------------------
# Macros and the hardened slice
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "vxu_slice"
lef  = "build/slice_flow/abstract/vxu_slice.lef"
gds  = "build/slice_flow/final.gds"
lib  = { slow = "build/slice_flow/abstract/vxu_slice_SS.lib", typical = "build/slice_flow/abstract/vxu_slice_TT.lib", fast = "build/slice_flow/abstract/vxu_slice_FF.lib" }

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.tap_req", "u_mbist_ctrl.tap_ack"]
reason = "TAP request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.tap_start", "u_mbist_ctrl.tap_status*"]
reason = "command and status held stable while the request is up and taken after the synchronized request or acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func", "mbist"]
reason = "resets are synchronized in assertion and release"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so the tester controls the reset"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is set before a test starts and held for its whole length"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 test reset, asynchronous to tck by the standard, resets only TAP flops"

# ---------------------------------------------------------------------------
# Scan and structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from one clock's flops to another's"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = [
  "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[3]",
  "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]",
  "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
  "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]",
  "s_axi_wstrb[3]",
]
reason = "registers are word-aligned and no register takes a written bit above bit 2 (SNAP), so the low address bits, write data bits 3 to 31 and strobes 1 to 3 are not read"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
from_ns = "steady_start_ns"
to_ns   = "steady_end_ns"

# Supply bumps at a 50 um pitch with 16 um pads, VDD at (16 + 50i, 36 + 50j)
# and VSS at (41 + 50i, 11 + 50j) um. Each bump feeds the M9 straps of its
# rail under its pad at points 3.5 um apart. The table is generated by
#   flow/scripts/bump_sources.py --die 182.034 222.93 --bump-pitch 50 --pad 16
#     --strap-pitch 6 --strap-width 2.0 --rail VDD 16 36 4 3 --rail VSS 41 11 7 6
sources.VDD = [
  ["M9", 10.000, 29.000], ["M9", 10.000, 32.500], ["M9", 10.000, 36.000], ["M9", 10.000, 39.500],
  ["M9", 10.000, 43.000], ["M9", 16.000, 29.000], ["M9", 16.000, 32.500], ["M9", 16.000, 36.000],
  ["M9", 16.000, 39.500], ["M9", 16.000, 43.000], ["M9", 22.000, 29.000], ["M9", 22.000, 32.500],
  ["M9", 22.000, 36.000], ["M9", 22.000, 39.500], ["M9", 22.000, 43.000], ["M9", 10.000, 79.000],
  ["M9", 10.000, 82.500], ["M9", 10.000, 86.000], ["M9", 10.000, 89.500], ["M9", 10.000, 93.000],
  ["M9", 16.000, 79.000], ["M9", 16.000, 82.500], ["M9", 16.000, 86.000], ["M9", 16.000, 89.500],
  ["M9", 16.000, 93.000], ["M9", 22.000, 79.000], ["M9", 22.000, 82.500], ["M9", 22.000, 86.000],
  ["M9", 22.000, 89.500], ["M9", 22.000, 93.000], ["M9", 10.000, 129.000], ["M9", 10.000, 132.500],
  ["M9", 10.000, 136.000], ["M9", 10.000, 139.500], ["M9", 10.000, 143.000], ["M9", 16.000, 129.000],
  ["M9", 16.000, 132.500], ["M9", 16.000, 136.000], ["M9", 16.000, 139.500], ["M9", 16.000, 143.000],
  ["M9", 22.000, 129.000], ["M9", 22.000, 132.500], ["M9", 22.000, 136.000], ["M9", 22.000, 139.500],
  ["M9", 22.000, 143.000], ["M9", 10.000, 179.000], ["M9", 10.000, 182.500], ["M9", 10.000, 186.000],
  ["M9", 10.000, 189.500], ["M9", 10.000, 193.000], ["M9", 16.000, 179.000], ["M9", 16.000, 182.500],
  ["M9", 16.000, 186.000], ["M9", 16.000, 189.500], ["M9", 16.000, 193.000], ["M9", 22.000, 179.000],
  ["M9", 22.000, 182.500], ["M9", 22.000, 186.000], ["M9", 22.000, 189.500], ["M9", 22.000, 193.000],
  ["M9", 64.000, 29.000], ["M9", 64.000, 32.500], ["M9", 64.000, 36.000], ["M9", 64.000, 39.500],
  ["M9", 64.000, 43.000], ["M9", 70.000, 29.000], ["M9", 70.000, 32.500], ["M9", 70.000, 36.000],
  ["M9", 70.000, 39.500], ["M9", 70.000, 43.000], ["M9", 64.000, 79.000], ["M9", 64.000, 82.500],
  ["M9", 64.000, 86.000], ["M9", 64.000, 89.500], ["M9", 64.000, 93.000], ["M9", 70.000, 79.000],
  ["M9", 70.000, 82.500], ["M9", 70.000, 86.000], ["M9", 70.000, 89.500], ["M9", 70.000, 93.000],
  ["M9", 64.000, 129.000], ["M9", 64.000, 132.500], ["M9", 64.000, 136.000], ["M9", 64.000, 139.500],
  ["M9", 64.000, 143.000], ["M9", 70.000, 129.000], ["M9", 70.000, 132.500], ["M9", 70.000, 136.000],
  ["M9", 70.000, 139.500], ["M9", 70.000, 143.000], ["M9", 64.000, 179.000], ["M9", 64.000, 182.500],
  ["M9", 64.000, 186.000], ["M9", 64.000, 189.500], ["M9", 64.000, 193.000], ["M9", 70.000, 179.000],
  ["M9", 70.000, 182.500], ["M9", 70.000, 186.000], ["M9", 70.000, 189.500], ["M9", 70.000, 193.000],
  ["M9", 112.000, 29.000], ["M9", 112.000, 32.500], ["M9", 112.000, 36.000], ["M9", 112.000, 39.500],
  ["M9", 112.000, 43.000], ["M9", 118.000, 29.000], ["M9", 118.000, 32.500], ["M9", 118.000, 36.000],
  ["M9", 118.000, 39.500], ["M9", 118.000, 43.000], ["M9", 112.000, 79.000], ["M9", 112.000, 82.500],
  ["M9", 112.000, 86.000], ["M9", 112.000, 89.500], ["M9", 112.000, 93.000], ["M9", 118.000, 79.000],
  ["M9", 118.000, 82.500], ["M9", 118.000, 86.000], ["M9", 118.000, 89.500], ["M9", 118.000, 93.000],
  ["M9", 112.000, 129.000], ["M9", 112.000, 132.500], ["M9", 112.000, 136.000], ["M9", 112.000, 139.500],
  ["M9", 112.000, 143.000], ["M9", 118.000, 129.000], ["M9", 118.000, 132.500], ["M9", 118.000, 136.000],
  ["M9", 118.000, 139.500], ["M9", 118.000, 143.000], ["M9", 112.000, 179.000], ["M9", 112.000, 182.500],
  ["M9", 112.000, 186.000], ["M9", 112.000, 189.500], ["M9", 112.000, 193.000], ["M9", 118.000, 179.000],
  ["M9", 118.000, 182.500], ["M9", 118.000, 186.000], ["M9", 118.000, 189.500], ["M9", 118.000, 193.000],
  ["M9", 160.000, 29.000], ["M9", 160.000, 32.500], ["M9", 160.000, 36.000], ["M9", 160.000, 39.500],
  ["M9", 160.000, 43.000], ["M9", 166.000, 29.000], ["M9", 166.000, 32.500], ["M9", 166.000, 36.000],
  ["M9", 166.000, 39.500], ["M9", 166.000, 43.000], ["M9", 172.000, 29.000], ["M9", 172.000, 32.500],
  ["M9", 172.000, 36.000], ["M9", 172.000, 39.500], ["M9", 172.000, 43.000], ["M9", 160.000, 79.000],
  ["M9", 160.000, 82.500], ["M9", 160.000, 86.000], ["M9", 160.000, 89.500], ["M9", 160.000, 93.000],
  ["M9", 166.000, 79.000], ["M9", 166.000, 82.500], ["M9", 166.000, 86.000], ["M9", 166.000, 89.500],
  ["M9", 166.000, 93.000], ["M9", 172.000, 79.000], ["M9", 172.000, 82.500], ["M9", 172.000, 86.000],
  ["M9", 172.000, 89.500], ["M9", 172.000, 93.000], ["M9", 160.000, 129.000], ["M9", 160.000, 132.500],
  ["M9", 160.000, 136.000], ["M9", 160.000, 139.500], ["M9", 160.000, 143.000], ["M9", 166.000, 129.000],
  ["M9", 166.000, 132.500], ["M9", 166.000, 136.000], ["M9", 166.000, 139.500], ["M9", 166.000, 143.000],
  ["M9", 172.000, 129.000], ["M9", 172.000, 132.500], ["M9", 172.000, 136.000], ["M9", 172.000, 139.500],
  ["M9", 172.000, 143.000], ["M9", 160.000, 179.000], ["M9", 160.000, 182.500], ["M9", 160.000, 186.000],
  ["M9", 160.000, 189.500], ["M9", 160.000, 193.000], ["M9", 166.000, 179.000], ["M9", 166.000, 182.500],
  ["M9", 166.000, 186.000], ["M9", 166.000, 189.500], ["M9", 166.000, 193.000], ["M9", 172.000, 179.000],
  ["M9", 172.000, 182.500], ["M9", 172.000, 186.000], ["M9", 172.000, 189.500], ["M9", 172.000, 193.000],
]
sources.VSS = [
  ["M9", 37.000, 7.500], ["M9", 37.000, 11.000], ["M9", 37.000, 14.500], ["M9", 37.000, 18.000],
  ["M9", 43.000, 7.500], ["M9", 43.000, 11.000], ["M9", 43.000, 14.500], ["M9", 43.000, 18.000],
  ["M9", 37.000, 54.000], ["M9", 37.000, 57.500], ["M9", 37.000, 61.000], ["M9", 37.000, 64.500],
  ["M9", 37.000, 68.000], ["M9", 43.000, 54.000], ["M9", 43.000, 57.500], ["M9", 43.000, 61.000],
  ["M9", 43.000, 64.500], ["M9", 43.000, 68.000], ["M9", 37.000, 104.000], ["M9", 37.000, 107.500],
  ["M9", 37.000, 111.000], ["M9", 37.000, 114.500], ["M9", 37.000, 118.000], ["M9", 43.000, 104.000],
  ["M9", 43.000, 107.500], ["M9", 43.000, 111.000], ["M9", 43.000, 114.500], ["M9", 43.000, 118.000],
  ["M9", 37.000, 154.000], ["M9", 37.000, 157.500], ["M9", 37.000, 161.000], ["M9", 37.000, 164.500],
  ["M9", 37.000, 168.000], ["M9", 43.000, 154.000], ["M9", 43.000, 157.500], ["M9", 43.000, 161.000],
  ["M9", 43.000, 164.500], ["M9", 43.000, 168.000], ["M9", 37.000, 204.000], ["M9", 37.000, 207.500],
  ["M9", 37.000, 211.000], ["M9", 37.000, 214.500], ["M9", 43.000, 204.000], ["M9", 43.000, 207.500],
  ["M9", 43.000, 211.000], ["M9", 43.000, 214.500], ["M9", 85.000, 7.500], ["M9", 85.000, 11.000],
  ["M9", 85.000, 14.500], ["M9", 85.000, 18.000], ["M9", 91.000, 7.500], ["M9", 91.000, 11.000],
  ["M9", 91.000, 14.500], ["M9", 91.000, 18.000], ["M9", 97.000, 7.500], ["M9", 97.000, 11.000],
  ["M9", 97.000, 14.500], ["M9", 97.000, 18.000], ["M9", 85.000, 54.000], ["M9", 85.000, 57.500],
  ["M9", 85.000, 61.000], ["M9", 85.000, 64.500], ["M9", 85.000, 68.000], ["M9", 91.000, 54.000],
  ["M9", 91.000, 57.500], ["M9", 91.000, 61.000], ["M9", 91.000, 64.500], ["M9", 91.000, 68.000],
  ["M9", 97.000, 54.000], ["M9", 97.000, 57.500], ["M9", 97.000, 61.000], ["M9", 97.000, 64.500],
  ["M9", 97.000, 68.000], ["M9", 85.000, 104.000], ["M9", 85.000, 107.500], ["M9", 85.000, 111.000],
  ["M9", 85.000, 114.500], ["M9", 85.000, 118.000], ["M9", 91.000, 104.000], ["M9", 91.000, 107.500],
  ["M9", 91.000, 111.000], ["M9", 91.000, 114.500], ["M9", 91.000, 118.000], ["M9", 97.000, 104.000],
  ["M9", 97.000, 107.500], ["M9", 97.000, 111.000], ["M9", 97.000, 114.500], ["M9", 97.000, 118.000],
  ["M9", 85.000, 154.000], ["M9", 85.000, 157.500], ["M9", 85.000, 161.000], ["M9", 85.000, 164.500],
  ["M9", 85.000, 168.000], ["M9", 91.000, 154.000], ["M9", 91.000, 157.500], ["M9", 91.000, 161.000],
  ["M9", 91.000, 164.500], ["M9", 91.000, 168.000], ["M9", 97.000, 154.000], ["M9", 97.000, 157.500],
  ["M9", 97.000, 161.000], ["M9", 97.000, 164.500], ["M9", 97.000, 168.000], ["M9", 85.000, 204.000],
  ["M9", 85.000, 207.500], ["M9", 85.000, 211.000], ["M9", 85.000, 214.500], ["M9", 91.000, 204.000],
  ["M9", 91.000, 207.500], ["M9", 91.000, 211.000], ["M9", 91.000, 214.500], ["M9", 97.000, 204.000],
  ["M9", 97.000, 207.500], ["M9", 97.000, 211.000], ["M9", 97.000, 214.500], ["M9", 139.000, 7.500],
  ["M9", 139.000, 11.000], ["M9", 139.000, 14.500], ["M9", 139.000, 18.000], ["M9", 145.000, 7.500],
  ["M9", 145.000, 11.000], ["M9", 145.000, 14.500], ["M9", 145.000, 18.000], ["M9", 139.000, 54.000],
  ["M9", 139.000, 57.500], ["M9", 139.000, 61.000], ["M9", 139.000, 64.500], ["M9", 139.000, 68.000],
  ["M9", 145.000, 54.000], ["M9", 145.000, 57.500], ["M9", 145.000, 61.000], ["M9", 145.000, 64.500],
  ["M9", 145.000, 68.000], ["M9", 139.000, 104.000], ["M9", 139.000, 107.500], ["M9", 139.000, 111.000],
  ["M9", 139.000, 114.500], ["M9", 139.000, 118.000], ["M9", 145.000, 104.000], ["M9", 145.000, 107.500],
  ["M9", 145.000, 111.000], ["M9", 145.000, 114.500], ["M9", 145.000, 118.000], ["M9", 139.000, 154.000],
  ["M9", 139.000, 157.500], ["M9", 139.000, 161.000], ["M9", 139.000, 164.500], ["M9", 139.000, 168.000],
  ["M9", 145.000, 154.000], ["M9", 145.000, 157.500], ["M9", 145.000, 161.000], ["M9", 145.000, 164.500],
  ["M9", 145.000, 168.000], ["M9", 139.000, 204.000], ["M9", 139.000, 207.500], ["M9", 139.000, 211.000],
  ["M9", 139.000, 214.500], ["M9", 145.000, 204.000], ["M9", 145.000, 207.500], ["M9", 145.000, 211.000],
  ["M9", 145.000, 214.500],
]

# ---------------------------------------------------------------------------
# Frozen release 1.0 and the ECO's targets
# ---------------------------------------------------------------------------

[frozen]
start  = "build/top_flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The first line holds the new clock gate, its buffers and the new flops.
# The rest are the cells that the patch removed, listed by
#   eco/scripts/frozen_except.py build/snapshot/reports/eco_cells.txt
except = [
  "u_counters.u_snap_icg*", "u_counters.snap_*", "u_regs.cnt_snap*", "u_regs.w_data*2*", "snap_*",
  "_15308_", "_15309_", "_17770_", "_17771_", "_17846_", "_17851_",
  "_21724_", "_21725_", "_21726_", "_21728_", "_21729_", "_21731_",
  "_21732_", "_21734_", "_21736_", "_21740_", "_21741_", "_21742_",
  "_21744_", "_21749_", "_21750_", "_21752_", "_21757_", "_21758_",
  "_21760_", "_21764_", "_21765_", "_21766_", "_21767_", "_21768_",
  "_21769_", "_21770_", "_21771_", "_21772_", "_21773_", "_21774_",
  "_21775_", "_21776_", "_21777_", "_21778_", "_21779_", "_21780_",
  "_21781_", "_21785_", "_21786_", "_21788_", "_21789_", "_21790_",
  "_21795_", "_21796_", "_21797_", "_21798_", "_21799_", "_21800_",
  "_21801_", "_21802_", "_21803_", "_21804_", "_21805_", "_21806_",
  "_21807_", "_21808_", "_21809_", "_21810_", "_21811_", "_21812_",
  "_21813_", "_21814_", "_21815_", "_21816_", "_21817_", "_21818_",
  "_21819_", "_21820_", "_21821_", "_21822_", "_21823_", "_21824_",
  "_21825_", "_21826_", "_21827_", "_21828_", "_21829_", "_21830_",
  "_21831_", "_21832_", "_21833_", "_21834_", "_21835_", "_21836_",
  "_21837_", "_21838_", "_21839_", "_21840_", "_21841_", "_21842_",
  "_21843_", "_21844_", "_21845_", "_21846_", "_21847_", "_21848_",
  "_21849_", "_21850_", "_21851_", "_21852_", "_21853_", "_21854_",
  "_21855_", "_21856_", "_21857_", "_21858_", "_21859_", "_21860_",
  "_21861_", "_21862_", "_21863_", "_21864_", "_21865_", "_21866_",
  "_21867_", "_21868_", "_21869_", "_21870_", "_21871_", "_21872_",
  "_21873_", "_21874_", "_21875_", "_21876_", "_21877_", "_21878_",
  "_21879_", "_21880_", "_21881_", "_21882_", "_21883_", "_21884_",
  "_21885_", "_21886_", "_21887_", "_21888_", "_21889_", "_21891_",
  "_21892_", "_21893_", "_21894_", "_21895_", "_21896_", "_21897_",
  "_21898_", "_21899_", "_21900_", "_21901_", "_21902_", "_21903_",
  "_21904_", "_21905_", "_21906_", "_21907_", "_21909_", "_21910_",
  "_21911_", "_21912_", "_21913_", "_21914_", "_21915_", "_21916_",
  "_21917_", "_21918_", "_21919_", "_21920_", "_21921_", "_21922_",
  "_21923_", "_21924_", "_21925_", "_21926_", "_21927_", "_21928_",
  "_21931_", "_21932_", "_21935_", "_21936_", "_21937_", "_21938_",
  "_21939_", "_21941_", "_21942_", "_21943_", "_21944_", "_21945_",
  "_21947_", "_21948_", "_21949_", "_21950_", "_21951_", "_21952_",
  "_21953_", "_21954_", "_21955_", "_21958_", "_21960_", "_21962_",
  "_21963_", "_21964_", "_21965_", "_21966_", "_21967_", "_21968_",
  "_21969_", "_24753_", "_24755_", "_24761_", "_27129_", "_27130_",
  "_27131_", "_27132_", "_27133_", "_27135_", "_27136_", "_27137_",
  "_27171_", "_27173_", "_27174_", "_27176_", "_27177_", "_27178_",
  "_27180_", "_27181_", "_27195_", "_27196_", "_27197_", "_27198_",
  "_27204_", "_27205_", "_27206_", "_27207_", "_27208_", "_27214_",
  "_27215_", "_28289_", "_28328_", "_28329_", "_28330_", "_28331_",
  "hold2869", "hold2899", "place1237", "place1238", "place1239", "place1240",
  "place1241", "place1344", "place1388",
]
reason = "the ECO adds the snapshot's clock gate with a root and four leaf buffers below it, 103 scan flops (the 96 copies, the SNAP edge detector and pulse, write data bit 2 and four rebuilt address-decode flops) and their gates, and removes the gates, repair and hold buffers and the old address-decode flops of the replaced cones, which drive nothing after the patch (eco/snapshot/patch.tcl, section Dead logic)"

# Targets of the ECO (specification, section 22.4)
[[goal]]
figure = "cells_added"
max    = 600

[[goal]]
figure = "cells_removed"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1300
