include = ["signoff/iru.limits.toml", "signoff/iru.power.toml", "signoff/iru_1_1.common.toml"]
name = "iru-1.1"
design = "releases/1.1/design.json"

# Release 1.1: release 1.0's layout with the metal-only change of eco/. A trial layout elsewhere is judged
# with -D build=FOLDER.
[vars]
build = "build/iru-1.1"
base = "build/iru-1.0"

[files]
synth = "$build/1_synth.v"
def = "$build/17_eco_final.def"
gds = "$build/iru.gds"

# A metal-only change: one input of a gate moved to a spare tie net, and two nets routed again. Metal1 to
# Metal3 and Via1 and Via2 change, and every layer above them is held.
[frozen]
start = "$base/15_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "ports", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 is release 1.0's routed layout with the metal-only change of eco/release_1_1.eco"
