# Viborg-IRU build
SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := iru
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
THREADS := 4
.DEFAULT_GOAL := all

include tools/tools.mk

# Sources, from design.json unless given on the command line
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Kit views. The SRAMs' come from the kit's own folder, since the platform's copy of the 256x64 Liberty
# limits A_DOUT to 6.4e-14 pF, which no net can meet.
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)

# Constraints
SDC_FUNC := constraints/iru_func.sdc
SDC_SHIFT := constraints/iru_shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# Scan flops come in after the floorplan, and delay cells only for hold repair
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* \
                  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

export DESIGN BUILD THREADS RTL_FILES PLATFORM TECH_LEF CELL_LEF CELL_SLOW_LIB MACRO_LEFS MACRO_SLOW_LIBS
export SYNTH_DONT_USE

.PHONY: all synth floorplan place ci-flow checks check-cases clean-flow FORCE
all: place

# Content stamps: a stage runs again only when the sum over its inputs changes
define stamp
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files and RTL_FILES is empty"; exit 1; }
	@mkdir -p $(LOGS)
	SYNTH_DIR=$(BUILD) SYNTH_SDC=$(SDC_FUNC) $(SYNTH_RUN) 2>&1 | tee $(LOGS)/1_synth.log
	@cat $(BUILD)/1_synth_counts.txt

$(STAMPS)/1_synth.sum: FORCE
	$(call stamp,tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS),$(SYNTH_DONT_USE))

synth: $(BUILD)/1_synth.v

# Layout stages, each from the database of the one before
define stage
$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS)
	SDC=$(SDC_FUNC) $$(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log

$(STAMPS)/$(1).sum: $(2) FORCE
	$$(call stamp,flow/$(1).tcl flow/settings.tcl $(2))
endef

$(eval $(call stage,2_floorplan,$(BUILD)/1_synth.v))
$(eval $(call stage,3_macros,$(BUILD)/2_floorplan.odb))
$(eval $(call stage,4_pins,$(BUILD)/3_macros.odb))
$(eval $(call stage,5_grid,$(BUILD)/4_pins.odb))
$(eval $(call stage,6_scan,$(BUILD)/5_grid.odb))
$(eval $(call stage,7_global_place,$(BUILD)/6_scan.odb $(SDC_FILES)))
$(eval $(call stage,9_detail_place,$(BUILD)/7_global_place.odb $(SDC_FILES)))

# Timing after global placement, a report only
$(BUILD)/8_timing.rpt: $(STAMPS)/8_timing.sum
	@mkdir -p $(LOGS)
	SDC=$(SDC_FUNC) $(PNR_RUN) flow/8_timing.tcl 2>&1 | tee $(LOGS)/8_timing.log

$(STAMPS)/8_timing.sum: $(BUILD)/7_global_place.odb $(SDC_FILES) FORCE
	$(call stamp,flow/8_timing.tcl flow/settings.tcl $(BUILD)/7_global_place.odb $(SDC_FILES))

floorplan: $(BUILD)/6_scan.odb

# Checks of a placed database: constraints in both modes, macros and supplies, then the floorplan targets
define placed_checks
CHECK_STAGE=$(1) MODE=func SDC=$(SDC_FUNC) $(PNR_RUN) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/$(1)_checks_func.log
CHECK_STAGE=$(1) MODE=shift SDC=$(SDC_SHIFT) $(PNR_RUN) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/$(1)_checks_shift.log
python3 flow/checks/floorplan.py --start $(BUILD)/6_scan.def --placed $(BUILD)/$(1).def $(2) \
    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
endef

checks: $(BUILD)/7_global_place.odb
	python3 flow/checks/sdc_exceptions.py --netlist $(BUILD)/1_synth.v $(SDC_FUNC) $(SDC_SHIFT)
	$(call placed_checks,7_global_place)

ci-flow: checks check-cases $(BUILD)/8_timing.rpt
	@cat $(BUILD)/8_timing.rpt

place: ci-flow $(BUILD)/9_detail_place.odb $(BUILD)/iru_placed.png
	$(call placed_checks,9_detail_place,--legal)

# Picture of the placed block
$(BUILD)/iru_placed.png: $(STAMPS)/image.sum
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/9_detail_place.def IMAGE=$@ \
	    openroad -no_init -no_splash -exit -threads $(THREADS) flow/image.tcl 2>&1 | tee $(LOGS)/image.log

$(STAMPS)/image.sum: $(BUILD)/9_detail_place.odb FORCE
	$(call stamp,flow/image.tcl $(BUILD)/9_detail_place.def)

# Each check must reject its kept bad input, with a finding rather than a crash
check-cases:
	@mkdir -p $(LOGS)
	python3 flow/checks/sdc_exceptions.py tests/cases/sorter_exception.sdc > $(LOGS)/case_sorter_exception.log; \
	    test $$? -eq 1 && tail -1 $(LOGS)/case_sorter_exception.log
	python3 flow/checks/floorplan.py --start tests/cases/floorplan_flipped_bank.def --legal \
	    --placed tests/cases/floorplan_flipped_bank.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    > $(LOGS)/case_floorplan_flipped_bank.log; test $$? -eq 1 && tail -1 $(LOGS)/case_floorplan_flipped_bank.log

clean-flow:
	rm -rf $(BUILD)/[2-9]_* $(STAMPS)/[2-9]_* $(BUILD)/iru_placed.png

FORCE:
