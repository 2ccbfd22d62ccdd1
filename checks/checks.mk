# Own checks: floorplan and scan plan of the placed design, utilization, scan shift, reset X, and
# the registers that drive the sine tables

DESIGN ?= penola_dsc
FLOW_BUILD ?= build/$(DESIGN)
CHECK_BUILD = build/checks
CHECK_PYTHON ?= python3
CHECK_OPENROAD = $(OPENROAD) -no_splash -exit
CHECK_SIM = env SIM_TOOL=$(SIM_TOOL) tools/sim_netlist.sh
export CHECK_SIM

# Inputs: the placed DEF, the routed DEF and the stitched netlist of the flow
CHECK_DEF ?= $(FLOW_BUILD)/3_place.def
CHECK_REVISION ?= A
UTILIZATION_DEF ?= $(FLOW_BUILD)/6_final.def
# The specification's ceiling, which revision B must meet
UTILIZATION_MAX ?= 65.0
CHECK_NETLIST ?= $(FLOW_BUILD)/6_final.v
XPROP_NETLIST ?= $(CHECK_NETLIST)

# An OpenROAD run whose log keeps only the check's own lines
define layout_check
	@mkdir -p $(CHECK_BUILD)
	@CHECK_ARGS="$(2)" $(CHECK_OPENROAD) $(1) > $(CHECK_BUILD)/$(3).log 2>&1; status=$$?; \
	grep -v '^\[INFO' $(CHECK_BUILD)/$(3).log; exit $$status
endef

.PHONY: checks check-floorplan check-utilization check-scan-shift check-xprop check-table-inputs check-negative flow-gate
checks: check-floorplan check-utilization check-scan-shift check-xprop check-table-inputs

# BEFORE_STITCHING=1 lets a stage ahead of scan stitching pass without chains.
check-floorplan:
	$(call layout_check,checks/floorplan.tcl,-def $(CHECK_DEF) -design $(DESIGN) -revision $(CHECK_REVISION) -release 1.2 $(if $(filter 1,$(BEFORE_STITCHING)),-before_stitching),floorplan)

check-utilization:
	$(call layout_check,checks/utilization.tcl,-def $(UTILIZATION_DEF) -design $(DESIGN) -max $(UTILIZATION_MAX),utilization)

check-scan-shift: $(filter $(CHECK_BUILD)/%,$(CHECK_NETLIST))
	$(CHECK_PYTHON) checks/scan_shift.py --netlist $(CHECK_NETLIST) --build $(CHECK_BUILD)/scan_shift

check-xprop: $(filter $(CHECK_BUILD)/%,$(XPROP_NETLIST))
	$(CHECK_PYTHON) checks/xprop.py --netlist $(XPROP_NETLIST) --build $(CHECK_BUILD)/xprop

# Sine-table inputs on the elaborated RTL, ahead of synthesis
TABLE_FILES ?= rtl/files.f
TABLE_CHECK = $(CHECK_PYTHON) checks/table_inputs.py --yosys $(YOSYS)

check-table-inputs:
	$(TABLE_CHECK) -f $(TABLE_FILES) --build $(CHECK_BUILD)/table_inputs

# Netlist of a saved stage, for the simulations ahead of routing:
# make check-scan-shift CHECK_NETLIST=build/checks/penola_dsc/3_place.v
$(CHECK_BUILD)/$(notdir $(FLOW_BUILD))/%.v: $(FLOW_BUILD)/%.def checks/write_netlist.tcl
	@mkdir -p $(@D)
	$(call layout_check,checks/write_netlist.tcl,-def $< -out $@ -design $(DESIGN),write_netlist_$*)

# Every check must fail on its bad input with the expected line, and pass on the good one.
NEGATIVE = $(CHECK_BUILD)/negative
CASES = tests/cases/checks

comma := ,

