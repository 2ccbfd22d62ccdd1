# Murphi models of the frame scheduler, run outside CI

MODEL_BUILD := build/delay_path/model
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
MURPHI_MODELS := replay_rules read_pipeline

.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	@for name in $(MURPHI_MODELS); do \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c model/murphi/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -v 'states explored' $(MODEL_BUILD)/$$name.log | grep -E 'cover|states,' ; \
	  if [ $$status -eq 124 ]; then echo "model $$name: FAIL, over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    grep -v 'states explored' $(MODEL_BUILD)/$$name.log | tail -60; echo "model $$name: FAIL"; exit 1; fi; \
	  echo "model $$name: PASS in $$(( $$(date +%s) - start )) s"; \
	done
