# ===========================================================================
# vxu_slice.toml  Sign-off configuration of one execution slice
# ===========================================================================

include = "signoff/vxu_slice.limits.toml"
design = "designs/vxu_slice.json"
patience = 2

# Macros
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The slice is tested where it stands, so the top's payload macros are built too
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
