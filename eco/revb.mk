# Revision B: the metal-only respin's RTL, model and testbench, as patches on a
# copy of revision A's sources

REVB_BUILD ?= build/revb
REVB_SOURCE := $(REVB_BUILD)/src
REVB_PATCHES := eco/revb_rtl.patch eco/revb_model.patch eco/revb_tb.patch
REVB_INPUTS := design.json $(shell find rtl model tb -type f)
REVB_JOBS ?= 3
export REVB_JOBS

.PHONY: revb-sources revb-bench revb-cross

revb-sources: $(REVB_SOURCE)/design.json

# Patched copy
# Sign-off reads the paths in design.json from the project's root, so the
# copy's own files are named through its folder.
$(REVB_SOURCE)/design.json: $(REVB_PATCHES) $(REVB_INPUTS) eco/revb.mk
	rm -rf $(REVB_SOURCE)
	mkdir -p $(REVB_SOURCE)
	cp -r rtl model tb design.json $(REVB_SOURCE)/
	for patch in $(REVB_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(REVB_SOURCE) < $$patch || exit 1; \
	done
	sed -i 's#"\(rtl\|model\|tb\)/#"$(REVB_SOURCE)/\1/#g' $(REVB_SOURCE)/design.json

# Every run of revision B's bench on its RTL, then the padding unit's bench
revb-bench: $(REVB_SOURCE)/design.json
	status=0; \
	eco/revb_bench.sh $(REVB_SOURCE) $(REVB_SOURCE) $(REVB_BUILD)/bench || status=1; \
	mkdir -p $(REVB_BUILD)/padding; \
	verilator --binary --timing -Wno-fatal -O2 --x-assign unique --x-initial unique --build-jobs $(REVB_JOBS) \
	  --Mdir $(REVB_BUILD)/padding/obj --top-module me_padding_tb -o padding_tb \
	  $(REVB_SOURCE)/tb/kit_cells.sv $(addprefix $(REVB_SOURCE)/,$(PADDING_RTL)) \
	  $(REVB_SOURCE)/model/me_model_pkg.sv $(REVB_SOURCE)/tb/me_bench_pkg.sv $(REVB_SOURCE)/tb/me_padding_tb.sv \
	  > $(REVB_BUILD)/padding/build.log 2>&1 || status=1; \
	$(REVB_BUILD)/padding/obj/padding_tb > $(REVB_BUILD)/padding/run.log 2>&1; \
	if grep -qx 'BENCH PASS' $(REVB_BUILD)/padding/run.log && ! grep -q 'BENCH FAIL' $(REVB_BUILD)/padding/run.log; then \
	  echo "padding unit: pass"; \
	else \
	  echo "padding unit: FAIL, see $(REVB_BUILD)/padding"; \
	  status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "BENCH PASS"; else echo "BENCH FAIL"; fi; \
	exit $$status

# Each revision's bench on the other's RTL must fail at its corner test with a
# wrong result, so the benches tell the two corner rules apart
revb-cross: $(REVB_SOURCE)/design.json
	status=0; \
	echo "Revision A's bench on revision B's RTL"; \
	eco/revb_bench.sh $(REVB_SOURCE) . $(REVB_BUILD)/cross_a_on_b && status=1; \
	echo "Revision B's bench on revision A's RTL"; \
	eco/revb_bench.sh . $(REVB_SOURCE) $(REVB_BUILD)/cross_b_on_a && status=1; \
	grep -q 'BENCH FAIL at .*: result [0-9]* mismatch' $(REVB_BUILD)/cross_a_on_b/test=cube.log || status=1; \
	grep -q 'BENCH FAIL at .*: result [0-9]* mismatch' $(REVB_BUILD)/cross_b_on_a/test=cube.log || status=1; \
	if [ $$status -eq 0 ]; then echo "CROSS PASS: both benches fail at the corner test"; else echo "CROSS FAIL"; fi; \
	exit $$status
