# Project checks beside sign-off, on the placed or the final levels

CHECK_OUT := $(BUILD)/checks/$(or $(CHECK_FROM),place)
CHECK_FROM ?= place
CHECK_PLATFORM := $(FLOW_PLATFORM)
CHECK_SRAM_MODEL := views/fakeregfile_64x64.sv
CHECK_CORNERS := SS FF
CHECK_DUTY_CORNERS := SS TT FF
CHECK_PULSE_CORNERS := SS TT FF
CHECK_RTL_DIR := rtl
CHECK_LANE_SDC = $(LANE_SDC)

# Timing runs, each as name:mode:constraints. Items and files take the
# run's name.
CHECK_FLAT_RUNS := mr:mr:constraints/mrdb_mr.sdc 1n:1n:constraints/mrdb_1n.sdc shift:shift:constraints/mrdb_shift.sdc
CHECK_CLOCK_RUNS := mr:mr:constraints/mrdb_mr.sdc 1n:1n:constraints/mrdb_1n.sdc
CHECK_PULSE_RUNS := mr:mr:constraints/mrdb_mr.sdc
# The SRAM clock's lead is capped for the grade's lane constraints alone.
CHECK_LEAD_RUNS :=
CHECK_STRESS_RUNS :=

# Placed levels for the floorplan check, release 1.0's unless set
CHECK_LANE_PLACED := $(BUILD)/mrdb_lane/place/mrdb_lane.def
CHECK_TOP_PLACED := $(BUILD)/mrdb/place/mrdb.def
CHECK_LANE_SYNTH := $(BUILD)/mrdb_lane/synth/mrdb_lane.v
CHECK_TOP_SYNTH := $(BUILD)/mrdb/synth/mrdb.v
CHECK_LANE_VIEW := $(BUILD)/mrdb/lane_abstract/mrdb_lane.lef

# Inputs by stage
# A placed run can read any stage through CHECK_LANE_DB and CHECK_TOP_DB.
ifeq ($(CHECK_FROM),final)
# Sign-off's own netlist of a level goes with its extraction, where it ran.
CHECK_LANE_NETLIST ?= $(firstword $(wildcard $(BUILD)/signoff/mrdb_lane/layout/final.v) $(BUILD)/mrdb_lane/final/mrdb_lane.v)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/signoff/mrdb/layout/final.v) $(BUILD)/mrdb/final/mrdb.v)
CHECK_LANE_DEF ?= $(BUILD)/mrdb_lane/final/mrdb_lane.def
CHECK_TOP_DEF ?= $(BUILD)/mrdb/final/mrdb.def
CHECK_CLOCKS := propagated
# Sign-off's extraction of each corner, else the flow's own final SPEF. With
# neither, the timer is given sign-off's path and fails to read it.
# The list keeps its order (ls would sort the flow's file first).
check_spef = $$(for file in $(BUILD)/signoff/$(1)/parasitics/$(2).spef $(BUILD)/$(1)/final/$(1).spef; do \
  test -f $$file && { echo $$file; break; }; done | grep . || echo $(BUILD)/signoff/$(1)/parasitics/$(2).spef)
else ifeq ($(CHECK_FROM),eco)
# Release 1.1: the ECO lane in the release 1.0 top, from their own
# sign-off runs, else the stages' own views
CHECK_LANE_NETLIST ?= $(firstword $(wildcard $(BUILD)/signoff/mrdb_lane_eco/layout/final.v) $(BUILD)/mrdb_lane_eco/final/mrdb_lane.v)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/signoff/mrdb_eco/layout/final.v) $(BUILD)/mrdb_eco/final/mrdb.v)
CHECK_LANE_DEF ?= $(BUILD)/mrdb_lane_eco/final/mrdb_lane.def
CHECK_TOP_DEF ?= $(BUILD)/mrdb_eco/final/mrdb.def
CHECK_CLOCKS := propagated
check_spef = $$(for file in $(BUILD)/signoff/$(1)_eco/parasitics/$(2).spef $(BUILD)/$(1)_eco/final/$(1).spef; do \
  test -f $$file && { echo $$file; break; }; done | grep . || echo $(BUILD)/signoff/$(1)_eco/parasitics/$(2).spef)
else ifneq ($(filter release2 release22 release23,$(CHECK_FROM)),)
# Release 2.0, speed grade 9600, judged at 1.2 and 1.1 GHz, and releases 2.2
# and 2.3, its top with the ECO lanes, judged the same way. Sign-off's run
# of a level counts only when it is not older than the flow's final DEF, so
# that a level routed again after its run is never timed with the old
# extraction. Without it the top has no final SPEF of its own, and takes the
# extraction of its last repair round. That round extracts SS and FF alone,
# and its SS file stands in at TT: the kit has one RC corner, so sign-off's
# extraction is the same file at every corner.
check_signoff_run = $(shell test -f $(BUILD)/signoff/$(1)/layout/final.v \
  && ! test $(BUILD)/$(1)/final/$(2).def -nt $(BUILD)/signoff/$(1)/layout/final.v && echo $(BUILD)/signoff/$(1))
