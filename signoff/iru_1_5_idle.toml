include = ["signoff/iru_156mhz.limits.toml", "signoff/iru_1_5.power.toml", "signoff/iru_1_5.common.toml"]
name = "iru-1.5-idle"
design = "design_1_5.json"

# Idle power of release 1.5: its layout and workload run, with the power window on the run's last 2,000 clk cycles at
# 6.400 ns, after the last output and the ring's read-back. Every port sees the same cycles as in release 1.4, so the
# window is release 1.4's. Only the power check serves here: signoff run signoff/iru_1_5_idle.toml --only power
[vars]
build = "build/iru-1.5"

[files]
synth = "$build/1_synth.v"
def = "$build/15_final.def"
gds = "$build/iru.gds"

[[mode]]
name = "func"
sdc = ["releases/1.5/constraints/iru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["releases/1.5/constraints/iru_shift.sdc"]

[power]
from_ns = 1671800
to_ns = 1684500
