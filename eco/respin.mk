# Revision B: synthesis of the patched copy, and the metal-only respin of
# revision A's final database (flow/backend.mk), with its checks against A

REVA_ODB  ?= $(BACKEND)/8_final.odb
REVA_DEF  ?= $(BACKEND)/8_final.def
REVA_GDS  ?= $(BACKEND)/8_final.gds
REVA_STAMP := $(REVB_BUILD)/reva.sha
RESPIN_THREADS ?= 4

REVB_TARGET := $(REVB_BUILD)/9_revb
RESPIN_OUT  := $(REVB_BUILD)/respin
RESPIN_LOGS := $(RESPIN_OUT)/logs
RESPIN_ENV  := RESPIN_OUT=$(RESPIN_OUT) RESPIN_TARGET=$(REVB_TARGET) RESPIN_THREADS=$(RESPIN_THREADS)
RESPIN_SCRIPTS := flow/respin_access.py flow/respin_b.tcl flow/respin_pins.py flow/route_held.py \
  flow/splice_routes.py flow/respin_final.tcl flow/route_check.py flow/wire_shapes.py
RESPIN_MODES := func shift
RESPIN_STAGES := access netlist pins route splice final gds $(addprefix sdc_,$(RESPIN_MODES))
# Rounds of the route: each marker between two objects that the route check
# finds beside a new wire (flow/route_check.py) becomes a keep-out for the new
# wires in the next round (flow/respin_pins.py), which routes the touched nets
# again from A's database. A's nets keep their wires, so the list of A's nets
# routed again (flow/respin_b.tcl, scripts/def_wiring_diff.py) stays empty.
RESPIN_ROUNDS := 0 1 2 3
RESPIN_REROUTE := $(RESPIN_OUT)/respin_reroute.txt
RESPIN_KEEPOUTS := $(RESPIN_OUT)/respin_keepouts.txt

# $(call respin_timed,NAME) runs a command under /usr/bin/time, with its figures in RESPIN_LOGS.
respin_timed = /usr/bin/time -v -o $(RESPIN_LOGS)/$(1).time

.PHONY: revb-synth respin respin-timing respin-check respin-xor-bad respin-count-bad

# Synthesis of the patched copy
# The same script and settings as revision A's synthesis in flow/flow.mk, in a
# work folder of its own, so that revision A's stamps and results stay as they are.
REVB_SYNTH := $(REVB_BUILD)/synth
REVB_SYNTH_CORES ?= 2

revb-synth: $(REVB_BUILD)/1_synth.v

