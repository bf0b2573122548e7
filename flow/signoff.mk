# Sign-off of every level, from a clean checkout
#
# The lane is built to GDS and its views first, then the top around those
# views, ECO stages included. Release 2.0 builds beside release 1.0, since
# neither reads the other's layout. A whole sign-off run of the top needs
# most of the machine's memory, so each one waits for the lock that every
# top run takes; the lane's runs take a lock of their own and may run beside
# one of the top. Each step runs once the steps it reads have ended,
# whatever they gave, and the target fails at the end if any step did.

SIGNOFF_LOCK := /tmp/mrdb-signoff.lock
SIGNOFF_LANE_LOCK := /tmp/mrdb-signoff-lane.lock
SIGNOFF_JOBS ?= 3
SIGNOFF_STATUS := $(BUILD)/signoff_steps
# A whole run with SIGNOFF_FLAGS=--record writes the record; the release run
# (SIGNOFF_FLAGS=--release) then compares against it, and cannot write it.
SIGNOFF_FLAGS ?=
LANE_FINAL_VIEWS = LANE_VIEW_LEF=$(LANE_BUILD)/final/$(LANE).lef \
  LANE_VIEW_LIB=$(LANE_BUILD)/final/$(LANE)_ss.lib \
  LANE_VIEW_LIB_FF=$(LANE_BUILD)/final/$(LANE)_ff.lib \
  LANE_VIEW_GDS=$(LANE_BUILD)/final/$(LANE).gds

# Release 2.3, the write line's ECO on release 2.2's lane, held to both the
# 1.2 and the 1.1 GHz limits. Release 2.0 and release 2.2's ECO are built
# first, since release 2.3 starts from their layouts. make signoff-release2
# signs off release 2.1 (release 2.0's layout at speed grade 9600) and
# release 2.2. Releases 1.0 and 1.1 are built for it too, because release
# 2.0's frozen tables start from release 1.1's layouts, and make
# signoff-release1 signs them off.
SIGNOFF_STEPS := signoff-prepare signoff-build-lane-9600 signoff-build-top-9600 signoff-build-eco22 \
  signoff-build-eco23 signoff-lane-eco23 signoff-top-eco23 signoff-lane-eco23-8800 signoff-top-eco23-8800 \
  signoff-bench-release23
SIGNOFF_RELEASE2_STEPS := signoff-prepare signoff-build-lane signoff-build-top signoff-build-eco \
  signoff-build-lane-9600 signoff-build-top-9600 signoff-lane-9600 signoff-top-9600 \
  signoff-lane-release2 signoff-top-release2 \
  signoff-build-eco22 signoff-lane-eco22 signoff-top-eco22 signoff-lane-eco22-8800 signoff-top-eco22-8800
SIGNOFF_RELEASE1_STEPS := signoff-prepare signoff-build-lane signoff-build-top signoff-build-eco \
  signoff-lane signoff-top signoff-lane-eco signoff-top-eco
ifneq ($(wildcard flow/checks/checks.mk),)
SIGNOFF_STEPS += signoff-checks-release23
SIGNOFF_RELEASE2_STEPS += signoff-checks-release2 signoff-checks-release22
SIGNOFF_RELEASE1_STEPS += signoff-checks signoff-checks-eco
endif

# What each step reads
step = $(SIGNOFF_STATUS)/$(1)
$(call step,signoff-build-lane) $(call step,signoff-build-lane-9600): $(call step,signoff-prepare)
$(call step,signoff-build-top): $(call step,signoff-build-lane)
$(call step,signoff-build-eco): $(call step,signoff-build-top)
$(call step,signoff-build-top-9600): $(call step,signoff-build-lane-9600)
$(call step,signoff-lane): $(call step,signoff-build-lane)
$(call step,signoff-top): $(call step,signoff-build-top) $(call step,signoff-lane)
$(call step,signoff-lane-eco): $(call step,signoff-build-eco)
$(call step,signoff-top-eco): $(call step,signoff-build-eco) $(call step,signoff-lane-eco)
# The grade's frozen tables start from release 1.1's layouts.
$(call step,signoff-lane-9600): $(call step,signoff-build-lane-9600) $(call step,signoff-build-eco)
$(call step,signoff-top-9600): $(call step,signoff-build-top-9600) $(call step,signoff-build-eco) \
  $(call step,signoff-lane-9600)
