# Lane partition: synthesis, floorplan, scan and placement

LANE := mrdb_lane
LANE_BUILD := $(BUILD)/$(LANE)$(GRADE_SUFFIX)
# The top instantiates the lane without an override, so the depth is the RTL's
ALIGN_DEPTH := $(shell sed -n 's/.*parameter int ALIGN_DEPTH = \([0-9]*\).*/\1/p' rtl/mrdb_lane.sv)
LANE_RTL_FILES = $(sort $(wildcard rtl/lane_*.sv)) rtl/mrdb_lane.sv
LANE_RTL ?= $(call grade_rtl,rtl/mrdb_pkg.sv $(wildcard rtl/cell_*.sv) $(LANE_RTL_FILES))
LANE_SDC ?= constraints/mrdb_lane_mr.sdc
LANE_SHIFT_SDC ?= constraints/mrdb_lane_shift.sdc
LANE_SCRIPTS := flow/common/flow.tcl flow/mrdb_lane/setup.tcl

lane_env = FLOW_BLOCK=$(LANE) FLOW_GRADE=$(GRADE) FLOW_ROOT=$(abspath $(LANE_BUILD)) FLOW_SDC=$(abspath $(LANE_SDC)) FLOW_SHIFT_SDC=$(abspath $(LANE_SHIFT_SDC)) \
  FLOW_NETLIST=$(abspath $(LANE_BUILD))/synth/$(LANE).v FLOW_TOP_NETLIST=$(abspath $(BUILD))/mrdb/synth/mrdb.v \
  FLOW_MACRO_LEFS= FLOW_MACRO_LIBS=

# $(call lane_stage,stage): run the stage's script, keep its log, scan it
define lane_stage
	rm -f $(LANE_BUILD)/$(1)/$(LANE).odb
	mkdir -p $(LANE_BUILD)/$(1)
	$(lane_env) $(PNR_RUN) flow/mrdb_lane/$(1).tcl > $(LANE_BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/$(1)/$(1).log; exit 1; }
	$(call scan_log,$(LANE_BUILD)/$(1)/$(1).log,$(PNR_LOG_FAIL),$(LANE_BUILD)/$(1)/$(LANE).odb)
endef

# Synthesis
$(LANE_BUILD)/synth/inputs.sha: $(GRADE_SOURCES) FORCE
	$(call content_stamp,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl,$(ALIGN_DEPTH) $(FLOW_VT) $(FLOW_DONT_USE) $(FLOW_EFFORT))

$(LANE_BUILD)/synth/$(LANE).v: $(LANE_BUILD)/synth/inputs.sha
	$(call synthesize,$(LANE),$(@D),$(LANE_RTL),$(LANE_SDC),ALIGN_DEPTH=$(ALIGN_DEPTH),,)

# Floorplan
# The lane's outline is its slot in the top, so it follows the top's cells too.
$(LANE_BUILD)/floorplan/inputs.sha: $(LANE_BUILD)/synth/$(LANE).v $(BUILD)/mrdb/synth/mrdb.v FORCE
	$(call content_stamp,$(filter-out FORCE,$^) $(LANE_SDC) $(LANE_SCRIPTS) flow/mrdb/outline.tcl flow/mrdb_lane/floorplan.tcl,$(FLOW_VT))

$(LANE_BUILD)/floorplan/$(LANE).odb: $(LANE_BUILD)/floorplan/inputs.sha
	$(call lane_stage,floorplan)

# Scan
$(LANE_BUILD)/scan/inputs.sha: $(LANE_BUILD)/floorplan/$(LANE).odb FORCE
	$(call content_stamp,$(LANE_BUILD)/floorplan/$(LANE).odb $(LANE_SDC) $(LANE_SCRIPTS) flow/mrdb_lane/scan.tcl,)

$(LANE_BUILD)/scan/$(LANE).odb: $(LANE_BUILD)/scan/inputs.sha
	$(call lane_stage,scan)

