# Tool commands of the project's own checks, for flow/checks/checks.mk

# Simulator: four states, netlists without their timing blocks
CHECK_SIM = poppy sim --timescale 1ns/1ps --threads 2
CHECK_SIM_NETLIST = -nospecify
CHECK_SIM_DEFINE = -D
CHECK_SIM_TOP = --top

# Timer: the layout tool in OpenROAD's Tcl, linked from Liberty alone
CHECK_TIMER = laypnr -no_init -no_splash -threads 2 -exit
