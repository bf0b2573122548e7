# Tool commands of the flow, for the Makefile and its includes

SYNTH := gatesyn
PNR := laypnr
EQ := eqcheck
SIM := poppy

THREADS ?= 6

# Synthesis of one block, from the FLOW_ variables in the environment
SYNTH_RUN = $(SYNTH) $(CURDIR)/tools/synth.tcl

# Layout scripts, in OpenROAD's Tcl
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence: a word-level reference of the RTL, then the check of a job file
EQ_REF = $(SYNTH) ref --threads $(THREADS)
EQ_REF_LIB = --lib
EQ_REF_PARAMETER = -G
EQ_REF_REMOVE_PORT = --remove-port
EQ_RUN = $(EQ) --config
EQ_JOB_TEMPLATE = $(CURDIR)/tools/eqcheck/job.yaml.in

# Log lines that fail a layout stage in CI: an SDC object that matches nothing,
# and errors that the scripts caught
PNR_LOG_FAIL = \[WARNING STA-0(351|363|366|440|471)\]|^\[ERROR
SYNTH_LOG_FAIL = \[SDC-002\]|^ERROR
