# Revision B, the final RTL drop, built from revision A's sources and the patches in eco/revision_b.
# Revision A's files stay as they are: the patches are applied to a copy in build/rev_b/src, and B's
# layout runs revision A's stage scripts and settings in a build folder of its own.

REVB = build/rev_b
REVB_SRC = $(REVB)/src
REVB_PATCHES = $(wildcard eco/revision_b/*.patch)
REVB_FLOW = build/penola_dsc_b
REVB_CONFIG = signoff/penola_dsc_b.toml
REVB_FILES = $(shell sed 's#^#$(REVB_SRC)/#' $(REVB_SRC)/rtl/files.f)

.PHONY: rev-b-source bench-b bench-4state-b model-test-b synth-b place-b gds-b flow-gate-b equiv-b \
	check-same-layout check-utilization-b check-floorplan-b check-scan-shift-b check-xprop-b check-reset-tree-b \
	check-table-inputs-b signoff-function-b signoff-early-b ci-b

# Patched copy. It is made afresh in a scratch folder and copied over by content, so an unchanged
# file keeps its date and nothing downstream is redone. Scratch names are unique, because the
# landing check runs the revisions side by side and each makes the copy.
rev-b-source:
	@test -n "$(REVB_PATCHES)" || { echo "rev-b-source: no patches in eco/revision_b"; exit 1; }
	@set -e; mkdir -p $(REVB_SRC); scratch=$$(mktemp -d $(REVB)/scratch.XXXXXX); \
	cp -r rtl tb model design.json $$scratch/; \
	for patch in eco/revision_b/rtl.patch eco/revision_b/bench.patch eco/revision_b/model.patch; do \
		test -f $$patch || { echo "rev-b-source: $$patch is missing"; rm -rf $$scratch; exit 1; }; \
		patch -s -p1 --no-backup-if-mismatch -d $$scratch < $$patch || { echo "rev-b-source: $$patch does not apply"; rm -rf $$scratch; exit 1; }; \
	done; \
	python3 eco/design_b.py $$scratch/design.json $(REVB_SRC) > $$scratch.design.json; \
	sed 's#^#$(REVB_SRC)/#' $$scratch/rtl/files.f > $$scratch.files.f; \
	rsync -rc --delete $$scratch/ $(REVB_SRC)/; rm -rf $$scratch; \
	cmp -s $$scratch.files.f $(REVB)/files.f && rm $$scratch.files.f || mv $$scratch.files.f $(REVB)/files.f; \
	cmp -s $$scratch.design.json $(REVB)/design.json && rm $$scratch.design.json || mv $$scratch.design.json $(REVB)/design.json
	@echo "revision B sources in $(REVB_SRC)"

# Bench, model and reference test of revision B
bench-b: rev-b-source
	$(MAKE) --no-print-directory bench BENCH_DIR=$(REVB)/bench BENCH_FILELIST=$(REVB)/files.f \
		BENCH_SRC=$(REVB_SRC)/tb/penola_dsc_tb.sv

bench-4state-b: rev-b-source
	$(MAKE) --no-print-directory bench-4state BENCH_DIR=$(REVB)/bench BENCH_FILELIST=$(REVB)/files.f \
		BENCH_SRC=$(REVB_SRC)/tb/penola_dsc_tb.sv

model-test-b: rev-b-source
	$(PYTHON) $(REVB_SRC)/model/test_penola_model.py

# Layout of revision B with revision A's scripts: the floorplan stage places macros, pins and the
# grid by name and bus index, so they land where revision A has them.
REVB_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(REVB_FLOW) RTL_FILES="$(REVB_FILES)"

synth-b: rev-b-source
	$(REVB_MAKE) synth

place-b: rev-b-source
	$(REVB_MAKE) place

gds-b: rev-b-source
	$(REVB_MAKE) gds

flow-gate-b:
	$(MAKE) --no-print-directory flow-gate FLOW_BUILD=$(REVB_FLOW) CHECK_BUILD=build/checks_b

equiv-b: rev-b-source
	$(MAKE) --no-print-directory equiv FLOW_BUILD=$(REVB_FLOW) EQUIV_BUILD=build/equiv_b EQUIV_RTL="$(REVB_FILES)"

# Own checks of revision B: macros and grid as revision A has them, utilization under the
# specification's 65%, floorplan and scan plan, scan shift and reset X on B's netlist, and the
# registers that drive the sine tables on B's RTL
check-same-layout:
	python3 checks/same_layout.py --reference $(FLOW_BUILD)/6_final.def --design $(REVB_FLOW)/6_final.def

check-utilization-b:
	$(MAKE) --no-print-directory check-utilization FLOW_BUILD=$(REVB_FLOW) CHECK_BUILD=build/checks_b UTILIZATION_MAX=65.0

check-floorplan-b:
	$(MAKE) --no-print-directory check-floorplan FLOW_BUILD=$(REVB_FLOW) CHECK_REVISION=B CHECK_BUILD=build/checks_b

check-scan-shift-b:
	$(MAKE) --no-print-directory check-scan-shift FLOW_BUILD=$(REVB_FLOW) CHECK_BUILD=build/checks_b

check-xprop-b:
	$(MAKE) --no-print-directory check-xprop FLOW_BUILD=$(REVB_FLOW) CHECK_BUILD=build/checks_b

check-reset-tree-b:
	$(MAKE) --no-print-directory check-reset-tree FLOW_BUILD=$(REVB_FLOW) CHECK_BUILD=build/checks_b

check-table-inputs-b: rev-b-source
	$(MAKE) --no-print-directory check-table-inputs TABLE_FILES=$(REVB)/files.f CHECK_BUILD=build/checks_b

# Sign-off checks of revision B that need only the sources, and its early sign-off
signoff-function-b: rev-b-source
	signoff run $(REVB_CONFIG) --only lock,design,bench,coverage,mutants $(SIGNOFF_J) --out build/signoff_function_b

signoff-early-b: place-b
	signoff run $(REVB_CONFIG) --early $(REVB_FLOW)/3_place.def $(SIGNOFF_J) --out build/signoff_early_b

# Revision B's part of the landing check, in this order
CI_B = model-test-b proofs-b check-table-inputs-b signoff-function-b gds-b flow-gate-b equiv-b signoff-early-b \
	check-floorplan-b check-same-layout check-utilization-b check-scan-shift-b check-xprop-b check-reset-tree-b
ci-b:
	$(MAKE) --no-print-directory -j1 $(CI_B)
