# Speed grade B146: revision B with clk at 146.29 MHz in the frozen outline. Its RTL is revision B's
# patched copy with the patch in eco/b146 applied on top; revision A's and B's files stay as they
# are. The layout runs revision A's stage scripts with the grade's variant settings
# (flow/penola_dsc/b146.tcl) and constraints in a build folder of its own.

GRADE = build/b146
GRADE_SRC = $(GRADE)/src
GRADE_PATCH = eco/b146/rtl.patch
GRADE_FLOW = build/penola_dsc_b146
GRADE_CONFIG = signoff/penola_dsc_b146.toml
GRADE_PERIOD_NS = 6.8359375
GRADE_FILES = $(shell sed 's#^#$(GRADE_SRC)/#' $(GRADE_SRC)/rtl/files.f)
GRADE_VARIANT_FILES = flow/penola_dsc/b146.tcl flow/penola_dsc/lane7_north_band.tcl flow/penola_dsc/reset_tree.tcl flow/penola_dsc/reset_tree_sizes.tcl

.PHONY: rev-b146-source bench-b146 bench-4state-b146 model-test-b146 synth-b146 place-b146 cts-b146 grt-b146 \
	gds-b146 flow-gate-b146 equiv-b146 check-same-layout-b146 check-utilization-b146 check-floorplan-b146 \
	check-scan-shift-b146 check-xprop-b146 check-reset-tree-b146 check-table-inputs-b146 signoff-function-b146 \
	signoff-early-b146 ci-b146

# Patched copy of revision B's copy, made afresh and copied over by content like revision B's
rev-b146-source: rev-b-source
	@test -f $(GRADE_PATCH) || { echo "rev-b146-source: $(GRADE_PATCH) is missing"; exit 1; }
	@set -e; mkdir -p $(GRADE_SRC); scratch=$$(mktemp -d $(GRADE)/scratch.XXXXXX); \
	cp -r $(REVB_SRC)/. $$scratch/; \
	patch -s -p1 --no-backup-if-mismatch -d $$scratch < $(GRADE_PATCH) || { echo "rev-b146-source: $(GRADE_PATCH) does not apply"; rm -rf $$scratch; exit 1; }; \
	python3 eco/design_b.py $$scratch/design.json $(GRADE_SRC) clk=$(GRADE_PERIOD_NS) sdc=constraints/penola_dsc_b146.func.sdc > $$scratch.design.json; \
	sed 's#^#$(GRADE_SRC)/#' $$scratch/rtl/files.f > $$scratch.files.f; \
	rsync -rc --delete $$scratch/ $(GRADE_SRC)/; rm -rf $$scratch; \
	cmp -s $$scratch.files.f $(GRADE)/files.f && rm $$scratch.files.f || mv $$scratch.files.f $(GRADE)/files.f; \
	cmp -s $$scratch.design.json $(GRADE)/design.json && rm $$scratch.design.json || mv $$scratch.design.json $(GRADE)/design.json
	@echo "speed grade B146 sources in $(GRADE_SRC)"

# The locked bench of revision B, at the grade's period
bench-b146: rev-b146-source
	$(MAKE) --no-print-directory bench BENCH_DIR=$(GRADE)/bench BENCH_FILELIST=$(GRADE)/files.f \
		BENCH_SRC=$(GRADE_SRC)/tb/penola_dsc_tb.sv BENCH_PERIOD_NS=$(GRADE_PERIOD_NS)

bench-4state-b146: rev-b146-source
	$(MAKE) --no-print-directory bench-4state BENCH_DIR=$(GRADE)/bench BENCH_FILELIST=$(GRADE)/files.f \
		BENCH_SRC=$(GRADE_SRC)/tb/penola_dsc_tb.sv BENCH_PERIOD_NS=$(GRADE_PERIOD_NS)

model-test-b146: rev-b146-source
	$(PYTHON) $(GRADE_SRC)/model/test_penola_model.py

# Layout
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_FLOW) RTL_FILES="$(GRADE_FILES)" \
	FLOW_VARIANT=b146 SDC_NAME=penola_dsc_b146 VARIANT_FILES="$(GRADE_VARIANT_FILES)"

synth-b146: rev-b146-source
	$(GRADE_MAKE) synth

place-b146: rev-b146-source
	$(GRADE_MAKE) place

cts-b146: rev-b146-source
	$(GRADE_MAKE) cts

grt-b146: rev-b146-source
	$(GRADE_MAKE) grt

gds-b146: rev-b146-source
	$(GRADE_MAKE) gds

flow-gate-b146:
	$(MAKE) --no-print-directory flow-gate FLOW_BUILD=$(GRADE_FLOW) CHECK_BUILD=build/checks_b146 FLOW_VARIANT=b146

equiv-b146: rev-b146-source
	$(MAKE) --no-print-directory equiv FLOW_BUILD=$(GRADE_FLOW) EQUIV_BUILD=build/equiv_b146 EQUIV_RTL="$(GRADE_FILES)"

# Own checks: macros and grid as revision A has them, utilization under 65%, floorplan and scan
# plan, scan shift, reset X, the reset tree's levels and skew between columns, and the registers
# that drive the sine tables
check-same-layout-b146:
	python3 checks/same_layout.py --reference $(FLOW_BUILD)/6_final.def --design $(GRADE_FLOW)/6_final.def

check-utilization-b146:
	$(MAKE) --no-print-directory check-utilization FLOW_BUILD=$(GRADE_FLOW) CHECK_BUILD=build/checks_b146 UTILIZATION_MAX=65.0

check-floorplan-b146:
	$(MAKE) --no-print-directory check-floorplan FLOW_BUILD=$(GRADE_FLOW) CHECK_REVISION=B CHECK_BUILD=build/checks_b146 FLOW_VARIANT=b146

check-scan-shift-b146:
	$(MAKE) --no-print-directory check-scan-shift FLOW_BUILD=$(GRADE_FLOW) CHECK_BUILD=build/checks_b146

check-xprop-b146:
	$(MAKE) --no-print-directory check-xprop FLOW_BUILD=$(GRADE_FLOW) CHECK_BUILD=build/checks_b146

check-reset-tree-b146:
	$(MAKE) --no-print-directory check-reset-tree FLOW_BUILD=$(GRADE_FLOW) CHECK_BUILD=build/checks_b146 FLOW_VARIANT=b146

check-table-inputs-b146: rev-b146-source
	$(MAKE) --no-print-directory check-table-inputs TABLE_FILES=$(GRADE)/files.f CHECK_BUILD=build/checks_b146

# Sign-off checks that need only the sources, and the early sign-off
signoff-function-b146: rev-b146-source
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants $(SIGNOFF_J) --out build/signoff_function_b146

signoff-early-b146: place-b146
	signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW)/3_place.def $(SIGNOFF_J) --out build/signoff_early_b146

# The grade's part of the landing check, in this order
CI_B146 = model-test-b146 proofs-b146 check-table-inputs-b146 signoff-function-b146 gds-b146 flow-gate-b146 \
	equiv-b146 signoff-early-b146 check-floorplan-b146 check-same-layout-b146 check-utilization-b146 \
	check-scan-shift-b146 check-xprop-b146 check-reset-tree-b146
ci-b146:
	$(MAKE) --no-print-directory -j1 $(CI_B146)
