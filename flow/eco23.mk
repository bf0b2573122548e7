# Release 2.3: the write line's ECO on release 2.2's routed lane
#
# Release 2.2's sources (build/eco22/src) are copied and the patches in
# eco/release-2.3/ applied to the copy. The patched lane is synthesized with
# release 2.0's script, settings and grade 9600 constraints, and the scripted
# stage of release 2.2 copies its changed cones into release 2.2's routed
# lane. The top keeps release 2.0's layout and takes the new lane's views.
# Release 2.2's databases are read by content and never rebuilt from here.

ECO23_SRC := $(BUILD)/eco23/src
ECO23_PATCHES := $(sort $(wildcard eco/release-2.3/*.patch))

# Patched copy of the sources
$(ECO23_SRC)/inputs.sha: $(ECO22_SRC)/applied FORCE
	$(call content_stamp,$(ECO22_SRC)/inputs.sha $(ECO23_PATCHES),)

$(ECO23_SRC)/applied: $(ECO23_SRC)/inputs.sha
	rm -rf $(ECO23_SRC)/rtl $(ECO23_SRC)/tb $@
	mkdir -p $(ECO23_SRC)
	cp -r $(ECO22_SRC)/rtl $(ECO22_SRC)/tb $(ECO23_SRC)/
	for patch in $(ECO23_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO23_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco23-sources
eco23-sources: $(ECO23_SRC)/applied

# Release 2.2's lane, release 2.0's top, and the constraints of both grades
LANE_ECO23 := $(BUILD)/$(LANE)_eco23
LANE_ECO23_FINAL := $(LANE_ECO23)/final
LANE_ECO23_SDC := constraints/mrdb_lane_mr_9600.sdc
LANE_ECO23_1N_SDC := constraints/mrdb_lane_1n_9600.sdc
LANE_ECO23_SHIFT_SDC := constraints/mrdb_lane_shift_9600.sdc
LANE_ECO23_SLOW_SDC := constraints/mrdb_lane_mr_9600_at_8800.sdc
LANE_ECO23_SDCS := $(LANE_ECO23_SDC) $(LANE_ECO23_1N_SDC) $(LANE_ECO23_SHIFT_SDC) $(LANE_ECO23_SLOW_SDC)

# Synthesis of the patched lane, as release 2.0's
LANE_ECO23_RTL = $(patsubst rtl/%,$(ECO23_SRC)/rtl/%,rtl/mrdb_pkg.sv $(wildcard rtl/cell_*.sv) $(LANE_RTL_FILES))

$(LANE_ECO23)/synth/inputs.sha: $(ECO23_SRC)/applied FORCE
	$(call content_stamp,$(LANE_ECO23_RTL) $(LANE_ECO23_SDC) tools/synth.tcl,$(ALIGN_DEPTH) $(FLOW_VT) $(FLOW_DONT_USE) $(FLOW_EFFORT))

$(LANE_ECO23)/synth/$(LANE).v: $(LANE_ECO23)/synth/inputs.sha
	$(call synthesize,$(LANE),$(@D),$(LANE_ECO23_RTL),$(LANE_ECO23_SDC),ALIGN_DEPTH=$(ALIGN_DEPTH),,)

.PHONY: synth-lane-eco23
synth-lane-eco23: $(LANE_ECO23)/synth/$(LANE).v

# Changed cones
# The patch changes the next state of each write line's rank addresses, and
# adds no register. Other registers whose cones synthesis mapped differently
# keep release 2.2's logic, and sign-off's equivalence proves them. Release
# 2.2's new cells are named eco_, so these are named eco23_.
ECO23_REGISTERS := u_pc*_write.rank_address*

$(LANE_ECO23)/eco/patch.tcl: $(LANE_ECO23)/synth/$(LANE).v $(LANE_ECO22)/synth/$(LANE).v flow/mrdb_lane/eco_cones.py
	mkdir -p $(@D)
	python3 flow/mrdb_lane/eco_cones.py $(LANE_ECO22)/synth/$(LANE).v $(LANE_ECO23)/synth/$(LANE).v \
	  $(addprefix --lef ,$(LANE_ECO_CELL_LEFS)) $(addprefix --registers ,$(ECO23_REGISTERS)) \
	  --prefix eco23_ --out $@ \
	  > $(@D)/cones.log || { cat $(@D)/cones.log; rm -f $@; exit 1; }
	cat $(@D)/cones.log

# ECO stage on release 2.2's routed lane
# It times the grade's three modes and MR mode at 1.1 GHz, at SS and FF.
# The new cones run through the rank's table mux and the address adder, and
# at 1.2 GHz they ended 3.3 ps from the SS limit against release 2.2's
# 8.8 ps, so the stage repairs the new cells alone to 10 ps (the SDC counts in ps).
LANE_ECO23_NEW_MARGIN := 15
lane_eco23_env = FLOW_BLOCK=$(LANE) FLOW_GRADE=9600 FLOW_ROOT=$(abspath $(LANE_ECO23)) \
  FLOW_SDC=$(abspath $(LANE_ECO23_SDC)) FLOW_1N_SDC=$(abspath $(LANE_ECO23_1N_SDC)) \
  FLOW_SHIFT_SDC=$(abspath $(LANE_ECO23_SHIFT_SDC)) FLOW_SLOW_SDC=$(abspath $(LANE_ECO23_SLOW_SDC)) \
  FLOW_NETLIST=$(abspath $(LANE_ECO23))/synth/$(LANE).v FLOW_MACRO_LEFS= FLOW_MACRO_LIBS= \
  FLOW_ECO_START=$(abspath $(LANE_ECO22_FINAL))/$(LANE).odb FLOW_ECO_SPEF=$(abspath $(LANE_ECO22_FINAL))/$(LANE).spef \
  FLOW_ECO_PATCH=$(abspath $(LANE_ECO23))/eco/patch.tcl FLOW_ECO_NEW_MARGIN=$(LANE_ECO23_NEW_MARGIN)

$(LANE_ECO23)/eco/inputs.sha: $(LANE_ECO23)/eco/patch.tcl FORCE
	$(call content_stamp,$(LANE_ECO22_FINAL)/$(LANE).odb $(LANE_ECO22_FINAL)/$(LANE).spef $(LANE_ECO23)/eco/patch.tcl \
	  $(LANE_ECO23_SDCS) $(LANE_SCRIPTS) flow/mrdb_lane/eco_grade.tcl,$(FLOW_DONT_USE) $(LANE_ECO23_NEW_MARGIN))

# The stage fails if a wire of the first synchronizer stages changed.
$(LANE_ECO23)/eco/$(LANE).odb: $(LANE_ECO23)/eco/inputs.sha flow/mrdb_lane/eco_wires.py
	rm -f $@
	$(lane_eco23_env) $(PNR_RUN) flow/mrdb_lane/eco_grade.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	$(call scan_log,$(@D)/eco.log,$(PNR_LOG_FAIL),$@)
	python3 flow/mrdb_lane/eco_wires.py $(LANE_ECO22_FINAL)/$(LANE).def $(LANE_ECO23_FINAL)/$(LANE).def \
	  > $(@D)/reports/wires.txt || { cat $(@D)/reports/wires.txt; rm -f $@; exit 1; }
	cat $(@D)/reports/wires.txt

# The wire check on a copy of the ECO's DEF with one first-stage net cut
# short: it must fail on that net.
.PHONY: check-eco23-wires-cases
check-eco23-wires-cases: $(LANE_ECO23)/eco/$(LANE).odb
	mkdir -p $(LANE_ECO23)/check_bad_wires
	awk '/^NETS /{nets=1} nets && !done && /u_fifo_hwck_skew/ {cut=1} cut && /^ *NEW /{cut=0; done=1; next} {print}' \
	  $(LANE_ECO23_FINAL)/$(LANE).def > $(LANE_ECO23)/check_bad_wires/$(LANE).def
	! python3 flow/mrdb_lane/eco_wires.py $(LANE_ECO22_FINAL)/$(LANE).def $(LANE_ECO23)/check_bad_wires/$(LANE).def \
	  > $(LANE_ECO23)/check_bad_wires/wires.txt
	grep "^FAIL  first-stage net" $(LANE_ECO23)/check_bad_wires/wires.txt

# Final views of the lane
$(LANE_ECO23_FINAL)/$(LANE).def $(LANE_ECO23_FINAL)/$(LANE).spef $(LANE_ECO23_FINAL)/$(LANE).v: $(LANE_ECO23)/eco/$(LANE).odb

$(LANE_ECO23_FINAL)/$(LANE).gds: $(LANE_ECO23_FINAL)/$(LANE).def flow/common/gds.py
	python3 flow/common/gds.py $< $@ > $(LANE_ECO23_FINAL)/gds.log 2>&1 || { tail -20 $(LANE_ECO23_FINAL)/gds.log; rm -f $@; exit 1; }

# Timing models from the grade's MR constraints without driving cells, one
# corner a session
LANE_ECO23_VIEW_SDC := $(LANE_ECO23)/views/$(LANE)_mr.sdc
$(LANE_ECO23_VIEW_SDC): $(LANE_ECO23_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(LANE_ECO23_FINAL)/$(LANE)_%.lib: $(LANE_ECO23)/eco/$(LANE).odb $(LANE_ECO23_VIEW_SDC) flow/mrdb_lane/views.tcl
	mkdir -p $(LANE_ECO23)/views
	$(lane_eco23_env) FLOW_CORNER=$(call upper,$*) FLOW_VIEW_SDC=$(abspath $(LANE_ECO23_VIEW_SDC)) \
	  $(PNR_RUN) flow/mrdb_lane/views.tcl > $(LANE_ECO23)/views/$*.log 2>&1 \
	  || { tail -20 $(LANE_ECO23)/views/$*.log; rm -f $@; exit 1; }
	$(call scan_log,$(LANE_ECO23)/views/$*.log,$(PNR_LOG_FAIL),$@)

$(LANE_ECO23_FINAL)/$(LANE).lef: $(LANE_ECO23_FINAL)/$(LANE)_ss.lib

LANE_ECO23_VIEWS := $(LANE_ECO23_FINAL)/$(LANE).lef $(foreach corner,ss tt ff,$(LANE_ECO23_FINAL)/$(LANE)_$(corner).lib)

$(LANE_ECO23_FINAL)/$(LANE).png: $(LANE_ECO23_FINAL)/$(LANE).def flow/common/picture.tcl
	FLOW_DEF=$(abspath $<) FLOW_IMAGE=$(abspath $@) FLOW_PIXEL=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(LANE_ECO23_FINAL)/picture.log 2>&1 || { tail -20 $(LANE_ECO23_FINAL)/picture.log; exit 1; }

.PHONY: eco23-lane-patch lane-eco23-final
eco23-lane-patch: $(LANE_ECO23)/eco/$(LANE).odb
lane-eco23-final: eco23-lane-patch $(LANE_ECO23_FINAL)/$(LANE).gds $(LANE_ECO23_VIEWS) $(LANE_ECO23_FINAL)/$(LANE).png

# Top of release 2.3
# Release 2.0's top, timed with the new lane's views on the extraction of
# its last repair round, at both grades. Only the 1.2 GHz session writes the
# final views.
TOP_ECO23 := $(BUILD)/$(TOP)_eco23
TOP_ECO23_FINAL := $(TOP_ECO23)/final
TOP_ECO23_SPEF := $(TOP_2_0)/eco_round8_parasitics
top_eco23_env = FLOW_BLOCK=$(TOP) FLOW_GRADE=9600 FLOW_SHIFT_SDC=$(abspath constraints/mrdb_shift.sdc) \
  PHY_VIEWS=$(abspath $(PHY_VIEWS)) \
  FLOW_MACRO_LEFS="$(SRAM_LEF) $(abspath $(LANE_ECO23_FINAL))/$(LANE).lef" \
  FLOW_MACRO_LIBS="$(SRAM_LIB) $(abspath $(LANE_ECO23_FINAL))/$(LANE)_ss.lib" \
  FLOW_MACRO_LIBS_SS="$(SRAM_LIB) $(abspath $(LANE_ECO23_FINAL))/$(LANE)_ss.lib" \
  FLOW_MACRO_LIBS_FF="$(SRAM_LIB) $(abspath $(LANE_ECO23_FINAL))/$(LANE)_ff.lib" \
  FLOW_ECO_START=$(abspath $(TOP_2_0))/final/$(TOP).odb FLOW_ECO_SPEF=$(abspath $(TOP_ECO23_SPEF))/CORNER.spef
TOP_ECO23_SDCS := constraints/mrdb_mr_9600.sdc constraints/mrdb_1n_9600.sdc constraints/mrdb_mr.sdc \
  constraints/mrdb_1n.sdc constraints/mrdb_shift.sdc

$(TOP_ECO23_FINAL)/inputs.sha: $(LANE_ECO23_VIEWS) FORCE
	$(call content_stamp,$(TOP_2_0)/final/$(TOP).odb $(TOP_ECO23_SPEF)/SS.spef $(TOP_ECO23_SPEF)/FF.spef \
	  $(LANE_ECO23_VIEWS) $(TOP_ECO23_SDCS) $(TOP_SCRIPTS) flow/mrdb/eco_lane.tcl,)

# The 1.1 GHz session only times, in a folder of its own.
$(TOP_ECO23_FINAL)/$(TOP).odb: $(TOP_ECO23_FINAL)/inputs.sha
	rm -f $@
	mkdir -p $(@D) $(TOP_ECO23)/at_8800
	$(top_eco23_env) FLOW_ROOT=$(abspath $(TOP_ECO23))/at_8800 FLOW_SDC=$(abspath constraints/mrdb_mr.sdc) \
	  FLOW_1N_SDC=$(abspath constraints/mrdb_1n.sdc) $(PNR_RUN) flow/mrdb/eco_lane.tcl \
	  > $(TOP_ECO23)/at_8800/eco_lane.log 2>&1 || { tail -20 $(TOP_ECO23)/at_8800/eco_lane.log; exit 1; }
	$(call scan_log,$(TOP_ECO23)/at_8800/eco_lane.log,$(PNR_LOG_FAIL),$@)
	$(top_eco23_env) FLOW_ROOT=$(abspath $(TOP_ECO23)) FLOW_SDC=$(abspath constraints/mrdb_mr_9600.sdc) \
	  FLOW_1N_SDC=$(abspath constraints/mrdb_1n_9600.sdc) $(PNR_RUN) flow/mrdb/eco_lane.tcl \
	  > $(@D)/eco_lane.log 2>&1 || { tail -20 $(@D)/eco_lane.log; exit 1; }
	$(call scan_log,$(@D)/eco_lane.log,$(PNR_LOG_FAIL),$@)

$(TOP_ECO23_FINAL)/$(TOP).def $(TOP_ECO23_FINAL)/$(TOP).v: $(TOP_ECO23_FINAL)/$(TOP).odb

# The top's layout is release 2.0's byte for byte, which sign-off's frozen
# check cannot hold (it refuses a start equal to the final layout).
.PHONY: check-eco23-top check-eco23-top-cases
check-eco23-top: $(TOP_ECO23_FINAL)/$(TOP).def
	cmp $(TOP_2_0)/final/$(TOP).def $(TOP_ECO23_FINAL)/$(TOP).def
	@echo "PASS  top layout of release 2.3 equals release 2.0's"

# The same comparison on a copy with one cell moved: it must fail.
check-eco23-top-cases: $(TOP_ECO23_FINAL)/$(TOP).def
	mkdir -p $(TOP_ECO23)/check_moved
	awk '!done && / PLACED \( [0-9]+ [0-9]+ \)/ {sub(/PLACED \( [0-9]+/, "&54"); done=1} {print}' $< \
	  > $(TOP_ECO23)/check_moved/$(TOP).def
	! cmp -s $(TOP_2_0)/final/$(TOP).def $(TOP_ECO23)/check_moved/$(TOP).def
	@echo "PASS  a top with one cell moved differs from release 2.0's"

TOP_ECO23_GDS_CELLS = $(foreach tag,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(LANE_ECO23_FINAL)/$(LANE).gds
TOP_ECO23_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(SRAM_LEF) $(abspath $(LANE_ECO23_FINAL))/$(LANE).lef
$(TOP_ECO23_FINAL)/$(TOP).gds: $(TOP_ECO23_FINAL)/$(TOP).def $(LANE_ECO23_FINAL)/$(LANE).gds flow/mrdb/gds.py
	python3 flow/mrdb/gds.py --def $< --top $(TOP) --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_ECO23_LEFS)) $(addprefix --gds ,$(TOP_ECO23_GDS_CELLS)) \
	  --allow-empty 'fakeregfile_.*' --out $@ > $(TOP_ECO23_FINAL)/gds.log 2>&1 \
	  || { tail -20 $(TOP_ECO23_FINAL)/gds.log; rm -f $@; exit 1; }

$(TOP_ECO23_FINAL)/$(TOP).png: $(TOP_ECO23_FINAL)/$(TOP).def flow/mrdb/picture.tcl
	FLOW_DEF=$(abspath $<) FLOW_IMAGE=$(abspath $@) FLOW_PIXEL=0.3 \
	  FLOW_MACRO_LEFS="$(SRAM_LEF) $(abspath $(LANE_ECO23_FINAL))/$(LANE).lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/mrdb/picture.tcl \
	  > $(TOP_ECO23_FINAL)/picture.log 2>&1 || { tail -20 $(TOP_ECO23_FINAL)/picture.log; exit 1; }

.PHONY: top-eco23-final eco23-final
top-eco23-final: $(TOP_ECO23_FINAL)/$(TOP).gds $(TOP_ECO23_FINAL)/$(TOP).png
eco23-final: lane-eco23-final top-eco23-final
