# Malayaite-ME: RTL checks, flow and sign-off
# `make test` is what CI runs.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/flow.mk
include flow/backend.mk
include eco/revb.mk
include eco/respin.mk

CONFIG := signoff/motion_estimator.toml
JOBS ?= 8
VERILATOR := verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique

.PHONY: test bench mutants coverage padding-test x-check spare-check spare-check-bad scan-flush model-check \
  signoff revb-own-checks own-checks slvt-check slvt-check-bad power-sources power-activity power-report power-report-bad views

# CI: function checks, padding latency, flow through placement and its checks
test: bench padding-test x-check core-crossing-test core-crossing-test-bad registers-crossing-test registers-crossing-test-bad ci spare-check

# Sign-off function group while working
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff-mutants -j $(JOBS)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff-coverage -j $(JOBS)

# Padding unit latency, at its own ports
PADDING_RTL := rtl/models/fakeram_256x64.sv rtl/me_pkg.sv rtl/me_band_table.sv rtl/me_padding.sv \
  rtl/me_sram_256x64.sv rtl/me_select_gate.sv rtl/me_clock_gate.sv
padding-test:
	mkdir -p build/padding
	$(VERILATOR) --Mdir build/padding/obj --top-module me_padding_tb -o padding_tb \
	  tb/kit_cells.sv $(PADDING_RTL) model/me_model_pkg.sv tb/me_bench_pkg.sv tb/me_padding_tb.sv \
	  > build/padding/build.log 2>&1
	build/padding/obj/padding_tb | tee build/padding/run.log
	grep -qx 'BENCH PASS' build/padding/run.log
	! grep -q 'BENCH FAIL' build/padding/run.log

