# Top layout: lane abstract, floorplan, placement, checks, and the CI target

# The root Makefile sets these again after the include, to the same values.
TOP ?= mrdb
TOP_BUILD ?= $(BUILD)/$(TOP)$(GRADE_SUFFIX)

TOP_NETLIST = $(TOP_BUILD)/synth/$(TOP).v
LANE_NETLIST = $(LANE_BUILD)/synth/$(LANE).v
TOP_SCRIPTS := flow/common/flow.tcl flow/mrdb/setup.tcl flow/mrdb/outline.tcl
SRAM_LEF := $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef
SRAM_LIB := $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
PHY_VIEWS ?= views
PHY_LEFS = $(addprefix $(PHY_VIEWS)/,phy_host.lef phy_pc0.lef phy_pc1.lef)

# The PHYs' views are committed with their generator. Sign-off compares the
# committed ones with a copy built here.
PHY_VIEWS_BUILT := $(BUILD)/views
PHY_VIEW_FILES := $(foreach phy,host pc0 pc1,$(foreach ext,lef lib,$(PHY_VIEWS_BUILT)/phy_$(phy).$(ext)))
$(PHY_VIEW_FILES) &: views/phy_views.tcl
	tclsh views/phy_views.tcl $(PHY_VIEWS_BUILT)

.PHONY: phy-views
phy-views: $(PHY_VIEW_FILES)

# Lane views
# The planned abstract stands in until the lane is hardened. Point these at
# the lane flow's own LEF and Liberty to place the top around the real lane.
LANE_ABSTRACT := $(TOP_BUILD)/lane_abstract
LANE_VIEW_LEF ?= $(LANE_ABSTRACT)/$(LANE).lef
LANE_VIEW_LIB ?= $(LANE_ABSTRACT)/$(LANE).lib
LANE_VIEW_LIB_FF ?= $(LANE_VIEW_LIB)
LANE_VIEW_GDS ?= $(LANE_BUILD)/final/$(LANE).gds

TOP_SHIFT_SDC := constraints/mrdb_shift.sdc
TOP_1N_SDC ?= constraints/mrdb_1n.sdc
# At the grade the west pins come from release 1.1's, as a committed table
TOP_PIN_TABLE := $(if $(GRADE_SUFFIX),flow/mrdb/west_pins.tsv)
top_env = FLOW_BLOCK=$(TOP) FLOW_GRADE=$(GRADE) FLOW_ROOT=$(abspath $(TOP_BUILD)) FLOW_SDC=$(abspath $(TOP_SDC)) \
  FLOW_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) FLOW_1N_SDC=$(abspath $(TOP_1N_SDC)) \
  FLOW_NETLIST=$(abspath $(TOP_NETLIST)) LANE_NETLIST=$(abspath $(LANE_NETLIST)) \
  LANE_PIN_DEF=$(abspath $(LANE_PIN_DEF)) \
  FLOW_MACRO_LEFS="$(SRAM_LEF) $(abspath $(LANE_VIEW_LEF))" \
  FLOW_MACRO_LIBS="$(SRAM_LIB) $(abspath $(LANE_VIEW_LIB))" PHY_VIEWS=$(abspath $(PHY_VIEWS)) \
  FLOW_MACRO_LIBS_SS="$(SRAM_LIB) $(abspath $(LANE_VIEW_LIB))" \
  FLOW_MACRO_LIBS_FF="$(SRAM_LIB) $(abspath $(LANE_VIEW_LIB_FF))"

# SRAM view for power and IR, which sign-off reads at every corner
SRAM_POWER_LIB := $(BUILD)/constraints/fakeregfile_64x64.lib
$(SRAM_POWER_LIB): constraints/sram_power_view.tcl
	mkdir -p $(@D)
	tclsh constraints/sram_power_view.tcl $@

# $(call top_stage,stage): run the stage's script, keep its log, scan it
define top_stage
	rm -f $(TOP_BUILD)/$(1)/$(TOP).odb
	mkdir -p $(TOP_BUILD)/$(1)
	$(top_env) $(PNR_RUN) flow/mrdb/$(1).tcl > $(TOP_BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/$(1)/$(1).log; exit 1; }
	$(call scan_log,$(TOP_BUILD)/$(1)/$(1).log,$(PNR_LOG_FAIL),$(TOP_BUILD)/$(1)/$(TOP).odb)
endef

