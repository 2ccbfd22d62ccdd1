# Physical flow: one make target per stage, each from the previous stage's saved database.
# A stage is redone when the content of its inputs changes: each keeps a file of their
# checksums, whose date moves only when a checksum does.

DESIGN ?= penola_dsc
FLOW_BUILD ?= build/$(DESIGN)
export DESIGN FLOW_BUILD THREADS

# The RTL list is design.json's, or the ordered file list beside the RTL while there is none
RTL_FILES ?= $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; elif [ -f rtl/files.f ]; then cat rtl/files.f; fi)
# A variant of the layout (FLOW_VARIANT) names its constraints and its own scripts, which then
# join every stage's checksums.
FLOW_VARIANT ?=
VARIANT_FILES ?=
SDC_NAME ?= $(DESIGN)
FUNC_SDC = constraints/$(SDC_NAME).func.sdc
SDC_FILES = $(wildcard constraints/$(SDC_NAME).*.sdc)
# The layout of release 1.2 (flow/penola_dsc/layout_1_2.tcl) and the files that it sources
LAYOUT_FILES = flow/$(DESIGN)/layout_1_2.tcl flow/lib/corner_extraction.tcl flow/$(DESIGN)/transport_region.tcl \
	flow/$(DESIGN)/table_word_strips.tcl flow/$(DESIGN)/lane7_north_band.tcl flow/$(DESIGN)/reset_tree.tcl \
	flow/$(DESIGN)/reset_tree_sizes.tcl
FLOW_LIB = flow/lib/common.tcl $(PNR_COMMANDS) flow/$(DESIGN)/setup.tcl $(VARIANT_FILES) $(LAYOUT_FILES)
export FLOW_VARIANT
LOGS = $(FLOW_BUILD)/logs


# Slow-corner views that give the cell areas by unit
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_LIBERTY = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,512x64 256x32,$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: synth floorplan place cts grt route eco finish gds FORCE
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
finish gds: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/layout.png

# Checksums of a stage's inputs, rewritten only when they differ
define checksums
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(sort $(1)); $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(FLOW_BUILD)/1_synth.sum: FORCE
	$(call checksums,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/lib/cell_counts.py)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(SYNTH_RUN) $(DESIGN) $(FLOW_BUILD) $(FUNC_SDC) $(RTL_FILES) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(LOGS)/1_synth.log
	@mkdir -p $(FLOW_BUILD)/reports
	python3 flow/lib/cell_counts.py $@ 8 $(UNIT_LIBERTY) > $(FLOW_BUILD)/reports/1_synth.units.txt

$(FLOW_BUILD)/2_floorplan.sum: $(FLOW_BUILD)/1_synth.v FORCE
	$(call checksums,$< $(SDC_FILES) $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/scan_swap.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl)

$(FLOW_BUILD)/3_place.sum: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call checksums,$< $(SDC_FILES) $(FLOW_LIB) flow/lib/place.tcl flow/lib/scan_stitch.tcl flow/lib/report.tcl)

$(FLOW_BUILD)/4_cts.sum: $(FLOW_BUILD)/3_place.odb FORCE
	$(call checksums,$< $(SDC_FILES) $(FLOW_LIB) flow/lib/cts.tcl flow/$(DESIGN)/clock.tcl flow/lib/report.tcl)

$(FLOW_BUILD)/5_1_grt.sum: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call checksums,$< $(SDC_FILES) $(FLOW_LIB) flow/lib/grt.tcl flow/$(DESIGN)/eco.tcl flow/lib/report.tcl)

$(FLOW_BUILD)/5_2_route.sum: $(FLOW_BUILD)/5_1_grt.odb FORCE
	$(call checksums,$< $(SDC_FILES) $(FLOW_LIB) flow/lib/route.tcl)