# $(call expect,NAME,PASS or FAIL,EXPECTED LINE,COMMAND)
define expect
	@mkdir -p $(NEGATIVE)
	@$(4) > $(NEGATIVE)/$(1).log 2>&1; status=$$?; \
	if [ "$(2)" = FAIL ] && [ $$status -eq 0 ]; then echo "$(1): passed, expected a failure"; exit 1; fi; \
	if [ "$(2)" = PASS ] && [ $$status -ne 0 ]; then echo "$(1): failed, expected a pass"; tail -5 $(NEGATIVE)/$(1).log; exit 1; fi; \
	if ! grep -qF -- '$(3)' $(NEGATIVE)/$(1).log; then echo "$(1): no line '$(3)'"; tail -5 $(NEGATIVE)/$(1).log; exit 1; fi; \
	echo "$(1): $(2) as expected, '$(3)'"
endef

FLOORPLAN_RUN = CHECK_ARGS="-def $(CASES)/$(1) $(2)" $(CHECK_OPENROAD) checks/floorplan.tcl
UTILIZATION_RUN = CHECK_ARGS="-def $(CASES)/$(1)" $(CHECK_OPENROAD) checks/utilization.tcl
SAME_RUN = $(CHECK_PYTHON) checks/same_layout.py --reference $(CASES)/same_layout_reference.def --design $(CASES)/$(1)
SAME_RUN_PINS = $(CHECK_PYTHON) checks/same_layout.py --reference $(CASES)/same_layout_pins_reference.def --design $(CASES)/$(1)
# A digest of the first layout, written here, against the second
SAME_DIGEST_RUN = $(CHECK_PYTHON) checks/same_layout.py --design $(CASES)/$(1) --write-digest "case $(1)" > $(NEGATIVE)/$(basename $(1)).digest \
	&& $(CHECK_PYTHON) checks/same_layout.py --reference $(NEGATIVE)/$(basename $(1)).digest --design $(CASES)/$(2)
SCAN_RUN = $(CHECK_PYTHON) checks/scan_shift.py --chains 2 --netlist $(CASES)/$(1) --build $(NEGATIVE)/$(basename $(1))
XPROP_RUN = $(CHECK_PYTHON) checks/xprop.py --netlist $(CASES)/$(1) --build $(NEGATIVE)/$(basename $(1))
TABLE_RUN = $(TABLE_CHECK) --top $(basename $(1)) --build $(NEGATIVE)/$(basename $(1)) $(CASES)/$(1)
RESET_TREE_RUN = CHECK_ARGS="-def $(CASES)/$(1) $(2)" $(CHECK_OPENROAD) checks/reset_tree.tcl
# The reset tree cases are timed on the flow's cell library: the uneven skew case reads 0.650 ns on
# the kit's revision 0.1.4 (0.649 ns on the platform's revision 0.1.3, release 1.2).
GATE_RUN = CHECK_ARGS="-def $(CASES)/floorplan_good.def -spef $(CASES)/$(1)/missing.spef -reports $(CASES)/$(1) -pending $(2)" $(CHECK_OPENROAD) checks/flow_gate.tcl