# Each level's build folder is named as its sign-off configuration.
CHECK_ECO := $(patsubst release%,eco%,$(filter release22 release23,$(CHECK_FROM)))
CHECK_LANE_LEVEL := $(if $(CHECK_ECO),mrdb_lane_$(CHECK_ECO),mrdb_lane_9600)
CHECK_TOP_LEVEL := $(if $(CHECK_ECO),mrdb_$(CHECK_ECO),mrdb_9600)
CHECK_LANE_RUN := $(call check_signoff_run,$(CHECK_LANE_LEVEL),mrdb_lane)
CHECK_TOP_RUN := $(call check_signoff_run,$(CHECK_TOP_LEVEL),mrdb)
CHECK_LANE_NETLIST ?= $(if $(CHECK_LANE_RUN),$(CHECK_LANE_RUN)/layout/final.v,$(BUILD)/$(CHECK_LANE_LEVEL)/final/mrdb_lane.v)
CHECK_TOP_NETLIST ?= $(if $(CHECK_TOP_RUN),$(CHECK_TOP_RUN)/layout/final.v,$(BUILD)/$(CHECK_TOP_LEVEL)/final/mrdb.v)
CHECK_LANE_DEF ?= $(BUILD)/$(CHECK_LANE_LEVEL)/final/mrdb_lane.def
CHECK_TOP_DEF ?= $(BUILD)/$(CHECK_TOP_LEVEL)/final/mrdb.def
CHECK_CLOCKS := propagated
check_run_of = $(if $(filter mrdb,$(1)),$(CHECK_TOP_RUN),$(CHECK_LANE_RUN))
check_level_of = $(if $(filter mrdb,$(1)),$(CHECK_TOP_LEVEL),$(CHECK_LANE_LEVEL))
# The top's repair rounds are release 2.0's in both releases.
check_spef = $$(for file in $(if $(call check_run_of,$(1)),$(call check_run_of,$(1))/parasitics/$(2).spef) \
  $(BUILD)/$(call check_level_of,$(1))/final/$(1).spef $(BUILD)/$(1)_9600/eco_last_parasitics/$(2).spef \
  $(BUILD)/$(1)_9600/eco_last_parasitics/SS.spef; do \
  test -f $$file && { echo $$file; break; }; done | grep . || echo $(BUILD)/signoff/$(call check_level_of,$(1))/parasitics/$(2).spef)

# The patched RTL of release 1.1 (or of the ECO release), and the grade's
# constraints beside the 1.1 GHz ones. The floorplan checks read release
# 2.0's placed levels, which the ECOs keep.
CHECK_RTL_DIR := $(if $(CHECK_ECO),$(BUILD)/$(CHECK_ECO)/src/rtl,$(BUILD)/eco/src/rtl)
CHECK_SOURCES := $(if $(CHECK_ECO),$(CHECK_ECO)-sources,eco-sources)
CHECK_LANE_SDC := constraints/mrdb_lane_mr_9600.sdc
CHECK_FLAT_RUNS := mr9600:mr:constraints/mrdb_mr_9600.sdc mr8800:mr:constraints/mrdb_mr.sdc \
  1n9600:1n:constraints/mrdb_1n_9600.sdc 1n8800:1n:constraints/mrdb_1n.sdc shift:shift:constraints/mrdb_shift.sdc
CHECK_CLOCK_RUNS := mr9600:mr:constraints/mrdb_mr_9600.sdc 1n9600:1n:constraints/mrdb_1n_9600.sdc
CHECK_PULSE_RUNS := mr9600:mr:constraints/mrdb_mr_9600.sdc mr8800:mr:constraints/mrdb_mr.sdc
CHECK_LEAD_RUNS := mr9600:mr:constraints/mrdb_mr_9600.sdc
CHECK_STRESS_RUNS := $(CHECK_FLAT_RUNS)
CHECK_LANE_PLACED := $(BUILD)/mrdb_lane_9600/place/mrdb_lane.def
CHECK_TOP_PLACED := $(BUILD)/mrdb_9600/place/mrdb.def
CHECK_LANE_SYNTH := $(BUILD)/mrdb_lane_9600/synth/mrdb_lane.v
CHECK_TOP_SYNTH := $(BUILD)/mrdb_9600/synth/mrdb.v
CHECK_LANE_VIEW := $(BUILD)/mrdb_lane_9600/final/mrdb_lane.lef
else ifeq ($(CHECK_FROM),synth)
# The synthesized top, for the clock switch alone. Its core mux output drives
# the root buffer's input. The wire loads are the largest that the routed top
# gave the former mux of OR2 and AO22 cells, on the PLL pin, inside the mux
# and at its output, because a mux that is not placed has none.
CHECK_LANE_NETLIST ?= $(BUILD)/mrdb_lane/final/mrdb_lane.v
CHECK_TOP_NETLIST ?= $(BUILD)/mrdb/synth/mrdb.v
CHECK_CLOCKS := propagated
CHECK_MUX_LOAD := root
CHECK_MUX_WIRES := 0.65 0.15 0.08
check_spef =
else
CHECK_LANE_DB ?= $(BUILD)/mrdb_lane/place/mrdb_lane.odb
CHECK_TOP_DB ?= $(BUILD)/mrdb/place/mrdb.odb
CHECK_LANE_NETLIST ?= $(CHECK_LANE_DB:.odb=.v)
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DB:.odb=.v)
CHECK_LANE_DEF ?= $(CHECK_LANE_DB:.odb=.def)
CHECK_TOP_DEF ?= $(CHECK_TOP_DB:.odb=.def)
CHECK_CLOCKS ?= ideal
check_spef = $(CHECK_OUT)/spef/$(1).spef
endif
CHECK_NETLISTS := $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)

# $(call check_total,files): every item of the files, then their sum. Fails on
# a FAIL line or on a file without its closing count.
define check_total
	@cat $(1) | grep -E '^(PASS|FAIL|INFO)  ' || true
	@for file in $(1); do grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $$file \
	  || { echo "FAIL  $$file has no closing count"; exit 1; }; done
	@cat $(1) | awk '/^PASS  /{p++} /^FAIL  /{f++} END {printf "%d passed, %d failed\n", p, f; exit f > 0}'
endef

.PHONY: checks check-scan check-reset check-switch check-flat check-clocks check-cells
checks: check-scan check-reset check-switch check-flat check-clocks check-cells check-first-stage check-lane check-top

# Cell models written from the kit's Liberty, every threshold voltage
$(BUILD)/checks/cells.v: flow/checks/cell_models.py
	mkdir -p $(@D)
	python3 flow/checks/cell_models.py -o $@ \
	  $(foreach vt,RVT LVT SLVT,$(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))

