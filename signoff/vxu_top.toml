# ===========================================================================
# vxu_top.toml  Sign-off configuration of the cluster top
# ===========================================================================

include = "signoff/vxu_top.limits.toml"
design = "design.json"
patience = 4

# reg_clk is divided from clk outside the block with aligned rising edges
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/top_flow/1_synth.v"
odb   = "build/top_flow/final.odb"
gds   = "build/top_flow/final.gds"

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
