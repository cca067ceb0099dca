include = ["signoff/iru_156mhz.limits.toml", "signoff/iru_2_1.power.toml", "signoff/iru.common.toml"]
name = "iru-2.1"
design = "design_2_1.json"

# Release 2.1: release 2.0 with its standard-cell area recovered, a new layout from rtl_2_1/ with flow/ and
# constraints/. A trial layout elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/iru-2.1"

[files]
synth = "$build/1_synth.v"
def = "$build/15_final.def"
gds = "$build/iru.gds"

# The smaller 2:1 die, sized at 52% start utilization of release 2.1's netlist with scan
[[goal]]
figure = "die_area_um2"
max = 1810000

# Sustained workload power at the typical corner with clk at 6.400 ns, at most release 2.0's goal
[[goal]]
figure = "power_mw"
max = 25.0