# Planned lane abstract, with the pins of the lane's floorplan
LANE_PIN_DEF = $(LANE_BUILD)/floorplan/$(LANE).def
$(LANE_ABSTRACT)/$(LANE).lef $(LANE_ABSTRACT)/$(LANE).lib &: $(LANE_NETLIST) $(TOP_NETLIST) \
    $(LANE_BUILD)/floorplan/$(LANE).odb flow/mrdb/lane_abstract.tcl flow/mrdb/outline.tcl constraints/mrdb_lane_mr.sdc
	$(top_env) tclsh flow/mrdb/lane_abstract.tcl $(LANE_ABSTRACT)

# Floorplan
$(TOP_BUILD)/floorplan/inputs.sha: $(TOP_NETLIST) $(LANE_NETLIST) $(LANE_VIEW_LEF) $(LANE_VIEW_LIB) FORCE
	$(call content_stamp,$(filter-out FORCE,$^) $(TOP_SDC) $(TOP_SCRIPTS) $(PHY_LEFS) flow/mrdb/floorplan.tcl flow/mrdb/pins.tcl flow/mrdb/pdn.tcl $(TOP_PIN_TABLE),$(FLOW_VT))

$(TOP_BUILD)/floorplan/$(TOP).odb: $(TOP_BUILD)/floorplan/inputs.sha
	$(call top_stage,floorplan)

# Scan
$(TOP_BUILD)/scan/inputs.sha: $(TOP_BUILD)/floorplan/$(TOP).odb FORCE
	$(call content_stamp,$< $(LANE_VIEW_LIB) $(TOP_SDC) $(TOP_SCRIPTS) flow/mrdb/scan.tcl,)

$(TOP_BUILD)/scan/$(TOP).odb: $(TOP_BUILD)/scan/inputs.sha
	$(call top_stage,scan)

# Placement
$(TOP_BUILD)/place/inputs.sha: $(TOP_BUILD)/scan/$(TOP).odb FORCE
	$(call content_stamp,$< $(LANE_VIEW_LIB) $(TOP_SDC) $(TOP_SCRIPTS) flow/mrdb/place.tcl,$(FLOW_DONT_USE))

$(TOP_BUILD)/place/$(TOP).odb: $(TOP_BUILD)/place/inputs.sha
	$(call top_stage,place)

# Clock trees and repair at both corners
$(TOP_BUILD)/cts/inputs.sha: $(TOP_BUILD)/place/$(TOP).odb FORCE
	$(call content_stamp,$< $(LANE_VIEW_LIB) $(LANE_VIEW_LIB_FF) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_1N_SDC) $(TOP_SCRIPTS) flow/mrdb/cts.tcl,$(FLOW_DONT_USE))

$(TOP_BUILD)/cts/$(TOP).odb: $(TOP_BUILD)/cts/inputs.sha
	$(call top_stage,cts)

# Routing and fill
$(TOP_BUILD)/route/inputs.sha: $(TOP_BUILD)/cts/$(TOP).odb FORCE
	$(call content_stamp,$< $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_1N_SDC) $(TOP_SCRIPTS) flow/mrdb/route.tcl,$(FLOW_DONT_USE))

$(TOP_BUILD)/route/$(TOP).odb: $(TOP_BUILD)/route/inputs.sha
	$(call top_stage,route)

# ECO on the routed database, in four rounds
# The first reads the flow's extraction of the route, each later one
# sign-off's extraction of the round before, and the stage after them writes
# the final views. The later rounds are there because each round's reroutes
# can detour: a net of pc0_wdata[56] read 3.3 fF in the flow and 23.3 fF in
# sign-off's extraction, and missed output setup by 26.7 ps. The rounds
# touched 524, 211 and 106 cells, and the third still left pc0_wdata[42]
# 3.1 ps short in sign-off's extraction (run after commit a862045).
# $(call top_eco,stage,from,spef with CORNER,settings)
define top_eco
	rm -f $(TOP_BUILD)/$(1)/$(TOP).odb
	mkdir -p $(TOP_BUILD)/$(1)
	$(top_env) FLOW_ECO_STAGE=$(1) FLOW_ECO_FROM=$(2) FLOW_ECO_SPEF=$(3) $(4) $(PNR_RUN) flow/mrdb/eco.tcl \
	  > $(TOP_BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(TOP_BUILD)/$(1)/$(1).log; exit 1; }
	$(call scan_log,$(TOP_BUILD)/$(1)/$(1).log,$(PNR_LOG_FAIL),$(TOP_BUILD)/$(1)/$(TOP).odb)