# Four-state check in Icarus: no control output unknown after reset
X_CHECK_RTL ?= rtl
X_CHECK_OUT ?= build/x_check
x-check:
	mkdir -p $(X_CHECK_OUT)
	iverilog -g2012 -o $(X_CHECK_OUT)/sim -s x_check_tb tb/kit_cells.sv $(X_CHECK_RTL)/models/*.sv \
	  $(patsubst rtl/%,$(X_CHECK_RTL)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
	  tb/x_check_tb.sv > $(X_CHECK_OUT)/build.log 2>&1
	vvp -n $(X_CHECK_OUT)/sim | tee $(X_CHECK_OUT)/run.log
	grep -qx 'X CHECK PASS' $(X_CHECK_OUT)/run.log

# Core crossing: a link reset that reaches the two flops of the commit
# handshake on either side of a clk edge makes no set pending
CROSSING_RTL ?= rtl
CROSSING_OUT ?= build/core_crossing
.PHONY: core-crossing-test core-crossing-test-bad
core-crossing-test:
	mkdir -p $(CROSSING_OUT)
	$(VERILATOR) --build-jobs 3 --Mdir $(CROSSING_OUT)/obj --top-module me_core_crossing_tb -o crossing_tb \
	  $(addprefix $(CROSSING_RTL)/,me_pkg.sv me_sync_bit.sv me_core_crossing.sv) tb/me_core_crossing_tb.sv \
	  > $(CROSSING_OUT)/build.log 2>&1
	$(CROSSING_OUT)/obj/crossing_tb | tee $(CROSSING_OUT)/run.log
	grep -qx 'CORE CROSSING PASS' $(CROSSING_OUT)/run.log
	! grep -q 'CORE CROSSING FAIL' $(CROSSING_OUT)/run.log

# The same bench on a copy whose commit event ignores the link reset, and on
# another whose snapshot event does, must fail
CROSSING_BAD_OUT ?= build/core_crossing_bad
core-crossing-test-bad:
	rm -rf $(CROSSING_BAD_OUT)
	mkdir -p $(CROSSING_BAD_OUT)/commit $(CROSSING_BAD_OUT)/snapshot
	cp -r $(CROSSING_RTL) $(CROSSING_BAD_OUT)/commit/rtl
	patch -p1 --no-backup-if-mismatch -d $(CROSSING_BAD_OUT)/commit < tests/cases/core_crossing_unqualified.patch
	! $(MAKE) --no-print-directory core-crossing-test CROSSING_RTL=$(CROSSING_BAD_OUT)/commit/rtl \
	  CROSSING_OUT=$(CROSSING_BAD_OUT)/commit/run
	grep -q '^CORE CROSSING FAIL at .*cfg_pending_valid' $(CROSSING_BAD_OUT)/commit/run/run.log
	cp -r $(CROSSING_RTL) $(CROSSING_BAD_OUT)/snapshot/rtl
	patch -p1 --no-backup-if-mismatch -d $(CROSSING_BAD_OUT)/snapshot < tests/cases/core_crossing_snapshot_unqualified.patch
	! $(MAKE) --no-print-directory core-crossing-test CROSSING_RTL=$(CROSSING_BAD_OUT)/snapshot/rtl \
	  CROSSING_OUT=$(CROSSING_BAD_OUT)/snapshot/run
	grep -q '^CORE CROSSING FAIL at .*snapshot handshake' $(CROSSING_BAD_OUT)/snapshot/run/run.log
	@echo "the core crossing bench fails on the unqualified commit and snapshot events, as it must"

# Register file: a link reset that reaches the two flops of the acknowledge or
# the response handshake on either side of a pclk edge loads nothing
REGISTERS_CROSSING_RTL ?= rtl
REGISTERS_CROSSING_OUT ?= build/registers_crossing
.PHONY: registers-crossing-test registers-crossing-test-bad
registers-crossing-test:
	mkdir -p $(REGISTERS_CROSSING_OUT)
	$(VERILATOR) --build-jobs 3 --Mdir $(REGISTERS_CROSSING_OUT)/obj --top-module me_registers_crossing_tb \
	  -o registers_crossing_tb $(addprefix $(REGISTERS_CROSSING_RTL)/,me_pkg.sv me_sync_bit.sv me_registers.sv) \
	  tb/me_registers_crossing_tb.sv > $(REGISTERS_CROSSING_OUT)/build.log 2>&1
	$(REGISTERS_CROSSING_OUT)/obj/registers_crossing_tb | tee $(REGISTERS_CROSSING_OUT)/run.log
	grep -qx 'REGISTERS CROSSING PASS' $(REGISTERS_CROSSING_OUT)/run.log
	! grep -q 'REGISTERS CROSSING FAIL' $(REGISTERS_CROSSING_OUT)/run.log

# The same bench on a copy whose acknowledge event ignores the link reset and
# loads local PENDING that only presetn clears, and on another whose response
# event does the same to the snapshot fields, must fail. Dropping the
# qualification alone is not enough here: the link reset falls only with
# core_rst_n or rst_n, and it clears everything that the two events load.
REGISTERS_CROSSING_BAD_OUT ?= build/registers_crossing_bad
registers-crossing-test-bad:
	rm -rf $(REGISTERS_CROSSING_BAD_OUT)
	mkdir -p $(REGISTERS_CROSSING_BAD_OUT)/acknowledge $(REGISTERS_CROSSING_BAD_OUT)/response
	cp -r $(REGISTERS_CROSSING_RTL) $(REGISTERS_CROSSING_BAD_OUT)/acknowledge/rtl
	patch -p1 --no-backup-if-mismatch -d $(REGISTERS_CROSSING_BAD_OUT)/acknowledge \
	  < tests/cases/registers_acknowledge_unqualified.patch
	! $(MAKE) --no-print-directory registers-crossing-test \
	  REGISTERS_CROSSING_RTL=$(REGISTERS_CROSSING_BAD_OUT)/acknowledge/rtl \
	  REGISTERS_CROSSING_OUT=$(REGISTERS_CROSSING_BAD_OUT)/acknowledge/run
	grep -q '^REGISTERS CROSSING FAIL at .*acknowledge handshake' $(REGISTERS_CROSSING_BAD_OUT)/acknowledge/run/run.log
	cp -r $(REGISTERS_CROSSING_RTL) $(REGISTERS_CROSSING_BAD_OUT)/response/rtl
	patch -p1 --no-backup-if-mismatch -d $(REGISTERS_CROSSING_BAD_OUT)/response \
	  < tests/cases/registers_response_unqualified.patch
	! $(MAKE) --no-print-directory registers-crossing-test \
	  REGISTERS_CROSSING_RTL=$(REGISTERS_CROSSING_BAD_OUT)/response/rtl \
	  REGISTERS_CROSSING_OUT=$(REGISTERS_CROSSING_BAD_OUT)/response/run
	grep -q '^REGISTERS CROSSING FAIL at .*response handshake' $(REGISTERS_CROSSING_BAD_OUT)/response/run/run.log
	@echo "the registers crossing bench fails on both bad copies, as it must"

# Spare clusters within 20 um of every row site, on the placed database
spare-check: build/flow/4_place.odb
	openroad -python -exit scripts/spare_distance.py build/flow/4_place.odb 2>&1 | tee build/flow/logs/spare_distance.log
	grep -q '^SPARE DISTANCE PASS' build/flow/logs/spare_distance.log

# The same check on a copy with one cluster removed must fail
spare-check-bad: build/flow/4_place.odb
	mkdir -p build/spare_bad
	openroad -python -exit tests/cases/spare_cluster_removed.py build/flow/4_place.odb build/spare_bad/removed.odb
	! openroad -python -exit scripts/spare_distance.py build/spare_bad/removed.odb

# Shift a pattern through all nine chains of the placed netlist (outside CI, about 5 minutes)
scan-flush: build/flow/4_place.odb
	scripts/scan_flush.sh

# Reference model against an independent reading of the arithmetic (outside CI)
model-check:
	python3 tests/cases/model_crosscheck.py

# SLVT share of the standard cells (at most 32%), on the final database
SLVT_DB ?= $(BACKEND)/8_final.odb
slvt-check: $(SLVT_DB)
	openroad -python -exit scripts/slvt_share.py $(SLVT_DB) 2>&1 | tee $(BACKEND_LOGS)/slvt_share.log
	grep -q '^SLVT SHARE PASS' $(BACKEND_LOGS)/slvt_share.log

# The same check on a copy with most simple gates swapped to SLVT must fail
slvt-check-bad: build/flow/4_place.odb
	mkdir -p build/tests
	openroad -python -exit tests/cases/slvt_swapped.py $< build/tests/slvt_swapped.odb
	! openroad -python -exit scripts/slvt_share.py build/tests/slvt_swapped.odb

# Feed points for the drop analysis, from the power grid (the file is committed)
power-sources: build/flow/3_pdn.odb
	POWER_SOURCES_DB=$< openroad -exit -no_init -threads 4 scripts/power_sources.tcl
	git diff --exit-code signoff/motion_estimator.power.toml

# Workload activity for the power report. The signoff command's power check runs
# the testbench's workload on the final netlist and writes each pin's activity
# into its own folder (activity/activity.tcl), whatever its verdict.
POWER_ACTIVITY_RUN := build/power_activity
power-activity: $(BACKEND)/8_final.odb
	signoff run $(CONFIG) --only power --out $(POWER_ACTIVITY_RUN) -j $(JOBS) 2>&1 | tee build/power_activity.log || true
	test -s $(POWER_ACTIVITY_RUN)/activity/activity.tcl

# Power at SS by group and kind, on the final database and the workload's activity
POWER_DB ?= $(BACKEND)/8_final.odb
POWER_SPEF ?= $(BACKEND)/8_final.spef
POWER_ACTIVITY ?= $(POWER_ACTIVITY_RUN)/activity/activity.tcl
POWER_REPORT ?= $(BACKEND)/8_final_power.rpt
POWER_OPENROAD := NUM_CORES=4 openroad -exit -no_init -threads 4
power-report: $(POWER_DB)
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORT=$(POWER_REPORT) \
	  $(POWER_OPENROAD) scripts/power_report.tcl

# The report must fail without the SPEF, without the activity file, and on the
# activity of the input ports alone
power-report-bad: $(POWER_DB)
	mkdir -p build/tests
	rm -f build/tests/power_absent.spef build/tests/power_absent.tcl
	! POWER_DB=$(POWER_DB) POWER_SPEF=build/tests/power_absent.spef POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_REPORT=build/tests/power_no_spef.rpt $(POWER_OPENROAD) scripts/power_report.tcl > build/tests/power_no_spef.log 2>&1
	grep '^POWER REPORT FAIL' build/tests/power_no_spef.log
	! POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=build/tests/power_absent.tcl \
	  POWER_REPORT=build/tests/power_no_activity.rpt $(POWER_OPENROAD) scripts/power_report.tcl > build/tests/power_no_activity.log 2>&1
	grep '^POWER REPORT FAIL' build/tests/power_no_activity.log
	! POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=tests/cases/power_activity_ports.tcl \
	  POWER_REPORT=build/tests/power_ports.rpt $(POWER_OPENROAD) scripts/power_report.tcl > build/tests/power_ports.log 2>&1
	grep '^POWER REPORT FAIL: the activity file' build/tests/power_ports.log
	@echo "power report failed without the SPEF, without the activity and on the ports' activity, as it must"

# Own checks on the final database: four-state reset, padding latency, scan flush
# through every chain, clock insertion and skew at SS and FF on extracted wires,
# spare distance, spare ties, SLVT share and the feed points
own-checks: $(BACKEND)/8_final.odb
	status=0; \
	$(MAKE) x-check || status=1; \
	$(MAKE) padding-test || status=1; \
	FLOW_BUILD=$(BACKEND) scripts/scan_flush.sh 8_final.odb build/scan_flush_final || status=1; \
	for corner in SS FF; do \
	  CLOCK_REPORT_DB=$(BACKEND)/8_final.odb CLOCK_REPORT_SPEF=$(BACKEND)/8_final.spef CLOCK_REPORT_CORNER=$$corner \
	    openroad -exit -no_init -threads 4 scripts/clock_report.tcl || status=1; \
	done; \
	openroad -python -exit scripts/spare_distance.py $(BACKEND)/8_final.odb || status=1; \
	$(MAKE) spare-ties || status=1; \
	openroad -python -exit scripts/slvt_share.py $(BACKEND)/8_final.odb || status=1; \
	$(MAKE) power-sources || status=1; \
	if [ $$status -eq 0 ]; then echo "OWN CHECKS PASS"; else echo "OWN CHECKS FAIL"; fi; \
	exit $$status

# Whole sign-off from a clean checkout (hours, outside CI): revision A's flow to
# GDS and A's views, the signoff command on every check of A, A's own checks,
# revision B's synthesis and respin on A's final database and B's views, the
# signoff command on every check of B, B's own checks and the layout picture.
# Each revision's views are written before its signoff run, which compares them
# with the committed ones. Every part runs even when one before it fails; only a
# last line SIGNOFF PASS of each signoff run and a pass of every own check make
# the target pass.
REVB_CONFIG := signoff/motion_estimator_revb.toml
signoff: $(BACKEND)/8_final.gds
	status=0; \
	$(MAKE) views VIEW_REVISIONS=reva 2>&1 | tee build/views_reva.log || status=1; \
	signoff run $(CONFIG) --record -j $(JOBS) 2>&1 | tee build/signoff.log; \
	tail -1 build/signoff.log | grep -q '^SIGNOFF PASS ' || status=1; \
	$(MAKE) own-checks 2>&1 | tee build/own_checks.log || status=1; \
	$(MAKE) revb-synth respin 2>&1 | tee build/respin.log || status=1; \
	$(MAKE) views VIEW_REVISIONS=revb 2>&1 | tee build/views_revb.log || status=1; \
	signoff run $(REVB_CONFIG) --record -j $(JOBS) 2>&1 | tee build/signoff_revb.log; \
	tail -1 build/signoff_revb.log | grep -q '^SIGNOFF PASS ' || status=1; \
	$(MAKE) revb-own-checks 2>&1 | tee build/revb_own_checks.log || status=1; \
	$(MAKE) layout-picture || status=1; \
	if [ $$status -eq 0 ]; then echo "MAKE SIGNOFF PASS"; else echo "MAKE SIGNOFF FAIL"; fi; \
	exit $$status

# Revision B's own checks: timing of the new paths, the XOR of the base layers,
# the spare count, untouched wiring and the route check, each check's bad input,
# and each revision's bench on the other's RTL
revb-own-checks: $(REVB_TARGET).gds
	status=0; \
	$(MAKE) respin-timing || status=1; \
	$(MAKE) respin-check || status=1; \
	$(MAKE) respin-xor-bad || status=1; \
	$(MAKE) respin-count-bad || status=1; \
	$(MAKE) revb-cross || status=1; \
	if [ $$status -eq 0 ]; then echo "REVB OWN CHECKS PASS"; else echo "REVB OWN CHECKS FAIL"; fi; \
	exit $$status

# Hand-off views of both revisions, or of those in VIEW_REVISIONS: abstract LEF,
# Liberty models at SS and FF, netlist, SPEF, GDS and the SDC of each mode
# (build/views/reva, build/views/revb). The LEF, Liberty and SDC are committed
# under views/ as well, and sign-off compares the two copies.
# Each revision's folder is emptied first, so that a failed session leaves no
# older view behind for the comparison.
VIEW_SESSIONS := SS:model FF:model SS:func SS:shift
VIEW_REVISIONS ?= reva revb
VIEW_SOURCE_reva := $(BACKEND)/8_final
VIEW_SOURCE_revb := $(REVB_TARGET)
views: $(foreach revision,$(VIEW_REVISIONS),$(VIEW_SOURCE_$(revision)).odb $(VIEW_SOURCE_$(revision)).gds)
	for revision in $(foreach revision,$(VIEW_REVISIONS),$(revision):$(VIEW_SOURCE_$(revision))); do \
	  rm -rf build/views/$${revision%%:*}; \
	  for session in $(VIEW_SESSIONS); do \
	    VIEWS_DB=$${revision#*:}.odb VIEWS_SPEF=$${revision#*:}.spef VIEWS_OUT=build/views/$${revision%%:*} \
	      VIEWS_CORNER=$${session%%:*} VIEWS_MODE=$${session#*:} \
	      openroad -exit -no_init -threads 4 scripts/write_views.tcl || exit 1; \
	  done; \
	  cp $${revision#*:}.gds build/views/$${revision%%:*}/motion_estimator.gds; \
	done