$(call step,signoff-lane-release2): $(call step,signoff-build-lane-9600) $(call step,signoff-build-eco)
$(call step,signoff-top-release2): $(call step,signoff-build-top-9600) $(call step,signoff-build-eco) \
  $(call step,signoff-lane-release2)
$(call step,signoff-checks): $(call step,signoff-lane) $(call step,signoff-top)
$(call step,signoff-checks-eco): $(call step,signoff-lane-eco) $(call step,signoff-top-eco)
$(call step,signoff-checks-release2): $(call step,signoff-lane-9600) $(call step,signoff-top-9600)
$(call step,signoff-build-eco22): $(call step,signoff-build-lane-9600) $(call step,signoff-build-top-9600)
$(call step,signoff-lane-eco22) $(call step,signoff-lane-eco22-8800): $(call step,signoff-build-eco22)
$(call step,signoff-top-eco22): $(call step,signoff-build-eco22) $(call step,signoff-lane-eco22)
$(call step,signoff-top-eco22-8800): $(call step,signoff-build-eco22) $(call step,signoff-lane-eco22-8800)
$(call step,signoff-checks-release22): $(call step,signoff-lane-eco22) $(call step,signoff-top-eco22)
$(call step,signoff-build-eco23): $(call step,signoff-build-eco22)
$(call step,signoff-lane-eco23) $(call step,signoff-lane-eco23-8800): $(call step,signoff-build-eco23)
$(call step,signoff-top-eco23): $(call step,signoff-build-eco23) $(call step,signoff-lane-eco23)
$(call step,signoff-top-eco23-8800): $(call step,signoff-build-eco23) $(call step,signoff-lane-eco23-8800)
$(call step,signoff-checks-release23): $(call step,signoff-lane-eco23) $(call step,signoff-top-eco23)
$(call step,signoff-bench-release23): $(call step,signoff-prepare)

# A step's status file holds its verdict, and its log is printed whole when
# it ends.
$(SIGNOFF_STATUS)/%:
	@if $(MAKE) --no-print-directory $* > $@.log 2>&1; then echo passed > $@; else echo FAILED > $@; fi
	@echo "=== $*"; cat $@.log; echo "--- $* $$(cat $@)"

.PHONY: signoff signoff-release1 signoff-release2 signoff-prepare
.PHONY: $(SIGNOFF_STEPS) $(SIGNOFF_RELEASE1_STEPS) $(SIGNOFF_RELEASE2_STEPS)
# Earlier releases, with steps of their own
signoff-release1:
	@$(MAKE) --no-print-directory SIGNOFF_STATUS=$(SIGNOFF_STATUS)_release1 SIGNOFF_STEPS="$(SIGNOFF_RELEASE1_STEPS)" signoff

signoff-release2:
	@$(MAKE) --no-print-directory SIGNOFF_STATUS=$(SIGNOFF_STATUS)_release2 SIGNOFF_STEPS="$(SIGNOFF_RELEASE2_STEPS)" signoff

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) $(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_STEPS))
	@failed=$$(cat $(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_STEPS)) | grep -cv '^passed$$'); \
	echo "sign-off: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	test $$failed -eq 0

# Inputs that several steps share, made once before they start
signoff-prepare: $(SRAM_POWER_LIB) phy-views eco-sources grade-sdc synth-top $(BUILD)/checks/cells.v

signoff-build-lane:
	$(MAKE) --no-print-directory lane-final

signoff-build-top: $(SRAM_POWER_LIB)
	$(MAKE) --no-print-directory $(LANE_FINAL_VIEWS) top-final

# The ECO reads the release's databases by content and never rebuilds them.
signoff-build-eco: $(SRAM_POWER_LIB)
	$(MAKE) --no-print-directory lane-eco-final top-eco-final

signoff-lane:
	flock $(SIGNOFF_LANE_LOCK) signoff run signoff/$(LANE).toml $(SIGNOFF_FLAGS)

signoff-top: $(SRAM_POWER_LIB) phy-views
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS)

signoff-lane-eco: eco-sources
	flock $(SIGNOFF_LANE_LOCK) signoff run signoff/$(LANE)_eco.toml $(SIGNOFF_FLAGS)

signoff-top-eco: $(SRAM_POWER_LIB) phy-views eco-sources
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS)

