# Viborg-IRU build
SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := iru
THREADS := 4
.DEFAULT_GOAL := all

# Releases. Releases 1.0, 1.1 and 1.2 are built from their own copies under releases/, which later work leaves
# as they are: 1.0 through the whole flow from its RTL, 1.1 as the routed layout of 1.0 with the metal-only
# change of eco/, whose own synthesis is only the reference for equivalence, and 1.2 as a new layout from its
# RTL on 1.1's floorplan plan. Releases 1.0 and 1.1 share the flow and constraints under releases/1.1. Release
# 1.3, the 156.25 MHz grade of the 4:1 strip, is a new layout from rtl/ with the flow and constraints under
# releases/1.3. Release 1.4 is release 1.3's routed layout with the metal-only change of eco/, and its RTL and
# testbench are a patched copy under its build. Release 2.0, the 2:1 derivative of release 1.4, is a new layout
# from a patched copy of rtl/ with the flow under releases/2.0 and the constraints under constraints/. Release
# 2.1, release 2.0 with its standard-cell area recovered, is a new layout from its own RTL under rtl_2_1/ with
# flow/ and constraints/. Release 1.5, the four-channel product with release 2.1's area recovery, is a new 4:1
# layout from rtl_2_1/ with the flow and constraints under releases/1.5, signed off at 156.25 MHz and, with
# GRADE=142, the same layout at 142 MHz. Release 3.0, the long-chirp derivative with 1,024-sample chirps on
# 512-word SRAMs at 142 MHz, is a new 4:1 layout from rtl_3_0/ with its own testbench copies under tb_3_0/, its
# cases under tests/cases_3_0/ and the flow and constraints under releases/3.0.
RELEASE ?= 1.5
GRADE ?=
BASE_BUILD := build/$(DESIGN)-1.0
ifeq ($(RELEASE),1.0)
BUILD := $(BASE_BUILD)
DESIGN_JSON := releases/1.0/design.json
FLOW_DIR := releases/1.1/flow
SDC_DIR := releases/1.1/constraints
SIGNOFF_CONFIG := signoff/iru_1_0.toml
POWER_CONFIG := signoff/iru.power.toml
FINAL := 15_final
else ifeq ($(RELEASE),1.1)
BUILD := build/$(DESIGN)-1.1
DESIGN_JSON := releases/1.1/design.json
FLOW_DIR := releases/1.1/flow
SDC_DIR := releases/1.1/constraints
SIGNOFF_CONFIG := signoff/iru_1_1.toml
POWER_CONFIG := signoff/iru.power.toml
FINAL := 17_eco_final
else ifeq ($(RELEASE),1.2)
BUILD := build/$(DESIGN)-1.2
DESIGN_JSON := releases/1.2/design.json
FLOW_DIR := releases/1.2/flow
SDC_DIR := releases/1.2/constraints
SIGNOFF_CONFIG := signoff/iru_1_2.toml
POWER_CONFIG := signoff/iru_1_2.power.toml
FINAL := 15_final
else ifeq ($(RELEASE),1.3)
BUILD := build/$(DESIGN)
DESIGN_JSON := design.json
FLOW_DIR := releases/1.3/flow
SDC_DIR := releases/1.3/constraints
SIGNOFF_CONFIG := signoff/iru_156mhz.toml
POWER_CONFIG := signoff/iru_1_3.power.toml
FINAL := 15_final
else ifeq ($(RELEASE),1.4)
BUILD := build/$(DESIGN)-1.4
DESIGN_JSON := eco/release_1_4.json
FLOW_DIR := releases/1.3/flow
SDC_DIR := releases/1.3/constraints
SIGNOFF_CONFIG := signoff/iru_1_4.toml
POWER_CONFIG := signoff/iru_1_3.power.toml
FINAL := 17_eco_final
else ifeq ($(RELEASE),2.0)
BUILD := build/$(DESIGN)-2.0
DESIGN_JSON := design_2_0.json
FLOW_DIR := releases/2.0/flow
SDC_DIR := constraints
SIGNOFF_CONFIG := signoff/iru_2_0.toml
POWER_CONFIG := signoff/iru_2_0.power.toml
FINAL := 15_final
else ifeq ($(RELEASE),2.1)
BUILD := build/$(DESIGN)-2.1
DESIGN_JSON := design_2_1.json
FLOW_DIR := flow
SDC_DIR := constraints
SIGNOFF_CONFIG := signoff/iru_2_1.toml
POWER_CONFIG := signoff/iru_2_1.power.toml
FINAL := 15_final
else ifeq ($(RELEASE),1.5)
BUILD := build/$(DESIGN)-1.5
DESIGN_JSON := $(if $(GRADE),design_1_5_142.json,design_1_5.json)
FLOW_DIR := releases/1.5/flow
SDC_DIR := releases/1.5/constraints
SIGNOFF_CONFIG := $(if $(GRADE),signoff/iru_1_5_142.toml,signoff/iru_1_5.toml)
POWER_CONFIG := signoff/iru_1_5.power.toml
FINAL := 15_final
else ifeq ($(RELEASE),3.0)
BUILD := build/$(DESIGN)-3.0
DESIGN_JSON := design_3_0.json
FLOW_DIR := releases/3.0/flow
SDC_DIR := releases/3.0/constraints
SIGNOFF_CONFIG := signoff/iru_3_0.toml
POWER_CONFIG := signoff/iru_3_0.power.toml
FINAL := 15_final
else
$(error RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.4, 2.0, 2.1, 1.5 or 3.0)
endif
ifneq ($(GRADE),)
ifneq ($(RELEASE)-$(GRADE),1.5-142)
$(error GRADE=142 signs off release 1.5's layout at 142 MHz, and no other release has a second grade)
endif
endif

# Lists keyed by release. Every release must have its entry in each, even an empty one, so that a release left
# out of a list stops make here rather than running without the list's checks.
#
# A new layout of its own, whose final DEF gives the IR check's feed points. Releases 1.2 and 1.3 are each held
# to the final layout of the release before it; releases 2.0 and 2.1, the 2:1 derivative, and release 1.5 have
# outlines and pins of their own.
NEW_LAYOUT_1.0 := no
NEW_LAYOUT_1.1 := no
NEW_LAYOUT_1.2 := yes
NEW_LAYOUT_1.3 := yes
NEW_LAYOUT_1.4 := no
NEW_LAYOUT_2.0 := yes
NEW_LAYOUT_2.1 := yes
NEW_LAYOUT_1.5 := yes
NEW_LAYOUT_3.0 := yes
# The copy of the sources under the build: none, rtl/ with release 1.4's patch, or the release's own RTL with the
# testbench's part of the patch
SOURCE_COPY_1.0 := none
SOURCE_COPY_1.1 := none
SOURCE_COPY_1.2 := none
SOURCE_COPY_1.3 := none
SOURCE_COPY_1.4 := patched
SOURCE_COPY_2.0 := patched
SOURCE_COPY_2.1 := own
SOURCE_COPY_1.5 := own
SOURCE_COPY_3.0 := none
# The ECO stage on the routed database ahead of the final stage
HOLD_ECO_1.0 := no
HOLD_ECO_1.1 := no
HOLD_ECO_1.2 := no
HOLD_ECO_1.3 := no
HOLD_ECO_1.4 := no
HOLD_ECO_2.0 := no
HOLD_ECO_2.1 := yes
HOLD_ECO_1.5 := yes
HOLD_ECO_3.0 := yes
# Scan outputs through lock-up latches, and timing models of the shift mode, for the column SoC
COLUMN_1.0 := no
COLUMN_1.1 := no
COLUMN_1.2 := no
COLUMN_1.3 := no
COLUMN_1.4 := no
COLUMN_2.0 := yes
COLUMN_2.1 := yes
COLUMN_1.5 := no
COLUMN_3.0 := no
# The floorplan check's bad inputs made from the release's own placed database, rather than the kept one of
# the 4:1 strip of releases 1.0 to 1.4
FLOORPLAN_CASES_1.0 := no
FLOORPLAN_CASES_1.1 := no
FLOORPLAN_CASES_1.2 := no
FLOORPLAN_CASES_1.3 := no
FLOORPLAN_CASES_1.4 := no
FLOORPLAN_CASES_2.0 := yes
FLOORPLAN_CASES_2.1 := yes
FLOORPLAN_CASES_1.5 := yes
FLOORPLAN_CASES_3.0 := yes
# The landing check's steps beyond those of every release
CI_CHECKS_1.0 :=
CI_CHECKS_1.1 :=
CI_CHECKS_1.2 :=
CI_CHECKS_1.3 := bench-test-mode
CI_CHECKS_1.4 := bench-test-mode
CI_CHECKS_2.0 := bench-test-mode
CI_CHECKS_2.1 := bench-test-mode area-report port-compare
CI_CHECKS_1.5 := bench-test-mode area-report port-compare
CI_CHECKS_3.0 := bench-test-mode area-report model-512 cases-3.0
# The project's checks that a sign-off runs beyond those of every release, and after the sign-off run
RELEASE_CHECKS_1.0 :=
RELEASE_CHECKS_1.1 := ring-bench eco-case spare-cone eco-bench
RELEASE_CHECKS_1.2 := ring-bench
RELEASE_CHECKS_1.3 := ring-bench bench-test-mode wire-junctions
RELEASE_CHECKS_1.4 := ring-bench bench-test-mode wire-junctions cases-1.4 eco-case-1.4 spare-cone-1.4 eco-bench-1.4 \
                      eco-timing-1.4
RELEASE_CHECKS_2.0 := ring-bench bench-test-mode wire-junctions floorplan-cases clock-lead-case chain-skew
RELEASE_CHECKS_2.1 := ring-bench bench-test-mode wire-junctions floorplan-cases clock-lead-case chain-skew area-report \
                      area-compare port-compare changed-mutants
RELEASE_CHECKS_1.5 := ring-bench bench-test-mode wire-junctions cases-1.4 floorplan-cases clock-lead-case chain-skew \
                      area-report area-compare port-compare sorter-loop
RELEASE_CHECKS_3.0 := ring-bench bench-test-mode wire-junctions floorplan-cases clock-lead-case chain-skew \
                      area-report area-compare sorter-loop model-512 cases-3.0 sram-paths
AFTER_SIGNOFF_1.0 :=
AFTER_SIGNOFF_1.1 := power-breakdown idle-power
AFTER_SIGNOFF_1.2 := power-breakdown idle-power
AFTER_SIGNOFF_1.3 := power-breakdown idle-power
AFTER_SIGNOFF_1.4 := power-breakdown idle-power
AFTER_SIGNOFF_2.0 := power-breakdown idle-power path-classes
AFTER_SIGNOFF_2.1 := power-breakdown idle-power path-classes
AFTER_SIGNOFF_1.5 := power-breakdown idle-power path-classes
AFTER_SIGNOFF_3.0 := power-breakdown idle-power path-classes
# Idle power: the same layout and workload run, with the power window on the run's idle tail
IDLE_CONFIG_1.0 :=
IDLE_CONFIG_1.1 := signoff/iru_1_1_idle.toml
IDLE_CONFIG_1.2 := signoff/iru_1_2_idle.toml
IDLE_CONFIG_1.3 := signoff/iru_idle.toml
IDLE_CONFIG_1.4 := signoff/iru_1_4_idle.toml
IDLE_CONFIG_2.0 := signoff/iru_2_0_idle.toml
IDLE_CONFIG_2.1 := signoff/iru_2_1_idle.toml
IDLE_CONFIG_1.5 := $(if $(GRADE),signoff/iru_1_5_142_idle.toml,signoff/iru_1_5_idle.toml)
IDLE_CONFIG_3.0 := signoff/iru_3_0_idle.toml
# The layout that sign-off holds the release to, built first. Release 1.2 is held to release 1.1's final layout
# and release 1.3 to release 1.2's.
FROZEN_START_1.0 :=
FROZEN_START_1.1 :=
FROZEN_START_1.2 := frozen-start-1.1
FROZEN_START_1.3 := frozen-start-1.2
FROZEN_START_1.4 := base-layout
FROZEN_START_2.0 :=
FROZEN_START_2.1 :=
FROZEN_START_1.5 :=
FROZEN_START_3.0 :=
# The pairs that the SoC chains from one instance to the next, for the chain-skew figure: the ring alone on the
# 4:1 strip, the ring and every scan chain in both modes on the 2:1 derivative
CHAIN_SKEW_1.0 := --modes func --ring-only
CHAIN_SKEW_1.1 := --modes func --ring-only
CHAIN_SKEW_1.2 := --modes func --ring-only
CHAIN_SKEW_1.3 := --modes func --ring-only
CHAIN_SKEW_1.4 := --modes func --ring-only
CHAIN_SKEW_2.0 :=
CHAIN_SKEW_2.1 :=
CHAIN_SKEW_1.5 := --modes func --ring-only
CHAIN_SKEW_3.0 := --modes func --ring-only

# The kept bad input of this check: make release-lists-case leaves one release out of one list
ifneq ($(UNLIST),)
$(eval undefine $(UNLIST)_$(RELEASE))
endif
RELEASE_KEYS := NEW_LAYOUT SOURCE_COPY HOLD_ECO COLUMN FLOORPLAN_CASES CI_CHECKS RELEASE_CHECKS AFTER_SIGNOFF \
                IDLE_CONFIG FROZEN_START CHAIN_SKEW
$(foreach key,$(RELEASE_KEYS),$(if $(filter undefined,$(origin $(key)_$(RELEASE))),\
    $(error release $(RELEASE) has no entry in the Makefile's list $(key)_*)))

NEW_LAYOUT := $(filter yes,$(NEW_LAYOUT_$(RELEASE)))
STAMPS := $(BUILD)/stamps
SUFFIX := $(if $(filter 1.3,$(RELEASE)),,-$(RELEASE)$(if $(GRADE),-$(GRADE)))
VERIF := build/verif$(SUFFIX)
# Reports of the project's checks within the build: the 142 MHz sign-off of release 1.5 keeps its own, and its
# logs, beside the 156.25 MHz one's
CHECK_OUT := $(BUILD)$(if $(GRADE),/grade_$(GRADE))
LOGS := $(CHECK_OUT)/logs
ifneq ($(GRADE),)
$(shell mkdir -p $(LOGS))
endif

# Each metal-only change keeps the floorplan and scan chains of the release that it patches
ECO_BASE_RELEASE := $(if $(filter 1.4,$(RELEASE)),1.3,1.0)
ECO_BASE_BUILD := $(if $(filter 1.4,$(RELEASE)),build/$(DESIGN),$(BASE_BUILD))
LAYOUT_BASE := $(if $(filter 1.1 1.4,$(RELEASE)),$(ECO_BASE_BUILD),$(BUILD))

# Release 3.0's equivalence job names its own macros
ifeq ($(RELEASE),3.0)
EQCHECK_PLACED_EDIT := -e 's/RM_IHPSG13_1P_256x/RM_IHPSG13_1P_512x/g'
endif

include tools/tools.mk

# Release 1.4's sources: a copy of rtl/ and the testbench with the patch of eco/, and its bench cases from the
# reference model under release 1.4's rule. Release 2.0, the 2:1 derivative of release 1.4, makes its own copy
# the same way under its own build folder.
# Release 2.1's RTL under rtl_2_1/ holds release 1.4's change already, so its copy takes only the testbench's part
# of the patch, and adds the cases of release 2.1 in a folder of their own.
ECO_SOURCE := $(if $(filter 2.0 2.1 1.5,$(RELEASE)),$(BUILD),build/$(DESIGN)-1.4)/src
ECO_SOURCE_PATCH := eco/release_1_4.patch
SOURCE_MADE := $(if $(filter-out none,$(SOURCE_COPY_$(RELEASE))),$(ECO_SOURCE)/made)

ifeq ($(SOURCE_COPY_$(RELEASE)),own)
$(ECO_SOURCE)/made: $(STAMPS)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests
	cp tb/iru_tb.sv $(ECO_SOURCE)/tb/
	sed -n '/^--- a\/tb\/iru_tb.sv$$/,$$p' $(ECO_SOURCE_PATCH) | patch -s -p1 -d $(ECO_SOURCE)
	python3 model/make_cases.py --release 1.4 --out $(ECO_SOURCE)/tests/cases
	python3 model/make_cases.py --release 1.4 --out $(ECO_SOURCE)/tests/cases_2_1 kept_edges
	touch $@

$(STAMPS)/source.sum: FORCE
	$(call stamp,$(ECO_SOURCE_PATCH) $(RTL_FILES) tb/iru_tb.sv $(wildcard model/*.py))
else
$(ECO_SOURCE)/made: $(STAMPS)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests
	cp -r rtl $(ECO_SOURCE)/
	cp tb/iru_tb.sv $(ECO_SOURCE)/tb/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_SOURCE_PATCH)
	python3 model/make_cases.py --release 1.4 --out $(ECO_SOURCE)/tests/cases
	touch $@

$(STAMPS)/source.sum: FORCE
	$(call stamp,$(ECO_SOURCE_PATCH) $(wildcard rtl/*.sv) tb/iru_tb.sv $(wildcard model/*.py))
endif

.PHONY: source
source: $(SOURCE_MADE)

# Sources of the release. Release 3.0's top-level and test-mode testbenches are 1,024-sample copies under tb_3_0/;
# the register ring's and the reset check's testbenches know no chirp length and are shared.
TB_DIR := $(if $(filter 3.0,$(RELEASE)),tb_3_0,tb)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_DIR := $(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))

# Kit views. The SRAMs' come from the kit's own folder, since the platform's copy of the 256x64 Liberty
# limits A_DOUT to 6.4e-14 pF, which no net can meet.
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := $(if $(filter 3.0,$(RELEASE)),RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
    RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist)
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
CELL_FAST_LIB := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_FAST_LIBS := $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
CELL_TYP_LIB := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIBS := $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)

# Constraints. The layout is built and handed off with the release's own; a second grade signs off the same
# layout against its own functional constraints.
SDC_FUNC := $(SDC_DIR)/iru_func.sdc
SDC_SHIFT := $(SDC_DIR)/iru_shift.sdc
SDC_FILES := $(wildcard $(SDC_DIR)/*.sdc)
GRADE_SDC_FUNC := $(if $(GRADE),releases/1.5/constraints_$(GRADE)/iru_func.sdc,$(SDC_FUNC))

# Scan flops come in after the floorplan, and delay cells only for hold repair
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* \
                  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

export DESIGN BUILD THREADS RTL_FILES PLATFORM TECH_LEF CELL_LEF CELL_SLOW_LIB MACRO_LEFS MACRO_SLOW_LIBS
export SYNTH_DONT_USE
export CELL_FAST_LIB MACRO_FAST_LIBS CELL_TYP_LIB MACRO_TYP_LIBS SDC_FUNC SDC_SHIFT

.PHONY: all synth floorplan place ci-flow checks check-cases clean-flow FORCE
all: place

# Content stamps: a stage runs again only when the sum over its inputs changes. Each check writes its own
# temporary file, so that two builds side by side that check the same stage do not take each other's.
define stamp
@mkdir -p $(@D)
@new=$@.new.$$$$; { echo '$(2)'; sha256sum $(1); } | sha256sum > $$new; \
    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Synthesis
$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files and RTL_FILES is empty"; exit 1; }
	@mkdir -p $(LOGS)
	SYNTH_DIR=$(BUILD) SYNTH_SDC=$(SDC_FUNC) $(SYNTH_RUN) 2>&1 | tee $(LOGS)/1_synth.log
	@cat $(BUILD)/1_synth_counts.txt

$(STAMPS)/1_synth.sum: $(SOURCE_MADE) FORCE
	$(call stamp,tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS),$(SYNTH_DONT_USE))

synth: $(BUILD)/1_synth.v

# Layout stages, each from the database of the one before
define stage
$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS)
	SDC=$(SDC_FUNC) $$(PNR_RUN) $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log

$(STAMPS)/$(1).sum: $(2) FORCE
	$$(call stamp,$(FLOW_DIR)/$(1).tcl $(FLOW_DIR)/settings.tcl $(2))
endef

$(eval $(call stage,2_floorplan,$(BUILD)/1_synth.v))
$(eval $(call stage,3_macros,$(BUILD)/2_floorplan.odb))
# Release 3.0 places its pins by release 1.5's plan
STAGE_PIN_PLAN := $(if $(filter 3.0,$(RELEASE)),releases/1.5/flow/pin_plan.tcl)
$(eval $(call stage,4_pins,$(BUILD)/3_macros.odb $(wildcard $(FLOW_DIR)/pins_*.tcl) $(STAGE_PIN_PLAN)))
$(eval $(call stage,5_grid,$(BUILD)/4_pins.odb))
$(eval $(call stage,6_scan,$(BUILD)/5_grid.odb))
$(eval $(call stage,7_global_place,$(BUILD)/6_scan.odb $(SDC_FILES)))
$(eval $(call stage,9_detail_place,$(BUILD)/7_global_place.odb $(SDC_FILES)))
$(eval $(call stage,9_spare_cells,$(BUILD)/9_detail_place.odb $(SDC_FILES)))
$(eval $(call stage,10_scan_chains,$(BUILD)/9_spare_cells.odb $(SDC_FILES)))
$(eval $(call stage,11_clock_tree,$(BUILD)/10_scan_chains.odb $(SDC_FILES)))
$(eval $(call stage,12_repair_timing,$(BUILD)/11_clock_tree.odb $(SDC_FILES)))
$(eval $(call stage,13_global_route,$(BUILD)/12_repair_timing.odb $(SDC_FILES)))
$(eval $(call stage,14_detail_route,$(BUILD)/13_global_route.odb $(SDC_FILES)))

# Releases 2.1 and 1.5 mend the hold margin that detailed routing takes from the SRAMs' data pins by an ECO stage
# on the routed database, from which the final stage starts
ifeq ($(HOLD_ECO_$(RELEASE)),yes)
$(eval $(call stage,14_hold_eco,$(BUILD)/14_detail_route.odb $(SDC_FILES)))

$(BUILD)/15_final.odb: $(STAMPS)/15_final.sum
	@mkdir -p $(LOGS)
	SDC=$(SDC_FUNC) ROUTED=14_hold_eco $(PNR_RUN) $(FLOW_DIR)/15_final.tcl 2>&1 | tee $(LOGS)/15_final.log

$(STAMPS)/15_final.sum: $(BUILD)/14_hold_eco.odb $(SDC_FILES) FORCE
	$(call stamp,$(FLOW_DIR)/15_final.tcl $(FLOW_DIR)/settings.tcl $(BUILD)/14_hold_eco.odb $(SDC_FILES))
else
$(eval $(call stage,15_final,$(BUILD)/14_detail_route.odb $(SDC_FILES)))
endif

# Releases 1.1 and 1.4: the patch on the routed database of the release before, then the same final stage. The
# scan chains are those of the release patched, and the synthesis of the new RTL is the reference that sign-off
# compares the patched netlist with.
ECO_PATCH := $(if $(filter 1.4,$(RELEASE)),eco/release_1_4.eco,eco/release_1_1.eco)

.PHONY: base-layout
base-layout:
	$(MAKE) GRADE= RELEASE=$(ECO_BASE_RELEASE) $(ECO_BASE_BUILD)/15_final.odb

ifeq ($(RELEASE),1.4)
# From release 1.4 on the ECO stage has three steps: the patch on the base database, the touched nets routed
# in a scratch session with all other wires held, and their wiring spliced into the patched DEF
ECO_SCRIPTS := $(FLOW_DIR)/16_eco.tcl $(FLOW_DIR)/16_eco_route.tcl $(FLOW_DIR)/eco_splice.py $(FLOW_DIR)/16_eco_load.tcl
$(BUILD)/16_eco.odb: $(STAMPS)/16_eco.sum
	@mkdir -p $(LOGS)
	ECO_BASE=$(ECO_BASE_BUILD)/15_final.odb ECO_PATCH=$(ECO_PATCH) $(PNR_RUN) $(FLOW_DIR)/16_eco.tcl 2>&1 | tee $(LOGS)/16_eco.log
	$(PNR_RUN) $(FLOW_DIR)/16_eco_route.tcl 2>&1 | tee $(LOGS)/16_eco_route.log
	python3 $(FLOW_DIR)/eco_splice.py --patched $(BUILD)/16_eco_patched.def --scratch $(BUILD)/16_eco_scratch.def \
	    --nets $(BUILD)/16_eco_nets.txt --out $(BUILD)/16_eco_spliced.def 2>&1 | tee $(LOGS)/16_eco_splice.log
	$(PNR_RUN) $(FLOW_DIR)/16_eco_load.tcl 2>&1 | tee $(LOGS)/16_eco_load.log
else
ECO_SCRIPTS := $(FLOW_DIR)/16_eco.tcl
$(BUILD)/16_eco.odb: $(STAMPS)/16_eco.sum
	@mkdir -p $(LOGS)
	ECO_BASE=$(ECO_BASE_BUILD)/15_final.odb ECO_PATCH=$(ECO_PATCH) $(PNR_RUN) $(FLOW_DIR)/16_eco.tcl 2>&1 | tee $(LOGS)/16_eco.log
endif

$(STAMPS)/16_eco.sum: base-layout $(BUILD)/1_synth.v FORCE
	$(call stamp,$(ECO_SCRIPTS) $(FLOW_DIR)/settings.tcl $(ECO_PATCH) $(ECO_BASE_BUILD)/15_final.odb)

# The patch's kept bad input names a pin on the wrong net, and the stage must stop at it
ECO_CASE := tests/cases/eco_wrong_pin.eco

.PHONY: eco-case
eco-case: base-layout
	rm -rf build/eco_case
	mkdir -p build/eco_case
	BUILD=build/eco_case ECO_BASE=$(BASE_BUILD)/15_final.odb ECO_PATCH=$(ECO_CASE) $(PNR_RUN) $(FLOW_DIR)/16_eco.tcl \
	    > build/eco_case/16_eco.log 2>&1; test $$? -ne 0
	grep 'patch line 4: spare_44_mux/A1 is on spare_44_tie0_out, not spare_44_tie1_out' build/eco_case/16_eco.log
	test ! -e build/eco_case/16_eco.odb

# The change's cone at synthesis, with both releases' ring mapped onto the spare cells' types, against the
# spares that lie within reach of the ring's core side. The kept bad input is a reach of 20 um, where no
# spare lies.
SPARE_DIR := build/spare_cone
SPARE_TYPES := sg13g2_inv_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1
RING_SOURCES := releases/1.1/rtl/iru_pkg.sv releases/1.1/rtl/iru_clock_gate.sv releases/1.1/rtl/iru_sync.sv
SPARE_CONE = python3 scripts/spare_cone.py --before $(SPARE_DIR)/ring_1_0.v --after $(SPARE_DIR)/ring_1_1.v \
    --pin u_staging_gate.u_gate/GATE --spares $(SPARE_TYPES) --def $(BASE_BUILD)/15_final.def --near _26268_

.PHONY: spare-cone
spare-cone: base-layout
	rm -rf $(SPARE_DIR)
	mkdir -p $(SPARE_DIR)
	SPARE_TYPES="$(SPARE_TYPES)" $(SPARE_CONE_SYNTH) $(SPARE_DIR)/ring_1_0.v $(RING_SOURCES) releases/1.0/rtl/iru_ring.sv \
	    > $(SPARE_DIR)/ring_1_0.log 2>&1
	SPARE_TYPES="$(SPARE_TYPES)" $(SPARE_CONE_SYNTH) $(SPARE_DIR)/ring_1_1.v $(RING_SOURCES) releases/1.1/rtl/iru_ring.sv \
	    > $(SPARE_DIR)/ring_1_1.log 2>&1
	$(SPARE_CONE) --radius 20 > $(SPARE_DIR)/case.txt; test $$? -eq 1 && grep '^FAIL' $(SPARE_DIR)/case.txt
	$(SPARE_CONE) --radius 250 | tee $(SPARE_DIR)/cone.txt

# The case that release 1.0 failed, in gate simulation of both releases' final netlists: release 1.0 keeps the
# old settings at edge 11, and release 1.1 takes the update there and passes the whole run
ECO_BENCH_DIR := $(VERIF)/eco_bench

.PHONY: eco-bench
eco-bench: $(BUILD)/$(FINAL).odb
	rm -rf $(ECO_BENCH_DIR)
	mkdir -p $(ECO_BENCH_DIR)
	$(NETLIST_SIM_RUN) $(XCHECK_MODELS) $(BASE_BUILD)/15_final.v $(BENCH_FILES) +test=reset_core +period_ns=7.042 \
	    > $(ECO_BENCH_DIR)/release_1_0.log 2>&1
	grep -E '^RACE 8 .*edge 11 .*: old settings \(only the new allowed\)' $(ECO_BENCH_DIR)/release_1_0.log
	tail -n 1 $(ECO_BENCH_DIR)/release_1_0.log | grep -x 'BENCH FAIL'
	$(NETLIST_SIM_RUN) $(XCHECK_MODELS) $(BUILD)/$(FINAL).v $(BENCH_FILES) +test=reset_core +period_ns=7.042 \
	    > $(ECO_BENCH_DIR)/release_1_1.log 2>&1
	grep -E '^RACE 8 .*edge 11 .*: new settings' $(ECO_BENCH_DIR)/release_1_1.log
	tail -n 1 $(ECO_BENCH_DIR)/release_1_1.log | grep -x 'BENCH PASS'

# Worst paths through the patched pin at every corner and mode, on both releases' final databases
ECO_PINS := _26268_/Y

.PHONY: eco-timing
eco-timing: $(BUILD)/$(FINAL).odb
	mkdir -p build/eco_timing
	BUILD=$(BASE_BUILD) FINAL=15_final ECO_PINS=$(ECO_PINS) REPORT=build/eco_timing/release_1_0.rpt \
	    $(PNR_RUN) $(FLOW_DIR)/eco_timing.tcl > build/eco_timing/release_1_0.log 2>&1
	BUILD=$(BUILD) FINAL=$(FINAL) ECO_PINS=$(ECO_PINS) REPORT=build/eco_timing/release_1_1.rpt \
	    $(PNR_RUN) $(FLOW_DIR)/eco_timing.tcl > build/eco_timing/release_1_1.log 2>&1
	paste build/eco_timing/release_1_0.rpt build/eco_timing/release_1_1.rpt | grep -E 'setup|hold|_26268_|^[a-z_]'

# Release 1.4's own checks of its change. Its cases: release 1.3's cases from the model byte for byte as the
# locked ones, and 1.4's differing from them only in out_repaired on the gap samples of chirps that carry no
# flag, plus the chirps added to the settings run. The kept bad input, a copy of 1.4's cases with one flag
# taken off a repaired chirp, must fail first.
CASES_DIR := $(VERIF)/cases
CASES_COMPARE = python3 scripts/compare_cases.py --before tests/cases --extended settings

.PHONY: cases-1.4
cases-1.4: $(SOURCE_MADE)
	rm -rf $(CASES_DIR)
	mkdir -p $(CASES_DIR)/case
	python3 model/make_cases.py --release 1.3 --out $(CASES_DIR)/release_1_3 > $(CASES_DIR)/release_1_3.log
	for file in tests/cases/*.txt; do cmp $$file $(CASES_DIR)/release_1_3/$$(basename $$file) || exit 1; done
	diff <(cd tests/cases && ls *.txt) <(cd $(CASES_DIR)/release_1_3 && ls *.txt)
	cp -r $(ECO_SOURCE)/tests/cases $(CASES_DIR)/case/cases
	sed -i '0,/^O \([0-9a-f]*\) 0 1 0$$/s//O \1 0 0 0/' $(CASES_DIR)/case/cases/workload.txt
	! cmp -s $(CASES_DIR)/case/cases/workload.txt $(ECO_SOURCE)/tests/cases/workload.txt
	$(CASES_COMPARE) --after $(CASES_DIR)/case/cases > $(CASES_DIR)/case.txt; \
	    test $$? -eq 1 && grep '^CASES FAIL: 1 differences beyond the out_repaired rule' $(CASES_DIR)/case.txt
	$(CASES_COMPARE) --after $(ECO_SOURCE)/tests/cases | tee $(CASES_DIR)/compare.txt
	tail -n 1 $(CASES_DIR)/compare.txt | grep '^CASES PASS'

# The ECO stage's kept bad inputs: a change file that takes a functional cell for a spare, where the patch must
# stop and write no database, and a splice from a scratch DEF that holds no wiring of the touched nets
ECO_CASE_1.4 := tests/cases/eco_use_not_spare.eco
ECO_CASE_DIR := build/eco_case-1.4

.PHONY: eco-case-1.4
eco-case-1.4: base-layout $(BUILD)/16_eco.odb
	rm -rf $(ECO_CASE_DIR)
	mkdir -p $(ECO_CASE_DIR)
	BUILD=$(ECO_CASE_DIR) ECO_BASE=$(ECO_BASE_BUILD)/15_final.odb ECO_PATCH=$(ECO_CASE_1.4) $(PNR_RUN) \
	    $(FLOW_DIR)/16_eco.tcl > $(ECO_CASE_DIR)/16_eco.log 2>&1; test $$? -ne 0
	grep 'patch line 3: _52946_ is not a held spare cell' $(ECO_CASE_DIR)/16_eco.log
	test ! -e $(ECO_CASE_DIR)/16_eco.odb && test ! -e $(ECO_CASE_DIR)/16_eco_patched.def
	python3 $(FLOW_DIR)/eco_splice.py --patched $(BUILD)/16_eco_patched.def --scratch $(BUILD)/16_eco_patched.def \
	    --nets $(BUILD)/16_eco_nets.txt --out $(ECO_CASE_DIR)/spliced.def > $(ECO_CASE_DIR)/splice.log 2>&1; \
	    test $$? -ne 0 && grep 'error: net .* has no wiring in the scratch DEF' $(ECO_CASE_DIR)/splice.log
	test ! -e $(ECO_CASE_DIR)/spliced.def

# Release 1.4's cone at synthesis: the output stage of both releases mapped onto the spare cells' types, the
# cells that the flag register's cone adds against the spares within reach of the flag register's input gate,
# and each spare cell of the change file with its distance to the cells that it joins on release 1.3's routed
# layout. The kept bad input is a reach of 20 um, where no spare lies.
SPARE_DIR_1.4 := build/spare_cone-1.4
OUTPUT_SOURCES := rtl/iru_pkg.sv rtl/iru_clock_gate.sv
SPARE_CONE_1.4 = python3 scripts/spare_cone.py --before $(SPARE_DIR_1.4)/output_1_3.v \
    --after $(SPARE_DIR_1.4)/output_1_4.v --pin 'out_repaired$$_DFF_PN0_/D' --spares $(SPARE_TYPES) --added \
    --def $(ECO_BASE_BUILD)/15_final.def --near _52946_ --eco $(ECO_PATCH)

.PHONY: spare-cone-1.4
spare-cone-1.4: base-layout $(SOURCE_MADE)
	rm -rf $(SPARE_DIR_1.4)
	mkdir -p $(SPARE_DIR_1.4)
	SPARE_TOP=iru_output SPARE_TYPES="$(SPARE_TYPES)" $(SPARE_CONE_SYNTH) $(SPARE_DIR_1.4)/output_1_3.v \
	    $(OUTPUT_SOURCES) rtl/iru_output.sv > $(SPARE_DIR_1.4)/output_1_3.log 2>&1
	SPARE_TOP=iru_output SPARE_TYPES="$(SPARE_TYPES)" $(SPARE_CONE_SYNTH) $(SPARE_DIR_1.4)/output_1_4.v \
	    $(OUTPUT_SOURCES) $(ECO_SOURCE)/rtl/iru_output.sv > $(SPARE_DIR_1.4)/output_1_4.log 2>&1
	$(SPARE_CONE_1.4) --radius 20 > $(SPARE_DIR_1.4)/case.txt; test $$? -eq 1 && grep '^FAIL' $(SPARE_DIR_1.4)/case.txt
	$(SPARE_CONE_1.4) --radius 250 | tee $(SPARE_DIR_1.4)/cone.txt

# Release 1.4's failing case, the settings run with 1.4's cases on the bench copy: on release 1.3's RTL and its
# routed netlist it fails on out_repaired of chirp 0's gap samples, and on release 1.4's RTL and routed netlist it
# passes. The RTL runs in four states, the netlists from a random two-state start, as sign-off's gate
# simulation does.
ECO_BENCH_DIR_1.4 := $(VERIF)/eco_bench
ECO_BENCH_ARGS_1.4 = $(ECO_SOURCE)/tb/iru_tb.sv +test=settings +cases=$(ECO_SOURCE)/tests/cases +period_ns=$(CLK_PERIOD)
RTL_FILES_1.3 = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_BENCH_MISS := MISMATCH chirp 0 sample 116: got 00000000 last 0 repaired 0 overflow 0, expected 00000000 last 0 repaired 1 overflow 0

define eco_bench_fail
grep -xF '$(ECO_BENCH_MISS)' $(1)
tail -n 1 $(1) | grep -x 'BENCH FAIL'
endef

.PHONY: eco-bench-1.4
eco-bench-1.4: $(BUILD)/$(FINAL).odb $(SOURCE_MADE)
	rm -rf $(ECO_BENCH_DIR_1.4)
	mkdir -p $(ECO_BENCH_DIR_1.4)
	$(BENCH_SIM_RUN) $(XCHECK_MODELS) $(RTL_FILES_1.3) $(ECO_BENCH_ARGS_1.4) > $(ECO_BENCH_DIR_1.4)/rtl_1_3.log 2>&1
	$(call eco_bench_fail,$(ECO_BENCH_DIR_1.4)/rtl_1_3.log)
	$(BENCH_SIM_RUN) $(XCHECK_MODELS) $(RTL_FILES) $(ECO_BENCH_ARGS_1.4) > $(ECO_BENCH_DIR_1.4)/rtl_1_4.log 2>&1
	tail -n 1 $(ECO_BENCH_DIR_1.4)/rtl_1_4.log | grep -x 'BENCH PASS'
	$(NETLIST_SIM_RUN) $(XCHECK_MODELS) $(ECO_BASE_BUILD)/15_final.v $(ECO_BENCH_ARGS_1.4) \
	    > $(ECO_BENCH_DIR_1.4)/netlist_1_3.log 2>&1
	$(call eco_bench_fail,$(ECO_BENCH_DIR_1.4)/netlist_1_3.log)
	$(NETLIST_SIM_RUN) $(XCHECK_MODELS) $(BUILD)/$(FINAL).v $(ECO_BENCH_ARGS_1.4) > $(ECO_BENCH_DIR_1.4)/netlist_1_4.log 2>&1
	tail -n 1 $(ECO_BENCH_DIR_1.4)/netlist_1_4.log | grep -x 'BENCH PASS'
	grep -H 'samples compared' $(ECO_BENCH_DIR_1.4)/*.log

# Worst paths through the pins that release 1.4's change moved, at every corner and mode, on both releases'
# final databases
ECO_PINS_1.4 := _52946_/A _51376_/A2 _51384_/B1 _51387_/B1 _51381_/A2 _51378_/A2 _51389_/B1 _51383_/A2 _51386_/A2
ECO_TIMING_DIR_1.4 := build/eco_timing-1.4

.PHONY: eco-timing-1.4
eco-timing-1.4: base-layout $(BUILD)/$(FINAL).odb
	rm -rf $(ECO_TIMING_DIR_1.4)
	mkdir -p $(ECO_TIMING_DIR_1.4)
	BUILD=$(ECO_BASE_BUILD) FINAL=15_final ECO_PINS="$(ECO_PINS_1.4)" REPORT=$(ECO_TIMING_DIR_1.4)/release_1_3.rpt \
	    $(PNR_RUN) $(FLOW_DIR)/eco_timing.tcl > $(ECO_TIMING_DIR_1.4)/release_1_3.log 2>&1
	BUILD=$(BUILD) FINAL=$(FINAL) ECO_PINS="$(ECO_PINS_1.4)" REPORT=$(ECO_TIMING_DIR_1.4)/release_1_4.rpt \
	    $(PNR_RUN) $(FLOW_DIR)/eco_timing.tcl > $(ECO_TIMING_DIR_1.4)/release_1_4.log 2>&1
	paste $(ECO_TIMING_DIR_1.4)/release_1_3.rpt $(ECO_TIMING_DIR_1.4)/release_1_4.rpt | grep -E 'setup|hold|^[a-z_]'

$(BUILD)/17_eco_final.odb: $(STAMPS)/17_eco_final.sum
	SDC=$(SDC_FUNC) ROUTED=16_eco FINAL=17_eco_final $(PNR_RUN) $(FLOW_DIR)/15_final.tcl 2>&1 | tee $(LOGS)/17_eco_final.log

$(STAMPS)/17_eco_final.sum: $(BUILD)/16_eco.odb $(SDC_FILES) FORCE
	$(call stamp,$(FLOW_DIR)/15_final.tcl $(FLOW_DIR)/settings.tcl $(BUILD)/16_eco.odb $(SDC_FILES))

# Release 1.5's pin plan: release 1.4's order of the pins on each edge, from its pins
.PHONY: pin-plan
pin-plan:
	python3 scripts/pin_plan.py releases/1.3/flow/pins_release_1_1.tcl --die 2812.32 703.08 --release 1.4 \
	    --out releases/1.5/flow/pin_plan.tcl

# Release 1.1's pins for release 1.2, which keeps them, and release 1.3 after it
.PHONY: kept-pins
kept-pins: frozen-start-1.1
	python3 scripts/kept_pins.py build/$(DESIGN)-1.1/17_eco_final.def --out releases/1.3/flow/pins_release_1_1.tcl

# Timing after global placement, a report only
$(BUILD)/8_timing.rpt: $(STAMPS)/8_timing.sum
	@mkdir -p $(LOGS)
	SDC=$(SDC_FUNC) $(PNR_RUN) $(FLOW_DIR)/8_timing.tcl 2>&1 | tee $(LOGS)/8_timing.log

$(STAMPS)/8_timing.sum: $(BUILD)/7_global_place.odb $(SDC_FILES) FORCE
	$(call stamp,$(FLOW_DIR)/8_timing.tcl $(FLOW_DIR)/settings.tcl $(BUILD)/7_global_place.odb $(SDC_FILES))

floorplan: $(BUILD)/6_scan.odb

# Checks of a placed database: constraints in both modes, macros and supplies, then the floorplan targets
define placed_checks
CHECK_STAGE=$(1) MODE=func SDC=$(SDC_FUNC) $(PNR_RUN) $(FLOW_DIR)/ci_checks.tcl 2>&1 | tee $(LOGS)/$(1)_checks_func.log
CHECK_STAGE=$(1) MODE=shift SDC=$(SDC_SHIFT) $(PNR_RUN) $(FLOW_DIR)/ci_checks.tcl 2>&1 | tee $(LOGS)/$(1)_checks_shift.log
python3 $(FLOW_DIR)/checks/floorplan.py --start $(BUILD)/6_scan.def --placed $(BUILD)/$(1).def $(2) \
    --settings $(FLOW_DIR)/settings.tcl --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
endef

checks: $(BUILD)/7_global_place.odb
	python3 $(FLOW_DIR)/checks/sdc_exceptions.py --netlist $(BUILD)/1_synth.v $(SDC_FUNC) $(SDC_SHIFT)
	$(call placed_checks,7_global_place)

ci-flow: checks check-cases $(BUILD)/8_timing.rpt
	@cat $(BUILD)/8_timing.rpt

place: ci-flow $(BUILD)/9_detail_place.odb $(BUILD)/iru_placed.png
	$(call placed_checks,9_detail_place,--legal)

# Picture of the placed block
$(BUILD)/iru_placed.png: $(STAMPS)/image.sum
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/9_detail_place.def IMAGE=$@ \
	    openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW_DIR)/image.tcl 2>&1 | tee $(LOGS)/image.log

$(STAMPS)/image.sum: $(BUILD)/9_detail_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/image.tcl $(BUILD)/9_detail_place.def)

# Routed block: GDS from the final DEF with the kit's cell and SRAM layouts, and its picture
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)

.PHONY: route
route: $(BUILD)/$(DESIGN).gds $(BUILD)/iru_routed.png

$(BUILD)/$(DESIGN).gds: $(BUILD)/$(FINAL).odb $(FLOW_DIR)/gds.py
	python3 $(FLOW_DIR)/gds.py --def $(BUILD)/$(FINAL).def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) $(MACRO_GDS) --map $(PLATFORM)/sg13g2.map --top $(DESIGN) --out $@ 2>&1 | tee $(LOGS)/gds.log

$(BUILD)/iru_routed.png: $(BUILD)/$(FINAL).odb $(FLOW_DIR)/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(FINAL).def IMAGE=$@ \
	    openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW_DIR)/image.tcl 2>&1 | tee $(LOGS)/image_routed.log

# The README's picture of the routed block, small enough to commit
doc/iru_layout.png: $(BUILD)/$(FINAL).odb $(FLOW_DIR)/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(FINAL).def IMAGE=$@ IMAGE_WIDTH=1200 \
	    openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW_DIR)/image.tcl 2>&1 | tee $(LOGS)/image_doc.log

# Pictures for the records, small enough to commit
runs/release_2_0_layout.png runs/release_2_1_layout.png runs/release_1_5_layout.png runs/release_3_0_layout.png: \
    runs/release_%_layout.png: \
    $(BUILD)/$(FINAL).odb $(FLOW_DIR)/image.tcl
	test "$(subst .,_,$(RELEASE))" = $*
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(FINAL).def IMAGE=$@ IMAGE_WIDTH=1200 \
	    openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW_DIR)/image.tcl 2>&1 | tee $(LOGS)/image_record.log

# Scan shift through every chain of the final netlist, then on a copy with one flop of chain 3 bypassed,
# which must fail
SCAN_DIR := $(CHECK_OUT)/scan_shift
SCAN_MODELS := $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(foreach macro,$(MACROS),$(SRAM_VIEWS)/verilog/$(macro).v) \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
LOCKUP := $(filter yes,$(COLUMN_$(RELEASE)))
SCAN_SHIFT = python3 scripts/scan_shift.py $(if $(LOCKUP),--lockup) --chains $(LAYOUT_BASE)/scan_chains.txt \
    --netlist $(BUILD)/$(FINAL).v \
    --cells $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v --models $(SCAN_MODELS)

.PHONY: scan-shift scan-shift-case
scan-shift: $(BUILD)/$(FINAL).odb
	$(SCAN_SHIFT) --out $(SCAN_DIR)/chains
	$(SCAN_SIM_RUN) $(SCAN_DIR)/chains/files.f 2>&1 | tee $(SCAN_DIR)/chains.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/chains.log

scan-shift-case: $(BUILD)/$(FINAL).odb $(if $(LOCKUP),scan-shift-case-lockup)
	$(SCAN_SHIFT) --skip 3 --out $(SCAN_DIR)/skipped
	$(SCAN_SIM_RUN) $(SCAN_DIR)/skipped/files.f > $(SCAN_DIR)/skipped.log 2>&1; \
	    test $$? -eq 1 && grep '^SCAN FAIL' $(SCAN_DIR)/skipped.log

# Release 2.0's scan outputs leave through lock-up latches. The kept bad input passes chain 3's latch by, so that
# its scan_out changes at the clock edge, which the check must find.
.PHONY: scan-shift-case-lockup
scan-shift-case-lockup: $(BUILD)/$(FINAL).odb
	$(SCAN_SHIFT) --bypass-lockup 3 --out $(SCAN_DIR)/bypassed
	$(SCAN_SIM_RUN) $(SCAN_DIR)/bypassed/files.f > $(SCAN_DIR)/bypassed.log 2>&1; \
	    test $$? -eq 1 && grep -m1 '^chain 3 cycle [0-9]* after the edge, latch closed' $(SCAN_DIR)/bypassed.log \
	    && grep '^SCAN FAIL' $(SCAN_DIR)/bypassed.log

# Hand-off views: GDS, abstract, netlist, the constraints of both modes, and parasitics and a timing model
# for each corner. The kit's extraction rules are nominal only, so the slow and fast parasitics scale its
# capacitance by 1.12 and 0.88, and the typical corner keeps the nominal extraction, as sign-off does. Each
# model is written in a session with its own corner alone, from constraints without the ports' driving
# cell, which the model would otherwise count into every arc. The SoC reads each mode's constraints
# alone, so none of them may source another file.
HANDOFF := build/handoff$(SUFFIX)
MODEL_SDC := $(CHECK_OUT)/model_sdc
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CORNER_LIBS_slow_1p08V_125C := $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
CORNER_LIBS_typ_1p20V_25C := $(CELL_TYP_LIB) $(MACRO_TYP_LIBS)
CORNER_LIBS_fast_1p32V_m40C := $(CELL_FAST_LIB) $(MACRO_FAST_LIBS)

define handoff_model
FINAL=$(FINAL) HANDOFF=$(HANDOFF) CORNER=$(1) CORNER_LIBS="$(CORNER_LIBS_$(1))" MODEL_SDC=$(MODEL_SDC)/$(SDC_FUNC) \
    $(PNR_RUN) $(FLOW_DIR)/handoff_model.tcl 2>&1 | tee $(LOGS)/handoff_$(1).log

endef

# Releases 2.0 and 2.1 hand off the shift mode's timing models too, so that the SoC can time the scan pins that
# it chains from one instance of a column to the next
SHIFT_MODELS := $(filter yes,$(COLUMN_$(RELEASE)))

define handoff_shift_model
FINAL=$(FINAL) HANDOFF=$(HANDOFF) CORNER=$(1) CORNER_LIBS="$(CORNER_LIBS_$(1))" MODEL_SDC=$(MODEL_SDC)/$(SDC_SHIFT) \
    MODEL_TAG=shift_ $(PNR_RUN) $(FLOW_DIR)/handoff_model.tcl 2>&1 | tee $(LOGS)/handoff_shift_$(1).log

endef

.PHONY: handoff
handoff: $(BUILD)/$(DESIGN).gds
	rm -rf $(HANDOFF) $(MODEL_SDC)
	mkdir -p $(HANDOFF) $(MODEL_SDC)/$(SDC_DIR)
	cp $(BUILD)/$(DESIGN).gds $(HANDOFF)/
	cp $(BUILD)/$(FINAL).v $(HANDOFF)/$(DESIGN).v
	FINAL=$(FINAL) HANDOFF=$(HANDOFF) $(PNR_RUN) $(FLOW_DIR)/handoff_abstract.tcl 2>&1 | tee $(LOGS)/handoff_abstract.log
	sed -i 's/^  CLASS BLOCK ;$$/&\n  SYMMETRY X Y ;/' $(HANDOFF)/$(DESIGN).lef
	grep -q '^  SYMMETRY X Y ;$$' $(HANDOFF)/$(DESIGN).lef
	python3 scripts/scale_spef.py $(HANDOFF)/$(DESIGN)_nominal.spef 1.12 $(HANDOFF)/$(DESIGN)_slow_1p08V_125C.spef
	python3 scripts/scale_spef.py $(HANDOFF)/$(DESIGN)_nominal.spef 0.88 $(HANDOFF)/$(DESIGN)_fast_1p32V_m40C.spef
	mv $(HANDOFF)/$(DESIGN)_nominal.spef $(HANDOFF)/$(DESIGN)_typ_1p20V_25C.spef
	FINAL=$(FINAL) HANDOFF=$(HANDOFF) $(PNR_RUN) $(FLOW_DIR)/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_sdc.log
	! grep -l '^source' $(HANDOFF)/*.sdc
	for file in $(SDC_FILES); do \
	    grep -v '^set_driving_cell' $$file | sed 's#^source $(SDC_DIR)/#source $(MODEL_SDC)/$(SDC_DIR)/#' \
	        > $(MODEL_SDC)/$$file; \
	done
	$(foreach corner,$(CORNERS),$(call handoff_model,$(corner)))
	$(if $(SHIFT_MODELS),$(foreach corner,$(CORNERS),$(call handoff_shift_model,$(corner))))
	ls -l $(HANDOFF)

# Read-back of the hand-off views as the SoC sees them: the abstract placed in a small die and timed from each
# corner's Liberty, against the block's own timing of that corner from the routed database, and the hand-off
# constraints against the project's. The kept bad inputs, an abstract with a pin off its edge and an
# obstruction on TopMetal2 and a layout with a TopMetal2 shape, must fail first.
READBACK := build/handoff_readback$(SUFFIX)
READBACK_CASE_LEF := tests/cases/readback_pin_off_edge.lef
READBACK_CASE_GDS := tests/cases/readback_topmetal2.gdstxt
READBACK_JUDGE = python3 $(FLOW_DIR)/checks/handoff_readback.py --block $(READBACK)

define readback_top
CORNER=$(1) HANDOFF=$(HANDOFF) READBACK=$(2) READBACK_LEF=$(3) CLK_PERIOD=$(if $(4),40.0,$(CLK_PERIOD)) MODEL_TAG=$(4) \
    BOUNDARY_SDC=$(MODEL_SDC)/$(SDC_DIR)/iru_boundary.sdc MARGINS_SDC=$(SDC_DIR)/iru_margins.sdc $(PNR_RUN) $(FLOW_DIR)/handoff_readback_top.tcl \
    > $(2)/top_$(4)$(1).log 2>&1 || { tail -5 $(2)/top_$(4)$(1).log; false; }

endef

# The shift mode's model of one corner against the block's own timing in that mode
define readback_shift
FINAL=$(FINAL) CORNER=$(1) CORNER_LIBS="$(CORNER_LIBS_$(1))" HANDOFF=$(HANDOFF) READBACK=$(READBACK) MODEL_TAG=shift_ \
    MODEL_SDC=$(MODEL_SDC)/$(SDC_SHIFT) $(PNR_RUN) $(FLOW_DIR)/handoff_readback_block.tcl \
    > $(READBACK)/block_shift_$(1).log 2>&1 || { tail -5 $(READBACK)/block_shift_$(1).log; false; }
$(call readback_top,$(1),$(READBACK),$(HANDOFF)/$(DESIGN).lef,shift_)
endef

define readback_corner
FINAL=$(FINAL) CORNER=$(1) CORNER_LIBS="$(CORNER_LIBS_$(1))" HANDOFF=$(HANDOFF) READBACK=$(READBACK) \
    MODEL_SDC=$(MODEL_SDC)/$(SDC_FUNC) $(PNR_RUN) $(FLOW_DIR)/handoff_readback_block.tcl \
    > $(READBACK)/block_$(1).log 2>&1 || { tail -5 $(READBACK)/block_$(1).log; false; }
$(call readback_top,$(1),$(READBACK),$(HANDOFF)/$(DESIGN).lef)
$(call readback_sdc,$(1),func,project,$(SDC_FUNC))
$(call readback_sdc,$(1),func,handoff,$(HANDOFF)/$(DESIGN)_func.sdc)
$(call readback_sdc,$(1),shift,project,$(SDC_SHIFT))
$(call readback_sdc,$(1),shift,handoff,$(HANDOFF)/$(DESIGN)_shift.sdc)
endef

define readback_sdc
FINAL=$(FINAL) CORNER=$(1) CORNER_LIBS="$(CORNER_LIBS_$(1))" HANDOFF=$(HANDOFF) SDC=$(4) \
    REPORT=$(READBACK)/sdc_$(2)_$(3)_$(1).rpt $(PNR_RUN) $(FLOW_DIR)/handoff_readback_sdc.tcl \
    > $(READBACK)/sdc_$(2)_$(3)_$(1).log 2>&1 || { tail -5 $(READBACK)/sdc_$(2)_$(3)_$(1).log; false; }

endef

# Release 2.0's bad abstract is made from its own: out_valid moved 5 um off the east edge, scan_out[3] one track
# east of scan_in[3], and an obstruction on TopMetal2. Its read-back must fail on all three, and on the outline.
ifneq ($(SHIFT_MODELS),)
READBACK_CASE_LEF := $(READBACK)/case/pin_off_edge.lef
define readback_case_lef
python3 scripts/def_case.py $(HANDOFF)/$(DESIGN).lef --move-lef-pin out_valid -5 0 --move-lef-pin 'scan_out[3]' 0.48 0 \
    --add-obstruction TopMetal2 --out $(READBACK_CASE_LEF)
endef
READBACK_CASE_FINDINGS := 'FAIL  pins on their edges: 97 of 98, misplaced out_valid' \
    'FAIL  chained pins at equal x: 8 of 9, apart scan_out[3]'
else ifneq ($(filter 1.5 3.0,$(RELEASE)),)
# The bad abstract of releases 1.5 and 3.0 is made from their own outline: out_valid 5 um off the south edge, and
# an obstruction on TopMetal2
READBACK_CASE_LEF := $(READBACK)/case/pin_off_edge.lef
define readback_case_lef
python3 scripts/def_case.py $(HANDOFF)/$(DESIGN).lef --move-lef-pin out_valid 0 5 --add-obstruction TopMetal2 \
    --out $(READBACK_CASE_LEF)
endef
READBACK_CASE_FINDINGS := 'FAIL  pins on their edges: 97 of 98, misplaced out_valid'
else
READBACK_CASE_FINDINGS := 'FAIL  pins on their edges: 97 of 98, misplaced out_valid'
endif

.PHONY: handoff-readback
handoff-readback:
	rm -rf $(READBACK)
	mkdir -p $(READBACK)/case
	$(foreach corner,$(CORNERS),$(call readback_corner,$(corner)))
	$(if $(SHIFT_MODELS),$(foreach corner,$(CORNERS),$(call readback_shift,$(corner))))
	$(readback_case_lef)
	$(call readback_top,slow_1p08V_125C,$(READBACK)/case,$(READBACK_CASE_LEF))
	$(READBACK_JUDGE) --top $(READBACK)/case --corners slow_1p08V_125C --gds $(READBACK_CASE_GDS) \
	    > $(READBACK)/case.txt; test $$? -eq 1
	for finding in $(READBACK_CASE_FINDINGS); do grep -F "$$finding" $(READBACK)/case.txt || exit 1; done
	grep -F 'FAIL  abstract clear of TopMetal2, 1 obstructions on TopMetal2' $(READBACK)/case.txt
	grep -F 'FAIL  GDS of iru clear of TopMetal2, 1 shapes on 134/0' $(READBACK)/case.txt
	$(READBACK_JUDGE) --top $(READBACK) --corners $(CORNERS) $(if $(SHIFT_MODELS),--shift-corners $(CORNERS)) \
	    --constraints --gds $(HANDOFF)/$(DESIGN).gds | tee $(READBACK)/readback.txt

# Release 2.0: the skew between two instances of a column that each chained pin pair tolerates, from the
# hand-off models as the read-back gives them. The kept bad input, the read-back's result without the fast
# corner's hold line of ring_in, must fail first.
.PHONY: chain-skew
chain-skew:
	grep -v '^pass  fast_1p32V_m40C  hold                 ring_in ' $(READBACK)/readback.txt > $(READBACK)/chain_skew_case.txt
	python3 scripts/chain_skew.py $(CHAIN_SKEW_$(RELEASE)) $(READBACK)/chain_skew_case.txt --handoff $(HANDOFF) \
	    > $(READBACK)/chain_skew_case.log; \
	    test $$? -eq 1 && grep '^FAIL chain skew: fast_1p32V_m40C: no figure for hold ring_in' $(READBACK)/chain_skew_case.log
	python3 scripts/chain_skew.py $(CHAIN_SKEW_$(RELEASE)) $(READBACK)/readback.txt --handoff $(HANDOFF) \
	    | tee $(READBACK)/chain_skew.txt

# Cell area of the synthesized netlist by unit, the units of the power breakdown, with each flip-flop also at its
# scan twin's area. Two kept bad inputs must fail first: the build's netlist without the sorter's clock gate
# against its counts, and a cell that no unit can own.
AREA_REPORT = python3 scripts/area_report.py --liberty $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS) --lef $(CELL_LEF)
AREA_CASE := $(CHECK_OUT)/area_case
AREA_TABLE := $(CHECK_OUT)/area_report.rst

.PHONY: area-report area-compare
area-report: $(BUILD)/1_synth.v
	@mkdir -p $(AREA_CASE) $(LOGS)
	sed '/^  sg13g2_lgcp_1 \\u_sequencer\.u_sorter\.u_clock_gate\.u_gate  ($$/,/^  );$$/d' $(BUILD)/1_synth.v \
	    > $(AREA_CASE)/1_synth.v
	$(AREA_REPORT) --netlist $(AREA_CASE)/1_synth.v --counts $(BUILD)/1_synth_counts.txt > $(AREA_CASE)/no_gate.txt; \
	    test $$? -eq 1 && grep -E '^FAIL area report: the netlist differs from $(BUILD)/1_synth_counts.txt in cells \([0-9]+, counts [0-9]+, -1\), .*cell area um2 \([0-9.]+, counts [0-9.]+, -27\.2\)' \
	    $(AREA_CASE)/no_gate.txt
	$(AREA_REPORT) --netlist tests/cases/area_unowned_cell.v > $(AREA_CASE)/unowned_cell.txt; \
	    test $$? -eq 1 && grep '^FAIL area report: tests/cases/area_unowned_cell.v: 1 cells in no unit, first _3_;' \
	    $(AREA_CASE)/unowned_cell.txt
	$(AREA_REPORT) --netlist $(BUILD)/1_synth.v --counts $(BUILD)/1_synth_counts.txt \
	    --title "Cell area of release $(RELEASE) by unit" --source "$(BUILD)/1_synth.v" --out $(AREA_TABLE) \
	    | tee $(LOGS)/area_report.txt
	tail -n 1 $(LOGS)/area_report.txt | grep '^AREA PASS'

# The synthesized netlist of the release whose area was recovered against this one's, unit by unit: release 2.0
# for release 2.1, release 1.4 for release 1.5
AREA_BEFORE_RELEASE := $(if $(filter 2.1,$(RELEASE)),2.0,$(if $(filter 1.5,$(RELEASE)),1.4,$(if $(filter 3.0,$(RELEASE)),1.5)))
AREA_BEFORE := build/$(DESIGN)-$(AREA_BEFORE_RELEASE)
# Release 1.5's netlist, against which release 3.0 is compared, holds the 256-word macros
AREA_BEFORE_MACROS := $(if $(filter 3.0,$(RELEASE)),\
    $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib))
AREA_COMPARE = python3 scripts/area_report.py --liberty $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS) $(AREA_BEFORE_MACROS) --lef $(CELL_LEF)
area-compare: $(BUILD)/1_synth.v
	test -n "$(AREA_BEFORE_RELEASE)"
	$(MAKE) GRADE= RELEASE=$(AREA_BEFORE_RELEASE) $(AREA_BEFORE)/1_synth.v
	$(AREA_COMPARE) --netlist $(BUILD)/1_synth.v --counts $(BUILD)/1_synth_counts.txt --label $(RELEASE) \
	    --compare $(AREA_BEFORE)/1_synth.v --compare-counts $(AREA_BEFORE)/1_synth_counts.txt \
	    --compare-label $(AREA_BEFORE_RELEASE) \
	    --title "Cell area of release $(RELEASE) by unit, against release $(AREA_BEFORE_RELEASE)" \
	    --source "$(BUILD)/1_synth.v" --out $(CHECK_OUT)/area_$(subst .,_,$(AREA_BEFORE_RELEASE))_against_$(subst .,_,$(RELEASE)).rst \
	    | tee $(LOGS)/area_compare.txt
	tail -n 1 $(LOGS)/area_compare.txt | grep '^AREA PASS'

# Feed points of the IR check, where the SoC's TopMetal2 straps cross the block's TopMetal1 straps. The grid is
# release 1.0's in both releases.
ifneq ($(NEW_LAYOUT),)
$(POWER_CONFIG): $(BUILD)/$(FINAL).odb scripts/power_sources.py
	python3 scripts/power_sources.py $(BUILD)/$(FINAL).def --pitch 100 --offset 25 --out $@
else
$(POWER_CONFIG): base-layout scripts/power_sources.py
	python3 scripts/power_sources.py $(ECO_BASE_BUILD)/15_final.def --pitch 100 --offset 25 --out $@
endif

# Whole sign-off of the routed block: the layout rebuilt as needed, the project's own checks of it, then the
# sign-off run. Every step runs even after a failure, and any failure fails the whole.
SIGNOFF_OUT := build/backend/signoff$(SUFFIX)
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-floorplan signoff-run
RELEASE_CHECKS := $(RELEASE_CHECKS_$(RELEASE))
AFTER_SIGNOFF := $(AFTER_SIGNOFF_$(RELEASE))

signoff:
	$(MAKE) -k route handoff handoff-readback scan-shift scan-shift-case xcheck bench-four-state signoff-floorplan clock-report \
	    $(RELEASE_CHECKS) signoff-run $(AFTER_SIGNOFF)

signoff-floorplan: $(BUILD)/$(FINAL).odb
	python3 $(FLOW_DIR)/checks/floorplan.py --start $(LAYOUT_BASE)/6_scan.def --placed $(BUILD)/$(FINAL).def --legal \
	    --settings $(FLOW_DIR)/settings.tcl --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# The LVS extractor crashes at start-up without a HOME, so a run without one gets a folder under build/
.PHONY: frozen-start-1.1 frozen-start-1.2
frozen-start-1.1:
	$(MAKE) GRADE= RELEASE=1.1 build/$(DESIGN)-1.1/17_eco_final.odb

frozen-start-1.2:
	$(MAKE) GRADE= RELEASE=1.2 build/$(DESIGN)-1.2/15_final.odb

signoff-run: route $(POWER_CONFIG) $(FROZEN_START_$(RELEASE)) $(SOURCE_MADE)
	mkdir -p build/home
	HOME="$${HOME:-$(CURDIR)/build/home}" signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) 2>&1 \
	    | tee $(LOGS)/signoff.log

# Release 2.0's clock tree stage stops where the SRAM branch's lead ends outside its plan by more than the
# tolerance in either direction. The kept bad input is a plan of 0.9 ns, which the branch rooted beside the west
# clk pin cannot reach: the stage must stop and write no database.
CLOCK_LEAD_CASE := $(CHECK_OUT)/clock_lead_case

.PHONY: clock-lead-case
clock-lead-case: $(BUILD)/10_scan_chains.odb
	rm -rf $(CLOCK_LEAD_CASE)
	mkdir -p $(CLOCK_LEAD_CASE)
	ln -s $(CURDIR)/$(BUILD)/10_scan_chains.odb $(CLOCK_LEAD_CASE)/10_scan_chains.odb
	BUILD=$(CLOCK_LEAD_CASE) SRAM_CLOCK_LEAD=0.9 SDC=$(SDC_FUNC) $(PNR_RUN) $(FLOW_DIR)/11_clock_tree.tcl \
	    > $(CLOCK_LEAD_CASE)/11_clock_tree.log 2>&1; test $$? -ne 0
	grep -E 'SRAM branch lead [0-9.]+ ns is -[0-9.]+ ns off its plan of 0.900 ns' $(CLOCK_LEAD_CASE)/11_clock_tree.log
	test ! -e $(CLOCK_LEAD_CASE)/11_clock_tree.odb

# Power of the last sign-off run by unit and kind, with each clock gate's enable duty. Cells other than
# registers, gates and macros take the unit of the nearest registers that they feed. The kept bad input, the
# run's table without one work bank's row, must fail first.
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_TABLE := $(POWER_RUN)/power_breakdown.rst
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --netlist $(POWER_RUN)/layout/final.v \
    --activity $(POWER_RUN)/activity/activity.tcl --liberty $(CELL_TYP_LIB) $(MACRO_TYP_LIBS) \
    --report $(POWER_RUN)/report.json

.PHONY: power-breakdown
power-breakdown:
	grep -v '^u_work_bank0\.u_macro	' $(POWER_RUN)/power/instances.tsv > $(POWER_RUN)/power_case.tsv
	$(POWER_BREAKDOWN) --instances $(POWER_RUN)/power_case.tsv > $(POWER_RUN)/power_case.txt; \
	    test $$? -eq 1 && grep 'FAIL power breakdown: 1 instances of the netlist have no power row, first u_work_bank0.u_macro' \
	    $(POWER_RUN)/power_case.txt
	$(POWER_BREAKDOWN) --instances $(POWER_RUN)/power/instances.tsv --title "Power of $(notdir $(POWER_RUN))" \
	    --source "$(POWER_RUN)" --out $(POWER_TABLE) > /dev/null
	sed -n '/^By unit$$/,/^By unit and kind/p' $(POWER_TABLE)

# Clock tree figures of the final database: its cells, and insertion delay and skew at the registers. Releases
# 1.0 and 1.1, whose flow copy predates the report, take the present one.
CLOCK_REPORT_TCL := $(firstword $(wildcard $(FLOW_DIR)/clock_tree_report.tcl) flow/clock_tree_report.tcl)
.PHONY: clock-report
clock-report: $(BUILD)/$(FINAL).odb
	mkdir -p $(CHECK_OUT)
	BUILD=$(BUILD) FINAL=$(FINAL) REPORT=$(CHECK_OUT)/$(FINAL)_clock_tree.rpt $(PNR_RUN) $(CLOCK_REPORT_TCL) \
	    > $(LOGS)/clock_tree_report.log 2>&1 || { tail -5 $(LOGS)/clock_tree_report.log; false; }
	cat $(CHECK_OUT)/$(FINAL)_clock_tree.rpt

# Release 3.0's SRAM read paths on the routed layout, a report: setup from the macros' data outputs at the slow
# corner and hold at the fast corner, each with the hand-off parasitics of its own corner
SRAM_PATHS := $(CHECK_OUT)/sram_paths

.PHONY: sram-paths
sram-paths: $(BUILD)/$(FINAL).odb
	mkdir -p $(SRAM_PATHS)
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    test -s $(HANDOFF)/$(DESIGN)_$$corner.spef || exit 1; \
	    FINAL=$(FINAL) CORNER=$$corner SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef REPORT=$(SRAM_PATHS)/$$corner.txt \
	        $(PNR_RUN) $(FLOW_DIR)/sram_paths.tcl > $(SRAM_PATHS)/$$corner.log 2>&1 || { tail -5 $(SRAM_PATHS)/$$corner.log; exit 1; }; \
	done
	cat $(SRAM_PATHS)/slow_1p08V_125C.txt; tail -n +2 $(SRAM_PATHS)/fast_1p32V_m40C.txt

# Power of release 3.0's first routed netlist, before closure: the database after detailed routing and ahead of the
# ECO stage, on the sustained workload, with its breakdown by unit. Sign-off's power check refuses the placed
# database, since its extraction finds no routed net.
EARLY_POWER_OUT := build/backend/early_power$(SUFFIX)

.PHONY: early-power
early-power: $(BUILD)/14_detail_route.odb
	test "$(RELEASE)" = 3.0
	mkdir -p build/home
	HOME="$${HOME:-$(CURDIR)/build/home}" signoff run signoff/iru_3_0_early_power.toml -j $(THREADS) -D build=$(BUILD) \
	    --only power --out $(EARLY_POWER_OUT) 2>&1 | tee $(LOGS)/early_power.log
	grep -q '^PASS  power' $(LOGS)/early_power.log
	$(MAKE) power-breakdown POWER_RUN=$(EARLY_POWER_OUT)

# Idle power of the release's sign-off configuration, from its list above
IDLE_OUT := build/backend/idle$(SUFFIX)

.PHONY: idle-power
idle-power: route $(POWER_CONFIG) $(SOURCE_MADE)
	test -n "$(IDLE_CONFIG_$(RELEASE))"
	mkdir -p build/home
	HOME="$${HOME:-$(CURDIR)/build/home}" signoff run $(IDLE_CONFIG_$(RELEASE)) -j $(THREADS) -D build=$(BUILD) \
	    --only power --out $(IDLE_OUT) 2>&1 | tee $(LOGS)/idle_power.log
	grep -q '^PASS  power' $(LOGS)/idle_power.log
	$(MAKE) power-breakdown POWER_RUN=$(IDLE_OUT)

# Setup endpoints of func at the slow corner by path class, failing and near ones counted: after detailed placement with
# ideal clocks and estimated wires, and on the routed layout with the slow parasitics of a sign-off run. A metal-only
# release is placed as the release that it patches. The kept bad input, a table with a line cut short, must fail
# first.
NEAR_NS ?= 0.5
PATH_RUN ?= $(SIGNOFF_OUT)
PATH_CLASSES = python3 scripts/path_classes.py --near $(NEAR_NS)

.PHONY: path-classes
path-classes: $(LAYOUT_BASE)/9_detail_place.odb $(BUILD)/$(FINAL).odb
	$(PATH_CLASSES) --title case tests/cases/endpoints_cut_short.tsv > $(LOGS)/path_classes_case.txt; \
	    test $$? -eq 1 && grep "FAIL path classes: .*:3: cannot read" $(LOGS)/path_classes_case.txt
	mkdir -p $(CHECK_OUT)
	BUILD=$(LAYOUT_BASE) STAGE=9_detail_place SDC=$(GRADE_SDC_FUNC) SLACK_BOUND=1000 REPORT=$(CHECK_OUT)/endpoints_placed.tsv \
	    $(PNR_RUN) $(FLOW_DIR)/endpoint_report.tcl > $(LOGS)/endpoints_placed.log 2>&1
	STAGE=$(FINAL) SPEF=$(PATH_RUN)/parasitics/slow_1p08V_125C.spef SDC=$(GRADE_SDC_FUNC) SLACK_BOUND=1000 \
	    REPORT=$(CHECK_OUT)/endpoints_routed.tsv $(PNR_RUN) $(FLOW_DIR)/endpoint_report.tcl > $(LOGS)/endpoints_routed.log 2>&1
	$(PATH_CLASSES) --title "Placed, ideal clocks" $(CHECK_OUT)/endpoints_placed.tsv | tee $(CHECK_OUT)/path_classes_placed.rst
	$(PATH_CLASSES) --title "Routed, sign-off parasitics" $(CHECK_OUT)/endpoints_routed.tsv \
	    | tee $(CHECK_OUT)/path_classes_routed.rst

# No routed net of the final layout has a point where four wire segments and a via meet on one layer, which
# sign-off's extraction has split. The kept bad input is such a net.
.PHONY: wire-junctions
wire-junctions: $(BUILD)/$(FINAL).odb
	python3 $(FLOW_DIR)/checks/wire_junctions.py --fail tests/cases/wire_junction.def > $(LOGS)/wire_junctions_case.txt; \
	    test $$? -eq 1 && cat $(LOGS)/wire_junctions_case.txt
	python3 $(FLOW_DIR)/checks/wire_junctions.py --fail $(BUILD)/$(FINAL).def

# The sorter's decision loop after detailed placement: the elements' placed spread against the macro rows, the
# worst loop paths with their cell and wire delay, and how far each held-bin net reaches. The kept bad input, a
# DEF without a sorter cell, must fail first.
SORTER_DIR := $(CHECK_OUT)/sorter_loop

.PHONY: sorter-loop
sorter-loop: $(BUILD)/9_detail_place.odb
	rm -rf $(SORTER_DIR)
	mkdir -p $(SORTER_DIR)
	python3 scripts/sorter_spread.py tests/cases/sorter_spread_no_sorter.def > $(SORTER_DIR)/case.txt; \
	    test $$? -eq 1 && grep '^FAIL sorter spread:' $(SORTER_DIR)/case.txt
	python3 scripts/sorter_spread.py $(BUILD)/9_detail_place.def | tee $(SORTER_DIR)/spread.txt
	STAGE_DB=$(BUILD)/9_detail_place.odb SDC=$(GRADE_SDC_FUNC) REPORT_PATHS=$(SORTER_DIR)/paths.tsv \
	    REPORT_WORST=$(SORTER_DIR)/worst.rpt REPORT_POINTS=$(SORTER_DIR)/worst_points.tsv \
	    REPORT_NETS=$(SORTER_DIR)/held_nets.tsv $(PNR_RUN) scripts/sorter_loop.tcl > $(SORTER_DIR)/sorter_loop.log 2>&1 \
	    || { tail -5 $(SORTER_DIR)/sorter_loop.log; false; }
	head -n 4 $(SORTER_DIR)/paths.tsv
	awk -F'\t' 'NR > 1 { nets++; if ($$6 > far) far = $$6; if ($$6 > 150) long++ } \
	    END { if (!nets) exit 1; printf "held-bin nets %d, farthest load %.1f um, %d beyond 150 um\n", nets, far, long }' \
	    $(SORTER_DIR)/held_nets.tsv

# The parts of a sorter loop's slack: the loop timed again with every held-index load beyond 150 um moved onto
# its register (in memory only), and the loop with pin loads alone, placed and as synthesized. The index sits in
# bits 8:0 of release 2.1's and 1.5's bins and in bits 40:32 of the earlier releases' 58-bit bins.
SORTER_INDEX_LOW := $(if $(filter 2.1 1.5 3.0,$(RELEASE)),0,32)

.PHONY: sorter-causes
sorter-causes: $(BUILD)/9_detail_place.odb $(BUILD)/1_synth.v
	mkdir -p $(SORTER_DIR)
	STAGE_DB=$(BUILD)/9_detail_place.odb INDEX_LOW=$(SORTER_INDEX_LOW) SDC=$(GRADE_SDC_FUNC) $(PNR_RUN) \
	    scripts/sorter_what_if.tcl > $(SORTER_DIR)/what_if.log 2>&1 || { tail -5 $(SORTER_DIR)/what_if.log; false; }
	grep -E '^(before|after): worst loop slack|^moved' $(SORTER_DIR)/what_if.log
	STAGE_DB=$(BUILD)/9_detail_place.odb SDC=$(GRADE_SDC_FUNC) $(PNR_RUN) scripts/sorter_no_wires.tcl \
	    > $(SORTER_DIR)/no_wires.log 2>&1 || { tail -5 $(SORTER_DIR)/no_wires.log; false; }
	grep -m 1 '^pair' $(SORTER_DIR)/no_wires.log
	NETLIST=$(BUILD)/1_synth.v SDC=$(GRADE_SDC_FUNC) $(PNR_RUN) scripts/sorter_synth_no_wires.tcl \
	    > $(SORTER_DIR)/synth_no_wires.log 2>&1 || { tail -5 $(SORTER_DIR)/synth_no_wires.log; false; }
	grep -m 1 '^pair' $(SORTER_DIR)/synth_no_wires.log

# The model at 512 points against the released releases' cases and twiddle ROM: the case files of release 1.3's and
# 1.4's rule, release 2.1's kept-set run and the ROM, regenerated by the default commands, must match the sums in
# tests/model_512.sha256 byte for byte. Those sums were made by make model-512-manifest from the model of release
# 1.5 (tag v1.5), before it took the chirp length. The kept bad input is release 1.4's workload written at 1,024
# points in place of 512, which must fail on that file alone.
MODEL_512 := build/model_512
MODEL_512_SUMS := tests/model_512.sha256

define model_512_outputs
rm -rf $(1)
mkdir -p $(1)
python3 model/make_cases.py --release 1.3 --out $(1)/cases_1_3 > $(1)/cases_1_3.log
python3 model/make_cases.py --release 1.4 --out $(1)/cases_1_4 > $(1)/cases_1_4.log
python3 model/make_cases.py --release 1.4 --out $(1)/cases_2_1 kept_edges > $(1)/cases_2_1.log
python3 model/twiddle.py $(1)/iru_twiddle_rom.sv
endef

.PHONY: model-512 model-512-manifest
model-512:
	$(call model_512_outputs,$(MODEL_512)/outputs)
	for file in tests/cases/*.txt; do cmp $$file $(MODEL_512)/outputs/cases_1_3/$$(basename $$file) || exit 1; done
	for file in rtl/iru_twiddle_rom.sv rtl_2_1/iru_twiddle_rom.sv; do cmp $$file $(MODEL_512)/outputs/iru_twiddle_rom.sv || exit 1; done
	mkdir -p $(MODEL_512)/case/cases_1_4
	cp -r $(MODEL_512)/outputs/. $(MODEL_512)/case/
	python3 model/make_cases.py --release 1.4 --points 1024 --out $(MODEL_512)/case/cases_1_4 workload \
	    > $(MODEL_512)/case/workload_1024.log
	cd $(MODEL_512)/case && grep -v '^#' $(CURDIR)/$(MODEL_512_SUMS) | sha256sum -c --strict --quiet > ../case.txt 2>&1; \
	    test $$? -ne 0
	grep -x 'cases_1_4/workload.txt: FAILED' $(MODEL_512)/case.txt
	test "$$(grep -c FAILED $(MODEL_512)/case.txt)" = 1
	cd $(MODEL_512)/outputs && grep -v '^#' $(CURDIR)/$(MODEL_512_SUMS) | sha256sum -c --strict | tee ../sums.txt
	test "$$(grep -c ': OK$$' $(MODEL_512)/sums.txt)" = "$$(grep -vc '^#' $(MODEL_512_SUMS))"
	test "$$(find $(MODEL_512)/outputs -type f ! -name '*.log' | wc -l)" = "$$(grep -vc '^#' $(MODEL_512_SUMS))"

model-512-manifest:
	$(call model_512_outputs,$(MODEL_512)/manifest)
	{ echo "# Generated by make model-512-manifest from the model of release 1.5 (tag v1.5). Do not edit."; \
	  cd $(MODEL_512)/manifest && find . -type f ! -name '*.log' | sed 's#^\./##' | LC_ALL=C sort | xargs sha256sum; } \
	    > $(MODEL_512_SUMS)

# Release 3.0's cases, regenerated from the model at 1,024 points, must equal the committed ones in tests/cases_3_0
# byte for byte. The kept bad input is the kept-set run written at 512 points in place of 1,024, which must fail on
# that file alone.
CASES_3_0 := $(VERIF)/cases_3_0

define cases_3_0_outputs
rm -rf $(1)
mkdir -p $(1)
python3 model/make_cases.py --release 1.4 --points 1024 --out $(1) > $(1).log
python3 model/make_cases.py --release 1.4 --points 1024 --out $(1) kept_edges >> $(1).log
endef

.PHONY: cases-3.0
cases-3.0:
	$(call cases_3_0_outputs,$(CASES_3_0)/outputs)
	rm -rf $(CASES_3_0)/case
	cp -r $(CASES_3_0)/outputs $(CASES_3_0)/case
	python3 model/make_cases.py --release 1.4 --out $(CASES_3_0)/case kept_edges > $(CASES_3_0)/case.log
	diff -rq tests/cases_3_0 $(CASES_3_0)/case > $(CASES_3_0)/case.txt; test $$? -eq 1
	test "$$(cat $(CASES_3_0)/case.txt)" = "Files tests/cases_3_0/kept_edges.txt and $(CASES_3_0)/case/kept_edges.txt differ"
	diff -r tests/cases_3_0 $(CASES_3_0)/outputs
	ls tests/cases_3_0 | tee $(CASES_3_0)/compared.txt

# The release lists' kept bad input: release 1.5 left out of the list of checks after sign-off, which must stop
# make before any step runs
.PHONY: release-lists-case
release-lists-case:
	@mkdir -p build
	$(MAKE) -n RELEASE=1.5 UNLIST=AFTER_SIGNOFF signoff > build/release_lists_case.txt 2>&1; test $$? -ne 0
	grep -F "release 1.5 has no entry in the Makefile's list AFTER_SIGNOFF_*" build/release_lists_case.txt

# Each check must reject its kept bad input, with a finding rather than a crash. Release 2.0's floorplan check
# has its own, made from the run's placed database.
check-cases: $(if $(filter yes,$(FLOORPLAN_CASES_$(RELEASE))),floorplan-cases)
	@mkdir -p $(LOGS)
	python3 $(FLOW_DIR)/checks/sdc_exceptions.py tests/cases/sorter_exception.sdc > $(LOGS)/case_sorter_exception.log; \
	    test $$? -eq 1 && tail -1 $(LOGS)/case_sorter_exception.log
	$(if $(filter yes,$(FLOORPLAN_CASES_$(RELEASE))),,python3 $(FLOW_DIR)/checks/floorplan.py --start tests/cases/floorplan_flipped_bank.def --legal \
	    --placed tests/cases/floorplan_flipped_bank.def --settings $(FLOW_DIR)/settings.tcl --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    > $(LOGS)/case_floorplan_flipped_bank.log; test $$? -eq 1 && tail -1 $(LOGS)/case_floorplan_flipped_bank.log)

# The floorplan check of releases 2.0 and 2.1 on bad inputs made from the release's own placed database by
# scripts/def_case.py: a die widened by 5% for release 2.0 and by 10% for release 2.1, whose bound a 5% wider
# die still meets (outline and die area), in_valid moved 5 um off the west edge (pin sides), scan_out[3] moved
# one track east of scan_in[3] (chained pins) and work bank 2 turned to W (macro orientations). Each must fail
# on its own finding.
FLOORPLAN_WIDE_2.0 := 1.05
FLOORPLAN_WIDE_OUTLINE_2.0 = 2071.94 x 986.58 um$(comma) 2.100:1
FLOORPLAN_WIDE_AREA_2.0 := 2,044,139
FLOORPLAN_WIDE_2.1 := 1.10
FLOORPLAN_WIDE_OUTLINE_2.1 = 1995.84 x 907.20 um$(comma) 2.200:1
FLOORPLAN_WIDE_AREA_2.1 := 1,810,626
FLOORPLAN_WIDE_OUTLINE_1.5 = 2698.92 x 642.60 um$(comma) 4.200:1
FLOORPLAN_WIDE_AREA_1.5 := 1,734,326
FLOORPLAN_WIDE_OUTLINE_3.0 = 3079.94 x 733.32 um$(comma) 4.200:1
FLOORPLAN_WIDE_AREA_3.0 := 2,258,585
FLOORPLAN_CASES := $(CHECK_OUT)/floorplan_cases
comma := ,
FLOORPLAN_CASE = python3 $(FLOW_DIR)/checks/floorplan.py --start $(BUILD)/6_scan.def --settings $(FLOW_DIR)/settings.tcl \
    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --placed

define floorplan_case
python3 scripts/def_case.py $(BUILD)/7_global_place.def $(2) --out $(FLOORPLAN_CASES)/$(1).def
$(FLOORPLAN_CASE) $(FLOORPLAN_CASES)/$(1).def > $(FLOORPLAN_CASES)/$(1).txt; test $$? -eq 1
grep -E '$(3)' $(FLOORPLAN_CASES)/$(1).txt

endef

.PHONY: floorplan-cases
ifneq ($(filter 1.5 3.0,$(RELEASE)),)
# The own cases of releases 1.5 and 3.0, on the 4:1 plan: a die widened by 5%, over the bound, in_valid moved 5 um
# off the north edge, in_data[0] moved three pins east (pin order) and work bank 2 turned to W
floorplan-cases: $(BUILD)/7_global_place.odb
	rm -rf $(FLOORPLAN_CASES)
	mkdir -p $(FLOORPLAN_CASES)
	$(call floorplan_case,wide,--scale-die 1.05,^FAIL  outline +$(FLOORPLAN_WIDE_OUTLINE_$(RELEASE)))
	grep -E '^FAIL  die area +$(FLOORPLAN_WIDE_AREA_$(RELEASE)) um2' $(FLOORPLAN_CASES)/wide.txt
	$(call floorplan_case,pin_off_edge,--move-pin in_valid 0 -5,^FAIL  north pins +37 pins$(comma) misplaced: in_valid at)
	$(call floorplan_case,pin_order,--move-pin in_data[0] 3.36 0,^FAIL  north pin order +in_data\[10\] where the plan has in_data\[0\])
	$(call floorplan_case,bank_turned,--orient u_work_bank2.u_macro W,^FAIL  u_work_bank2.u_macro orientation +W \(wanted FS\))
else
floorplan-cases: $(BUILD)/7_global_place.odb
	rm -rf $(FLOORPLAN_CASES)
	mkdir -p $(FLOORPLAN_CASES)
	$(call floorplan_case,wide,--scale-die $(FLOORPLAN_WIDE_$(RELEASE)),^FAIL  outline +$(FLOORPLAN_WIDE_OUTLINE_$(RELEASE)))
	grep -E '^FAIL  die area +$(FLOORPLAN_WIDE_AREA_$(RELEASE)) um2' $(FLOORPLAN_CASES)/wide.txt
	$(call floorplan_case,pin_off_edge,--move-pin in_valid 5 0,^FAIL  west pins +37 pins$(comma) misplaced: in_valid at 5\.4)
	$(call floorplan_case,chain_apart,--move-pin scan_out[3] 0.48 0,^FAIL  chained pins at equal x +9 pairs$(comma) apart: scan_out\[3\] at x)
	$(call floorplan_case,bank_turned,--orient u_work_bank2.u_macro W,^FAIL  macro orientations N or FS +u_work_bank2.u_macro W)
endif

clean-flow:
	rm -rf $(BUILD)/[2-9]_* $(STAMPS)/[2-9]_* $(BUILD)/iru_placed.png
	rm -rf $(BUILD)/1[0-9]_* $(STAMPS)/1[0-9]_* $(BUILD)/scan_chains.txt $(BUILD)/scan_shift \
	    $(BUILD)/$(DESIGN).gds $(BUILD)/iru_routed.png

FORCE:

# Four-state reset check of the RTL. The kept bad input, a copy of the output stage without the
# reset of out_valid, must fail it first.
XCHECK_DIR := $(VERIF)/xcheck
XCHECK_CASE := tests/cases/xcheck_out_valid_unreset.patch
XCHECK_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(foreach macro,$(MACROS),$(SRAM_VIEWS)/verilog/$(macro).v)

.PHONY: xcheck
xcheck: $(SOURCE_MADE)
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)/case
	cp $(RTL_DIR)/iru_output.sv $(XCHECK_DIR)/case/
	patch -s -p1 -d $(XCHECK_DIR)/case < $(XCHECK_CASE)
	$(XCHECK_RUN) $(XCHECK_MODELS) $(patsubst $(RTL_DIR)/iru_output.sv,$(XCHECK_DIR)/case/iru_output.sv,$(RTL_FILES)) \
	    tb/iru_xcheck_tb.sv > $(XCHECK_DIR)/case.log 2>&1; \
	    test $$? -eq 1 && grep -q 'out_valid is x' $(XCHECK_DIR)/case.log && grep '^XCHECK FAIL' $(XCHECK_DIR)/case.log
	$(XCHECK_RUN) $(XCHECK_MODELS) $(RTL_FILES) tb/iru_xcheck_tb.sv 2>&1 | tee $(XCHECK_DIR)/xcheck.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# Every bench run of design.json in four-state simulation, where an X that reaches a checked output fails.
# The reset check's kept bad input, an output stage without the reset of out_valid, must fail it first.
FOUR_STATE_DIR := $(VERIF)/four_state
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
# The core clock's period of the release, which the bench takes after a run's own arguments, as sign-off does
CLK_PERIOD = $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk"))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

.PHONY: bench-four-state
bench-four-state: $(SOURCE_MADE)
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)/case
	cp $(RTL_DIR)/iru_output.sv $(FOUR_STATE_DIR)/case/
	patch -s -p1 -d $(FOUR_STATE_DIR)/case < $(XCHECK_CASE)
	$(BENCH_SIM_RUN) $(XCHECK_MODELS) $(patsubst $(RTL_DIR)/iru_output.sv,$(FOUR_STATE_DIR)/case/iru_output.sv,$(RTL_FILES)) \
	    $(BENCH_FILES) +test=arithmetic +period_ns=$(CLK_PERIOD) > $(FOUR_STATE_DIR)/case.log 2>&1; \
	    grep -m1 'out_valid x' $(FOUR_STATE_DIR)/case.log && tail -1 $(FOUR_STATE_DIR)/case.log | grep -x 'BENCH FAIL'
	failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(FOUR_STATE_DIR)/$$(echo $$run | sed "s/,+cases=[^,]*//" | tr -d + | tr =, -_).log; \
	    $(BENCH_SIM_RUN) $(XCHECK_MODELS) $(RTL_FILES) $(BENCH_FILES) $${run//,/ } +period_ns=$(CLK_PERIOD) > $$log 2>&1; \
	    status=$$?; result=$$(tail -1 $$log); echo "$$run: $$result"; \
	    if [ $$status -ne 0 ] || [ "$$result" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	test $$failed -eq 0

# The register ring alone, in every sweep of its testbench. Two kept bad inputs must fail first: release 1.0's
# ring ignores an update at edge 11 after a core release, and a copy term cleared by staging_valid lets a core
# reset move the staging gate's enable between clk edges.
RING_BENCH_DIR := $(VERIF)/ring_bench
RING_BENCH_CASE := tests/cases/ring_copy_cleared_by_valid.patch
RING_BENCH_MODES := release ringreset assert s4 long fetch
RING_BENCH_FILES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(RTL_DIR)/iru_sync.sv $(RTL_DIR)/iru_reset_sync.sv $(RTL_DIR)/iru_clock_gate.sv

.PHONY: ring-bench
ring-bench: $(SOURCE_MADE)
	rm -rf $(RING_BENCH_DIR)
	mkdir -p $(RING_BENCH_DIR)/case/rtl
	$(RING_BENCH_RUN) $(RING_BENCH_FILES) releases/1.0/rtl/iru_ring.sv tb/iru_ring_tb.sv +mode=release \
	    > $(RING_BENCH_DIR)/release_1_0.log 2>&1; \
	    test $$? -eq 1 && grep -q 'update at edge 11 after the release ignored' $(RING_BENCH_DIR)/release_1_0.log \
	    && grep '^RING FAIL release:' $(RING_BENCH_DIR)/release_1_0.log
	cp $(RTL_DIR)/iru_ring.sv $(RING_BENCH_DIR)/case/rtl/
	patch -s -p1 -d $(RING_BENCH_DIR)/case < $(RING_BENCH_CASE)
	$(RING_BENCH_RUN) $(RING_BENCH_FILES) $(RING_BENCH_DIR)/case/rtl/iru_ring.sv tb/iru_ring_tb.sv +mode=assert \
	    > $(RING_BENCH_DIR)/case.log 2>&1; \
	    test $$? -eq 1 && grep -q 'copy enable changed to . between clk edges' $(RING_BENCH_DIR)/case.log \
	    && grep '^RING FAIL assert:' $(RING_BENCH_DIR)/case.log
	failed=0; \
	for mode in $(RING_BENCH_MODES); do \
	    log=$(RING_BENCH_DIR)/$$mode.log; \
	    $(RING_BENCH_RUN) $(RING_BENCH_FILES) $(RTL_DIR)/iru_ring.sv tb/iru_ring_tb.sv +mode=$$mode > $$log 2>&1; \
	    status=$$?; result=$$(tail -n 1 $$log); echo "$$result"; \
	    if [ $$status -ne 0 ] || [[ "$$result" != "RING PASS $$mode:"* ]]; then failed=1; fi; \
	done; \
	test $$failed -eq 0

# The reset synchronizers' bypass in test mode, seen at the ports. The kept bad input, a ring synchronizer whose
# bypass is stuck at 0, must fail it first.
TEST_MODE_DIR := $(VERIF)/test_mode
TEST_MODE_CASE := tests/cases/reset_bypass_ring_stuck.patch
TEST_MODE_PATCHED := $(RTL_DIR)/iru.sv $(RTL_DIR)/iru_reset_sync.sv

.PHONY: bench-test-mode
bench-test-mode: $(SOURCE_MADE)
	rm -rf $(TEST_MODE_DIR)
	mkdir -p $(TEST_MODE_DIR)/case/rtl
	cp $(TEST_MODE_PATCHED) $(TEST_MODE_DIR)/case/rtl/
	patch -s -p1 -d $(TEST_MODE_DIR)/case < $(TEST_MODE_CASE)
	$(TEST_MODE_SIM_RUN) $(XCHECK_MODELS) \
	    $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(TEST_MODE_PATCHED)),$(TEST_MODE_DIR)/case/rtl/$(notdir $(file)),$(file))) \
	    $(TB_DIR)/iru_test_mode_tb.sv +period_ns=$(CLK_PERIOD) > $(TEST_MODE_DIR)/case.log 2>&1; \
	    test $$? -eq 1 && grep -m1 '^FAIL.*ring read-back' $(TEST_MODE_DIR)/case.log && grep -qx 'BENCH FAIL' $(TEST_MODE_DIR)/case.log
	$(TEST_MODE_SIM_RUN) $(XCHECK_MODELS) $(RTL_FILES) $(TB_DIR)/iru_test_mode_tb.sv +period_ns=$(CLK_PERIOD) 2>&1 \
	    | tee $(TEST_MODE_DIR)/test_mode.log
	test "$$(tail -1 $(TEST_MODE_DIR)/test_mode.log)" = "BENCH PASS"

# Release 2.1 against release 2.0 at the ports, and release 1.5 against release 1.4, both from rtl_2_1/ against
# rtl/ with release 1.4's patch. Release 2.1's first inverse stage zeroes the bins left out where release 2.0
# scattered the kept ones, and it must still issue in the same cycle. Every bench run of the release's design
# description and the kept-set run go through both releases' RTL with the port trace bound into the dut, and
# every output port must agree at every edge of clk and ring_clk. Two kept bad inputs must fail
# first: an engine that issues the first inverse stage one cycle early, which only the ports show, and one that
# issues it without waiting for the sorter, which fires lookup_after_settling and fails the kept-set run.
# A bench run gets no faster on more threads, so each simulation takes one and PORT_JOBS of them run at once.
PORT_DIR := $(VERIF)/ports
PORT_JOBS := $(THREADS)
PORT_TRACE := tests/iru_port_trace.sv
PORT_EARLY_CASE := tests/cases/first_inverse_one_cycle_early.patch
PORT_UNSETTLED_CASE := tests/cases/first_inverse_unsettled.patch
PORT_EDGES = +test=kept_edges,+cases=$(ECO_SOURCE)/tests/cases_2_1
PORT_RUNS = $(BENCH_RUNS) $(PORT_EDGES)
PORT_COMPARE = python3 scripts/port_compare.py
RTL_FILES_BEFORE = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PORT_BEFORE_JSON)"))["files"]))')
PORT_BEFORE := $(if $(filter 2.1,$(RELEASE)),2.0,$(if $(filter 1.5,$(RELEASE)),1.4))
PORT_BEFORE_JSON := $(if $(filter 2.1,$(RELEASE)),design_2_0.json,eco/release_1_4.json)
PORT_EARLY_EDGE := $(if $(GRADE),15894,15962)
PORT_EARLY_MISS := ^FAIL first difference, .*: clk edge $(PORT_EARLY_EDGE) \(fall at [0-9.]+ ns\): out_valid 0 against 1
PORT_UNSETTLED_MISS := MISMATCH chirp 0 sample 110: got 037f05a8 last 0 repaired 1 overflow 0, expected 012905a3 last 0 repaired 1 overflow 0

# One bench run with the trace bound in: RTL files, the run's arguments, and the stem of its trace and log
define port_run
$(BENCH_SIM_RUN) $(XCHECK_MODELS) $(1) $(BENCH_FILES) $(PORT_TRACE) $(2) +period_ns=$(CLK_PERIOD) \
    +port_trace=$(3).trace > $(3).log 2>&1
endef

define port_engine
$(patsubst $(RTL_DIR)/iru_fft_engine.sv,$(PORT_DIR)/$(1)/iru_fft_engine.sv,$(RTL_FILES))
endef

.PHONY: port-compare
port-compare: THREADS := 1
port-compare: $(SOURCE_MADE)
	test -n "$(PORT_BEFORE)"
	$(MAKE) GRADE= RELEASE=$(PORT_BEFORE) source
	diff -r $(ECO_SOURCE)/tests/cases build/$(DESIGN)-$(PORT_BEFORE)/src/tests/cases
	rm -rf $(PORT_DIR)
	mkdir -p $(PORT_DIR)/early $(PORT_DIR)/unsettled
	$(call port_run,$(RTL_FILES_BEFORE),$(subst $(comma), ,$(PORT_EDGES)),$(PORT_DIR)/kept_edges-$(PORT_BEFORE))
	tail -n 1 $(PORT_DIR)/kept_edges-$(PORT_BEFORE).log | grep -x 'BENCH PASS'
	cp $(RTL_DIR)/iru_fft_engine.sv $(PORT_DIR)/early/
	patch -s -p1 -d $(PORT_DIR)/early < $(PORT_EARLY_CASE)
	$(call port_run,$(call port_engine,early),$(subst $(comma), ,$(PORT_EDGES)),$(PORT_DIR)/early/kept_edges)
	tail -n 1 $(PORT_DIR)/early/kept_edges.log | grep -x 'BENCH PASS'
	$(PORT_COMPARE) $(PORT_DIR)/kept_edges-$(PORT_BEFORE).trace $(PORT_DIR)/early/kept_edges.trace > $(PORT_DIR)/early/compare.txt; \
	    test $$? -eq 1 && grep -E '$(PORT_EARLY_MISS)' $(PORT_DIR)/early/compare.txt
	cp $(RTL_DIR)/iru_fft_engine.sv $(PORT_DIR)/unsettled/
	patch -s -p1 -d $(PORT_DIR)/unsettled < $(PORT_UNSETTLED_CASE)
	$(call port_run,$(call port_engine,unsettled),$(subst $(comma), ,$(PORT_EDGES)),$(PORT_DIR)/unsettled/kept_edges); \
	    test $$? -eq 1 && grep -m1 'u_sorter\.lookup_after_settling' $(PORT_DIR)/unsettled/kept_edges.log
	grep -xF '$(PORT_UNSETTLED_MISS)' $(PORT_DIR)/unsettled/kept_edges.log
	tail -n 1 $(PORT_DIR)/unsettled/kept_edges.log | grep -x 'BENCH FAIL'
	$(PORT_COMPARE) $(PORT_DIR)/kept_edges-$(PORT_BEFORE).trace $(PORT_DIR)/unsettled/kept_edges.trace > $(PORT_DIR)/unsettled/compare.txt; \
	    test $$? -eq 1 && grep '^FAIL first difference' $(PORT_DIR)/unsettled/compare.txt
	for run in $(PORT_RUNS); do \
	    name=$$(echo $$run | sed "s/,+cases=[^,]*//" | tr -d + | tr =, -_); \
	    for release in $(PORT_BEFORE) $(RELEASE); do \
	        files="$(RTL_FILES)"; if [ $$release = $(PORT_BEFORE) ]; then files="$(RTL_FILES_BEFORE)"; fi; \
	        stem=$(PORT_DIR)/$$name-$$release; \
	        { $(call port_run,$$files,$${run//$(comma)/ },$$stem); echo $$? > $$stem.status; } & \
	        while [ $$(jobs -rp | wc -l) -ge $(PORT_JOBS) ]; do wait -n; done; \
	    done; \
	done; \
	wait
	failed=0; \
	for run in $(PORT_RUNS); do \
	    name=$$(echo $$run | sed "s/,+cases=[^,]*//" | tr -d + | tr =, -_); \
	    for release in $(PORT_BEFORE) $(RELEASE); do \
	        stem=$(PORT_DIR)/$$name-$$release; \
	        if [ "$$(cat $$stem.status)" != 0 ] || [ "$$(tail -n 1 $$stem.log)" != "BENCH PASS" ]; then \
	            echo "$$name on release $$release: $$(tail -n 1 $$stem.log), exit $$(cat $$stem.status)"; failed=1; \
	        fi; \
	    done; \
	    result=$$($(PORT_COMPARE) $(PORT_DIR)/$$name-$(PORT_BEFORE).trace $(PORT_DIR)/$$name-$(RELEASE).trace); \
	    echo "$$name: $$result" | tee -a $(PORT_DIR)/compare.txt; \
	    [[ "$$result" == PASS* ]] || failed=1; \
	done; \
	test $$failed -eq 0

# Targeted mutants of release 2.1's changed sorter and engine control, over every bench run of design_2_1.json
# and the kept-set run.
# The kept bad input, an equivalent mutant of the kept-set lookup, must survive and fail the check first.
CHANGED_MUTANTS_DIR := $(VERIF)/changed_mutants
CHANGED_MUTANTS_CASE := tests/cases/mutants_2_1_equivalent.tsv
CHANGED_MUTANTS = python3 scripts/changed_mutants.py --simulator "$(MUTANT_SIM_RUN)" --jobs 3 \
    --rtl $(RTL_DIR) --files $(RTL_FILES) --models $(XCHECK_MODELS) --bench $(BENCH_FILES) \
    --runs $(BENCH_RUNS) $(PORT_EDGES) --period-ns $(CLK_PERIOD)

.PHONY: changed-mutants
changed-mutants: $(SOURCE_MADE)
	test "$(RELEASE)" = 2.1
	rm -rf $(CHANGED_MUTANTS_DIR)
	mkdir -p $(CHANGED_MUTANTS_DIR)
	$(CHANGED_MUTANTS) --mutants $(CHANGED_MUTANTS_CASE) --out $(CHANGED_MUTANTS_DIR)/case > $(CHANGED_MUTANTS_DIR)/case.log 2>&1; \
	    test $$? -eq 1 && grep '^lookup_held_valid_ignored  *survived' $(CHANGED_MUTANTS_DIR)/case.log \
	    && tail -1 $(CHANGED_MUTANTS_DIR)/case.log | grep '^MUTANTS FAIL 0 of 1 caught, 1 survived'
	$(CHANGED_MUTANTS) --mutants tests/mutants_2_1.tsv --out $(CHANGED_MUTANTS_DIR)/list 2>&1 | tee $(CHANGED_MUTANTS_DIR)/list.log
	tail -1 $(CHANGED_MUTANTS_DIR)/list.log | grep '^MUTANTS PASS'

# Equivalence of the netlist after global placement with the RTL
$(BUILD)/7_global_place.v: $(BUILD)/7_global_place.odb
	$(PNR_NETLIST)

.PHONY: equivalence-placed ci ci-model ci-source ci-early
equivalence-placed: $(BUILD)/7_global_place.v $(BUILD)/1_synth.v $(SOURCE_MADE)
	$(EQUIVALENCE_PLACED_RUN)

# Landing check. Every step runs in this order even after a failure, and any failure fails the whole.
ci:
	$(MAKE) -k ci-model ci-source release-lists-case ring-bench $(CI_CHECKS_$(RELEASE)) ci-flow equivalence-placed ci-early

ci-model:
	python3 -m pytest -q model

ci-source: $(SOURCE_MADE)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/ci/source

# SIGNOFF PARTIAL is the best verdict before routing
ci-early: $(BUILD)/7_global_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/7_global_place.def --out build/ci/early
