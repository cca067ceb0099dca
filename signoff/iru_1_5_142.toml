include = ["signoff/iru.limits.toml", "signoff/iru_1_5.power.toml", "signoff/iru_1_5.common.toml"]
name = "iru-1.5-142"
design = "design_1_5_142.json"

# Release 1.5 at 142 MHz: release 1.5's routed layout, unchanged, against the 142 MHz limits and constraints, for
# the four-channel SoC's 142 MHz grade that release 1.2 served. A trial layout elsewhere is judged with
# -D build=FOLDER.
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

# The smaller 4:1 die, sized at 52% start utilization of release 1.5's netlist with scan
[[goal]]
figure = "die_area_um2"
max = 1700000

# Sustained workload power at the typical corner with clk at 7.042 ns, at most release 1.2's goal
[[goal]]
figure = "power_mw"
max = 24.0

# The stage geometry registers run on a clock gated by start or stage_end, so the implicit else of their update
# is never taken, and coverage lists it as the one branch point that no run reaches. It has no exclusion: an
# exclusion matches by line text, the else is reported under the line of its if, and that line's text also
# opens a reachable branch of the issue control, so any text that names it leaves out three points.

# Release 2.1's own case: the strongest bin in the last pair and bin 0 or 256 just outside the kept set, with K
# of 4 and 17, and bins whose magnitude needs the key's bit 15. The design's bench already has the most runs
# that sign-off takes, so the case runs here, for coverage and mutants.
[[extra_bench]]
top = "iru_tb"
files = ["build/iru-1.5/src/tb/iru_tb.sv"]
plusargs = ["+test=kept_edges +cases=build/iru-1.5/src/tests/cases_2_1"]
