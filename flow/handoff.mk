# Hand-off to chip integration, in build/handoff

# Final databases
# HANDOFF_FROM is the build folder whose sign-off results are handed off. It
# is only read, so it can be another checkout's build folder; the rules of the
# flow then run only where it is this checkout's own.
# HANDOFF_RELEASE picks the databases: 2.3 (the default) is the write line
# ECO on release 2.2's lane, in release 2.0's top, 2.2 the centring ECO lane
# in release 2.0's top, 2.1 and 2.0 share the layout of speed grade 9600
# and differ in their testbench alone, 1.1 is the ECO lane in the release 1.0
# top, 1.0 the release before that ECO. Each release has its own folder.
HANDOFF_FROM ?= $(BUILD)
HANDOFF_RELEASE ?= 2.3
HANDOFF_GRADE := $(filter 2.0 2.1 2.2 2.3,$(HANDOFF_RELEASE))
HANDOFF_SUFFIX := $(if $(filter 2.3,$(HANDOFF_RELEASE)),_eco23,$(if $(filter 2.2,$(HANDOFF_RELEASE)),_eco22,$(if $(HANDOFF_GRADE),_9600,$(if $(filter 1.0,$(HANDOFF_RELEASE)),,_eco))))
HANDOFF_LANE_DIR := $(LANE)$(HANDOFF_SUFFIX)
HANDOFF_TOP_DIR := $(TOP)$(HANDOFF_SUFFIX)
HANDOFF := $(BUILD)/handoff$(if $(filter 2.3,$(HANDOFF_RELEASE)),,-$(HANDOFF_RELEASE))
HANDOFF_CORNERS := ss tt ff
HANDOFF_LANE_FINAL := $(HANDOFF_FROM)/$(HANDOFF_LANE_DIR)/final
HANDOFF_TOP_STAGE := $(if $(wildcard $(HANDOFF_FROM)/$(HANDOFF_TOP_DIR)/final/$(TOP).odb),final,eco)
HANDOFF_TOP_DB := $(HANDOFF_FROM)/$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE)/$(TOP).odb
HANDOFF_TOP_NETLIST := $(HANDOFF_FROM)/$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE)/$(TOP).v
HANDOFF_SIGNOFF := $(HANDOFF_FROM)/signoff
HANDOFF_SDCS := $(foreach level,$(TOP) $(LANE),$(foreach mode,mr 1n shift,constraints/$(level)_$(mode).sdc))
# Releases 2.0 to 2.3 serve both grades: MR mode at 1.2 and 1.1 GHz, and
# 1N mode with the MR PLL at either rate. Their lane takes the SRAM data from
# 100 ps at the earliest in every mode, so its files are the grade's own.
ifneq ($(HANDOFF_GRADE),)
HANDOFF_SDCS := $(addprefix constraints/,mrdb_mr_9600.sdc mrdb_mr.sdc mrdb_1n_9600.sdc mrdb_1n.sdc mrdb_shift.sdc \
  mrdb_lane_mr_9600.sdc mrdb_lane_mr_9600_at_8800.sdc mrdb_lane_1n_9600.sdc mrdb_lane_shift_9600.sdc)
endif
PYTHON_EXE ?= python3

handoff_level_files = $(HANDOFF)/gds/$(1).gds $(HANDOFF)/lef/$(1).lef $(HANDOFF)/netlist/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(1)_$(corner).lib $(HANDOFF)/spef/$(1)_$(corner).spef)
HANDOFF_FILES := $(call handoff_level_files,$(LANE)) $(call handoff_level_files,$(TOP)) \
  $(addprefix $(HANDOFF)/sdc/,$(notdir $(HANDOFF_SDCS)))

.PHONY: handoff handoff-2.2 handoff-2.1 handoff-2.0 handoff-1.1 handoff-1.0 handoff-release handoff-files handoff-cases
# The top was built and signed off on the lane's final views, which make
# signoff passes on its command line. Without them the top's rules would
# see the lane's early abstract and start the top again. The rules of
# releases 2.0 to 2.3 are those of their grade.
handoff:
	$(MAKE) --no-print-directory GRADE=9600 HANDOFF_RELEASE=2.3 handoff-release

handoff-2.2:
	$(MAKE) --no-print-directory GRADE=9600 HANDOFF_RELEASE=2.2 handoff-release

handoff-2.1:
	$(MAKE) --no-print-directory GRADE=9600 HANDOFF_RELEASE=2.1 handoff-release

handoff-2.0:
	$(MAKE) --no-print-directory GRADE=9600 HANDOFF_RELEASE=2.0 handoff-release

handoff-1.1:
	$(MAKE) --no-print-directory HANDOFF_RELEASE=1.1 handoff-release

handoff-1.0:
	$(MAKE) --no-print-directory HANDOFF_RELEASE=1.0 handoff-release

handoff-release:
	$(MAKE) --no-print-directory $(LANE_FINAL_VIEWS) handoff-files

handoff-files: $(HANDOFF)/MANIFEST

# GDS
# The flow's own merges are handed off as they are: the lane with the kit's
# cells, and the top with the kit's cells and the lane's GDS under its eight
# instances. The kit has no layout of the SRAM, so its cell stays empty under
# its LEF name.
$(HANDOFF)/gds/$(LANE).gds: $(HANDOFF_LANE_FINAL)/$(LANE).gds flow/handoff/gds_contents.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/gds_contents.py $< $(LANE) > $(@D)/$(LANE).txt
	cp $< $@

$(HANDOFF)/gds/$(TOP).gds: $(HANDOFF_FROM)/$(HANDOFF_TOP_DIR)/final/$(TOP).gds flow/handoff/gds_contents.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/gds_contents.py $< $(TOP) > $(@D)/$(TOP).txt
	cp $< $@

