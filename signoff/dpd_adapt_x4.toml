include = ["signoff/dpd_adapt_x4.limits.toml", "signoff/dpd_adapt_common.toml", "signoff/dpd_adapt_x4_bumps.toml"]
design = "designs/dpd_adapt_x4.json"

# the build folder, which the flow takes from BUILD
[vars]
build = "build/x4"

[files]
synth = "$build/synth/dpd_adapt.v"
def = "$build/final/dpd_adapt.def"
gds = "$build/final/dpd_adapt.gds"
