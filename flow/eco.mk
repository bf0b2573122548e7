# Release 1.1: a functional ECO on the release 1.0 databases
#
# The RTL, testbench and layout scripts of release 1.0 stay as they are, so
# that make still builds its databases. The ECO's changes to the RTL and the
# testbench are patches in eco/, applied here to a copy. The patched lane is
# synthesized as the frozen one is, and a scripted stage copies its changed
# cones into the routed release 1.0 lane. The top keeps its layout and takes
# the new lane's views.

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/cells/*.sv))

# Patched copy of the sources
$(ECO_SRC)/inputs.sha: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_COPIED),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# Synthesis of the patched lane, with the frozen lane's script and settings
LANE_ECO := $(LANE)_eco
LANE_ECO_BUILD := $(BUILD)/$(LANE_ECO)
LANE_ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(LANE_RTL))

$(LANE_ECO_BUILD)/synth/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(LANE_ECO_RTL) $(LANE_SDC) tools/synth.tcl,$(ALIGN_DEPTH) $(FLOW_VT) $(FLOW_DONT_USE) $(FLOW_EFFORT))

$(LANE_ECO_BUILD)/synth/$(LANE).v: $(LANE_ECO_BUILD)/synth/inputs.sha
	$(call synthesize,$(LANE),$(@D),$(LANE_ECO_RTL),$(LANE_SDC),ALIGN_DEPTH=$(ALIGN_DEPTH),,)

.PHONY: synth-lane-eco
synth-lane-eco: $(LANE_ECO_BUILD)/synth/$(LANE).v

# Changed cones
# The RTL patch changes the next state of the PRBS checkers' error flags
# alone, so those registers' cones are copied. The other registers keep the
# release's logic, and sign-off's equivalence with the new netlist proves
# them.
ECO_REGISTERS := u_host_checker.errors* u_dram_checker.errors*
LANE_ECO_CELL_LEFS = $(foreach tag,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

$(LANE_ECO_BUILD)/eco/patch.tcl: $(LANE_BUILD)/synth/$(LANE).v $(LANE_ECO_BUILD)/synth/$(LANE).v flow/mrdb_lane/eco_cones.py
	mkdir -p $(@D)
	python3 flow/mrdb_lane/eco_cones.py $(LANE_BUILD)/synth/$(LANE).v $(LANE_ECO_BUILD)/synth/$(LANE).v \
	  $(addprefix --lef ,$(LANE_ECO_CELL_LEFS)) $(addprefix --registers ,$(ECO_REGISTERS)) --out $@ \
	  > $(@D)/cones.log || { cat $(@D)/cones.log; rm -f $@; exit 1; }
	cat $(@D)/cones.log

# ECO stage on the routed release 1.0 lane
lane_eco_env = $(subst FLOW_ROOT=$(abspath $(LANE_BUILD)),FLOW_ROOT=$(abspath $(LANE_ECO_BUILD)),$(lane_env)) \
  FLOW_ECO_START=$(abspath $(LANE_BUILD))/final/$(LANE).odb FLOW_ECO_SPEF=$(abspath $(LANE_BUILD))/final/$(LANE).spef \
  FLOW_ECO_PATCH=$(abspath $(LANE_ECO_BUILD))/eco/patch.tcl

$(LANE_ECO_BUILD)/eco/inputs.sha: $(LANE_BUILD)/route/$(LANE).odb $(LANE_ECO_BUILD)/eco/patch.tcl FORCE
	$(call content_stamp,$(LANE_BUILD)/final/$(LANE).odb $(LANE_BUILD)/final/$(LANE).spef $(LANE_ECO_BUILD)/eco/patch.tcl \
	  $(LANE_SDC) $(LANE_SHIFT_SDC) $(LANE_SCRIPTS) flow/mrdb_lane/eco_patch.tcl,$(FLOW_DONT_USE))

# The stage fails if a wire of the first synchronizer stages changed.
$(LANE_ECO_BUILD)/eco/$(LANE).odb: $(LANE_ECO_BUILD)/eco/inputs.sha flow/mrdb_lane/eco_wires.py
	rm -f $@
	$(lane_eco_env) $(PNR_RUN) flow/mrdb_lane/eco_patch.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	$(call scan_log,$(@D)/eco.log,$(PNR_LOG_FAIL),$@)
	python3 flow/mrdb_lane/eco_wires.py $(LANE_BUILD)/final/$(LANE).def $(LANE_ECO_BUILD)/final/$(LANE).def \
	  > $(@D)/reports/wires.txt || { cat $(@D)/reports/wires.txt; rm -f $@; exit 1; }
	cat $(@D)/reports/wires.txt

# The wire check on a copy of the ECO's DEF with one first-stage net cut
# short: it must fail on that net.
LANE_ECO_BAD_WIRES := $(LANE_ECO_BUILD)/check_bad_wires
.PHONY: check-eco-wires-cases
check-eco-wires-cases: $(LANE_ECO_BUILD)/eco/$(LANE).odb
	mkdir -p $(LANE_ECO_BAD_WIRES)
	awk '/^NETS /{nets=1} nets && !done && /u_fifo_hwck_skew/ {cut=1} cut && /^ *NEW /{cut=0; done=1; next} {print}' \
	  $(LANE_ECO_BUILD)/final/$(LANE).def > $(LANE_ECO_BAD_WIRES)/$(LANE).def
	! python3 flow/mrdb_lane/eco_wires.py $(LANE_BUILD)/final/$(LANE).def $(LANE_ECO_BAD_WIRES)/$(LANE).def \
	  > $(LANE_ECO_BAD_WIRES)/wires.txt
	grep "^FAIL  first-stage net" $(LANE_ECO_BAD_WIRES)/wires.txt

# Final views of the ECO lane
LANE_ECO_FINAL := $(LANE_ECO_BUILD)/final
$(LANE_ECO_FINAL)/$(LANE).def $(LANE_ECO_FINAL)/$(LANE).spef $(LANE_ECO_FINAL)/$(LANE).v: $(LANE_ECO_BUILD)/eco/$(LANE).odb

$(LANE_ECO_FINAL)/$(LANE).gds: $(LANE_ECO_FINAL)/$(LANE).def flow/common/gds.py
	python3 flow/common/gds.py $< $@ > $(LANE_ECO_FINAL)/gds.log 2>&1 || { tail -20 $(LANE_ECO_FINAL)/gds.log; rm -f $@; exit 1; }

$(LANE_ECO_FINAL)/$(LANE)_%.lib: $(LANE_ECO_BUILD)/eco/$(LANE).odb $(LANE_VIEW_SDC) flow/mrdb_lane/views.tcl
	mkdir -p $(LANE_ECO_BUILD)/views
	$(lane_eco_env) FLOW_CORNER=$(call upper,$*) FLOW_VIEW_SDC=$(abspath $(LANE_VIEW_SDC)) \
	  $(PNR_RUN) flow/mrdb_lane/views.tcl > $(LANE_ECO_BUILD)/views/$*.log 2>&1 \
	  || { tail -20 $(LANE_ECO_BUILD)/views/$*.log; rm -f $@; exit 1; }
	$(call scan_log,$(LANE_ECO_BUILD)/views/$*.log,$(PNR_LOG_FAIL),$@)

$(LANE_ECO_FINAL)/$(LANE).lef: $(LANE_ECO_FINAL)/$(LANE)_ss.lib

LANE_ECO_VIEWS := $(LANE_ECO_FINAL)/$(LANE).lef $(foreach corner,ss tt ff,$(LANE_ECO_FINAL)/$(LANE)_$(corner).lib)

$(LANE_ECO_FINAL)/$(LANE).png: $(LANE_ECO_FINAL)/$(LANE).def flow/common/picture.tcl
	FLOW_DEF=$(abspath $<) FLOW_IMAGE=$(abspath $@) FLOW_PIXEL=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(LANE_ECO_FINAL)/picture.log 2>&1 || { tail -20 $(LANE_ECO_FINAL)/picture.log; exit 1; }

.PHONY: eco-lane-patch lane-eco-final
eco-lane-patch: $(LANE_ECO_BUILD)/eco/$(LANE).odb
lane-eco-final: eco-lane-patch $(LANE_ECO_FINAL)/$(LANE).gds $(LANE_ECO_VIEWS) $(LANE_ECO_FINAL)/$(LANE).png

# Top of release 1.1
# The release 1.0 top, timed with the ECO lane's views, and its GDS with
# the ECO lane's layout. Its inputs are read by content, so that the release
# top is never rebuilt with the new views.
TOP_ECO_BUILD := $(BUILD)/$(TOP)_eco
TOP_ECO_FINAL := $(TOP_ECO_BUILD)/final
LANE_ECO_VIEW_LEF := $(LANE_ECO_FINAL)/$(LANE).lef
top_eco_env = $(top_env) FLOW_ROOT=$(abspath $(TOP_ECO_BUILD)) \
  FLOW_MACRO_LEFS="$(SRAM_LEF) $(abspath $(LANE_ECO_VIEW_LEF))" \
  FLOW_MACRO_LIBS="$(SRAM_LIB) $(abspath $(LANE_ECO_FINAL))/$(LANE)_ss.lib" \
  FLOW_MACRO_LIBS_SS="$(SRAM_LIB) $(abspath $(LANE_ECO_FINAL))/$(LANE)_ss.lib" \
  FLOW_MACRO_LIBS_FF="$(SRAM_LIB) $(abspath $(LANE_ECO_FINAL))/$(LANE)_ff.lib" \
  FLOW_ECO_START=$(abspath $(TOP_BUILD))/final/$(TOP).odb \
  FLOW_ECO_SPEF=$(abspath $(TOP_BUILD))/eco_last_parasitics/CORNER.spef

$(TOP_ECO_FINAL)/inputs.sha: $(LANE_ECO_VIEWS) FORCE
	$(call content_stamp,$(TOP_BUILD)/final/$(TOP).odb $(TOP_BUILD)/eco_last_parasitics/SS.spef \
	  $(TOP_BUILD)/eco_last_parasitics/FF.spef $(LANE_ECO_VIEWS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_1N_SDC) \
	  $(TOP_SCRIPTS) flow/mrdb/eco_lane.tcl,)

$(TOP_ECO_FINAL)/$(TOP).odb: $(TOP_ECO_FINAL)/inputs.sha
	rm -f $@
	mkdir -p $(@D)
	$(top_eco_env) $(PNR_RUN) flow/mrdb/eco_lane.tcl > $(@D)/eco_lane.log 2>&1 || { tail -20 $(@D)/eco_lane.log; exit 1; }
	$(call scan_log,$(@D)/eco_lane.log,$(PNR_LOG_FAIL),$@)

$(TOP_ECO_FINAL)/$(TOP).def $(TOP_ECO_FINAL)/$(TOP).v: $(TOP_ECO_FINAL)/$(TOP).odb

# The top's layout is release 1.0's byte for byte. Sign-off's frozen check
# compares the netlists alone, since it refuses a start layout equal to the
# final one, so this comparison holds the cells, places and wires.
.PHONY: check-eco-top check-eco-top-cases
check-eco-top: $(TOP_ECO_FINAL)/$(TOP).def
	cmp $(TOP_BUILD)/final/$(TOP).def $(TOP_ECO_FINAL)/$(TOP).def
	@echo "PASS  top layout of release 1.1 equals release 1.0's"

# The same comparison on a copy with one cell moved: it must fail.
check-eco-top-cases: $(TOP_ECO_FINAL)/$(TOP).def
	mkdir -p $(TOP_ECO_BUILD)/check_moved
	awk '!done && / PLACED \( [0-9]+ [0-9]+ \)/ {sub(/PLACED \( [0-9]+/, "&54"); done=1} {print}' $< \
	  > $(TOP_ECO_BUILD)/check_moved/$(TOP).def
	! cmp -s $(TOP_BUILD)/final/$(TOP).def $(TOP_ECO_BUILD)/check_moved/$(TOP).def

TOP_ECO_GDS_CELLS = $(foreach tag,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(LANE_ECO_FINAL)/$(LANE).gds
TOP_ECO_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(SRAM_LEF) $(abspath $(LANE_ECO_VIEW_LEF))
$(TOP_ECO_FINAL)/$(TOP).gds: $(TOP_ECO_FINAL)/$(TOP).def $(LANE_ECO_FINAL)/$(LANE).gds flow/mrdb/gds.py
	python3 flow/mrdb/gds.py --def $< --top $(TOP) --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_ECO_LEFS)) $(addprefix --gds ,$(TOP_ECO_GDS_CELLS)) \
	  --allow-empty 'fakeregfile_.*' --out $@ > $(TOP_ECO_FINAL)/gds.log 2>&1 \
	  || { tail -20 $(TOP_ECO_FINAL)/gds.log; rm -f $@; exit 1; }

$(TOP_ECO_FINAL)/$(TOP).png: $(TOP_ECO_FINAL)/$(TOP).def flow/mrdb/picture.tcl
	FLOW_DEF=$(abspath $<) FLOW_IMAGE=$(abspath $@) FLOW_PIXEL=0.3 \
	  FLOW_MACRO_LEFS="$(SRAM_LEF) $(abspath $(LANE_ECO_VIEW_LEF))" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/mrdb/picture.tcl \
	  > $(TOP_ECO_FINAL)/picture.log 2>&1 || { tail -20 $(TOP_ECO_FINAL)/picture.log; exit 1; }

.PHONY: top-eco-final
top-eco-final: $(TOP_ECO_FINAL)/$(TOP).gds $(TOP_ECO_FINAL)/$(TOP).png