# Netlists, scan chains stitched, fill and taps left out
$(HANDOFF)/netlist/$(LANE).v: $(HANDOFF_LANE_FINAL)/$(LANE).v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/netlist/$(TOP).v: $(HANDOFF_TOP_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# Parasitics
# These are sign-off's own extractions, which its timing read. The kit has
# one set of RC rules, so the three corners hold the same extraction. Each
# is taken only while its level's layout is the one that sign-off read.
$(HANDOFF)/spef/$(LANE)_%.spef: $(HANDOFF_SIGNOFF)/$(HANDOFF_LANE_DIR)/report.json $(HANDOFF_LANE_FINAL)/$(LANE).def
	mkdir -p $(@D)
	python3 flow/handoff/signoff_inputs.py $< $(HANDOFF_FROM) $(HANDOFF_LANE_DIR)/final/$(LANE).def
	cp $(HANDOFF_SIGNOFF)/$(HANDOFF_LANE_DIR)/parasitics/$(call upper,$*).spef $@

$(HANDOFF)/spef/$(TOP)_%.spef: $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_DIR)/report.json $(HANDOFF_FROM)/$(HANDOFF_TOP_DIR)/final/$(TOP).def
	mkdir -p $(@D)
	python3 flow/handoff/signoff_inputs.py $< $(HANDOFF_FROM) $(HANDOFF_TOP_DIR)/final/$(TOP).def
	cp $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_DIR)/parasitics/$(call upper,$*).spef $@

# Lane views
# The lane flow writes them one corner a session, from its MR constraints
# without driving cells, and the top was built and signed off on them.
$(HANDOFF)/lib/$(LANE)_%.lib: $(HANDOFF_LANE_FINAL)/$(LANE)_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lef/$(LANE).lef: $(HANDOFF_LANE_FINAL)/$(LANE).lef
	mkdir -p $(@D)
	cp $< $@

# Top views
# One corner a session, each with the lane's view of the same corner, from
# the MR constraints without driving cells and sign-off's parasitics. The
# abstract comes from the SS session.
# The Makefile sets the top's constraints of release 1.0 after including this
# file, so the rule names them itself.
HANDOFF_VIEW_SDC := $(HANDOFF)/views/$(TOP)_mr.sdc
HANDOFF_TOP_SDC := constraints/$(TOP)_mr$(GRADE_SUFFIX).sdc
$(HANDOFF_VIEW_SDC): $(HANDOFF_TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/lib/$(TOP)_%.lib: $(HANDOFF_TOP_DB) $(HANDOFF)/spef/$(TOP)_%.spef $(HANDOFF)/lib/$(LANE)_%.lib \
    $(HANDOFF_VIEW_SDC) flow/handoff/top_views.tcl flow/mrdb/setup.tcl
	mkdir -p $(@D) $(HANDOFF)/views $(HANDOFF)/lef
	FLOW_BLOCK=$(TOP) FLOW_CORNER=$(call upper,$*) FLOW_VIEW_SDC=$(abspath $(HANDOFF_VIEW_SDC)) \
	  FLOW_MACRO_LIBS_$(call upper,$*)="$(SRAM_LIB) $(abspath $(HANDOFF)/lib/$(LANE)_$*.lib)" \
	  HANDOFF_ODB=$(abspath $(HANDOFF_TOP_DB)) HANDOFF_SPEF=$(abspath $(HANDOFF)/spef/$(TOP)_$*.spef) \
	  HANDOFF_LIB=$(abspath $@) HANDOFF_LEF=$(abspath $(HANDOFF)/lef/$(TOP).lef) \
	  $(PNR_RUN) flow/handoff/top_views.tcl > $(HANDOFF)/views/$(TOP)_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/views/$(TOP)_$*.log; rm -f $@; exit 1; }
	$(call scan_log,$(HANDOFF)/views/$(TOP)_$*.log,$(PNR_LOG_FAIL),$@)

$(HANDOFF)/lef/$(TOP).lef: $(HANDOFF)/lib/$(TOP)_ss.lib
	test -f $@

# Constraints of both levels in every mode
$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Manifest: where each file came from, and its hash
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- flow constraints || echo ' with local changes')"; \
	  echo "release $(HANDOFF_RELEASE), databases $(abspath $(HANDOFF_FROM)) $(HANDOFF_LANE_DIR) and $(HANDOFF_TOP_DIR), top stage $(HANDOFF_TOP_STAGE)"; \
	  echo "parasitics $(abspath $(HANDOFF_SIGNOFF))/*/parasitics"; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); } > $@.new
	mv $@.new $@
	cat $(HANDOFF)/gds/*.txt

# Bad input on which the parasitics guard must fail: a layout that the
# report did not read
handoff-cases:
	mkdir -p $(HANDOFF)/cases/build/$(TOP)/final
	echo '{"inputs": {"build/$(TOP)/final/$(TOP).def": "0000"}}' > $(HANDOFF)/cases/report.json
	echo 'DESIGN $(TOP) ;' > $(HANDOFF)/cases/build/$(TOP)/final/$(TOP).def
	! python3 flow/handoff/signoff_inputs.py $(HANDOFF)/cases/report.json $(HANDOFF)/cases/build $(TOP)/final/$(TOP).def

# Pin tables of the documents, from the abstracts handed off
.PHONY: pin-tables
pin-tables: flow/handoff/pin_tables.py
	test -f $(HANDOFF)/lef/$(LANE).lef -a -f $(HANDOFF)/lef/$(TOP).lef
	python3 flow/handoff/pin_tables.py $(HANDOFF)/lef/$(LANE).lef $(HANDOFF)/lef/$(TOP).lef > doc/pin_order.rst
