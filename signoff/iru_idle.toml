include = ["signoff/iru_156mhz.limits.toml", "signoff/iru_1_3.power.toml", "signoff/iru_1_3.common.toml"]
name = "iru-1.3-idle"
design = "design.json"

# Idle power of release 1.3: its layout and workload run, with the power window on the run's last 2,000 clk
# cycles at 6.400 ns (1,671,731 to 1,684,531 ns), after the last output and the ring's read-back. Only the
# power check serves here: signoff run signoff/iru_idle.toml --only power
[vars]
build = "build/iru"

[files]
synth = "$build/1_synth.v"
def = "$build/15_final.def"
gds = "$build/iru.gds"

[power]
from_ns = 1671800
to_ns = 1684500
