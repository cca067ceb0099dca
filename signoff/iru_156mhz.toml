include = ["signoff/iru_156mhz.limits.toml", "signoff/iru_1_3.power.toml", "signoff/iru_1_3.common.toml"]
name = "iru-1.3"
design = "design.json"

# Release 1.3: the 156.25 MHz grade, a new layout from rtl/ on release 1.2's floorplan plan. A trial layout
# elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/iru"
previous = "build/iru-1.2"

[files]
synth = "$build/1_synth.v"
def = "$build/15_final.def"
gds = "$build/iru.gds"

# A drop-in for release 1.2: the same outline, pins and pin order
[frozen]
start = "$previous/15_final.def"
keep = ["pins", "pin_order", "ports", "outline"]
reason = "release 1.3 takes release 1.2's slots in the SoC, so its outline and pins stay those of release 1.2"

# Sustained workload power at the typical corner with clk at 6.400 ns, within the SoC's budget of 100 mW for
# four instances
[[goal]]
figure = "power_mw"
max = 25.0
