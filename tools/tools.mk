# Command lines of the team's tools, included by the top Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis: tools/synth.tcl reads its settings from the environment
SYNTH_RUN = $(GATESYN) tools/synth.tcl

# Layout: one flow script a stage, in a fresh session each
PNR_RUN = $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS)

# Equivalence, run in the real build folder since eqcheck refuses a path through a link
EQCHECK_RUN = $(EQCHECK) --config

# Equivalence of the synthesized netlist with the RTL, from the reference and stages that synthesis writes.
# eqcheck refuses a path through a link and inputs in its working folder, so the job runs in the real
# build folder with its inputs one folder below. Set EQCHECK_GOLDEN_X = dont_care where the reference's
# findings name x.
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck
EQCHECK_GOLDEN_X ?= free

.PHONY: eqcheck-synth
eqcheck-synth: $(BUILD)/1_synth.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp $(BUILD)/1_synth.v $(BUILD)/1_synth_reference.v $(BUILD)/1_synth_reference.v.boxes $(EQCHECK_DIR)/in/
	cp -r $(BUILD)/1_synth_stages $(EQCHECK_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/1_synth_reference.v', 'in/1_synth_reference.v.boxes']"; \
	  echo "  - ['in/1_synth.v', 'in/1_synth_reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(foreach lib,$(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "golden_x: $(EQCHECK_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK_RUN) job.yaml 2>&1 | tee eqcheck.log

# Four-state simulation of the reset check from an X start, with the kit's cell models untimed.
# It exits 1 on $error.
XCHECK_RUN = $(POPPY) sim -nospecify --threads $(THREADS) --top iru_xcheck_tb

# Scan shift through the stitched chains, on the bench and file list that scripts/scan_shift.py writes.
# It exits 1 on $error.
SCAN_SIM_RUN = $(POPPY) sim -nospecify --threads $(THREADS) --top scan_shift_tb -f

# Netlist of a placed database, written from the database in $< to $@
PNR_NETLIST = echo 'write_verilog $@' | $(PNR_RUN) -db $< /dev/stdin

# Equivalence of the netlist after global placement with the RTL, scan held off by the job's constants.
# scan_out leaves the reference and a copy of the netlist, since stitched chains drive it where the RTL
# ties it to zero. The reference is written anew for that, with the same reading of the RTL as synthesis.
# The job file names the libraries as copied into in/lib, and EQCHECK_PLACED_EDIT turns its macro names into a
# release's own.
EQCHECK_PLACED_DIR = $(realpath $(BUILD))/eqcheck_placed
EQCHECK_LIBS = $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
EQCHECK_PLACED_EDIT ?= -e ''

define EQUIVALENCE_PLACED_RUN
rm -rf $(EQCHECK_PLACED_DIR)
mkdir -p $(EQCHECK_PLACED_DIR)/in/lib
$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(EQCHECK_PLACED_DIR)/in/reference.found -o $(EQCHECK_PLACED_DIR)/in/reference.v $(RTL_FILES)
sed -z -E -e 's/([(,][[:space:]]*)scan_out[[:space:]]*,/\1/' -e 's/,[[:space:]]*scan_out[[:space:]]*\)/)/' \
    -e 's/output([[:space:]]+\[[0-9]+:[0-9]+\])?[[:space:]]+scan_out;/wire\1 scan_out;/' \
    $(BUILD)/7_global_place.v > $(EQCHECK_PLACED_DIR)/in/7_global_place.v
cp -r $(BUILD)/1_synth_stages $(EQCHECK_PLACED_DIR)/in/stages
cp $(EQCHECK_LIBS) $(EQCHECK_PLACED_DIR)/in/lib/
{ sed $(EQCHECK_PLACED_EDIT) tools/eqcheck_placed.yaml; echo "threads: $(THREADS)"; } > $(EQCHECK_PLACED_DIR)/job.yaml
cd $(EQCHECK_PLACED_DIR) && $(EQCHECK_RUN) job.yaml 2>&1 | tee eqcheck.log
endef

# The bench in four-state simulation, with the kit's cell and SRAM models as the reset check takes them.
# A failing run prints BENCH FAIL and still exits 0.
BENCH_SIM_RUN = $(POPPY) sim -nospecify --threads $(THREADS) --timescale 1ns/1ps --top iru_tb

# The bench as BENCH_SIM_RUN runs it, on two threads, for mutant runs that go three side by side
MUTANT_SIM_RUN = $(POPPY) sim -nospecify --threads 2 --timescale 1ns/1ps --top iru_tb

# One module alone (SPARE_TOP, the register ring by default), synthesized onto the spare cells' types: the
# netlist first, then the RTL files
SPARE_CONE_SYNTH = $(GATESYN) tools/spare_cone.tcl

# The bench on a netlist from a random two-state start, as the sign-off's gate simulation starts, since the
# scan flops hold X in four states. A failing run prints BENCH FAIL and still exits 0.
NETLIST_SIM_RUN = $(POPPY) sim -nospecify --threads $(THREADS) --timescale 1ns/1ps --two-state=random:1 \
    --two-state-module $(DESIGN) --top iru_tb

# The register ring's unit testbench, one sweep a run (+mode=NAME), with the kit's cell models untimed.
# It exits 1 on $error.
RING_BENCH_RUN = $(POPPY) sim -nospecify --threads 2 --timescale 1ns/1ps --top iru_ring_tb

# The test-mode testbench with the kit's cell and SRAM models untimed. It exits 1 on $error.
TEST_MODE_SIM_RUN = $(POPPY) sim -nospecify --threads $(THREADS) --timescale 1ns/1ps --top iru_test_mode_tb
