# Hand-off views of one revision for the chip's top, from its final files without rerunning the flow

# Revision B's build folder ends in _b and the speed grade's in _b146, and so do their views folders
# and sign-off configurations.
REVISION ?= $(if $(filter %_b,$(FLOW_BUILD)),B,$(if $(filter %_b146,$(FLOW_BUILD)),B146,A))
REVISION_SUFFIX = $(if $(filter B,$(REVISION)),_b,$(if $(filter B146,$(REVISION)),_b146))
REVISION_TITLE = $(if $(filter B146,$(REVISION)),speed grade B146,revision $(REVISION))
VIEWS ?= views/$(if $(REVISION_SUFFIX),$(patsubst _%,%,$(REVISION_SUFFIX)),a)
HANDOFF_CONFIG ?= signoff/$(DESIGN)$(REVISION_SUFFIX).toml
HANDOFF = $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
FINAL = $(FLOW_BUILD)/6_final
TCLSH ?= tclsh

# The open timer and extractor, which sign-off runs too
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF) HANDOFF_REVISION=$(REVISION)
OPEN_RUN = $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit

# Capacitance of each corner against the nominal extraction, as sign-off scales it: the kit's rules are
# nominal only, and the slow corner is timed at maximum RC and the fast one at minimum.
RC_SCALE_slow_1p08V_125C = 1.12
RC_SCALE_typ_1p20V_25C = 1
RC_SCALE_fast_1p32V_m40C = 0.88

HANDOFF_LAYOUT = $(foreach kind,gds def odb v,$(HANDOFF)/$(DESIGN).$(kind))
HANDOFF_SMALL = $(HANDOFF)/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
CORNER_MODES = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner).$(mode)))
HANDOFF_VIEWS = $(HANDOFF_LAYOUT) $(HANDOFF)/$(DESIGN).pins.txt $(HANDOFF_SMALL) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
	$(foreach pair,$(CORNER_MODES),$(HANDOFF)/$(DESIGN)_$(pair).sdc) \
	$(HANDOFF)/signoff/$(notdir $(HANDOFF_CONFIG))
HANDOFF_READBACKS = $(foreach pair,$(CORNER_MODES),$(HANDOFF_WORK)/$(pair).readback)

.PHONY: handoff handoff-b handoff-b146 views views-b views-b146
handoff: $(HANDOFF_VIEWS) $(HANDOFF_READBACKS)
	@cat $(HANDOFF_READBACKS)
	@{ echo "Penola-DSC $(REVISION_TITLE), from $(FLOW_BUILD) at commit $$(git describe --always --dirty)"; \
		cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)); } > $(HANDOFF)/MANIFEST
	@ls -l $(HANDOFF_VIEWS)

views: $(HANDOFF_SMALL)
	mkdir -p $(VIEWS)
	cp $^ $(VIEWS)/

handoff-b:
	$(MAKE) handoff FLOW_BUILD=build/$(DESIGN)_b
views-b:
	$(MAKE) views FLOW_BUILD=build/$(DESIGN)_b

# The speed grade has constraints and flow settings of its own.
handoff-b146:
	$(MAKE) handoff FLOW_BUILD=build/$(DESIGN)_b146 SDC_NAME=$(DESIGN)_b146 FLOW_VARIANT=b146
views-b146:
	$(MAKE) views FLOW_BUILD=build/$(DESIGN)_b146 SDC_NAME=$(DESIGN)_b146 FLOW_VARIANT=b146

# Runs a script, and on failure shows the end of its log
define handoff_step
	$(1) > $(LOGS)/handoff_$(2).log 2>&1 || { tail -30 $(LOGS)/handoff_$(2).log; exit 1; }
endef

# Routed database, layout and netlist as the flow wrote them
# Every other view is made from these copies, so that a flow run in the same folder meanwhile can't
# mix two layouts. The copies are held to the checksums taken before copying.
$(HANDOFF_WORK)/layout.sum: FORCE
	@for file in $(addprefix $(FINAL).,gds def odb v); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	$(call checksums,$(addprefix $(FINAL).,gds def odb v))

