include = ["signoff/iru_156mhz.limits.toml", "signoff/iru_2_1.power.toml", "signoff/iru.common.toml"]
name = "iru-2.1-idle"
design = "design_2_1.json"

# Idle power of release 2.1: its layout and workload run, with the power window on the run's last 2,000 clk
# cycles at 6.400 ns, after the last output and the ring's read-back. Every port sees the same cycles as in
# release 2.0, so the window is release 2.0's. Only the power check serves here:
# signoff run signoff/iru_2_1_idle.toml --only power
[vars]
build = "build/iru-2.1"

[files]
synth = "$build/1_synth.v"
def = "$build/15_final.def"
gds = "$build/iru.gds"

[power]
from_ns = 1671800
to_ns = 1684500