# Scan shift through every chain of the top with its lanes
check-scan: $(BUILD)/checks/cells.v
	mkdir -p $(CHECK_OUT)/scan
	python3 flow/checks/scan.py trace --top-netlist $(CHECK_TOP_NETLIST) --lane-netlist $(CHECK_LANE_NETLIST) \
	  -o $(CHECK_OUT)/scan/chains.txt
	printf '%s\n' $< $(CHECK_SRAM_MODEL) $(CHECK_NETLISTS) flow/checks/scan_tb.sv > $(CHECK_OUT)/scan/files.f
	$(CHECK_SIM) $(CHECK_SIM_NETLIST) -f $(CHECK_OUT)/scan/files.f $(CHECK_SIM_TOP) scan_tb \
	  > $(CHECK_OUT)/scan/sim.log 2>&1 || { tail -20 $(CHECK_OUT)/scan/sim.log; exit 1; }
	python3 flow/checks/scan.py judge --chains $(CHECK_OUT)/scan/chains.txt --log $(CHECK_OUT)/scan/sim.log \
	  > $(CHECK_OUT)/scan.txt || true
	$(call check_total,$(CHECK_OUT)/scan.txt)

# Four-state reset of the netlists
check-reset: $(BUILD)/checks/cells.v
	mkdir -p $(CHECK_OUT)/reset
	printf '%s\n' $< $(CHECK_SRAM_MODEL) $(CHECK_NETLISTS) flow/checks/check_tb.sv > $(CHECK_OUT)/reset/files.f
	$(CHECK_SIM) $(CHECK_SIM_NETLIST) $(CHECK_SIM_DEFINE) NETLIST -f $(CHECK_OUT)/reset/files.f \
	  $(CHECK_SIM_TOP) check_tb +check=reset > $(CHECK_OUT)/reset.txt 2>&1 || true
	$(call check_total,$(CHECK_OUT)/reset.txt)