endef

# Sign-off's extraction of one round, from a copy of the top's sign-off
# configuration that names that round's DEF
# $(call top_eco_parasitics,stage)
define top_eco_parasitics
	rm -rf $(TOP_BUILD)/$(1)_parasitics
	mkdir -p $(TOP_BUILD)/$(1)_parasitics
	sed -e 's|^def = .*|def = "$(TOP_BUILD)/$(1)/$(TOP).def"|' -e '/^gds = /d' $(TOP_SIGNOFF) \
	  > $(TOP_BUILD)/$(1)_parasitics/$(TOP).toml
	signoff run $(TOP_BUILD)/$(1)_parasitics/$(TOP).toml --only parasitics --out $(TOP_BUILD)/$(1)_parasitics/run \
	  > $(TOP_BUILD)/$(1)_parasitics/run.log 2>&1; tail -3 $(TOP_BUILD)/$(1)_parasitics/run.log
	cp $(TOP_BUILD)/$(1)_parasitics/run/parasitics/SS.spef $(TOP_BUILD)/$(1)_parasitics/run/parasitics/FF.spef \
	  $(TOP_BUILD)/$(1)_parasitics/
endef

TOP_FINAL := $(TOP_BUILD)/final
TOP_SIGNOFF := signoff/$(TOP)$(GRADE_SUFFIX).toml
$(TOP_BUILD)/eco/inputs.sha: $(TOP_BUILD)/route/$(TOP).odb FORCE
	$(call content_stamp,$< $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_1N_SDC) $(TOP_SCRIPTS) flow/mrdb/eco.tcl,$(FLOW_DONT_USE))

$(TOP_BUILD)/eco/$(TOP).odb: $(TOP_BUILD)/eco/inputs.sha
	$(call top_eco,eco,route,$(abspath $(TOP_BUILD))/route/$(TOP).spef,)

$(TOP_BUILD)/eco_parasitics/SS.spef $(TOP_BUILD)/eco_parasitics/FF.spef &: $(TOP_BUILD)/eco/$(TOP).odb $(TOP_SIGNOFF) $(SRAM_POWER_LIB)
	$(call top_eco_parasitics,eco)

$(TOP_BUILD)/eco_signoff/$(TOP).odb: $(TOP_BUILD)/eco_parasitics/SS.spef flow/mrdb/eco.tcl
	$(call top_eco,eco_signoff,eco,$(abspath $(TOP_BUILD))/eco_parasitics/CORNER.spef,FLOW_ECO_WIDE=1)

$(TOP_BUILD)/eco_signoff_parasitics/SS.spef $(TOP_BUILD)/eco_signoff_parasitics/FF.spef &: $(TOP_BUILD)/eco_signoff/$(TOP).odb $(TOP_SIGNOFF) $(SRAM_POWER_LIB)
	$(call top_eco_parasitics,eco_signoff)

$(TOP_BUILD)/eco_third/$(TOP).odb: $(TOP_BUILD)/eco_signoff_parasitics/SS.spef flow/mrdb/eco.tcl
	$(call top_eco,eco_third,eco_signoff,$(abspath $(TOP_BUILD))/eco_signoff_parasitics/CORNER.spef,FLOW_ECO_WIDE=1)

$(TOP_BUILD)/eco_third_parasitics/SS.spef $(TOP_BUILD)/eco_third_parasitics/FF.spef &: $(TOP_BUILD)/eco_third/$(TOP).odb $(TOP_SIGNOFF) $(SRAM_POWER_LIB)
	$(call top_eco_parasitics,eco_third)

$(TOP_BUILD)/eco_last/$(TOP).odb: $(TOP_BUILD)/eco_third_parasitics/SS.spef flow/mrdb/eco.tcl
	$(call top_eco,eco_last,eco_third,$(abspath $(TOP_BUILD))/eco_third_parasitics/CORNER.spef,FLOW_ECO_WIDE=1)

$(TOP_BUILD)/eco_last_parasitics/SS.spef $(TOP_BUILD)/eco_last_parasitics/FF.spef &: $(TOP_BUILD)/eco_last/$(TOP).odb $(TOP_SIGNOFF) $(SRAM_POWER_LIB)
	$(call top_eco_parasitics,eco_last)

