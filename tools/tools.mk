# Tools of the flow. Nothing outside tools/ names them.

THREADS ?= 8

# Synthesis: tools/synth.tcl TOP RESULTS SDC RTL...
SYNTH_TOOL ?= gatesyn
SYNTH_RUN = THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# Place and route: one script per stage, in OpenROAD's Tcl, with the tool's own commands
# behind the procedures of PNR_COMMANDS
PNR_TOOL ?= laypnr
# Exported, because the hand-off's OpenROAD sessions share the flow's common script
export PNR_COMMANDS = tools/pnr_commands.tcl
# The same for the routed hold round on sign-off's parasitics (stage 5_3_eco) alone
export PNR_ECO_COMMANDS = tools/pnr_eco_commands.tcl
PNR_RUN = THREADS=$(THREADS) $(PNR_TOOL) -no_splash -threads $(THREADS) -exit

# Lines of the synthesis log worth printing: cells, area and the timing estimate (FLOW-040)
SYNTH_SUMMARY = grep -E 'FLOW-040|^cells|^area'

# Pictures (the router's database is not readable by OpenROAD, so they go by DEF)
OPENROAD ?= openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit

# GDS merge
KLAYOUT ?= klayout
GDS_RUN = $(KLAYOUT) -zz -r

# RTL elaboration for the structural checks
YOSYS ?= yosys

# Simulation and equivalence
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Versions go into every stage's checksum, so a new tool redoes the stages it runs
TOOL_VERSIONS = { $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; } 2>&1 | grep -v '^generated-by'
