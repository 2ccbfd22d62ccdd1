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

SIGNOFF_CONFIG = signoff/penola_dsc.toml
PYTHON ?= python3

# Reference model
.PHONY: model-test
model-test:
	$(PYTHON) model/test_penola_model.py

# Sign-off groups that need only the sources
.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_function

# Constraints and port budgets on the placed design
.PHONY: signoff-early
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def --out build/signoff_early

# Landing check: sources, the flow at full size through detailed routing, and the own checks
.PHONY: ci
ci: model-test signoff-function gds flow-gate equiv signoff-early check-floorplan check-negative check-scan-shift check-xprop

# Whole sign-off of the routed design, then the own checks that it does not make
.PHONY: signoff
signoff: gds
	signoff run $(SIGNOFF_CONFIG) --out build/signoff_full
	$(MAKE) flow-gate check-floorplan check-utilization check-scan-shift check-xprop