# Release 2.0
# The top's build re-enters make at the grade, so that the lane's final
# views are the grade's own.
.PHONY: signoff-build-lane-9600 signoff-build-top-9600 signoff-lane-9600 signoff-top-9600
.PHONY: signoff-lane-release2 signoff-top-release2 signoff-checks-release2
signoff-build-lane-9600:
	$(MAKE) --no-print-directory GRADE=9600 lane-final

signoff-build-top-9600:
	$(MAKE) --no-print-directory GRADE=9600 signoff-build-top

signoff-lane-9600: eco-sources grade-sdc
	flock $(SIGNOFF_LANE_LOCK) signoff run signoff/$(LANE)_9600.toml $(SIGNOFF_FLAGS)

signoff-top-9600: $(SRAM_POWER_LIB) phy-views eco-sources grade-sdc
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP)_9600.toml $(SIGNOFF_FLAGS)

signoff-lane-release2: eco-sources
	flock $(SIGNOFF_LANE_LOCK) signoff run signoff/$(LANE)_release2.toml $(SIGNOFF_FLAGS)

signoff-top-release2: $(SRAM_POWER_LIB) phy-views eco-sources
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP)_release2.toml $(SIGNOFF_FLAGS)

signoff-checks-release2:
	$(MAKE) -k --no-print-directory CHECK_FROM=release2 checks-release2

signoff-checks:
	$(MAKE) -k --no-print-directory CHECK_FROM=final checks

signoff-checks-eco:
	$(MAKE) -k --no-print-directory CHECK_FROM=eco checks check-eco-top check-eco-top-cases check-eco-wires-cases

# Release 2.2
# The ECO reads release 2.0's databases by content and never rebuilds them.
.PHONY: signoff-build-eco22 signoff-lane-eco22 signoff-top-eco22 signoff-lane-eco22-8800 signoff-top-eco22-8800
.PHONY: signoff-checks-release22
signoff-build-eco22: $(SRAM_POWER_LIB)
	$(MAKE) --no-print-directory eco22-final

signoff-lane-eco22: eco22-sources grade-sdc
	flock $(SIGNOFF_LANE_LOCK) signoff run signoff/$(LANE)_eco22.toml $(SIGNOFF_FLAGS)

signoff-top-eco22: $(SRAM_POWER_LIB) phy-views eco22-sources grade-sdc
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP)_eco22.toml $(SIGNOFF_FLAGS)

signoff-lane-eco22-8800: eco22-sources
	flock $(SIGNOFF_LANE_LOCK) signoff run signoff/$(LANE)_eco22_8800.toml $(SIGNOFF_FLAGS)

signoff-top-eco22-8800: $(SRAM_POWER_LIB) phy-views eco22-sources
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP)_eco22_8800.toml $(SIGNOFF_FLAGS)

signoff-checks-release22:
	$(MAKE) -k --no-print-directory CHECK_FROM=release22 checks-release22

# Release 2.3
# The ECO reads release 2.2's databases by content and never rebuilds them.
.PHONY: signoff-build-eco23 signoff-lane-eco23 signoff-top-eco23 signoff-lane-eco23-8800 signoff-top-eco23-8800
.PHONY: signoff-checks-release23 signoff-bench-release23
signoff-build-eco23: $(SRAM_POWER_LIB)
	$(MAKE) --no-print-directory eco23-final

signoff-lane-eco23: eco23-sources grade-sdc
	flock $(SIGNOFF_LANE_LOCK) signoff run signoff/$(LANE)_eco23.toml $(SIGNOFF_FLAGS)

signoff-top-eco23: $(SRAM_POWER_LIB) phy-views eco23-sources grade-sdc
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP)_eco23.toml $(SIGNOFF_FLAGS)

signoff-lane-eco23-8800: eco23-sources
	flock $(SIGNOFF_LANE_LOCK) signoff run signoff/$(LANE)_eco23_8800.toml $(SIGNOFF_FLAGS)

signoff-top-eco23-8800: $(SRAM_POWER_LIB) phy-views eco23-sources
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP)_eco23_8800.toml $(SIGNOFF_FLAGS)

signoff-checks-release23:
	$(MAKE) -k --no-print-directory CHECK_FROM=release23 checks-release23

# Release 2.3's directed runs at both MR periods, beside sign-off's twelve,
# and the one-line faults of tb/faults.tsv
signoff-bench-release23: eco23-sources
	$(MAKE) --no-print-directory bench-eco23-directed
	$(MAKE) --no-print-directory bench-faults