$(HANDOFF_WORK)/layout.copied: $(HANDOFF_WORK)/layout.sum
	for kind in gds def odb v; do cp $(FINAL).$$kind $(HANDOFF)/$(DESIGN).$$kind; done
	cd $(HANDOFF) && sed -n 's#  .*/6_final\.\(.*\)$$#  $(DESIGN).\1#p' work/layout.sum | sha256sum --quiet -c \
		|| { echo "handoff: the flow's final files changed while they were copied"; exit 1; }
	touch $@

$(HANDOFF_LAYOUT): $(HANDOFF_WORK)/layout.copied ;

# LEF abstract
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF)/$(DESIGN).odb $(FLOW_LIB) flow/lib/handoff.tcl
	$(call handoff_step,$(HANDOFF_RUN) HANDOFF_VIEW=lef $(PNR_RUN) flow/lib/handoff.tcl,lef)

# Pin order
$(HANDOFF)/$(DESIGN).pins.txt: $(HANDOFF)/$(DESIGN).def flow/lib/pin_order.py
	python3 flow/lib/pin_order.py $< > $@.part && mv $@.part $@

# Sign-off configuration with the files that it names
$(HANDOFF_WORK)/config.sum: FORCE
	@test -s $(HANDOFF_CONFIG) || { echo "handoff: $(HANDOFF_CONFIG) is missing or empty"; exit 1; }
	$(call checksums,$(HANDOFF_CONFIG) $(shell grep -o '"[^"*]*\.\(toml\|json\)"' $(HANDOFF_CONFIG) 2>/dev/null | tr -d '"'))

$(HANDOFF)/signoff/$(notdir $(HANDOFF_CONFIG)): $(HANDOFF_WORK)/config.sum
	mkdir -p $(@D)
	cp $(HANDOFF_CONFIG) $$(grep -o '"[^"*]*\.\(toml\|json\)"' $(HANDOFF_CONFIG) | tr -d '"') $(@D)/

# Nominal parasitics, extracted once
$(HANDOFF_WORK)/nominal.spef: $(HANDOFF)/$(DESIGN).def $(FLOW_LIB) flow/lib/handoff_spef.tcl
	$(call handoff_step,$(HANDOFF_RUN) HANDOFF_SPEF=$@ $(OPEN_RUN) flow/lib/handoff_spef.tcl,spef)

# Views of one corner
define handoff_corner
$(HANDOFF)/$(DESIGN)_$(1).spef: $(HANDOFF_WORK)/nominal.spef
	sed '0,/^\*C_UNIT 1 PF$$$$/s//*C_UNIT $(RC_SCALE_$(1)) PF/' $$< > $$@.part
	head -20 $$@.part | grep -q '^\*C_UNIT $(RC_SCALE_$(1)) PF$$$$' || { echo "handoff: no capacitance unit in $$<"; exit 1; }
	mv $$@.part $$@

$(HANDOFF_WORK)/$(1).model.sdc: $(HANDOFF_WORK)/$(1).func.timing flow/lib/handoff_sdc.tcl
	$(TCLSH) flow/lib/handoff_sdc.tcl $(FUNC_SDC) $$< "Timing model of $(1), without drivers" --without set_driving_cell > $$@.part && mv $$@.part $$@

$(HANDOFF)/$(DESIGN)_$(1).lib: $(HANDOFF_WORK)/$(1).model.sdc $(HANDOFF)/$(DESIGN)_$(1).spef $(HANDOFF)/$(DESIGN).odb \
		$(FLOW_LIB) flow/lib/handoff_common.tcl flow/lib/handoff.tcl
	$$(call handoff_step,$(HANDOFF_RUN) HANDOFF_VIEW=model HANDOFF_CORNER=$(1) HANDOFF_SDC=$$< $(PNR_RUN) flow/lib/handoff.tcl,$(1)_model)

# The model in the block's place, for handoff-compare, under the block's constraints less the
# multicycle paths, whose pins are inside the model. The derates stay, as the chip's own would.
$(HANDOFF_WORK)/$(1).context.sdc: $(HANDOFF_WORK)/$(1).func.timing flow/lib/handoff_sdc.tcl
	$(TCLSH) flow/lib/handoff_sdc.tcl $(FUNC_SDC) $$< "Timing model of $(1) in the block's place" \
		--without set_multicycle_path > $$@.part && mv $$@.part $$@

