# Penola-DSC build
# Every result is rebuilt from committed files. build/ holds all products.

.PHONY: all
all: bench

-include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include checks/checks.mk