check-negative:
	$(call expect,floorplan_good,PASS,FLOORPLAN PASS,$(call FLOORPLAN_RUN,floorplan_good.def))
	$(call expect,floorplan_pin_side,FAIL,pins: sample_valid[1] is on the south,$(call FLOORPLAN_RUN,floorplan_pin_side.def))
	$(call expect,floorplan_macro_r90,FAIL,is R90$(comma) expected R0 or MX,$(call FLOORPLAN_RUN,floorplan_macro_r90.def))
	$(call expect,floorplan_over_ceiling,FAIL,of the core is over the bound of 65.0%,$(call FLOORPLAN_RUN,floorplan_over_ceiling.def,-revision B))
	$(call expect,floorplan_broken_chain,FAIL,chains: chain 3 is broken after chain3_reg,$(call FLOORPLAN_RUN,floorplan_broken_chain.def))
	$(call expect,floorplan_chain_clock,FAIL,chains: chain3_reg is clocked by pclk but is on chain 3,$(call FLOORPLAN_RUN,floorplan_chain_clock.def))
	$(call expect,floorplan_sync_end,FAIL,chains: chain 14 ends on chain14_reg$(comma) the first stage of a synchronizer,$(call FLOORPLAN_RUN,floorplan_sync_end.def))
	$(call expect,floorplan_unstitched,FAIL,chains: not stitched,$(call FLOORPLAN_RUN,floorplan_unstitched.def))
	$(call expect,floorplan_before_stitching,PASS,the stage precedes stitching,$(call FLOORPLAN_RUN,floorplan_unstitched.def,-before_stitching))
	$(call expect,floorplan_top_metal2,FAIL,specialnets VDD uses TopMetal2,$(call FLOORPLAN_RUN,floorplan_top_metal2.def))
	$(call expect,floorplan_regions_good,PASS,regions      pass  2 transport registers,$(call FLOORPLAN_RUN,floorplan_regions_good.def,-release 1.2))
	$(call expect,floorplan_regions_transport_west,FAIL,_DFF_PP0_ is 726.2 um from the east core edge,$(call FLOORPLAN_RUN,floorplan_regions_transport_west.def,-release 1.2))
	$(call expect,floorplan_regions_word_far,FAIL,_DFF_PP0_ is 96.0 um from the pin edge of its sine table,$(call FLOORPLAN_RUN,floorplan_regions_word_far.def,-release 1.2))
	$(call expect,utilization_good,PASS,FIGURE utilization_pct 46.34,$(call UTILIZATION_RUN,floorplan_good.def))
	$(call expect,utilization_over_ceiling,FAIL,is over the ceiling of 65.0%,$(call UTILIZATION_RUN,floorplan_over_ceiling.def))
	$(call expect,same_layout_good,PASS,SAME LAYOUT PASS,$(call SAME_RUN,same_layout_good.def))
	$(call expect,same_layout_macro_moved,FAIL,RM_IHPSG13_1P_256x32_c2_bm_bist FIXED (152160 31000) FS$(comma) reference,$(call SAME_RUN,same_layout_macro_moved.def))
	$(call expect,same_layout_strap_missing,FAIL,VDD: shape missing: Metal5 2400,$(call SAME_RUN,same_layout_strap_missing.def))
	$(call expect,same_layout_pin_moved,FAIL,pin rotated_valid[1]: Metal3,$(call SAME_RUN_PINS,same_layout_pin_moved.def))
	$(call expect,same_layout_digest_good,PASS,SAME LAYOUT PASS,$(call SAME_DIGEST_RUN,same_layout_pins_reference.def,same_layout_pins_reference.def))
	$(call expect,same_layout_digest_pin_moved,FAIL,pin rotated_valid[1]: Metal3,$(call SAME_DIGEST_RUN,same_layout_pins_reference.def,same_layout_pin_moved.def))
	$(call expect,same_layout_digest_strap_missing,FAIL,VDD: 1 shapes on Metal5 where the reference has 2,$(call SAME_DIGEST_RUN,same_layout_reference.def,same_layout_strap_missing.def))
	$(call expect,scan_good,PASS,SCAN_SHIFT PASS,$(call SCAN_RUN,scan_good.v))
	$(call expect,scan_broken,FAIL,chain 1 is broken after chain1_a,$(call SCAN_RUN,scan_broken.v))
	$(call expect,scan_no_enable,FAIL,chain 0: bit,$(call SCAN_RUN,scan_no_enable.v))
	$(call expect,scan_sram_enabled,FAIL,A_MEN of lane[0].u_lane.u_sine_table.u_macro is 1,$(call SCAN_RUN,scan_sram_enabled.v))
	$(call expect,xprop_good,PASS,XPROP PASS,$(call XPROP_RUN,xprop_good.v))
	$(call expect,xprop_unreset,FAIL,frame_replay = x,$(call XPROP_RUN,xprop_unreset.v))
	$(call expect,table_inputs_good,PASS,memory: 6 registers (44 bits) in the input cone$(comma) 0 with,$(call TABLE_RUN,table_inputs_good.v))
	$(call expect,table_inputs_async_address,FAIL,address_held (reset rst_n$(comma) active low),$(call TABLE_RUN,table_inputs_async_address.v))
	$(call expect,gate_slack,FAIL,FAIL  worst setup slack -0.120 ns,$(call GATE_RUN,gate_bad,/dev/null))
	$(call expect,gate_markers,FAIL,FAIL  router markers after detailed routing: 1,$(call GATE_RUN,gate_bad,/dev/null))
	$(call expect,gate_supply,FAIL,FAIL  supply VDD is not in one piece,$(call GATE_RUN,gate_good,/dev/null))
	$(call expect,gate_parasitics,FAIL,FAIL  cannot read the parasitics,$(call GATE_RUN,gate_good,/dev/null))
	$(call expect,gate_listed,FAIL,OPEN  worst setup slack -0.120 ns (listed in signoff/pending as flow_setup_slack),$(call GATE_RUN,gate_bad,$(CASES)/gate_pending))
	$(call expect,reset_tree_good,PASS,0 other pins and 1 registers without reset,$(call RESET_TREE_RUN,reset_tree_good.def))
	$(call expect,reset_tree_uneven,FAIL,FAIL  levels: 2 to 3 buffers from the bypass to a sink,$(call RESET_TREE_RUN,reset_tree_uneven.def))
	$(call expect,reset_tree_fanout,FAIL,reset_tree_leaf_6_out drives 9 pins,$(call RESET_TREE_RUN,reset_tree_fanout.def))
	$(call expect,reset_tree_unreached,FAIL,FAIL  reach: 24 of 25 reset pins of clk through the tree,$(call RESET_TREE_RUN,reset_tree_unreached.def))
	$(call expect,reset_tree_skew,FAIL,FAIL  skew between columns 0.650 ns of the last sink,$(call RESET_TREE_RUN,reset_tree_skew.def))
	$(call expect,reset_tree_parasitics,FAIL,FAIL  cannot read the parasitics,$(call RESET_TREE_RUN,reset_tree_good.def,-spef $(CASES)/reset_tree_missing.spef))
	$(call expect,reset_tree_none,FAIL,FAIL  no tree: no synchronizer register,$(call RESET_TREE_RUN,floorplan_good.def))

