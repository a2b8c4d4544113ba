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
