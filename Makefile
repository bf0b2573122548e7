# MRDB core: synthesis, layout and checks
#
# build/ may be a link to a cache or a plain folder; each rule makes the
# folders it writes.

BUILD := build
export FLOW_REPO := $(CURDIR)
export FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
export FLOW_SDC_HELPERS := /opt/signoff

# Cells
# Flops with a Q output have no scan twin, so every register maps to a QN flop.
# The platform's thin cells are left out for routability, and latches are put
# in by the scan script alone.
export FLOW_VT := RVT LVT
export FLOW_VT_TAGS := R L
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*
export FLOW_THREADS = $(THREADS)
export FLOW_EFFORT ?= medium

.PHONY: all lane top clean FORCE
FORCE:
all: lane

include tools/tools.mk

# Stage inputs
# A stage is redone when the content of its inputs changes, not their dates:
# its stamp is rewritten only when the hash of the files and settings differs.
# The new hash goes to a file of the shell's own, since steps of make
# signoff that run side by side can stamp a shared stage at once.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# Log scan
# $(call scan_log,log,patterns,results) fails when the log has a line that
# matches, and then removes the stage's results so that it is run again.
define scan_log
	@if grep -E '$(2)' $(1) > $(1).failures; then \
	  echo "$(1): lines that fail the stage"; cat $(1).failures; rm -f $(3); exit 1; fi
endef

# Synthesis of one block
# $(call synthesize,block,folder,rtl,sdc,parameters,black boxes,macro libs)
# writes the flat netlist, then counts cells by unit in a run that keeps the
# hierarchy (folder/units).
synthesis_env = FLOW_BLOCK=$(1) FLOW_OUT=$(abspath $(2)) FLOW_RTL="$(abspath $(3))" \
  FLOW_SDC=$(abspath $(4)) FLOW_PARAMS="$(5)" FLOW_BLACKBOX="$(6)" FLOW_MACRO_LIBS="$(7)"

define synthesize
	rm -f $(2)/$(1).v
	$(synthesis_env) FLOW_UNITS= $(SYNTH_RUN) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	$(call scan_log,$(2)/synth.log,$(SYNTH_LOG_FAIL),$(2)/$(1).v)
	$(synthesis_env) FLOW_UNITS=$(abspath $(2))/units $(SYNTH_RUN) > $(2)/units.log 2>&1 \
	  || { tail -20 $(2)/units.log; rm -f $(2)/$(1).v; exit 1; }
endef

include flow/grade.mk
include flow/lane.mk
-include flow/top.mk
-include tools/sim.mk
-include tb/bench.mk
-include protocol/model.mk
-include tools/lane_backend.mk
-include tools/top_backend.mk
-include tools/checks.mk
-include flow/signoff.mk
-include flow/checks/checks.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/eco22.mk
-include flow/eco23.mk

# Top synthesis
# The lane is a hardened partition and stays a box, declared by its RTL. The
# SRAM is a cell of its own Liberty, which is read last.
TOP := mrdb
TOP_BUILD := $(BUILD)/$(TOP)$(GRADE_SUFFIX)
TOP_RTL ?= $(call grade_rtl,rtl/mrdb_pkg.sv $(wildcard rtl/cell_*.sv) $(sort $(wildcard rtl/top_*.sv)) $(LANE_RTL_FILES) rtl/mrdb.sv)
TOP_SDC ?= constraints/mrdb_mr.sdc
TOP_MACRO_LIBS := $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
TOP_BOXES := mrdb_lane

$(TOP_BUILD)/synth/inputs.sha: $(GRADE_SOURCES) FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(FLOW_VT) $(FLOW_DONT_USE) $(FLOW_EFFORT) $(TOP_BOXES))

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth/inputs.sha
	$(call synthesize,$(TOP),$(@D),$(TOP_RTL),$(TOP_SDC),,$(TOP_BOXES),$(TOP_MACRO_LIBS))

.PHONY: synth-top
synth-top: $(TOP_BUILD)/synth/$(TOP).v

clean:
	rm -rf $(BUILD)/$(LANE) $(BUILD)/$(TOP)/synth