# Rounds that speed grade 9600 adds
# At the grade the fourth round's reroutes left an SRAM read into lane 0
# 52.8 ps short in sign-off's extraction, on a net detoured to 20 fF, which
# the swap stage cannot mend. Each further round is a closing one: on
# sign-off's extraction of the round before it mends only what misses, so
# once a round starts with every path at its margin it changes nothing, and
# the rounds after it are the same layout again.
TOP_ECO_ROUNDS := eco_last $(if $(GRADE_SUFFIX),eco_round5 eco_round6 eco_round7 eco_round8)
TOP_ECO_LAST := $(lastword $(TOP_ECO_ROUNDS))

define top_eco_round
$(TOP_BUILD)/$(2)/$(TOP).odb: $(TOP_BUILD)/$(1)_parasitics/SS.spef flow/mrdb/eco.tcl
	$$(call top_eco,$(2),$(1),$(abspath $(TOP_BUILD))/$(1)_parasitics/CORNER.spef,FLOW_ECO_CLOSING=1)

$(TOP_BUILD)/$(2)_parasitics/SS.spef $(TOP_BUILD)/$(2)_parasitics/FF.spef &: $(TOP_BUILD)/$(2)/$(TOP).odb $(TOP_SIGNOFF) $(SRAM_POWER_LIB)
	$$(call top_eco_parasitics,$(2))
endef
$(foreach index,$(wordlist 2,$(words $(TOP_ECO_ROUNDS)),1 2 3 4 5 6 7 8 9),\
  $(eval $(call top_eco_round,$(word $(index),x $(TOP_ECO_ROUNDS)),$(word $(index),$(TOP_ECO_ROUNDS)))))

# Last misses without rerouting, on sign-off's extraction of the last round,
# by swapping cells to the faster flavour of the same layout. This stage
# writes the final views.
$(TOP_BUILD)/eco_vt/$(TOP).odb: $(TOP_BUILD)/$(TOP_ECO_LAST)_parasitics/SS.spef flow/mrdb/eco_vt.tcl
	rm -f $@
	mkdir -p $(@D)
	$(top_env) FLOW_ECO_FROM=$(TOP_ECO_LAST) FLOW_ECO_SPEF=$(abspath $(TOP_BUILD))/$(TOP_ECO_LAST)_parasitics/CORNER.spef \
	  $(PNR_RUN) flow/mrdb/eco_vt.tcl \
	  > $(@D)/eco_vt.log 2>&1 || { tail -20 $(@D)/eco_vt.log; exit 1; }
	$(call scan_log,$(@D)/eco_vt.log,$(PNR_LOG_FAIL),$@)

$(TOP_FINAL)/$(TOP).def $(TOP_FINAL)/$(TOP).v: $(TOP_BUILD)/eco_vt/$(TOP).odb

# GDS: the final DEF with the kit's cells and the lane's own layout. The
# SRAM has no layout and stays a black box.
TOP_GDS_CELLS = $(foreach tag,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(LANE_VIEW_GDS)
TOP_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(SRAM_LEF) $(abspath $(LANE_VIEW_LEF))

$(TOP_FINAL)/$(TOP).gds: $(TOP_FINAL)/$(TOP).def $(LANE_VIEW_GDS) flow/mrdb/gds.py
	python3 flow/mrdb/gds.py --def $< --top $(TOP) --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(TOP_GDS_CELLS)) \
	  --allow-empty 'fakeregfile_.*' --out $@ > $(TOP_FINAL)/gds.log 2>&1 \
	  || { tail -20 $(TOP_FINAL)/gds.log; rm -f $@; exit 1; }

# Picture of the routed top, with the grid hidden so that lanes, SRAMs and
# channel show
$(TOP_FINAL)/$(TOP).png: $(TOP_FINAL)/$(TOP).def flow/mrdb/picture.tcl
	FLOW_DEF=$(abspath $<) FLOW_IMAGE=$(abspath $@) FLOW_PIXEL=0.3 \
	  FLOW_MACRO_LEFS="$(SRAM_LEF) $(abspath $(LANE_VIEW_LEF))" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/mrdb/picture.tcl \
	  > $(TOP_FINAL)/picture.log 2>&1 || { tail -20 $(TOP_FINAL)/picture.log; exit 1; }

