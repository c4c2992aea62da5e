# motion_estimator back end: clock tree, routing, final database and GDS.
# Run from the project root, for example: make cts
#
# Stamps work as in flow/flow.mk: a stage reruns when its inputs' content
# changes. The placed database comes from FLOW_BUILD unless PLACE_ODB names
# another, for example PLACE_ODB=build/backend/4_place_snapshot.odb.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_BUILD ?= build/flow
PLACE_ODB  ?= $(FLOW_BUILD)/4_place.odb
BACKEND    ?= build/backend
BACKEND_STAMPS := $(BACKEND)/stamps
BACKEND_LOGS   := $(BACKEND)/logs

# Every stage runs on 8 threads, whatever the machine has.
BACKEND_THREADS := 8
BACKEND_OPENROAD := NUM_CORES=$(BACKEND_THREADS) BACKEND_BUILD=$(BACKEND) \
  openroad -exit -no_init -threads $(BACKEND_THREADS)

BACKEND_COMMON := flow/settings.tcl flow/corners.tcl $(sort $(wildcard constraints/*.sdc))

.PHONY: cts grt route eco slew leakage final gds layout-picture spare-ties spare-ties-bad route-check-bad clock-report clock-report-test FORCE

cts: $(BACKEND)/5_cts.odb
grt: $(BACKEND)/6_grt.odb
route: $(BACKEND)/7_route.odb
eco: $(BACKEND)/7_eco.odb
slew: $(BACKEND)/7_slew.odb
leakage: $(BACKEND)/7_vt.odb
final: $(BACKEND)/8_final.odb
gds: $(BACKEND)/8_final.gds

# Stamps
# $(call backend_stamp,NAME,INPUTS) makes $(BACKEND_STAMPS)/NAME.sha from the content of INPUTS.
define backend_stamp
$(BACKEND_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum | cmp -s - $$@ || sha256sum $(2) | sha256sum > $$@
endef

$(eval $(call backend_stamp,cts,$(BACKEND_COMMON) $(PLACE_ODB) flow/cts.tcl flow/scan_order.tcl flow/scan_elements.tcl))
$(eval $(call backend_stamp,grt,$(BACKEND_COMMON) $(BACKEND)/5_cts.odb flow/global_route.tcl flow/hold_inputs.tcl flow/hold_classes.tcl))
$(eval $(call backend_stamp,route,$(BACKEND_COMMON) $(BACKEND)/6_grt.odb flow/route.tcl))
ROUTE_ROUND_SCRIPTS := flow/route_rounds.sh flow/eco_route.tcl flow/route_held.py flow/splice_routes.py \
  flow/route_check.py flow/clear_wires.tcl flow/wire_shapes.py
$(eval $(call backend_stamp,clock_move,$(BACKEND)/7_route.odb flow/clock_move.py $(ROUTE_ROUND_SCRIPTS)))
$(eval $(call backend_stamp,eco_timing,$(BACKEND_COMMON) $(BACKEND)/7_clock.odb flow/eco_extract.tcl flow/eco_timing.tcl \
  flow/hold_inputs.tcl flow/hold_classes.tcl flow/slew_swap.tcl))
$(eval $(call backend_stamp,eco_route,$(BACKEND_COMMON) $(BACKEND)/7_eco_grt.odb flow/eco_reroute.tcl))
$(eval $(call backend_stamp,slew,$(BACKEND_COMMON) $(BACKEND)/7_eco.odb flow/eco_slew.tcl flow/slew_swap.tcl))
$(eval $(call backend_stamp,leakage,$(BACKEND_COMMON) $(BACKEND)/7_slew.odb flow/eco_leakage.tcl flow/hold_inputs.tcl \
  flow/slew_swap.tcl))
$(eval $(call backend_stamp,final,$(BACKEND_COMMON) $(BACKEND)/7_vt.odb flow/finish.tcl))
$(eval $(call backend_stamp,gds,$(BACKEND)/8_final.odb))

# Stages
$(BACKEND)/5_cts.odb: $(BACKEND_STAMPS)/cts.sha
	mkdir -p $(BACKEND_LOGS)
	BACKEND_INPUT=$(PLACE_ODB) $(BACKEND_OPENROAD) flow/cts.tcl 2>&1 | tee $(BACKEND_LOGS)/5_cts.log

$(BACKEND)/6_grt.odb: $(BACKEND_STAMPS)/grt.sha
	mkdir -p $(BACKEND_LOGS)
	BACKEND_INPUT=$(BACKEND)/5_cts.odb $(BACKEND_OPENROAD) flow/global_route.tcl 2>&1 | tee $(BACKEND_LOGS)/6_grt.log

$(BACKEND)/7_route.odb: $(BACKEND_STAMPS)/route.sha
	mkdir -p $(BACKEND_LOGS)
	BACKEND_INPUT=$(BACKEND)/6_grt.odb $(BACKEND_OPENROAD) flow/route.tcl 2>&1 | tee $(BACKEND_LOGS)/7_route.log

# Routing of changed nets
# The clock move routes only the nets that it changed, in rounds (flow/route_rounds.sh):
# a scratch session that holds every other wire routes them, their wires are
# added to the database, and the router's checker runs around them on the whole
# database; nets in its markers are routed again in the next round.
ECO_ROUTE_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(ASAP7)/lef/$(macro).lef)
ROUTE_ROUNDS_ENV = ROUTE_LEFS="$(ECO_ROUTE_LEFS)" ROUTE_LAYERS=M2-M7 ROUTE_CLOCK_LAYERS=M6-M7 \
  ROUTE_THREADS=$(BACKEND_THREADS)

# Registers that hang on the tree's upper nets move onto leaf buffers.
$(BACKEND)/7_clock.odb: $(BACKEND_STAMPS)/clock_move.sha
	mkdir -p $(BACKEND_LOGS)
	openroad -python -exit flow/clock_move.py $(BACKEND)/7_route.odb $(BACKEND)/7_clock_edit.odb \
	  2>&1 | tee $(BACKEND_LOGS)/7_clock_move.log
	grep -q '^CLOCK MOVE PASS' $(BACKEND_LOGS)/7_clock_move.log
	$(ROUTE_ROUNDS_ENV) flow/route_rounds.sh $(BACKEND)/7_clock_edit.odb $@ $(BACKEND)/clock_rounds \
	  2>&1 | tee $(BACKEND_LOGS)/7_clock_route.log

# Slew, setup and hold repair on extracted wires, then the changed nets routed again
$(BACKEND)/7_eco_grt.odb: $(BACKEND_STAMPS)/eco_timing.sha
	mkdir -p $(BACKEND_LOGS)
	BACKEND_INPUT=$(BACKEND)/7_clock.odb $(BACKEND_OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BACKEND_LOGS)/7_eco_extract.log
	BACKEND_INPUT=$(BACKEND)/7_clock.odb $(BACKEND_OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(BACKEND_LOGS)/7_eco_timing.log

# The whole design is routed again (flow/eco_reroute.tcl): routing only the
# changed nets in checked rounds did not converge in run B9.
$(BACKEND)/7_eco.odb: $(BACKEND_STAMPS)/eco_route.sha
	mkdir -p $(BACKEND_LOGS)
	BACKEND_INPUT=$(BACKEND)/7_eco_grt.odb NUM_CORES=$(BACKEND_THREADS) BACKEND_BUILD=$(BACKEND) \
	  /usr/bin/time -v -o $(BACKEND_LOGS)/7_eco_route.time openroad -exit -no_init -threads $(BACKEND_THREADS) \
	  flow/eco_reroute.tcl 2>&1 | tee $(BACKEND_LOGS)/7_eco_route.log

# Drivers of pins near the slew limit take their cell's SLVT flavour, whose
# outline and pins are the same, so no wire changes (flow/eco_slew.tcl).
$(BACKEND)/7_slew.odb: $(BACKEND_STAMPS)/slew.sha
	mkdir -p $(BACKEND_LOGS)
	SLEW_STEP=extract BACKEND_INPUT=$(BACKEND)/7_eco.odb $(BACKEND_OPENROAD) flow/eco_slew.tcl \
	  2>&1 | tee $(BACKEND_LOGS)/7_slew_extract.log
	SLEW_STEP=swap BACKEND_INPUT=$(BACKEND)/7_eco.odb $(BACKEND_OPENROAD) flow/eco_slew.tcl \
	  2>&1 | tee $(BACKEND_LOGS)/7_slew.log

# SLVT cells off the clock network take LVT where setup at SS allows (flow/eco_leakage.tcl).
$(BACKEND)/7_vt.odb: $(BACKEND_STAMPS)/leakage.sha
	mkdir -p $(BACKEND_LOGS)
	BACKEND_INPUT=$(BACKEND)/7_slew.odb $(BACKEND_OPENROAD) flow/eco_leakage.tcl 2>&1 | tee $(BACKEND_LOGS)/7_leakage.log
	grep -q '^LEAKAGE SWAP: ' $(BACKEND_LOGS)/7_leakage.log

# The DEF and SPEF come from the same session as the database.
$(BACKEND)/8_final.odb: $(BACKEND_STAMPS)/final.sha
	mkdir -p $(BACKEND_LOGS)
	BACKEND_INPUT=$(BACKEND)/7_vt.odb $(BACKEND_OPENROAD) flow/finish.tcl 2>&1 | tee $(BACKEND_LOGS)/8_final.log

# GDS
# The .lyt names its LEFs relative to the DEF's folder, so it is written for
# $(BACKEND), where the DEF is; elsewhere the GDS would lose its vias. The
# fakeram views have no layout, so their cells stay empty.
ASAP7 := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(ASAP7)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BACKEND)/8_final.gds: $(BACKEND_STAMPS)/gds.sha
	mkdir -p $(BACKEND_LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(BACKEND)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BACKEND)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=motion_estimator \
	  -rd in_def=$(BACKEND)/8_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(BACKEND)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BACKEND_LOGS)/8_gds.log

# Floorplan by unit and placement density of the final database
layout-picture: $(BACKEND)/8_final.odb
	openroad -python -exit scripts/layout_picture.py $< $(BACKEND)/layout.png
	openroad -python -exit scripts/layout_picture.py --density $< $(BACKEND)/density.png

# Spare inputs tied through routed nets on M2 and above, and the check on a copy with one cut
spare-ties: $(BACKEND)/8_final.odb
	mkdir -p $(BACKEND_LOGS)
	openroad -python -exit scripts/spare_ties.py $< $(BACKEND)/spare_ties.rpt 2>&1 | tee $(BACKEND_LOGS)/spare_ties.log
	grep -q '^SPARE TIES PASS' $(BACKEND_LOGS)/spare_ties.log

spare-ties-bad: $(BACKEND)/8_final.odb
	mkdir -p build/tests
	openroad -python -exit tests/cases/spare_tie_cut.py $< build/tests/spare_tie_cut.odb
	! openroad -python -exit scripts/spare_ties.py build/tests/spare_tie_cut.odb

# Route check and its bad input: the first net that the repair stage changed
# (or ROUTE_CHECK_FALLBACK),
# checked alone on the final database (must pass), then on a copy in which
# that net has one more M3 segment laid over its nearest neighbour's M3 wire
# (tests/cases/route_check_short.py), where it must fail on a marker between
# two objects, with exit status 1 (2 is a check that could not finish)
# Where the repair stage changed nothing, the net is an input port's net.
ROUTE_CHECK_FALLBACK := apb_paddr[2]
route-check-bad: $(BACKEND)/8_final.odb
	mkdir -p $(BACKEND)/tests
	{ awk '{ print $$1; exit }' $(BACKEND)/eco_nets.txt; echo '$(ROUTE_CHECK_FALLBACK)'; } | sed -n 1p \
	  > $(BACKEND)/tests/route_check_net.txt
	test -s $(BACKEND)/tests/route_check_net.txt
	openroad -python -exit -threads 4 flow/route_check.py $< $(BACKEND)/tests/route_check_net.txt \
	  $(BACKEND)/tests/route_check_good > $(BACKEND)/tests/route_check_good.log 2>&1
	grep '^ROUTE CHECK PASS' $(BACKEND)/tests/route_check_good.log
	openroad -python -exit tests/cases/route_check_short.py $< $(BACKEND)/tests/route_check_net.txt \
	  $(BACKEND)/tests/route_check_short.odb
	status=0; openroad -python -exit -threads 4 flow/route_check.py $(BACKEND)/tests/route_check_short.odb \
	  $(BACKEND)/tests/route_check_net.txt $(BACKEND)/tests/route_check_short > $(BACKEND)/tests/route_check_short.log 2>&1 \
	  || status=$$?; echo "route check status on the short: $$status"; test $$status -eq 1
	grep '^ROUTE CHECK FAIL: [1-9][0-9]* markers between two objects' $(BACKEND)/tests/route_check_short.log
	@echo "route check passed the final database and failed the copy with a short, as it must"

# Clock report
# CLOCK_DB and CLOCK_CORNER pick the database and the corner (SS, FF or TT).
CLOCK_DB ?= $(BACKEND)/5_cts.odb
CLOCK_CORNER ?= SS
clock-report: $(CLOCK_DB)
	CLOCK_REPORT_DB=$(CLOCK_DB) CLOCK_REPORT_CORNER=$(CLOCK_CORNER) \
	  openroad -exit -no_init -threads 4 scripts/clock_report.tcl

# The report must fail a tree with one leaf buffer fed from the clock port, on skew.
clock-report-test: $(BACKEND)/5_cts.odb
	mkdir -p $(BACKEND)/tests
	BAD_TREE_INPUT=$< BAD_TREE_OUTPUT=$(BACKEND)/tests/clock_leaf_at_root.odb \
	  openroad -exit -no_init -threads 4 tests/cases/clock_leaf_at_root.tcl
	! CLOCK_REPORT_DB=$(BACKEND)/tests/clock_leaf_at_root.odb \
	  openroad -exit -no_init -threads 4 scripts/clock_report.tcl > $(BACKEND)/tests/clock_leaf_at_root.log 2>&1
	grep -q '^  skew .*: FAIL$$' $(BACKEND)/tests/clock_leaf_at_root.log
	@echo "clock report failed the bad tree on skew, as it must"

FORCE:
