include = ["signoff/dpd_adapt.limits.toml", "signoff/dpd_adapt_common.toml", "signoff/dpd_adapt_bumps.toml"]
design = "design.json"

# the build folder, which the flow takes from BUILD
[vars]
build = "build"

[files]
synth = "$build/synth/dpd_adapt.v"
def = "$build/final/dpd_adapt.def"
gds = "$build/final/dpd_adapt.gds"
