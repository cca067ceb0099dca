include = ["signoff/iru_3_0.limits.toml", "signoff/iru_3_0.power.toml", "signoff/iru_3_0.common.toml"]
name = "iru-3.0-idle"
design = "design_3_0.json"

# Idle power of release 3.0: its layout and workload run, with the power window on the run's last 2,000 clk cycles at
# 7.042 ns, after the last output and the ring's read-back, placed as release 1.5's at 142 MHz against the run's final
# reset (3,713,915.6 ns here). Only the power check serves here: signoff run signoff/iru_3_0_idle.toml --only power
[vars]
build = "build/iru-3.0"

[files]
synth = "$build/1_synth.v"
def = "$build/15_final.def"
gds = "$build/iru.gds"

[[mode]]
name = "func"
sdc = ["releases/3.0/constraints/iru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["releases/3.0/constraints/iru_shift.sdc"]

[power]
from_ns = 3700400
to_ns = 3714100