# Clock switch in RTL and netlist simulation, with the mux's rise and fall
# difference from timing at every corner
# The list is read when the recipe runs, after a patched copy is made.
CHECK_RTL = $(CHECK_RTL_DIR)/mrdb_pkg.sv $(filter-out $(CHECK_RTL_DIR)/mrdb_pkg.sv,$(sort $(wildcard $(CHECK_RTL_DIR)/*.sv)))

# Release 2.0 is judged at each MR rate with its own limit: the grade's 412.5
# ps at 1.2 GHz, and the specification's 450 ps at 1.1 GHz.
# $(call check_switch_grade,grade,MR period in ps,limit in ps,MR constraints,1N constraints)
define check_switch_grade
	$(CHECK_SIM) -f $(CHECK_OUT)/switch/rtl.f $(CHECK_SIM_TOP) check_tb +check=switch +mr_period_ps=$(2) \
	  > $(CHECK_OUT)/switch/rtl_$(1).log 2>&1 || true
	$(CHECK_SIM) $(CHECK_SIM_NETLIST) $(CHECK_SIM_DEFINE) NETLIST -f $(CHECK_OUT)/switch/netlist.f \
	  $(CHECK_SIM_TOP) check_tb +check=switch +mr_period_ps=$(2) > $(CHECK_OUT)/switch/netlist_$(1).log 2>&1 || true
	for corner in $(CHECK_DUTY_CORNERS); do \
	  $(call check_env,mr,$$corner,$(4),mr$(1)) CHECK_PHASE_LIMIT=$(3) $(CHECK_TIMER) flow/checks/mux_duty.tcl \
	    > $(CHECK_OUT)/switch/duty_mr$(1)_$$corner.log 2>&1 || true; \
	  $(call check_env,1n,$$corner,$(5),1n$(1)) CHECK_PHASE_LIMIT=$(3) $(CHECK_TIMER) flow/checks/mux_duty.tcl \
	    > $(CHECK_OUT)/switch/duty_1n$(1)_$$corner.log 2>&1 || true; \
	done
	python3 flow/checks/switch.py --simulation rtl$(1)=$(CHECK_OUT)/switch/rtl_$(1).log \
	  --simulation netlist$(1)=$(CHECK_OUT)/switch/netlist_$(1).log \
	  $(foreach corner,$(CHECK_DUTY_CORNERS),$(foreach mode,mr 1n,--duty $(CHECK_OUT)/switch/duty_$(mode)$(1)_$(corner).log)) \
	  --corners "$(CHECK_DUTY_CORNERS)" --limit $(3) --mr-period $(2) > $(CHECK_OUT)/switch_$(1).txt || true
endef

ifneq ($(filter release2 release22 release23,$(CHECK_FROM)),)
check-switch: $(BUILD)/checks/cells.v check-spef $(CHECK_SOURCES)
	mkdir -p $(CHECK_OUT)/switch
	printf '%s\n' $< $(CHECK_SRAM_MODEL) $(CHECK_RTL) flow/checks/check_tb.sv > $(CHECK_OUT)/switch/rtl.f
	printf '%s\n' $< $(CHECK_SRAM_MODEL) $(CHECK_NETLISTS) flow/checks/check_tb.sv > $(CHECK_OUT)/switch/netlist.f
	$(call check_switch_grade,9600,833,412.5,constraints/mrdb_mr_9600.sdc,constraints/mrdb_1n_9600.sdc)
	$(call check_switch_grade,8800,909,450,constraints/mrdb_mr.sdc,constraints/mrdb_1n.sdc)
	$(call check_total,$(CHECK_OUT)/switch_9600.txt $(CHECK_OUT)/switch_8800.txt)
else
check-switch: $(BUILD)/checks/cells.v check-spef
	mkdir -p $(CHECK_OUT)/switch
	printf '%s\n' $< $(CHECK_SRAM_MODEL) $(CHECK_RTL) flow/checks/check_tb.sv > $(CHECK_OUT)/switch/rtl.f
	printf '%s\n' $< $(CHECK_SRAM_MODEL) $(CHECK_NETLISTS) flow/checks/check_tb.sv > $(CHECK_OUT)/switch/netlist.f
	$(CHECK_SIM) -f $(CHECK_OUT)/switch/rtl.f $(CHECK_SIM_TOP) check_tb +check=switch \
	  > $(CHECK_OUT)/switch/rtl.log 2>&1 || true
	$(CHECK_SIM) $(CHECK_SIM_NETLIST) $(CHECK_SIM_DEFINE) NETLIST -f $(CHECK_OUT)/switch/netlist.f \
	  $(CHECK_SIM_TOP) check_tb +check=switch > $(CHECK_OUT)/switch/netlist.log 2>&1 || true
	for corner in $(CHECK_DUTY_CORNERS); do for mode in mr 1n; do \
	  $(call check_env,$$mode,$$corner) $(CHECK_TIMER) flow/checks/mux_duty.tcl \
	    > $(CHECK_OUT)/switch/duty_$${mode}_$$corner.log 2>&1 || true; \
	done; done
	python3 flow/checks/switch.py --simulation rtl=$(CHECK_OUT)/switch/rtl.log \
	  --simulation netlist=$(CHECK_OUT)/switch/netlist.log \
	  $(foreach corner,$(CHECK_DUTY_CORNERS),$(foreach mode,mr 1n,--duty $(CHECK_OUT)/switch/duty_$(mode)_$(corner).log)) \
	  --corners "$(CHECK_DUTY_CORNERS)" > $(CHECK_OUT)/switch.txt || true
	$(call check_total,$(CHECK_OUT)/switch.txt)
endif

# The grade's limit on phases of the case logs: a phase of 415.7 ps passes
# at 1.2 GHz and fails the specification's 450 ps, a mux that takes it under
# 412.5 ps fails, and a bench that ran at 1.1 GHz fails the period asked.
.PHONY: check-switch-cases
check-switch-cases:
	python3 flow/checks/switch.py --simulation rtl=tests/cases/switch_run_9600.log \
	  --duty tests/cases/mux_duty_9600.log --limit 412.5 --mr-period 833
	! python3 flow/checks/switch.py --simulation rtl=tests/cases/switch_run_9600.log \
	  --duty tests/cases/mux_duty_9600.log --mr-period 833
	! python3 flow/checks/switch.py --simulation rtl=tests/cases/switch_run_9600.log \
	  --duty tests/cases/mux_duty_skewed.log --limit 412.5 --mr-period 833
	! python3 flow/checks/switch.py --simulation rtl=tests/cases/switch_rtl_run.log \
	  --duty tests/cases/mux_duty_9600.log --limit 412.5 --mr-period 833
	@echo "PASS  switch cases: the grade's phase passes at 412.5 ps and each bad input fails"

# Timing sessions of the flat top: settings of one mode and corner, with the
# mode's constraints unless others are given, and the run's name for items
# and files. The lane's parasitics are read once for each lane instance.
check_env = CHECK_PLATFORM=$(CHECK_PLATFORM) CHECK_MODE=$(1) CHECK_CORNER=$(2) \
  CHECK_SDC=$(or $(3),constraints/mrdb_$(1).sdc) $(if $(4),CHECK_RUN=$(4) )CHECK_CLOCKS=$(CHECK_CLOCKS) \
  CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  CHECK_TOP_SPEF=$(call check_spef,mrdb,$(2)) CHECK_LANE_SPEF=$(call check_spef,mrdb_lane,$(2)) \
  CHECK_MUX_LOAD=$(or $(CHECK_MUX_LOAD),netlist) CHECK_MUX_WIRES="$(CHECK_MUX_WIRES)"

# A run name:mode:constraints taken apart in the shell, and the names of a list
check_run = name=$${run%%:*}; mode=$${run\#*:}; sdc=$${mode\#*:}; mode=$${mode%%:*}
check_names = $(foreach run,$(1),$(firstword $(subst :, ,$(run))))

# Parasitics estimated from each placed level, for runs before routing. They
# are estimated afresh each time, without a rule on the databases, so that a
# check never starts the layout flow.
.PHONY: check-spef
check-spef:
	mkdir -p $(CHECK_OUT)/spef
	$(if $(filter place,$(CHECK_FROM)),for level in mrdb_lane:$(CHECK_LANE_DB) mrdb:$(CHECK_TOP_DB); do \
	  CHECK_PLATFORM=$(CHECK_PLATFORM) CHECK_DB=$${level#*:} \
	    CHECK_SPEF=$(CHECK_OUT)/spef/$${level%%:*}.spef CHECK_MACRO_LIB=$(BUILD)/mrdb/lane_abstract/mrdb_lane.lib \
	    $(CHECK_TIMER) flow/checks/estimate_spef.tcl > $(CHECK_OUT)/spef/$${level%%:*}.log 2>&1 \
	    || { tail -20 $(CHECK_OUT)/spef/$${level%%:*}.log; rm -f $(CHECK_OUT)/spef/$${level%%:*}.spef; }; \
	done)

check_files = $(foreach corner,$(2),$(foreach mode,$(3),$(CHECK_OUT)/$(1)/$(mode)_$(corner).txt))

# Flat timing in every mode at the slow and fast corners
check-flat: check-spef
	mkdir -p $(CHECK_OUT)/flat
	for corner in $(CHECK_CORNERS); do for run in $(CHECK_FLAT_RUNS); do $(check_run); \
	  $(call check_env,$$mode,$$corner,$$sdc,$$name) $(CHECK_TIMER) flow/checks/flat_timing.tcl \
	    > $(CHECK_OUT)/flat/$${name}_$$corner.txt 2>&1 || true; \
	done; done
	$(call check_total,$(call check_files,flat,$(CHECK_CORNERS),$(call check_names,$(CHECK_FLAT_RUNS))))

# The first run's constraints with the core period cut to 600 ps, at SS: its
# setup must fail.
CHECK_FLAT_CASES := $(CHECK_OUT)/flat/cases
CHECK_FLAT_CASE_SDC = $(word 3,$(subst :, ,$(firstword $(CHECK_FLAT_RUNS))))
.PHONY: check-flat-cases
check-flat-cases: check-spef
	mkdir -p $(CHECK_FLAT_CASES)
	sed 's/^set period .*/set period 600/' $(CHECK_FLAT_CASE_SDC) > $(CHECK_FLAT_CASES)/short_period.sdc
	grep -q '^set period 600$$' $(CHECK_FLAT_CASES)/short_period.sdc
	$(call check_env,mr,SS,$(CHECK_FLAT_CASES)/short_period.sdc,short-period) $(CHECK_TIMER) flow/checks/flat_timing.tcl \
	  > $(CHECK_FLAT_CASES)/short_period.txt 2>&1 || true
	@grep '^FAIL  flat-setup-short-period-SS: ' $(CHECK_FLAT_CASES)/short_period.txt \
	  || { echo "FAIL  flat: a core clock of 600 ps passes"; exit 1; }
	@echo "PASS  flat cases: a period of 600 ps fails setup"

# Core clock from the mux output and the strobes from their ports, both modes
check-clocks: check-spef
	mkdir -p $(CHECK_OUT)/clocks
	for corner in $(CHECK_CORNERS); do for run in $(CHECK_CLOCK_RUNS); do $(check_run); \
	  $(call check_env,$$mode,$$corner,$$sdc,$$name) $(CHECK_TIMER) flow/checks/clock_tree.tcl \
	    > $(CHECK_OUT)/clocks/$${name}_$$corner.txt 2>&1 || true; \
	done; done
	$(call check_total,$(call check_files,clocks,$(CHECK_CORNERS),$(call check_names,$(CHECK_CLOCK_RUNS))))

# Pulse width at the SRAM and clock-gate clock pins in MR mode, at the slow,
# typical and fast corners
.PHONY: check-pulse check-pulse-cases
check-pulse: check-spef
	mkdir -p $(CHECK_OUT)/pulse
	for corner in $(CHECK_PULSE_CORNERS); do for run in $(CHECK_PULSE_RUNS); do $(check_run); \
	  $(call check_env,$$mode,$$corner,$$sdc,$$name) CHECK_PULSE_REPORT=$(CHECK_OUT)/pulse/widths_$${name}_$$corner.txt \
	    $(CHECK_TIMER) flow/checks/pulse_width.tcl > $(CHECK_OUT)/pulse/$${name}_$$corner.txt 2>&1 || true; \
	done; done
	$(call check_total,$(call check_files,pulse,$(CHECK_PULSE_CORNERS),$(call check_names,$(CHECK_PULSE_RUNS))))

# Bad inputs made from the first run's constraints at SS: the core clock high
# for 380 ps of its period, which must fail at the SRAMs alone, and high for
# 20 ps, which must fail at the clock gates on their Liberty widths.
CHECK_PULSE_CASES := $(CHECK_OUT)/pulse/cases
CHECK_PULSE_CASE_SDC = $(word 3,$(subst :, ,$(firstword $(CHECK_PULSE_RUNS))))
check-pulse-cases: check-spef
	mkdir -p $(CHECK_PULSE_CASES)
	for case in short:380 narrow:20; do \
	  sed "s/^create_clock -name core_clk_mr -period [^ ]*/& -waveform {0 $${case#*:}}/" $(CHECK_PULSE_CASE_SDC) \
	    > $(CHECK_PULSE_CASES)/$${case%%:*}.sdc; \
	  grep -q "waveform {0 $${case#*:}}" $(CHECK_PULSE_CASES)/$${case%%:*}.sdc || exit 1; \
	  $(call check_env,mr,SS,$(CHECK_PULSE_CASES)/$${case%%:*}.sdc,$${case%%:*}) \
	    CHECK_PULSE_REPORT=$(CHECK_PULSE_CASES)/widths_$${case%%:*}.txt $(CHECK_TIMER) flow/checks/pulse_width.tcl \
	    > $(CHECK_PULSE_CASES)/$${case%%:*}.txt 2>&1 || true; \
	done
	@grep '^FAIL  pulse-sram-short-SS: ' $(CHECK_PULSE_CASES)/short.txt \
	  || { echo "FAIL  pulse: a high phase of 380 ps passes at the SRAMs"; exit 1; }
	@grep -q '^PASS  pulse-gates-u_lane0-short-SS: ' $(CHECK_PULSE_CASES)/short.txt \
	  || { echo "FAIL  pulse: a high phase of 380 ps fails at the clock gates"; exit 1; }
	@grep '^FAIL  pulse-gates-u_lane0-narrow-SS: .*(high ' $(CHECK_PULSE_CASES)/narrow.txt \
	  || { echo "FAIL  pulse: a high phase of 20 ps passes at the clock gates"; exit 1; }
	@echo "PASS  pulse cases: each bad input fails"

# Skew at the first synchronizer stages of the lane's capture FIFOs, judged
# at SS and FF and reported at TT
first_stage_env = CHECK_PLATFORM=$(CHECK_PLATFORM) CHECK_CORNER=$(1) CHECK_SDC=$(CHECK_LANE_SDC) \
  CHECK_CLOCKS=$(CHECK_CLOCKS) CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_LANE_SPEF=$(2)
CHECK_FIRST_STAGE_OUT := $(CHECK_OUT)/first_stage

.PHONY: check-first-stage check-first-stage-cases
check-first-stage: check-spef
	mkdir -p $(CHECK_FIRST_STAGE_OUT)
	for corner in $(CHECK_CORNERS) TT; do \
	  $(call first_stage_env,$$corner,$(call check_spef,mrdb_lane,$$corner)) CHECK_SKEW_INFO=$$([ $$corner = TT ] && echo 1 || echo 0) \
	    $(CHECK_TIMER) flow/checks/first_stage_skew.tcl > $(CHECK_FIRST_STAGE_OUT)/$$corner.txt 2>&1 || true; \
	done
	$(call check_total,$(foreach corner,$(CHECK_CORNERS) TT,$(CHECK_FIRST_STAGE_OUT)/$(corner).txt))

# Bad inputs made from the lane: a Gray wire of hwck's FIFO 30 times as long,
# rck1's falling stage renamed in the netlist, and parasitics that do not
# exist. Each must fail for its own reason.
CHECK_FIRST_STAGE_CASES := $(CHECK_FIRST_STAGE_OUT)/cases
checks: check-first-stage-cases
check-first-stage-cases: check-spef
	mkdir -p $(CHECK_FIRST_STAGE_CASES)
	python3 flow/checks/long_wire.py $(call check_spef,mrdb_lane,SS) 'u_fifo_hwck.g_sync[1].u_sync.g_clear.u_first/D' \
	  --factor 200 -o $(CHECK_FIRST_STAGE_CASES)/long_gray.spef
	$(call first_stage_env,SS,$(CHECK_FIRST_STAGE_CASES)/long_gray.spef) $(CHECK_TIMER) flow/checks/first_stage_skew.tcl \
	  > $(CHECK_FIRST_STAGE_CASES)/long_gray.txt 2>&1 || true
	@grep '^FAIL  first-stage-skew-u_fifo_hwck-SS: skew' $(CHECK_FIRST_STAGE_CASES)/long_gray.txt \
	  || { echo "FAIL  first-stage: a lane with a long Gray wire passes"; exit 1; }
	sed 's/u_fifo_rck1\.u_sync_falling\.u_stage /u_fifo_rck1.u_sync_falling.u_renamed /' $(CHECK_LANE_NETLIST) \
	  > $(CHECK_FIRST_STAGE_CASES)/renamed.v
	$(call first_stage_env,SS,$(call check_spef,mrdb_lane,SS)) CHECK_LANE_NETLIST=$(CHECK_FIRST_STAGE_CASES)/renamed.v \
	  $(CHECK_TIMER) flow/checks/first_stage_skew.tcl > $(CHECK_FIRST_STAGE_CASES)/renamed.txt 2>&1 || true
	@grep '^FAIL  first-stage-skew-u_fifo_rck1-SS: no pin' $(CHECK_FIRST_STAGE_CASES)/renamed.txt \
	  || { echo "FAIL  first-stage: a lane without rck1's falling stage passes"; exit 1; }
	$(call first_stage_env,SS,$(CHECK_FIRST_STAGE_CASES)/missing.spef) $(CHECK_TIMER) flow/checks/first_stage_skew.tcl \
	  > $(CHECK_FIRST_STAGE_CASES)/missing.txt 2>&1 || true
	@grep '^FAIL  first-stage-skew-SS: parasitics' $(CHECK_FIRST_STAGE_CASES)/missing.txt \
	  || { echo "FAIL  first-stage: a lane without parasitics passes"; exit 1; }
	@echo "PASS  first-stage cases: each bad input fails"

# Lead of each SRAM clock pin over the lanes' mean core clock arrival at FF,
# on release 2.0
CHECK_LEAD_OUT := $(CHECK_OUT)/sram_lead
CHECK_LEAD_CORNER := FF
check_lead_runs = @test -n "$(CHECK_LEAD_RUNS)" \
  || { echo "FAIL  sram-lead: no run, the cap holds for release 2.0 (CHECK_FROM=release2)"; exit 1; }

.PHONY: check-sram-lead check-sram-lead-cases
check-sram-lead: check-spef
	$(check_lead_runs)
	mkdir -p $(CHECK_LEAD_OUT)
	for run in $(CHECK_LEAD_RUNS); do $(check_run); \
	  $(call check_env,$$mode,$(CHECK_LEAD_CORNER),$$sdc,$$name) $(CHECK_TIMER) flow/checks/sram_clock_lead.tcl \
	    > $(CHECK_LEAD_OUT)/$${name}_$(CHECK_LEAD_CORNER).txt 2>&1 || true; \
	done
	$(call check_total,$(call check_files,sram_lead,$(CHECK_LEAD_CORNER),$(call check_names,$(CHECK_LEAD_RUNS))))

# Bad inputs on the first run: the lane's clock input wire six times as long
# in the lane's parasitics, which puts every lane's registers about 120 ps
# later, and lane parasitics that do not exist. Each must fail for its own
# reason.
CHECK_LEAD_CASES := $(CHECK_LEAD_OUT)/cases
check-sram-lead-cases: check-spef
	$(check_lead_runs)
	mkdir -p $(CHECK_LEAD_CASES)
	python3 flow/checks/long_wire.py $(call check_spef,mrdb_lane,$(CHECK_LEAD_CORNER)) clkbuf_0_core_clk/A \
	  --factor 6 -o $(CHECK_LEAD_CASES)/long_clock.spef
	run=$(firstword $(CHECK_LEAD_RUNS)); $(check_run); \
	for case in long-clock:$(CHECK_LEAD_CASES)/long_clock.spef missing:$(CHECK_LEAD_CASES)/missing.spef; do \
	  $(call check_env,$$mode,$(CHECK_LEAD_CORNER),$$sdc,$${case%%:*}) CHECK_LANE_SPEF=$${case#*:} \
	    $(CHECK_TIMER) flow/checks/sram_clock_lead.tcl > $(CHECK_LEAD_CASES)/$${case%%:*}.txt 2>&1 || true; \
	done
	@grep '^FAIL  sram-lead-long-clock-$(CHECK_LEAD_CORNER): 8 SRAMs, worst lead' $(CHECK_LEAD_CASES)/long-clock.txt \
	  || { echo "FAIL  sram-lead: lanes clocked over 100 ps late pass"; exit 1; }
	@grep '^FAIL  sram-lead-missing-$(CHECK_LEAD_CORNER): parasitics of the lane' $(CHECK_LEAD_CASES)/missing.txt \
	  || { echo "FAIL  sram-lead: a lane without parasitics passes"; exit 1; }
	@echo "PASS  sram-lead cases: each bad input fails"

# Flat timing at FF with the SRAM macro at 0.7 of its view's delay, the
# fastest it is taken to be, in check-flat's runs on release 2.0
CHECK_STRESS_OUT := $(CHECK_OUT)/sram_stress
CHECK_STRESS_CORNER := FF
CHECK_STRESS_SCALE := 0.7
check_stress_runs = @test -n "$(CHECK_STRESS_RUNS)" \
  || { echo "FAIL  sram-stress: no run, the stress run holds for release 2.0 (CHECK_FROM=release2)"; exit 1; }
check_stress_names = $(addprefix stress-,$(call check_names,$(CHECK_STRESS_RUNS)))

.PHONY: check-sram-stress check-sram-stress-cases
check-sram-stress: check-spef
	$(check_stress_runs)
	mkdir -p $(CHECK_STRESS_OUT)
	for run in $(CHECK_STRESS_RUNS); do $(check_run); \
	  $(call check_env,$$mode,$(CHECK_STRESS_CORNER),$$sdc,stress-$$name) CHECK_SRAM_SCALE=$(CHECK_STRESS_SCALE) \
	    $(CHECK_TIMER) flow/checks/flat_timing.tcl > $(CHECK_STRESS_OUT)/stress-$${name}_$(CHECK_STRESS_CORNER).txt 2>&1 || true; \
	done
	$(call check_total,$(call check_files,sram_stress,$(CHECK_STRESS_CORNER),$(check_stress_names)))

# Bad inputs on the first run: the macro at 0.3, whose data reaches the
# lanes under 100 ps after their mean, the lane's clock input wire ten times
# as long, which clocks every lane about 290 ps later and breaks hold from
# the macro, and lane parasitics that do not exist.
CHECK_STRESS_CASES := $(CHECK_STRESS_OUT)/cases
check-sram-stress-cases: check-spef
	$(check_stress_runs)
	mkdir -p $(CHECK_STRESS_CASES)
	python3 flow/checks/long_wire.py $(call check_spef,mrdb_lane,$(CHECK_STRESS_CORNER)) clkbuf_0_core_clk/A \
	  --factor 10 -o $(CHECK_STRESS_CASES)/long_clock.spef
	run=$(firstword $(CHECK_STRESS_RUNS)); $(check_run); \
	for case in fast-macro:0.3: long-clock:$(CHECK_STRESS_SCALE):$(CHECK_STRESS_CASES)/long_clock.spef \
	  missing:$(CHECK_STRESS_SCALE):$(CHECK_STRESS_CASES)/missing.spef; do \
	  label=$${case%%:*}; scale=$${case#*:}; spef=$${scale#*:}; scale=$${scale%%:*}; \
	  $(call check_env,$$mode,$(CHECK_STRESS_CORNER),$$sdc,$$label) CHECK_SRAM_SCALE=$$scale \
	    CHECK_LANE_SPEF=$${spef:-$(call check_spef,mrdb_lane,$(CHECK_STRESS_CORNER))} $(CHECK_TIMER) flow/checks/flat_timing.tcl \
	    > $(CHECK_STRESS_CASES)/$$label.txt 2>&1 || true; \
	done
	@grep '^FAIL  sram-arrival-fast-macro-$(CHECK_STRESS_CORNER): ' $(CHECK_STRESS_CASES)/fast-macro.txt \
	  || { echo "FAIL  sram-stress: a macro at 0.3 passes the earliest arrival"; exit 1; }
	@grep '^FAIL  sram-hold-from-long-clock-$(CHECK_STRESS_CORNER): ' $(CHECK_STRESS_CASES)/long-clock.txt \
	  || { echo "FAIL  sram-stress: lanes clocked 290 ps late pass hold from the macro"; exit 1; }
	@grep '^FAIL  sram-parasitics-missing-$(CHECK_STRESS_CORNER): parasitics of the lane' $(CHECK_STRESS_CASES)/missing.txt \
	  || { echo "FAIL  sram-stress: a lane without parasitics passes"; exit 1; }
	@echo "PASS  sram-stress cases: each bad input fails"

# SLVT share and utilization of each level
check-cells:
	mkdir -p $(CHECK_OUT)
	python3 flow/checks/cells.py --lane-def $(CHECK_LANE_DEF) --top-def $(CHECK_TOP_DEF) \
	  --platform $(CHECK_PLATFORM) --lef $(SRAM_LEF) > $(CHECK_OUT)/cells.txt || true
	$(call check_total,$(CHECK_OUT)/cells.txt)

# Bad inputs of tests/cases, on which the judges must fail
.PHONY: check-cases
checks: check-cases
check-cases:
	! python3 flow/checks/cells.py --lane-def tests/cases/slvt_heavy_lane.def \
	  --top-def tests/cases/slvt_heavy_top.def --platform $(CHECK_PLATFORM) --lef $(SRAM_LEF)
	! python3 flow/checks/switch.py --simulation rtl=tests/cases/switch_rtl_run.log \
	  --duty tests/cases/mux_duty_skewed.log

# Top pins of the hand-off abstract against the PHYs' order. A copy with two
# PC1 pins swapped is judged first, and the target fails unless that copy
# fails on the south order.
CHECK_PINS_LEF ?= $(BUILD)/handoff/lef/mrdb.lef
CHECK_PINS_OUT := $(BUILD)/checks/pins

.PHONY: check-pins
check-pins:
	@test -f $(CHECK_PINS_LEF) || { echo "FAIL  pins: no $(CHECK_PINS_LEF) (make handoff builds it)"; exit 1; }
	mkdir -p $(CHECK_PINS_OUT)
	python3 flow/checks/pins.py swap $(CHECK_PINS_LEF) $(CHECK_PINS_OUT)/swapped.lef 'pc1_wdata[3]' 'pc1_wdata[4]'
	python3 flow/checks/pins.py check $(CHECK_PINS_OUT)/swapped.lef > $(CHECK_PINS_OUT)/swapped.txt || true
	@grep '^FAIL  order/south' $(CHECK_PINS_OUT)/swapped.txt \
	  || { echo "FAIL  pins: a LEF with two pins swapped passes"; exit 1; }
	python3 flow/checks/pins.py check $(CHECK_PINS_LEF) > $(CHECK_PINS_OUT)/pins.txt || true
	$(call check_total,$(CHECK_PINS_OUT)/pins.txt)

# Floorplan and scan targets of the placed levels, read without their rules
# so that a check never starts the layout flow. The lane's slot comes from
# the same outline as the top's die.
CHECK_FLOORPLAN_OUT := $(CHECK_OUT)/floorplan
check_floorplan_top = python3 flow/checks/floorplan.py top --def $(1) --lef $(SRAM_LEF) --lef $(CHECK_LANE_VIEW) \
  --lane-netlist $(CHECK_LANE_SYNTH) --netlist $(CHECK_TOP_SYNTH) --platform $(CHECK_PLATFORM) --scripts flow/mrdb

.PHONY: check-floorplan check-floorplan-cases
check-floorplan:
	mkdir -p $(CHECK_FLOORPLAN_OUT)
	slot=$$(FLOW_PLATFORM=$(CHECK_PLATFORM) LANE_NETLIST=$(CHECK_LANE_SYNTH) FLOW_NETLIST=$(CHECK_TOP_SYNTH) \
	  tclsh flow/mrdb/outline.tcl | sed -n 's/.* lane \([0-9.]*\) x \([0-9.]*\) um.*/\1 \2/p'); \
	python3 flow/checks/floorplan.py lane --def $(CHECK_LANE_PLACED) --platform $(CHECK_PLATFORM) \
	  --scripts flow/mrdb_lane --slot $$slot > $(CHECK_FLOORPLAN_OUT)/lane.txt 2>&1 || true
	$(call check_floorplan_top,$(CHECK_TOP_PLACED)) > $(CHECK_FLOORPLAN_OUT)/top.txt 2>&1 || true
	$(call check_total,$(CHECK_FLOORPLAN_OUT)/lane.txt $(CHECK_FLOORPLAN_OUT)/top.txt)

# Copies of the placed top that each break one rule: a lane over the north
# strip, a cell in an SRAM's halo, a host pin off its lane pin, chain 0 cut
# from its scan input. Each copy must fail on its own rule.
check-floorplan-cases:
	mkdir -p $(CHECK_FLOORPLAN_OUT)/cases
	for case in lane:top-lane-north cell:top-halo pin:top-pin-host-over-lane chain:top-chain-0; do \
	  rule=$${case%%:*}; item=$${case#*:}; \
	  python3 flow/checks/bad_floorplan.py $$rule $(CHECK_TOP_PLACED) $(CHECK_FLOORPLAN_OUT)/cases/$$rule.def || exit 1; \
	  ! $(call check_floorplan_top,$(CHECK_FLOORPLAN_OUT)/cases/$$rule.def) > $(CHECK_FLOORPLAN_OUT)/cases/$$rule.txt || exit 1; \
	  grep "^FAIL  $$item:" $(CHECK_FLOORPLAN_OUT)/cases/$$rule.txt || exit 1; \
	done

# Release 2.0 at both grades: every check with its bad inputs, for make
# signoff as make -k CHECK_FROM=release2 checks-release2
ifneq ($(filter checks-release2,$(MAKECMDGOALS)),)
ifneq ($(CHECK_FROM),release2)
$(error checks-release2 reads the release 2.0 layout and needs CHECK_FROM=release2)
endif
endif

.PHONY: checks-release2
checks-release2: check-scan check-reset check-switch check-switch-cases check-flat check-flat-cases check-clocks \
  check-pulse check-pulse-cases check-cells check-cases check-first-stage check-first-stage-cases \
  check-floorplan check-floorplan-cases check-sram-lead check-sram-lead-cases check-sram-stress \
  check-sram-stress-cases

# Release 2.2 in the same way, with the ECO's own checks on the lane's wires
# and the top's layout
ifneq ($(filter checks-release22,$(MAKECMDGOALS)),)
ifneq ($(CHECK_FROM),release22)
$(error checks-release22 reads the release 2.2 layout and needs CHECK_FROM=release22)
endif
endif

.PHONY: checks-release22
checks-release22: check-scan check-reset check-switch check-switch-cases check-flat check-flat-cases check-clocks \
  check-pulse check-pulse-cases check-cells check-cases check-first-stage check-first-stage-cases \
  check-floorplan check-floorplan-cases check-sram-lead check-sram-lead-cases check-sram-stress \
  check-sram-stress-cases check-eco22-top check-eco22-top-cases check-eco22-wires-cases

# Release 2.3 in the same way, with its ECO's wire check
ifneq ($(filter checks-release23,$(MAKECMDGOALS)),)
ifneq ($(CHECK_FROM),release23)
$(error checks-release23 reads the release 2.3 layout and needs CHECK_FROM=release23)
endif
endif

.PHONY: checks-release23
checks-release23: check-scan check-reset check-switch check-switch-cases check-flat check-flat-cases check-clocks \
  check-pulse check-pulse-cases check-cells check-cases check-first-stage check-first-stage-cases \
  check-floorplan check-floorplan-cases check-sram-lead check-sram-lead-cases check-sram-stress \
  check-sram-stress-cases check-eco23-top check-eco23-top-cases check-eco23-wires-cases
