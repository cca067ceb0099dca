include = ["signoff/iru_3_0.limits.toml", "signoff/iru_3_0.power.toml", "signoff/iru_3_0.common.toml"]
name = "iru-3.0-placed"
design = "design_3_0.json"

# Power of release 3.0's first placed netlist, before closure: the database after the clock tree and timing repair,
# unrouted, so that the estimate of the power goal is known before routing. Only the power check serves here:
# signoff run signoff/iru_3_0_placed.toml --only power. Without routed wires the extraction has pin loads alone.
[vars]
build = "build/iru-3.0"

[files]
synth = "$build/1_synth.v"
def = "$build/12_repair_timing.def"

[[mode]]
name = "func"
sdc = ["releases/3.0/constraints/iru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["releases/3.0/constraints/iru_shift.sdc"]
