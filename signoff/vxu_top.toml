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
  "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[2]", "s_axi_wdata[3]",
  "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]",
  "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
  "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]",
  "s_axi_wstrb[3]",
]
reason = "registers are word-aligned and no register holds a written bit above bit 1, so the low address bits, write data bits 2 to 31 and strobes 1 to 3 are not read"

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

# Supply bumps at a 50 um pitch, VDD at (25 + 50i, 25 + 50j) and VSS at
# (50 + 50i, 50 + 50j) um. Each bump feeds the M9 strap and the M8 strap
# under its 16 um pad at points up to 6 um from its centre.
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 25.0, 31.0], ["M8", 19.0, 25.0], ["M8", 31.0, 25.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0], ["M8", 19.0, 75.0], ["M8", 31.0, 75.0],
  ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0], ["M8", 19.0, 125.0], ["M8", 31.0, 125.0],
  ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M8", 19.0, 175.0], ["M8", 31.0, 175.0],
  ["M9", 75.0, 25.0], ["M9", 75.0, 31.0], ["M8", 69.0, 25.0], ["M8", 81.0, 25.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0], ["M8", 69.0, 75.0], ["M8", 81.0, 75.0],
  ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0], ["M8", 69.0, 125.0], ["M8", 81.0, 125.0],
  ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M8", 69.0, 175.0], ["M8", 81.0, 175.0],
  ["M9", 125.0, 25.0], ["M9", 125.0, 31.0], ["M8", 119.0, 25.0], ["M8", 131.0, 25.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0], ["M8", 119.0, 75.0], ["M8", 131.0, 75.0],
  ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0], ["M8", 119.0, 125.0], ["M8", 131.0, 125.0],
  ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M8", 119.0, 175.0], ["M8", 131.0, 175.0],
  ["M9", 175.0, 25.0], ["M9", 175.0, 31.0], ["M8", 169.0, 25.0], ["M8", 181.0, 25.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0], ["M8", 169.0, 75.0], ["M8", 181.0, 75.0],
  ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0], ["M8", 169.0, 125.0], ["M8", 181.0, 125.0],
  ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M8", 169.0, 175.0], ["M8", 181.0, 175.0],
]
sources.VSS = [
  ["M9", 50.0, 50.0], ["M9", 50.0, 56.0], ["M8", 44.0, 50.0], ["M8", 56.0, 50.0],
  ["M9", 50.0, 94.0], ["M9", 50.0, 100.0], ["M9", 50.0, 106.0], ["M8", 44.0, 100.0], ["M8", 56.0, 100.0],
  ["M9", 50.0, 144.0], ["M9", 50.0, 150.0], ["M9", 50.0, 156.0], ["M8", 44.0, 150.0], ["M8", 56.0, 150.0],
  ["M9", 50.0, 194.0], ["M9", 50.0, 200.0], ["M8", 44.0, 200.0], ["M8", 56.0, 200.0],
  ["M9", 100.0, 50.0], ["M9", 100.0, 56.0], ["M8", 94.0, 50.0], ["M8", 106.0, 50.0],
  ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0], ["M8", 94.0, 100.0], ["M8", 106.0, 100.0],
  ["M9", 100.0, 144.0], ["M9", 100.0, 150.0], ["M9", 100.0, 156.0], ["M8", 94.0, 150.0], ["M8", 106.0, 150.0],
  ["M9", 100.0, 194.0], ["M9", 100.0, 200.0], ["M8", 94.0, 200.0], ["M8", 106.0, 200.0],
  ["M9", 150.0, 50.0], ["M9", 150.0, 56.0], ["M8", 144.0, 50.0], ["M8", 156.0, 50.0],
  ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0], ["M8", 144.0, 100.0], ["M8", 156.0, 100.0],
  ["M9", 150.0, 144.0], ["M9", 150.0, 150.0], ["M9", 150.0, 156.0], ["M8", 144.0, 150.0], ["M8", 156.0, 150.0],
  ["M9", 150.0, 194.0], ["M9", 150.0, 200.0], ["M8", 144.0, 200.0], ["M8", 156.0, 200.0],
]
