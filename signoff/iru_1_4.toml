include = ["signoff/iru_156mhz.limits.toml", "signoff/iru_1_3.power.toml", "signoff/iru_1_3.common.toml"]
name = "iru-1.4"
design = "eco/release_1_4.json"

# Release 1.4: release 1.3's routed layout with the metal-only change of eco/release_1_4.eco, and the RTL and
# testbench of eco/release_1_4.patch. A trial layout elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/iru-1.4"
base = "build/iru"

[files]
synth = "$build/1_synth.v"
def = "$build/17_eco_final.def"
gds = "$build/iru.gds"

# Four spare cells taken into the logic, twenty pins moved and the sixteen nets that they touch routed again on
# Metal1 to Metal3 with Via1 and Via2, every other wire held. Every layer above them is held.
[frozen]
start = "$base/15_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "ports", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 is release 1.3's routed layout with the metal-only change of eco/release_1_4.eco, so only the masks of Metal1 to Metal3 and Via1 and Via2 change"

# Sustained workload power at the typical corner with clk at 6.400 ns, within the SoC's budget of 100 mW for
# four instances
[[goal]]
figure = "power_mw"
max = 25.0