# Landing gate on the flow's last stage
flow-gate:
	$(call layout_check,checks/flow_gate.tcl,-def $(FLOW_BUILD)/6_final.def -spef $(FLOW_BUILD)/6_final.spef -design $(DESIGN) -reports $(FLOW_BUILD)/reports,flow_gate)

# Core reset release tree of the speed grade, on its routed layout and extracted wires. Revisions A
# and B release the reset through repair buffers and have no such tree.
RESET_TREE_DEF ?= $(FLOW_BUILD)/6_final.def
RESET_TREE_SPEF ?= $(FLOW_BUILD)/6_final.spef
.PHONY: check-reset-tree
check-reset-tree:
	$(call layout_check,checks/reset_tree.tcl,-def $(RESET_TREE_DEF) -spef $(RESET_TREE_SPEF) -design $(DESIGN),reset_tree)

# Revision A held to its release 1.1 layout: outline, pins and pin order, macros and every supply
# shape, against a digest of that layout
SAME_LAYOUT_A_DIGEST = checks/revision_a_release_1_1.digest
.PHONY: check-same-layout-a
check-same-layout-a:
	$(CHECK_PYTHON) checks/same_layout.py --reference $(SAME_LAYOUT_A_DIGEST) --design $(FLOW_BUILD)/6_final.def
