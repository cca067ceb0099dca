include = ["signoff/iru_3_0.limits.toml", "signoff/iru_3_0.power.toml", "signoff/iru_3_0.common.toml"]
name = "iru-3.0"
design = "design_3_0.json"

# Release 3.0, the long-chirp derivative: 1,024-sample chirps on 512-word SRAMs at 142 MHz in a 4:1 strip. A trial
# layout elsewhere is judged with -D build=FOLDER.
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

# Release 2.1's kept-set case at 1,024 samples: the strongest bin in the last pair, bins 0, 512 and 1,023 at the
# edge of the kept set, ties across index bit 9, and bins whose magnitude needs the key's bit 15. The design's
# bench already has the most runs that sign-off takes, so the case runs here, for coverage and mutants.
[[extra_bench]]
top = "iru_tb"
files = ["tb_3_0/iru_tb.sv"]
plusargs = ["+test=kept_edges +cases=tests/cases_3_0"]
