# Hand-off views for the chip's top, from the flow's final files. Nothing here reruns the flow:
# a step whose input is missing stops and names it. Include after flow/flow.mk.

HANDOFF = $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
FINAL = $(FLOW_BUILD)/6_final
MODE_SDC = $(foreach mode,$(HANDOFF_MODES),constraints/$(DESIGN).$(mode).sdc) constraints/$(DESIGN).common.sdc

HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
	$(HANDOFF)/$(DESIGN).pins.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN).$(mode).sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# Stops on a missing or empty input, then keeps the checksums of the inputs
define handoff_inputs
	@for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty, which the $(basename $(@F)) view needs"; exit 1; }; done
	$(call checksums,$(1))
endef

$(HANDOFF_WORK)/gds.sum: FORCE
	$(call handoff_inputs,$(FINAL).gds)

$(HANDOFF_WORK)/netlist.sum: FORCE
	$(call handoff_inputs,$(FINAL).v)

$(HANDOFF_WORK)/lef.sum: FORCE
	$(call handoff_inputs,$(FINAL).odb $(FLOW_LIB) flow/lib/handoff.tcl)

$(HANDOFF_WORK)/model.sum: FORCE
	$(call handoff_inputs,$(FINAL).odb $(FUNC_SDC) constraints/$(DESIGN).common.sdc $(FLOW_LIB) flow/lib/handoff.tcl flow/lib/flat_sdc.py)

$(HANDOFF_WORK)/sdc.sum: FORCE
	$(call handoff_inputs,$(MODE_SDC) flow/lib/flat_sdc.py)

$(HANDOFF_WORK)/pins.sum: FORCE
	$(call handoff_inputs,$(FINAL).def flow/lib/pin_order.py)

# Layout and netlist as the flow wrote them
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_WORK)/gds.sum
	cp $(FINAL).gds $@.part && mv $@.part $@

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_WORK)/netlist.sum
	cp $(FINAL).v $@.part && mv $@.part $@

# LEF abstract
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_WORK)/lef.sum
	HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=lef $(PNR_RUN) flow/lib/handoff.tcl > $(LOGS)/handoff_lef.log 2>&1 || { tail -30 $(LOGS)/handoff_lef.log; exit 1; }

# Timing model and parasitics, one run for each corner
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_WORK)/model.sum
	python3 flow/lib/flat_sdc.py --without set_driving_cell $(FUNC_SDC) > $@.part && mv $@.part $@

$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_WORK)/model.sdc
	HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=model HANDOFF_CORNER=$* HANDOFF_SDC=$< $(PNR_RUN) flow/lib/handoff.tcl > $(LOGS)/handoff_$*.log 2>&1 || { tail -30 $(LOGS)/handoff_$*.log; exit 1; }

# Constraints of each mode, each as one file
$(HANDOFF)/$(DESIGN).%.sdc: $(HANDOFF_WORK)/sdc.sum
	python3 flow/lib/flat_sdc.py constraints/$(DESIGN).$*.sdc > $@.part && mv $@.part $@

# Pin order
$(HANDOFF)/$(DESIGN).pins.txt: $(HANDOFF_WORK)/pins.sum
	python3 flow/lib/pin_order.py $(FINAL).def > $@.part && mv $@.part $@
