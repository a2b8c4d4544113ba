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
