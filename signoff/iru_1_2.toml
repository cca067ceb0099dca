include = ["signoff/iru.limits.toml", "signoff/iru_1_2.power.toml", "signoff/iru_1_2.common.toml"]
name = "iru-1.2"
design = "releases/1.2/design.json"

# Release 1.2: a new layout for power on release 1.1's floorplan plan, from its own copy under releases/1.2. A trial layout elsewhere is judged
# with -D build=FOLDER.
[vars]
build = "build/iru-1.2"
previous = "build/iru-1.1"

[files]
synth = "$build/1_synth.v"
def = "$build/15_final.def"
gds = "$build/iru.gds"

# A drop-in for release 1.1: the same outline, pins and pin order
[frozen]
start = "$previous/17_eco_final.def"
keep = ["pins", "pin_order", "ports", "outline"]
reason = "release 1.2 replaces release 1.1 in the SoC, so its outline and pins stay those of release 1.1"

# Sustained workload power at the typical corner, about 13.5% below release 1.1's 27.76 mW
[[goal]]
figure = "power_mw"
max = 24.0
