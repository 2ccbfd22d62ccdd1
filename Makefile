# Penola-DSC build
# Every result is rebuilt from committed files. build/ holds all products.

.PHONY: all
all: gds

-include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/handoff.mk
-include checks/checks.mk
-include tools/equiv.mk
-include eco/eco.mk
-include eco/b146.mk
-include proofs/proofs.mk

SIGNOFF_CONFIG = signoff/penola_dsc.toml
# Cores for a sign-off run: all by default, fewer where runs go side by side
SIGNOFF_JOBS ?=
SIGNOFF_J = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
PYTHON ?= python3

# Reference model
.PHONY: model-test
model-test:
	$(PYTHON) model/test_penola_model.py

# Sign-off checks that need only the sources (coverage since RTL freeze)
.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants $(SIGNOFF_J) --out build/signoff_function

# Constraints and port budgets on the placed design
.PHONY: signoff-early
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def $(SIGNOFF_J) --out build/signoff_early

# Landing check: sources, the flow at full size through detailed routing, and the own checks.
# Each revision's part runs in order, and the three run side by side at a pinned thread count, each
# with its log in build/ci.
CI_THREADS ?= 4
CI_A = model-test proofs-a check-table-inputs signoff-function gds flow-gate equiv signoff-early check-floorplan check-same-layout-a check-negative check-scan-shift check-xprop check-reset-tree
.PHONY: ci ci-a ci-part-a ci-part-b ci-part-b146
ci: rev-b146-source
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory -j3 THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS) SIGNOFF_JOBS=$(CI_THREADS) \
		ci-part-a ci-part-b ci-part-b146; status=$$?; \
	for part in a b b146; do echo "== $$part: $$(tail -n 1 build/ci/$$part.result 2>/dev/null || echo 'not run')"; done; \
	exit $$status

ci-a:
	$(MAKE) --no-print-directory -j1 $(CI_A)

ci-part-a ci-part-b ci-part-b146: ci-part-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory ci-$* > build/ci/$*.log 2>&1; then result=pass; else result=FAIL; fi; \
	echo "ci-$*: $$result in $$(( $$(date +%s) - start )) s, log build/ci/$*.log" | tee build/ci/$*.result; \
	if [ $$result = FAIL ]; then tail -40 build/ci/$*.log; exit 1; fi

# Feed points of the drop analysis follow the routed grid: the committed list must match it
.PHONY: power-sources
power-sources: gds
	$(PYTHON) signoff/power_sources.py $(FLOW_BUILD)/6_final.def | diff -q - signoff/penola_dsc.power.toml \
		|| { echo "signoff/penola_dsc.power.toml is stale: regenerate it with signoff/power_sources.py"; exit 1; }

# Whole sign-off of the routed revisions A and B and the speed grade B146, each followed by the own
# checks that it does not make. B's and the grade's grids are held to A's, so the feed points of A's
# drop analysis serve all three.
.PHONY: signoff
# The hand-off steps of a revision are separate sessions of the timer, a few GB each, so they run
# side by side.
HANDOFF_JOBS ?= 4
SIGNOFF_CHECKS_A = proofs-a flow-gate equiv check-floorplan check-same-layout-a check-utilization check-scan-shift \
	check-xprop check-negative check-reset-tree check-table-inputs
SIGNOFF_CHECKS_B = proofs-b flow-gate-b equiv-b check-floorplan-b check-same-layout check-utilization-b check-scan-shift-b \
	check-xprop-b check-reset-tree-b check-table-inputs-b
SIGNOFF_CHECKS_B146 = proofs-b146 flow-gate-b146 equiv-b146 check-floorplan-b146 check-same-layout-b146 check-utilization-b146 \
	check-scan-shift-b146 check-xprop-b146 check-reset-tree-b146 check-table-inputs-b146
# The sequence of sign-off runs and own checks is a script of its own, so that 'make -n signoff'
# prints it and starts nothing (make runs every recipe line that names $(MAKE), even under -n).
signoff: gds gds-b gds-b146 power-sources
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-b
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-b146
	SIGNOFF_MAKE=make sh signoff/full_signoff.sh "$(SIGNOFF_J)" $(SIGNOFF_CONFIG) "$(SIGNOFF_CHECKS_A)" \
		$(REVB_CONFIG) "$(SIGNOFF_CHECKS_B)" $(GRADE_CONFIG) "$(SIGNOFF_CHECKS_B146)"

# Small layout picture for the README, from the flow's picture of the routed design
doc/layout.png: $(FLOW_BUILD)/layout.png
	convert $< -resize 1200x -colors 64 $@

# The kit's extra DRC rules, which the sign-off configuration leaves out, on a copy of each
# revision's routed layout. Outside CI and make signoff: each runs for hours on one core.
.PHONY: extra-drc extra-drc-b extra-drc-b146
extra-drc: gds
	mkdir -p build/extra_drc_a
	cp $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.def build/extra_drc_a/
	signoff run signoff/penola_dsc_extra_drc.toml --only drc -j 1 --out build/signoff_extra_drc_a

extra-drc-b: gds-b
	mkdir -p build/extra_drc_b
	cp build/penola_dsc_b/6_final.gds build/penola_dsc_b/6_final.def build/extra_drc_b/
	signoff run signoff/penola_dsc_b_extra_drc.toml --only drc -j 1 --out build/signoff_extra_drc_b

extra-drc-b146: gds-b146
	mkdir -p build/extra_drc_b146
	cp build/penola_dsc_b146/6_final.gds build/penola_dsc_b146/6_final.def build/extra_drc_b146/
	signoff run signoff/penola_dsc_b146_extra_drc.toml --only drc -j 1 --out build/signoff_extra_drc_b146
