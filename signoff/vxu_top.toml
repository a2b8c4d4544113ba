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
# Scan
# ---------------------------------------------------------------------------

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