# Picture of the placed top, drawn from its DEF
$(TOP_BUILD)/place/$(TOP).png: $(TOP_BUILD)/place/$(TOP).odb flow/common/picture.tcl
	FLOW_DEF=$(abspath $(TOP_BUILD))/place/$(TOP).def FLOW_IMAGE=$(abspath $@) \
	  FLOW_MACRO_LEFS="$(SRAM_LEF) $(abspath $(LANE_VIEW_LEF))" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(TOP_BUILD)/place/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/place/picture.log; exit 1; }

.PHONY: lane-abstract floorplan-top scan-top place-top picture-top check-top check-top-cases check-lane
.PHONY: cts-top route-top eco-top gds-top picture-top-final top-final
cts-top: $(TOP_BUILD)/cts/$(TOP).odb
route-top: $(TOP_BUILD)/route/$(TOP).odb
eco-top: $(TOP_BUILD)/eco/$(TOP).odb
gds-top: $(TOP_FINAL)/$(TOP).gds
picture-top-final: $(TOP_FINAL)/$(TOP).png
top-final: eco-top $(TOP_BUILD)/eco_vt/$(TOP).odb gds-top picture-top-final
lane-abstract: $(LANE_ABSTRACT)/$(LANE).lef
floorplan-top: $(TOP_BUILD)/floorplan/$(TOP).odb
scan-top: $(TOP_BUILD)/scan/$(TOP).odb
place-top: $(TOP_BUILD)/place/$(TOP).odb
picture-top: $(TOP_BUILD)/place/$(TOP).png
top: place-top picture-top

# Floorplan and scan targets
check-top: $(TOP_BUILD)/place/$(TOP).odb
	python3 flow/checks/floorplan.py top --def $(TOP_BUILD)/place/$(TOP).def \
	  --lef $(SRAM_LEF) --lef $(LANE_VIEW_LEF) --lane-netlist $(LANE_NETLIST) \
	  --netlist $(TOP_NETLIST) --platform $(FLOW_PLATFORM) --scripts flow/mrdb

