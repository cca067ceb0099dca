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
