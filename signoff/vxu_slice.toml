# ===========================================================================
# vxu_slice.toml  Sign-off configuration of one execution slice
# ===========================================================================

include = "signoff/vxu_slice.limits.toml"
design = "designs/vxu_slice.json"
patience = 3

[files]
synth = "build/slice_flow/1_synth.v"
odb   = "build/slice_flow/final.odb"
gds   = "build/slice_flow/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vxu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vxu_slice.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/vxu_slice.mbist.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The top loads each broadcast copy into a register at the slice's pins, so
# one register stage spans the boundary: 57 ps clock to output, 37 ps for a
# BUFx4 into 5 fF, 1 ps of wire and 30 ps of spread about the mean clock
# arrival give 125 ps, budgeted as 160 ps.

[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "cg_en"
input_ns = [0.0, 0.160]

[[timing.port]]
name     = "iss_*"
input_ns = [0.0, 0.160]

[[timing.port]]
name     = "ldw_*"
input_ns = [0.0, 0.160]

[[timing.port]]
name      = "std_data*"
output_ns = [0.0, 0.160]

# Reset and MBIST signals travel about 120 um from the spine's centre
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.320]

[[timing.port]]
name      = "mbist_*"
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Test signals pass the top's own 320 ps budget and its width
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.533]
output_ns = [0.0, 0.533]

[[timing.port]]
name     = "test_mode"
input_ns = [0.0, 0.533]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The slice is tested where it stands, so the top's payload macros are built too
[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# In scan shift test_mode has no case analysis, so that every gated flop is
# clocked, and it is bounded by a maximum delay like an asynchronous input
[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is set before a test starts and held for its whole length"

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
