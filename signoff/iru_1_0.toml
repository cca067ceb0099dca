include = ["signoff/iru.limits.toml", "signoff/iru.power.toml", "signoff/iru_1_1.common.toml"]
name = "iru-1.0"
design = "releases/1.0/design.json"

# Release 1.0, built through the whole flow from its own RTL
[vars]
build = "build/iru-1.0"

[files]
synth = "$build/1_synth.v"
def = "$build/15_final.def"
gds = "$build/iru.gds"