# Placement
$(LANE_BUILD)/place/inputs.sha: $(LANE_BUILD)/scan/$(LANE).odb FORCE
	$(call content_stamp,$(LANE_BUILD)/scan/$(LANE).odb $(LANE_SDC) $(LANE_SCRIPTS) flow/mrdb_lane/place.tcl,$(FLOW_DONT_USE))

$(LANE_BUILD)/place/$(LANE).odb: $(LANE_BUILD)/place/inputs.sha
	$(call lane_stage,place)

# Clock trees and repair
$(LANE_BUILD)/cts/inputs.sha: $(LANE_BUILD)/place/$(LANE).odb FORCE
	$(call content_stamp,$(LANE_BUILD)/place/$(LANE).odb $(LANE_SDC) $(LANE_SHIFT_SDC) $(LANE_SCRIPTS) flow/mrdb_lane/cts.tcl,$(FLOW_DONT_USE))

$(LANE_BUILD)/cts/$(LANE).odb: $(LANE_BUILD)/cts/inputs.sha
	$(call lane_stage,cts)

# Routing and fill, which also write the final database, DEF and netlist
$(LANE_BUILD)/route/inputs.sha: $(LANE_BUILD)/cts/$(LANE).odb FORCE
	$(call content_stamp,$(LANE_BUILD)/cts/$(LANE).odb $(LANE_SDC) $(LANE_SHIFT_SDC) $(LANE_SCRIPTS) flow/mrdb_lane/route.tcl,$(FLOW_DONT_USE))

$(LANE_BUILD)/route/$(LANE).odb: $(LANE_BUILD)/route/inputs.sha
	$(call lane_stage,route)

# ECO on the routed lane
# Only for what a sign-off run leaves: it writes the final views again, and
# the GDS and views below then follow them.
$(LANE_BUILD)/eco/$(LANE).odb: $(LANE_BUILD)/route/$(LANE).odb $(LANE_SDC) $(LANE_SHIFT_SDC) flow/mrdb_lane/eco.tcl
	$(call lane_stage,eco)

LANE_FINAL := $(LANE_BUILD)/final
$(LANE_FINAL)/$(LANE).def $(LANE_FINAL)/$(LANE).spef: $(LANE_BUILD)/route/$(LANE).odb

# GDS: the final DEF with the kit's cell layouts
$(LANE_FINAL)/$(LANE).gds: $(LANE_FINAL)/$(LANE).def flow/common/gds.py
	python3 flow/common/gds.py $< $@ > $(LANE_FINAL)/gds.log 2>&1 || { tail -20 $(LANE_FINAL)/gds.log; rm -f $@; exit 1; }

# Views for the top
# The timing models are written from the MR constraints without their
# driving cells, one corner a session.
LANE_VIEW_SDC := $(LANE_BUILD)/views/$(LANE)_mr.sdc
$(LANE_VIEW_SDC): $(LANE_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(LANE_FINAL)/$(LANE)_%.lib: $(LANE_BUILD)/route/$(LANE).odb $(LANE_VIEW_SDC) flow/mrdb_lane/views.tcl
	mkdir -p $(LANE_BUILD)/views
	$(lane_env) FLOW_CORNER=$(call upper,$*) FLOW_VIEW_SDC=$(abspath $(LANE_VIEW_SDC)) \
	  $(PNR_RUN) flow/mrdb_lane/views.tcl > $(LANE_BUILD)/views/$*.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/views/$*.log; rm -f $@; exit 1; }
	$(call scan_log,$(LANE_BUILD)/views/$*.log,$(PNR_LOG_FAIL),$@)

$(LANE_FINAL)/$(LANE).lef: $(LANE_FINAL)/$(LANE)_ss.lib

upper = $(shell echo $(1) | tr a-z A-Z)
LANE_VIEWS := $(LANE_FINAL)/$(LANE).lef $(foreach corner,ss tt ff,$(LANE_FINAL)/$(LANE)_$(corner).lib)

# Picture of the placed lane, drawn from its DEF
$(LANE_BUILD)/place/$(LANE).png: $(LANE_BUILD)/place/$(LANE).odb flow/common/picture.tcl
	FLOW_DEF=$(abspath $(LANE_BUILD))/place/$(LANE).def FLOW_IMAGE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(LANE_BUILD)/place/picture.log 2>&1 || { tail -20 $(LANE_BUILD)/place/picture.log; exit 1; }