# Stage 5.3 reads sign-off's parasitics of the routed layout, which sign-off extracts from a copy of
# the design's configuration that names the routed DEF (flow/lib/eco_config.py).
ECO_CONFIG = $(if $(filter %_b,$(FLOW_BUILD)),signoff/$(DESIGN)_b.toml,$(if $(filter %_b146,$(FLOW_BUILD)),signoff/$(DESIGN)_b146.toml,signoff/$(DESIGN).toml))
ECO_PARASITICS = $(FLOW_BUILD)/eco/signoff/parasitics
ECO_JOBS ?= 4
$(FLOW_BUILD)/5_3_eco.sum: $(FLOW_BUILD)/5_2_route.odb FORCE
	$(call checksums,$< $(SDC_FILES) $(FLOW_LIB) flow/lib/signoff_eco.tcl $(PNR_ECO_COMMANDS) flow/lib/eco_config.py $(ECO_CONFIG))

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_3_eco.sum
	@mkdir -p $(FLOW_BUILD)/eco
	python3 flow/lib/eco_config.py $(ECO_CONFIG) $(FLOW_BUILD)/5_2_route.def > $(FLOW_BUILD)/eco/config.toml
	signoff run $(FLOW_BUILD)/eco/config.toml --only parasitics -j $(ECO_JOBS) --out $(FLOW_BUILD)/eco/signoff \
		> $(LOGS)/5_3_eco_parasitics.log 2>&1 || { tail -30 $(LOGS)/5_3_eco_parasitics.log; exit 1; }
	ECO_PARASITICS=$(ECO_PARASITICS) $(PNR_RUN) flow/lib/signoff_eco.tcl > $(LOGS)/5_3_eco.log 2>&1 || { tail -30 $(LOGS)/5_3_eco.log; exit 1; }

$(FLOW_BUILD)/6_final.sum: $(FLOW_BUILD)/5_3_eco.odb FORCE
	$(call checksums,$< $(FLOW_LIB) flow/lib/finish.tcl flow/lib/merge_gds.py flow/lib/picture.tcl)

# A stage runs its script and leaves its database last, so a failed run leaves none
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.sum
	$(PNR_RUN) flow/lib/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -30 $(LOGS)/2_floorplan.log; exit 1; }

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.sum
	$(PNR_RUN) flow/lib/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -30 $(LOGS)/3_place.log; exit 1; }

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.sum
	$(PNR_RUN) flow/lib/cts.tcl > $(LOGS)/4_cts.log 2>&1 || { tail -30 $(LOGS)/4_cts.log; exit 1; }

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_grt.sum
	$(PNR_RUN) flow/lib/grt.tcl > $(LOGS)/5_1_grt.log 2>&1 || { tail -30 $(LOGS)/5_1_grt.log; exit 1; }

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_route.sum
	$(PNR_RUN) flow/lib/route.tcl > $(LOGS)/5_2_route.log 2>&1 || { tail -30 $(LOGS)/5_2_route.log; exit 1; }

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.sum
	$(PNR_RUN) flow/lib/finish.tcl > $(LOGS)/6_final.log 2>&1 || { tail -30 $(LOGS)/6_final.log; exit 1; }

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow/lib/merge_gds.py
	$(GDS_RUN) flow/lib/merge_gds.py -rd def_file=$(FLOW_BUILD)/6_final.def -rd out=$@ > $(LOGS)/6_gds.log 2>&1 || { tail -30 $(LOGS)/6_gds.log; exit 1; }

$(FLOW_BUILD)/layout.png: $(FLOW_BUILD)/6_final.odb flow/lib/picture.tcl
	DEF=$(FLOW_BUILD)/6_final.def IMAGE=$@ $(PICTURE_RUN) flow/lib/picture.tcl > $(LOGS)/6_picture.log 2>&1 || { tail -30 $(LOGS)/6_picture.log; exit 1; }

# Picture of any saved stage, for looking at work in progress: make picture STAGE=3_place
STAGE ?= 3_place
.PHONY: picture
picture:
	DEF=$(FLOW_BUILD)/$(STAGE).def IMAGE=$(FLOW_BUILD)/$(STAGE).png $(PICTURE_RUN) flow/lib/picture.tcl > $(LOGS)/picture_$(STAGE).log 2>&1 || { tail -30 $(LOGS)/picture_$(STAGE).log; exit 1; }

# Timing of a routed database under other constraints, such as a speed grade's:
# make retime RETIME_DB=build/penola_dsc_b/6_final.odb RETIME_SDC=constraints/penola_dsc_b146.func.sdc
RETIME_DB ?= $(FLOW_BUILD)/6_final.odb
RETIME_SPEF ?= $(basename $(RETIME_DB)).spef
RETIME_SDC ?= $(FUNC_SDC)
RETIME_REPORT ?= $(basename $(RETIME_DB)).retime.rpt
.PHONY: retime
retime:
	RETIME_DB=$(RETIME_DB) RETIME_SPEF=$(RETIME_SPEF) RETIME_SDC=$(RETIME_SDC) RETIME_REPORT=$(RETIME_REPORT) \
		$(PNR_RUN) flow/lib/retime.tcl > $(LOGS)/retime.log 2>&1 || { tail -30 $(LOGS)/retime.log; exit 1; }
	@cat $(RETIME_REPORT)
