include = ["signoff/iru_3_0.limits.toml", "signoff/iru_3_0.power.toml", "signoff/iru_3_0.common.toml"]
name = "iru-3.0-early-power"
design = "design_3_0.json"

# Power of release 3.0's first routed netlist, before closure: the database after detailed routing and before the ECO
# stage, so that the estimate of the power goal is known before the layout is closed. The power check refuses a placed
# database, whose extraction finds no routed net. Only the power check serves here:
# signoff run signoff/iru_3_0_early_power.toml --only power
[vars]
build = "build/iru-3.0"

[files]
synth = "$build/1_synth.v"
def = "$build/14_detail_route.def"

[[mode]]
name = "func"
sdc = ["releases/3.0/constraints/iru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["releases/3.0/constraints/iru_shift.sdc"]