$(REVB_BUILD)/1_synth.v: $(REVB_SOURCE)/design.json flow/config.mk flow/synth.tcl flow/flow.mk
	rm -rf $(REVB_SYNTH)
	mkdir -p $(REVB_SYNTH)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk DESIGN_JSON=$(abspath $(REVB_SOURCE)/design.json) \
	  WORK_HOME=$(REVB_SYNTH) NUM_CORES=$(REVB_SYNTH_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth \
	  2>&1 | tee $(REVB_SYNTH)/1_synth.log
	cp $(REVB_SYNTH)/results/asap7/$(DESIGN_NAME)/base/1_2_yosys.v $@

# Respin
# One session at a time, so that no two copies of the database are in memory:
# output pins of A that can take a new VIA12, the netlist change, the scratch
# DEF with the touched pins on M2, the route with every other wire held, the
# splice, and the final database with its views.
respin: $(REVB_TARGET).gds $(foreach mode,$(RESPIN_MODES),$(REVB_TARGET)_$(mode).sdc)
	@for stage in $(RESPIN_STAGES); do \
	  awk -F': ' -v stage=$$stage '/Elapsed \(wall clock\)/ { wall = $$2 } /Maximum resident set size/ { peak = $$2 } \
	    END { printf "%-10s %10s wall, %8.0f MB peak\n", stage, wall, peak / 1024 }' $(RESPIN_LOGS)/$$stage.time; \
	done

# Revision A's final views are read here and never built: the stamp holds the
# hash of A's database, so B is made again when A changes, and a missing A
# fails the stamp instead of starting A's flow (make gds) from here.
$(REVA_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum $(REVA_ODB) | cmp -s - $@ || sha256sum $(REVA_ODB) > $@

$(REVB_TARGET).odb: $(REVA_STAMP) $(RESPIN_SCRIPTS)
	rm -rf $(RESPIN_OUT)
	mkdir -p $(RESPIN_LOGS)
	$(RESPIN_ENV) $(call respin_timed,access) openroad -python -exit flow/respin_access.py $(REVA_ODB) \
	  2>&1 | tee $(RESPIN_LOGS)/access.log
	: > $(RESPIN_REROUTE)
	: > $(RESPIN_KEEPOUTS)
	for round in $(RESPIN_ROUNDS); do \
	  echo "== Respin round $$round, $$(wc -l < $(RESPIN_KEEPOUTS)) keep-outs"; \
	  $(RESPIN_ENV) REVA_ODB=$(REVA_ODB) RESPIN_REROUTE=$(RESPIN_REROUTE) $(call respin_timed,netlist) \
	    openroad -exit -no_init -threads $(RESPIN_THREADS) flow/respin_b.tcl 2>&1 | tee $(RESPIN_LOGS)/netlist.log || exit 1; \
	  $(RESPIN_ENV) $(call respin_timed,pins) openroad -python -exit flow/respin_pins.py 2>&1 | tee $(RESPIN_LOGS)/pins.log || exit 1; \
	  ROUTE_LEFS="$(ECO_ROUTE_LEFS) $(RESPIN_OUT)/respin_via.lef" ROUTE_LAYERS=M2-M7 ROUTE_CLOCK_LAYERS=M6-M7 \
	    ROUTE_THREADS=$(RESPIN_THREADS) $(call respin_timed,route) openroad -python -exit -threads $(RESPIN_THREADS) \
	    flow/route_held.py $(RESPIN_OUT)/respin_scratch.def $(RESPIN_OUT)/respin_nets.txt $(RESPIN_OUT)/respin_routes.def \
	    2>&1 | tee $(RESPIN_LOGS)/route.log || exit 1; \
	  grep -q '^ROUTE PASS' $(RESPIN_LOGS)/route.log || exit 1; \
	  $(call respin_timed,splice) openroad -python -exit flow/splice_routes.py $(RESPIN_OUT)/respin_edit.odb \
	    $(RESPIN_OUT)/respin_routes.def $(RESPIN_OUT)/respin_spliced.odb 2>&1 | tee $(RESPIN_LOGS)/splice.log || exit 1; \
	  grep -q '^SPLICE PASS' $(RESPIN_LOGS)/splice.log || exit 1; \
	  $(RESPIN_ENV) $(call respin_timed,final) \
	    openroad -exit -no_init -threads $(RESPIN_THREADS) flow/respin_final.tcl 2>&1 | tee $(RESPIN_LOGS)/final.log || exit 1; \
	  status=0; ROUTE_CHECK_PARTS=2 $(call respin_timed,check_$$round) openroad -python -exit -threads $(RESPIN_THREADS) \
	    flow/route_check.py $@ $(RESPIN_OUT)/respin_nets.txt $(RESPIN_OUT)/round$$round.check \
	    > $(RESPIN_LOGS)/check_$$round.log 2>&1 || status=$$?; \
	  grep '^ROUTE CHECK' $(RESPIN_LOGS)/check_$$round.log; \
	  if [ $$status -eq 0 ] && grep -q '^ROUTE CHECK PASS' $(RESPIN_LOGS)/check_$$round.log; then \
	    echo "RESPIN ROUNDS PASS: round $$round checked clean"; exit 0; \
	  fi; \
	  [ $$status -eq 1 ] || { echo "RESPIN ROUNDS FAIL: the route check of round $$round did not finish (status $$status)"; exit 1; }; \
	  grep -q '^ROUTE CHECK FAIL: [1-9][0-9]* markers between two objects' $(RESPIN_LOGS)/check_$$round.log || exit 1; \
	  awk '$$1 == "pair" { for (i = 1; i <= NF; i++) if ($$i == "at") at = i; \
	    if ($$(at + 5) != "on" || $$(at + 6) != "Layer") { print "unparsed: " $$0 > "/dev/stderr"; exit 1 } \
	    print $$NF, $$(at + 1), $$(at + 2), $$(at + 3), $$(at + 4) }' $(RESPIN_OUT)/round$$round.check.rpt \
	    > $(RESPIN_KEEPOUTS).round || { echo "RESPIN ROUNDS FAIL: a marker of round $$round not parsed"; exit 1; }; \
	  sort -u $(RESPIN_KEEPOUTS).round $(RESPIN_KEEPOUTS) > $(RESPIN_KEEPOUTS).next; \
	  cmp -s $(RESPIN_KEEPOUTS) $(RESPIN_KEEPOUTS).next && { echo "RESPIN ROUNDS FAIL: no new keep-out"; exit 1; }; \
	  mv $(RESPIN_KEEPOUTS).next $(RESPIN_KEEPOUTS); \
	done; \
	echo "RESPIN ROUNDS FAIL: markers left after the last round"; rm -f $@; exit 1

# GDS, streamed as flow/backend.mk streams A's, with the .lyt written for this folder
$(REVB_TARGET).gds: $(REVB_TARGET).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(REVB_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(REVB_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' $(call respin_timed,gds) klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(REVB_TARGET).def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(REVB_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(RESPIN_LOGS)/gds.log

$(REVB_TARGET)_%.sdc: $(REVB_TARGET).odb constraints/%.sdc
	$(RESPIN_ENV) RESPIN_CORNER=SS RESPIN_MODE=$* RESPIN_SDC=$@ $(call respin_timed,sdc_$*) \
	  openroad -exit -no_init -threads $(RESPIN_THREADS) flow/respin_timing.tcl > $(RESPIN_LOGS)/sdc_$*.log 2>&1

# Setup and hold through the rewired cells and touched nets, each mode at SS and FF
respin-timing: $(REVB_TARGET).odb
	status=0; \
	for mode in $(RESPIN_MODES); do \
	  for corner in SS FF; do \
	    log=$(RESPIN_LOGS)/timing_$${corner}_$$mode; \
	    $(RESPIN_ENV) RESPIN_CORNER=$$corner RESPIN_MODE=$$mode $(call respin_timed,timing_$${corner}_$$mode) \
	      openroad -exit -no_init -threads $(RESPIN_THREADS) flow/respin_timing.tcl > $$log.log 2>&1 || status=1; \
	    grep '^Worst' $$log.log; \
	    grep '^RESPIN TIMING' $$log.log || { echo "RESPIN TIMING FAIL: no verdict at $$corner in $$mode"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Checks against A
# $(call respin_verdict,LOG,PATTERN) fails unless the command's log holds its pass line.
respin_verdict = grep -q '$(2)' $(1) || status=1

respin-check: $(REVB_TARGET).gds
	status=0; \
	klayout -b -rd reva=$(REVA_GDS) -rd revb=$(REVB_TARGET).gds -rd tech=$(ASAP7)/KLayout/asap7.lyt \
	  -r scripts/xor_base_layers.py > $(RESPIN_LOGS)/xor.log 2>&1 || status=1; \
	$(call respin_verdict,$(RESPIN_LOGS)/xor.log,^BASE LAYERS PASS); \
	tail -1 $(RESPIN_LOGS)/xor.log; \
	openroad -python -exit scripts/spare_rewire_count.py $(REVA_ODB) $(REVB_TARGET).odb \
	  > $(RESPIN_LOGS)/spare_count.log 2>&1 || status=1; \
	$(call respin_verdict,$(RESPIN_LOGS)/spare_count.log,^SPARE REWIRE PASS); \
	tail -1 $(RESPIN_LOGS)/spare_count.log; \
	python3 scripts/def_wiring_diff.py $(REVA_DEF) $(REVB_TARGET).def $(RESPIN_OUT)/respin_rewired.txt $(RESPIN_REROUTE) \
	  > $(RESPIN_LOGS)/wiring.log 2>&1 || status=1; \
	$(call respin_verdict,$(RESPIN_LOGS)/wiring.log,^WIRING PASS); \
	tail -1 $(RESPIN_LOGS)/wiring.log; \
	openroad -python -exit -threads 4 flow/route_check.py $(REVB_TARGET).odb $(RESPIN_OUT)/respin_nets.txt \
	  $(RESPIN_OUT)/route_check > $(RESPIN_LOGS)/route_check.log 2>&1 || status=1; \
	$(call respin_verdict,$(RESPIN_LOGS)/route_check.log,^ROUTE CHECK PASS); \
	grep '^ROUTE CHECK' $(RESPIN_LOGS)/route_check.log; \
	exit $$status

# The XOR must fail on a copy of B with one cell moved.
respin-xor-bad: $(REVB_TARGET).odb
	mkdir -p $(RESPIN_OUT)/tests
	openroad -python -exit tests/cases/respin_moved_cell.py $(REVB_TARGET).odb \
	  $(RESPIN_OUT)/tests/moved_cell.odb $(RESPIN_OUT)/tests/moved_cell.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(RESPIN_OUT)/tests/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(RESPIN_OUT)/tests
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESPIN_OUT)/tests/moved_cell.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$(RESPIN_OUT)/tests/moved_cell.gds -rd tech_file=$(RESPIN_OUT)/tests/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(RESPIN_OUT)/tests/moved_cell_gds.log 2>&1
	! klayout -b -rd reva=$(REVA_GDS) -rd revb=$(RESPIN_OUT)/tests/moved_cell.gds -rd tech=$(ASAP7)/KLayout/asap7.lyt \
	  -r scripts/xor_base_layers.py > $(RESPIN_OUT)/tests/moved_cell_xor.log 2>&1
	tail -1 $(RESPIN_OUT)/tests/moved_cell_xor.log
	grep -q '^BASE LAYERS FAIL: [1-9]' $(RESPIN_OUT)/tests/moved_cell_xor.log

# The count must fail on a copy of A with 31 spares rewired.
respin-count-bad: $(REVA_STAMP)
	mkdir -p $(RESPIN_OUT)/tests
	openroad -python -exit tests/cases/respin_spares_over_limit.py $(REVA_ODB) $(RESPIN_OUT)/tests/spares_over_limit.odb
	! openroad -python -exit scripts/spare_rewire_count.py $(REVA_ODB) $(RESPIN_OUT)/tests/spares_over_limit.odb \
	  > $(RESPIN_OUT)/tests/spares_over_limit.log 2>&1
	tail -1 $(RESPIN_OUT)/tests/spares_over_limit.log
	grep -q '^SPARE REWIRE FAIL: 31 spares' $(RESPIN_OUT)/tests/spares_over_limit.log
