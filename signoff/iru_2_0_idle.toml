include = ["signoff/iru_156mhz.limits.toml", "signoff/iru_2_0.power.toml", "signoff/iru.common.toml"]
name = "iru-2.0-idle"
design = "design_2_0.json"

# Idle power of release 2.0: its layout and workload run, with the power window on the run's last 2,000 clk
# cycles at 6.400 ns (1,671,731 to 1,684,531 ns), after the last output and the ring's read-back, as for release
# 1.4. Only the power check serves here: signoff run signoff/iru_2_0_idle.toml --only power
[vars]
build = "build/iru-2.0"

[files]
synth = "$build/1_synth.v"
def = "$build/15_final.def"
gds = "$build/iru.gds"

[power]
from_ns = 1671800
to_ns = 1684500