$(HANDOFF_WORK)/$(1).model.slack: $(HANDOFF_WORK)/$(1).context.sdc $(HANDOFF_WORK)/$(DESIGN)_top.v $(HANDOFF_SMALL) \
		flow/lib/handoff_common.tcl flow/lib/handoff_compare.tcl
	$$(call handoff_step,$(HANDOFF_RUN) HANDOFF_CORNER=$(1) HANDOFF_SDC=$$< HANDOFF_WRAPPER=$(HANDOFF_WORK)/$(DESIGN)_top.v HANDOFF_SLACKS=$$@ $(OPEN_RUN) flow/lib/handoff_compare.tcl,$(1)_compare)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Constraints of one mode at one corner, resolved from the project's own and read back alone. The
# read-back fails on any warning, such as an object that matches nothing.
define handoff_mode
$(HANDOFF_WORK)/$(1).$(2).timing: $(HANDOFF)/$(DESIGN)_$(1).spef $(HANDOFF)/$(DESIGN).v $(SDC_FILES) $(FLOW_LIB) \
		flow/lib/handoff_common.tcl flow/lib/handoff_arrival.tcl
	$$(call handoff_step,$(HANDOFF_RUN) HANDOFF_CORNER=$(1) HANDOFF_MODE_SDC=constraints/$(SDC_NAME).$(2).sdc HANDOFF_TIMING=$$@ $(OPEN_RUN) flow/lib/handoff_arrival.tcl,$(1)_$(2)_arrival)

$(HANDOFF)/$(DESIGN)_$(1).$(2).sdc: $(HANDOFF_WORK)/$(1).$(2).timing flow/lib/handoff_sdc.tcl
	$(TCLSH) flow/lib/handoff_sdc.tcl constraints/$(SDC_NAME).$(2).sdc $$< "Penola-DSC $(REVISION_TITLE), $(2) mode at $(1)" > $$@.part && mv $$@.part $$@

$(HANDOFF_WORK)/$(1).$(2).readback: $(HANDOFF)/$(DESIGN)_$(1).$(2).sdc $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_$(1).spef \
		flow/lib/handoff_common.tcl flow/lib/handoff_readback.tcl
	@log=$(LOGS)/handoff_$(1)_$(2)_readback.log; \
	$(HANDOFF_RUN) HANDOFF_CORNER=$(1) HANDOFF_SDC=$$< HANDOFF_TIMING=$(HANDOFF_WORK)/$(1).$(2).timing \
		$(OPEN_RUN) flow/lib/handoff_readback.tcl > $$$$log 2>&1; status=$$$$?; \
	if grep -i -E '^\[?(warning|error)' $$$$log; then echo "handoff: $$< does not read back cleanly ($$$$log)"; exit 1; fi; \
	if [ $$$$status -ne 0 ] || ! grep '^read back' $$$$log > $$@; then tail -20 $$$$log; rm -f $$@; exit 1; fi
endef
$(foreach pair,$(CORNER_MODES),$(eval $(call handoff_mode,$(basename $(pair)),$(patsubst .%,%,$(suffix $(pair))))))

# Port slacks with each model in the block's place, against those of the block's own netlist and
# parasitics under the project's constraints at the same corner
.PHONY: handoff-compare
handoff-compare: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(corner).model.slack)
	python3 flow/lib/handoff_compare.py table $(HANDOFF_WORK) $(HANDOFF_CORNERS)

$(HANDOFF_WORK)/$(DESIGN)_top.v: $(HANDOFF)/$(DESIGN).v flow/lib/handoff_compare.py
	python3 flow/lib/handoff_compare.py wrapper $< > $@.part && mv $@.part $@

# Clock-to-output at the rotated_* pins by lane, and the slack into the transport and table word
# registers, at the slow and fast corner in each mode, on the hand-off's parasitics
.PHONY: path-figures
path-figures: $(HANDOFF_VIEWS)
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do for mode in $(HANDOFF_MODES); do \
		$(HANDOFF_RUN) HANDOFF_CORNER=$$corner FIGURES_SDC=constraints/$(SDC_NAME).$$mode.sdc $(OPEN_RUN) flow/lib/path_figures.tcl \
			> $(LOGS)/path_figures_$${corner}_$$mode.log 2>&1 || { tail -20 $(LOGS)/path_figures_$${corner}_$$mode.log; exit 1; }; \
		grep -v '^\[INFO' $(LOGS)/path_figures_$${corner}_$$mode.log; \
	done; done | tee $(HANDOFF_WORK)/path_figures.txt
