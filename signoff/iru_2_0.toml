include = ["signoff/iru_156mhz.limits.toml", "signoff/iru_2_0.power.toml", "signoff/iru.common.toml"]
name = "iru-2.0"
design = "design_2_0.json"

# Release 2.0: the 2:1 derivative of release 1.4 for a column of instances, a new layout from its own copy of
# release 1.4's RTL with flow/ and constraints/. A trial layout elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/iru-2.0"

[files]
synth = "$build/1_synth.v"
def = "$build/15_final.def"
gds = "$build/iru.gds"

# Sustained workload power at the typical corner with clk at 6.400 ns, at most release 1.4's goal
[[goal]]
figure = "power_mw"
max = 25.0
