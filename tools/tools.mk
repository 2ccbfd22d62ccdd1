# Tools of the flow. Nothing outside tools/ names them.

THREADS ?= 8

# Synthesis: tools/synth.tcl TOP RESULTS SDC RTL...
SYNTH_TOOL ?= gatesyn
SYNTH_RUN = THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# Place and route: one script per stage, in OpenROAD's Tcl
PNR_TOOL ?= laypnr
PNR_RUN = THREADS=$(THREADS) $(PNR_TOOL) -no_splash -threads $(THREADS) -exit

# Pictures (the router's database is not readable by OpenROAD, so they go by DEF)
OPENROAD ?= openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit

# GDS merge
KLAYOUT ?= klayout
GDS_RUN = $(KLAYOUT) -zz -r

# Simulation and equivalence
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Versions go into every stage's checksum, so a new tool redoes the stages it runs
TOOL_VERSIONS = { $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; } 2>&1 | grep -v '^generated-by'