# Picture of the routed lane, small enough for the README
$(LANE_FINAL)/$(LANE).png: $(LANE_FINAL)/$(LANE).def flow/common/picture.tcl
	FLOW_DEF=$(abspath $<) FLOW_IMAGE=$(abspath $@) FLOW_PIXEL=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(LANE_FINAL)/picture.log 2>&1 || { tail -20 $(LANE_FINAL)/picture.log; exit 1; }

.PHONY: synth-lane floorplan-lane scan-lane place-lane cts-lane route-lane gds-lane views-lane picture-lane-final lane-final eco-lane lane-eco
.PHONY: picture-lane ci-lane-place eq-lane
synth-lane: $(LANE_BUILD)/synth/$(LANE).v
floorplan-lane: $(LANE_BUILD)/floorplan/$(LANE).odb
scan-lane: $(LANE_BUILD)/scan/$(LANE).odb
place-lane: $(LANE_BUILD)/place/$(LANE).odb
cts-lane: $(LANE_BUILD)/cts/$(LANE).odb
route-lane: $(LANE_BUILD)/route/$(LANE).odb
gds-lane: $(LANE_FINAL)/$(LANE).gds
views-lane: $(LANE_VIEWS)
picture-lane-final: $(LANE_FINAL)/$(LANE).png
lane-final: route-lane gds-lane views-lane picture-lane-final
eco-lane: $(LANE_BUILD)/eco/$(LANE).odb
lane-eco: eco-lane gds-lane views-lane picture-lane-final
picture-lane: $(LANE_BUILD)/place/$(LANE).png
lane: place-lane picture-lane

# CI: the lane through placement, held to its checks
ci-lane-place: place-lane
	@cat $(LANE_BUILD)/place/reports/checks.txt
	@grep -qx PASS $(LANE_BUILD)/place/reports/checks.txt

# Equivalence of the placed netlist with the RTL
# Scan is held off by scan_en at 0, and the scan outputs are taken off both
# sides. The check runs in the folder's real path, with its inputs below it.
LANE_CLOCKS := core_clk hwck rck0 rck1 scan_clk
LANE_LIBERTY = $(foreach vt,$(FLOW_VT),$(foreach group,SIMPLE INVBUF AO OA,$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
comma := ,
quoted_list = $(subst $() ,$(comma) ,$(foreach word,$(1),'$(word)'))

$(LANE_BUILD)/eq/report.json: $(LANE_BUILD)/place/$(LANE).odb $(LANE_BUILD)/synth/$(LANE).v
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(EQ_REF) --top $(LANE) $(addprefix $(EQ_REF_LIB) ,$(LANE_LIBERTY)) $(EQ_REF_PARAMETER) ALIGN_DEPTH=$(ALIGN_DEPTH) \
	  $(EQ_REF_REMOVE_PORT) scan_out -o $(@D)/in/reference.v $(LANE_RTL) > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }
	$(lane_env) FLOW_STAGE=place FLOW_EQ_NETLIST=$(abspath $(@D))/in/netlist.v \
	  $(PNR_RUN) flow/common/eq_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	cp -r $(LANE_BUILD)/synth/stages $(@D)/in/stages
	sed -e "s|@BLOCK@|$(LANE)|" -e "s|@LIBERTY@|$(call quoted_list,$(LANE_LIBERTY))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(LANE_CLOCKS))|" -e "s|@IGNORED@|$(call quoted_list,$(addprefix TAPCELL_ASAP7_75t_,$(FLOW_VT_TAGS)))|" \
	  -e "s|@THREADS@|$(THREADS)|" $(EQ_JOB_TEMPLATE) > $(@D)/job.yaml
	cd -P $(@D) && $(EQ_RUN) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then rm -f report.json; echo "equivalence: exit $$status"; exit 1; fi

eq-lane: $(LANE_BUILD)/eq/report.json
