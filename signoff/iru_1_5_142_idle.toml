include = ["signoff/iru.limits.toml", "signoff/iru_1_5.power.toml", "signoff/iru_1_5.common.toml"]
name = "iru-1.5-142-idle"
design = "design_1_5_142.json"

# Idle power of release 1.5 at 142 MHz: its layout and workload run, with the power window on the run's last 2,000 clk cycles at
# 7.042 ns, after the last output and the ring's read-back. Every port sees the same cycles as in release 1.2, so the
# window is release 1.2's. Only the power check serves here: signoff run signoff/iru_1_5_142_idle.toml --only power
[vars]
build = "build/iru-1.5"

[files]
synth = "$build/1_synth.v"
def = "$build/15_final.def"
gds = "$build/iru.gds"

[[mode]]
name = "func"
sdc = ["releases/1.5/constraints_142/iru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["releases/1.5/constraints_142/iru_shift.sdc"]

[power]
from_ns = 1839000
to_ns = 1852700