# The same check on copies of the placed top that each break one rule: a
# lane over the north strip, a cell in an SRAM's halo, a host pin off its
# lane pin. Each copy must fail on its own rule.
TOP_BAD_FLOORPLAN := $(TOP_BUILD)/check_bad_floorplan
check-top-cases: $(TOP_BUILD)/place/$(TOP).odb flow/checks/bad_floorplan.py
	mkdir -p $(TOP_BAD_FLOORPLAN)
	for case in lane:top-lane-north cell:top-halo pin:top-pin-host-over-lane; do \
	  rule=$${case%%:*}; item=$${case#*:}; \
	  python3 flow/checks/bad_floorplan.py $$rule $(TOP_BUILD)/place/$(TOP).def $(TOP_BAD_FLOORPLAN)/$$rule.def || exit 1; \
	  ! python3 flow/checks/floorplan.py top --def $(TOP_BAD_FLOORPLAN)/$$rule.def \
	    --lef $(SRAM_LEF) --lef $(LANE_VIEW_LEF) --lane-netlist $(LANE_NETLIST) \
	    --netlist $(TOP_NETLIST) --platform $(FLOW_PLATFORM) --scripts flow/mrdb \
	    > $(TOP_BAD_FLOORPLAN)/$$rule.log || exit 1; \
	  grep "^FAIL  $$item:" $(TOP_BAD_FLOORPLAN)/$$rule.log || exit 1; \
	done

# The lane's slot in the top comes from the same outline as the top's die.
check-lane: $(LANE_BUILD)/place/$(LANE).odb $(TOP_NETLIST)
	slot=$$($(top_env) tclsh flow/mrdb/outline.tcl | sed -n 's/.* lane \([0-9.]*\) x \([0-9.]*\) um.*/\1 \2/p'); \
	python3 flow/checks/floorplan.py lane --def $(LANE_BUILD)/place/$(LANE).def \
	  --platform $(FLOW_PLATFORM) --scripts flow/mrdb_lane --slot $$slot

# CI
# Each step runs whatever the others gave, and the last line counts them.
CI_OUT := $(BUILD)/ci
CI_STEPS := bench-model ci-benches ci-bench-directed ci-bench-faults \
  ci-lane-place eq-lane ci-lane-early ci-top-place ci-top-early check-lane check-top check-top-cases \
  ci-lane-place-9600 eq-lane-9600 ci-lane-early-9600 ci-top-place-9600 ci-top-early-9600

.PHONY: ci $(filter ci-%,$(CI_STEPS))
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "--- $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "--- $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bench, mutant and coverage checks of releases 1.0 and 1.1 at both levels,
# and the benches of releases 2.1 to 2.3 at the grade, side by side, each
# printed whole when it ends
.PHONY: ci-benches ci-lane-bench ci-top-bench ci-lane-eco-bench ci-top-eco-bench ci-lane-9600-bench ci-top-9600-bench
.PHONY: ci-lane-eco22-bench ci-top-eco22-bench ci-lane-eco23-bench ci-top-eco23-bench
ci-benches:
	$(MAKE) --no-print-directory -j8 --output-sync=target ci-lane-bench ci-top-bench ci-lane-eco-bench ci-top-eco-bench \
	  ci-lane-9600-bench ci-top-9600-bench ci-lane-eco22-bench ci-top-eco22-bench ci-lane-eco23-bench ci-top-eco23-bench

ci-lane-bench:
	signoff run signoff/$(LANE).toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/lane-bench

# The directed runs outside sign-off's list, on release 2.3's bench and RTL
# at both MR periods, in the simulator
ci-bench-directed:
	$(MAKE) --no-print-directory bench-eco23-directed

# The one-line faults of tb/faults.tsv, each shown by its bench run on
# release 2.3's sources at both MR periods
ci-bench-faults:
	$(MAKE) --no-print-directory bench-faults

ci-top-bench: $(SRAM_POWER_LIB)
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top-bench

# Release 1.1: the same checks on the patched RTL and testbench
ci-lane-eco-bench: eco-sources
	signoff run signoff/$(LANE)_eco.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/lane-eco-bench

ci-top-eco-bench: $(SRAM_POWER_LIB) eco-sources
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top-eco-bench

# Release 2.0: release 1.1's sources at the grade's MR period
ci-lane-9600-bench: eco-sources
	signoff run signoff/$(LANE)_9600.toml --only lock,design,bench --out $(CI_OUT)/lane-9600-bench

ci-top-9600-bench: $(SRAM_POWER_LIB) eco-sources
	signoff run signoff/$(TOP)_9600.toml --only lock,design,bench --out $(CI_OUT)/top-9600-bench

# Release 2.2: the patched sources of eco/release-2.2 at the grade's MR period
ci-lane-eco22-bench: eco22-sources
	signoff run signoff/$(LANE)_eco22.toml --only lock,design,bench --out $(CI_OUT)/lane-eco22-bench

ci-top-eco22-bench: $(SRAM_POWER_LIB) eco22-sources
	signoff run signoff/$(TOP)_eco22.toml --only lock,design,bench --out $(CI_OUT)/top-eco22-bench

# Release 2.3: release 2.2's with the patches of eco/release-2.3
ci-lane-eco23-bench: eco23-sources
	signoff run signoff/$(LANE)_eco23.toml --only lock,design,bench --out $(CI_OUT)/lane-eco23-bench

ci-top-eco23-bench: $(SRAM_POWER_LIB) eco23-sources
	signoff run signoff/$(TOP)_eco23.toml --only lock,design,bench --out $(CI_OUT)/top-eco23-bench

# The placed top with no unconstrained endpoint, illegal cell or loose supply
ci-top-place: $(TOP_BUILD)/place/$(TOP).odb
	@cat $(TOP_BUILD)/place/reports/checks.txt
	@grep -qx PASS $(TOP_BUILD)/place/reports/checks.txt

ci-lane-early: $(LANE_BUILD)/place/$(LANE).odb
	signoff run signoff/$(LANE)$(GRADE_SUFFIX).toml --early $(LANE_BUILD)/place/$(LANE).def --out $(CI_OUT)/lane-early$(GRADE_SUFFIX)

ci-top-early: $(TOP_BUILD)/place/$(TOP).odb $(SRAM_POWER_LIB)
	signoff run signoff/$(TOP)$(GRADE_SUFFIX).toml --early $(TOP_BUILD)/place/$(TOP).def --out $(CI_OUT)/top-early$(GRADE_SUFFIX)

# The same steps for speed grade 9600, on release 2.0's sources
.PHONY: ci-lane-place-9600 eq-lane-9600 ci-lane-early-9600 ci-top-place-9600 ci-top-early-9600
ci-lane-place-9600 eq-lane-9600 ci-lane-early-9600 ci-top-place-9600 ci-top-early-9600:
	$(MAKE) --no-print-directory GRADE=9600 $(@:-9600=)
