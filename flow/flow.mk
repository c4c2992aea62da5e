# motion_estimator flow: ORFS synthesis, then our own OpenROAD stages.
# Run from the project root, for example: make -f flow/flow.mk ci-place
#
# Each stage keeps a stamp with the hash of its inputs' content (scripts, SDC,
# settings and the previous database). A stamp is rewritten only when that hash
# changes, so a stage reruns when its inputs change, not when they are touched.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

BUILD     ?= build/flow
ORFS_WORK := $(BUILD)/orfs
ORFS_OUT  := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/base
STAMPS    := $(BUILD)/stamps
LOGS      := $(BUILD)/logs

export FLOW_BUILD := $(BUILD)
export NUM_CORES
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

SDC_FILES := $(sort $(wildcard constraints/*.sdc))
COMMON    := flow/settings.tcl flow/load.tcl flow/config.mk $(SDC_FILES)

# DFFHQx4 has no scan twin, so synthesis must not use it. The platform sets
# DONT_USE_CELLS with '=', so the whole list goes on make's command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: synth floorplan pdn place_gpl place ci-place early ci check-floorplan clean FORCE

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place_gpl: $(BUILD)/4_place_gpl.odb
place: $(BUILD)/4_place.odb

# Stamps
# $(call stamp,NAME,INPUTS) makes $(STAMPS)/NAME.sha from the content of INPUTS.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum | cmp -s - $$@ || sha256sum $(2) | sha256sum > $$@
endef

# Synthesis takes its clock period from config.mk, not from the SDC. The hash
# covers the RTL files' names too, so a change to design.json's list counts.
$(eval $(call stamp,synth,flow/config.mk flow/synth.tcl $(VERILOG_FILES)))
$(eval $(call stamp,floorplan,$(COMMON) $(BUILD)/1_synth.odb flow/floorplan.tcl flow/pins.tcl))
$(eval $(call stamp,pdn,$(COMMON) $(BUILD)/2_floorplan.odb flow/pdn.tcl))
$(eval $(call stamp,place_gpl,$(COMMON) $(BUILD)/3_pdn.odb flow/global_place.tcl flow/scan_swap.tcl flow/pins.tcl))
$(eval $(call stamp,place,$(COMMON) $(BUILD)/4_place_gpl.odb flow/detail_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_elements.tcl flow/congestion.tcl))

# Synthesis
# ORFS decides by dates alone, so its work folder is cleared whenever our inputs change.
$(BUILD)/1_synth.odb: $(STAMPS)/synth.sha
	rm -rf $(ORFS_WORK)
	mkdir -p $(LOGS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_OUT)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_OUT)/1_synth.odb $@

# Our own stages
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	mkdir -p $(LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(BUILD)/4_place_gpl.odb: $(STAMPS)/place_gpl.sha
	mkdir -p $(LOGS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/4_place_gpl.log

$(BUILD)/4_place.odb: $(STAMPS)/place.sha
	mkdir -p $(LOGS)
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/4_place.log
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(LOGS)/4_place_congestion.log

# CI
# Every SDC gets the timing checks, the place-and-route one the database checks
# as well. A functional SDC without the scan budgets must fail the gate.
ci-place: $(BUILD)/4_place.odb
	$(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_flow.log
	CHECK_SDC=constraints/func.sdc $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_func.log
	CHECK_SDC=constraints/shift.sdc $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_shift.log
	! CHECK_SDC=tests/cases/func_unbudgeted_scan.sdc $(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_bad.log 2>&1
	grep -q '^CI FAIL: check_setup' $(LOGS)/ci_bad.log
	CHECK_ODB=$(BUILD)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

early: $(BUILD)/4_place.odb
	signoff run signoff/motion_estimator.toml --early $(BUILD)/4_place.odb

ci: ci-place early

check-floorplan: $(BUILD)/4_place.odb
	CHECK_ODB=$(BUILD)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/1_synth.v

FORCE:
