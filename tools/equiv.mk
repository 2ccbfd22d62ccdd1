# Equivalence of the flow's last netlist with the RTL: make equiv [EQUIV_NETLIST=file]

DESIGN ?= penola_dsc
FLOW_BUILD ?= build/$(DESIGN)
EQUIV_NETLIST ?= $(FLOW_BUILD)/6_final.v
EQUIV_STAGES ?= $(FLOW_BUILD)/synth_stages
EQUIV_BUILD ?= build/equiv
EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 1800

# RTL and macros from the design description
EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# Scan outputs are not in the RTL's function, and scan shift is held off.
EQUIV_REMOVE_PORTS ?= scan_out

# The routed netlist is proved through the placed one, which laypnr writes from the placed database.
# Another netlist given as EQUIV_NETLIST is proved against the RTL directly.
EQUIV_PLACED = $(EQUIV_BUILD)/placed/3_place.v
EQUIV_VIA = $(if $(filter $(FLOW_BUILD)/6_final.v,$(EQUIV_NETLIST)),$(EQUIV_PLACED))

.PHONY: equiv
equiv:
	$(if $(EQUIV_VIA),@mkdir -p $(dir $(EQUIV_PLACED)))
	$(if $(EQUIV_VIA),EQUIV_PLACED=$(EQUIV_PLACED) $(PNR_RUN) tools/equiv_placed.tcl > $(EQUIV_BUILD)/placed/write.log 2>&1 \
		|| { tail -20 $(EQUIV_BUILD)/placed/write.log; exit 1; })
	REF_TOOL=$(or $(SYNTH_TOOL),gatesyn) EQUIV_TOOL=$(or $(EQUIV_TOOL),eqcheck) \
	MACROS="$(EQUIV_MACROS)" REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
	THREADS=$(EQUIV_THREADS) BUDGET=$(EQUIV_BUDGET_S) VIA=$(EQUIV_VIA) \
	tools/equiv.sh $(DESIGN) $(EQUIV_NETLIST) $(EQUIV_STAGES) $(EQUIV_BUILD) $(EQUIV_RTL)
