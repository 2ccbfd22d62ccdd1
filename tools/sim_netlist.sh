#!/bin/sh
# Gate-level run of a testbench from a file list: sim_netlist.sh TOP FILELIST
# Four states with every register starting unknown, and the cells' own timing off.
exec "${SIM_TOOL:-poppy}" sim -f "$2" --top "$1" -nospecify --threads "${SIM_THREADS:-4}"
