# ===========================================================================
# vxu_top.toml  Sign-off configuration of the cluster top
# ===========================================================================

include = "signoff/vxu_top.limits.toml"
design = "design.json"
patience = 4

# Clocks
# reg_clk is divided from clk outside the block with aligned rising edges
related_clocks = [["clk", "reg_clk"]]

# Macros
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
