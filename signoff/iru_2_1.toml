include = ["signoff/iru_156mhz.limits.toml", "signoff/iru_2_1.power.toml", "signoff/iru.common.toml"]
name = "iru-2.1"
design = "design_2_1.json"

# Release 2.1: release 2.0 with its standard-cell area recovered, a new layout from rtl_2_1/ with flow/ and
# constraints/. A trial layout elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/iru-2.1"

[files]
synth = "$build/1_synth.v"
def = "$build/15_final.def"
gds = "$build/iru.gds"

# The smaller 2:1 die, sized at 52% start utilization of release 2.1's netlist with scan
[[goal]]
figure = "die_area_um2"
max = 1810000

# Sustained workload power at the typical corner with clk at 6.400 ns, at most release 2.0's goal
[[goal]]
figure = "power_mw"
max = 25.0

# The stage geometry registers run on a clock gated by start or stage_end, so an edge with neither never
# comes, and the implicit else of their update cannot be reached. Release 2.0 has the same branch.
[[coverage.exclude]]
module = "iru_fft_engine"
text = ["end else if (stage_end) begin"]
reason = "the registers' clock is gated by start or stage_end, so no clocked edge sees neither"

# Release 2.1's own case: the strongest bin in the last pair and bin 0 or 256 just outside the kept set, with K
# of 4 and 17, and bins whose magnitude needs the key's bit 15. The design's bench already has the most runs
# that sign-off takes, so the case runs here, for coverage and mutants.
[[extra_bench]]
top = "iru_tb"
files = ["build/iru-2.1/src/tb/iru_tb.sv"]
plusargs = ["+test=kept_edges +cases=build/iru-2.1/src/tests/cases_2_1"]
