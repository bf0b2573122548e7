# Top-level testbench: twelve runs on the simulator and on Verilator

BENCH_RUNS := workload latency_mr latency_1n lane_skew one_channel rank_switch \
              clock_switch registers prbs resets reset_handshake holds
BENCH_DIRECTED := retrain_miss recentre
BENCH_PERIOD := +period_ns=0.909
BENCH_SEED ?= 1
BENCH_THREADS ?= 2

BENCH_RTL := rtl/mrdb_pkg.sv $(filter-out rtl/mrdb_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
             views/fakeregfile_64x64.sv
BENCH_SOURCES := $(BENCH_RTL) tb/cells/asap7_cells.sv tb/cells/top_clock_cells.sv tb/mrdb_tb.sv
BENCH_DIR := build/bench

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mrdb_tb

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
# The simulators' own closing notes (lines that start with "- " or name the
# simulator) come after it and are skipped.
define bench_verdict
if grep -v '^- \|^[a-z]*: \(note\|warning\)' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  && ! grep -q 'BENCH FAIL' $(1); then \
  echo "PASS $(2)"; else echo "FAIL $(2): $$(grep -m1 '^ERROR' $(1))"; status=1; fi
endef

.PHONY: bench bench-verilator bench-directed bench-random-start bench-model

$(BENCH_DIR)/files.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $@

bench: $(BENCH_DIR)/files.f
	status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/sim_$$run.log; \
	  $(SIM_RUN) -f $(BENCH_DIR)/files.f $(SIM_TOP) mrdb_tb $(SIM_SEED) $(BENCH_SEED) \
	    +test=$$run $(BENCH_PERIOD) > $$log 2>&1; \
	  $(call bench_verdict,$$log,$$run); \
	done; \
	exit $$status

$(BENCH_DIR)/verilator/mrdb_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) -j $(BENCH_THREADS) -Mdir $(BENCH_DIR)/verilator \
	  -o mrdb_tb $(BENCH_SOURCES) > $(BENCH_DIR)/verilator_build.log 2>&1

bench-verilator: $(BENCH_DIR)/verilator/mrdb_tb
	status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/vl_$$run.log; \
	  /usr/bin/time -o $(BENCH_DIR)/vl_$$run.time -f "%e" \
	    $(BENCH_DIR)/verilator/mrdb_tb +test=$$run $(BENCH_PERIOD) > $$log 2>&1; \
	  echo "$$run $$(cat $(BENCH_DIR)/vl_$$run.time) s"; \
	  $(call bench_verdict,$$log,$$run); \
	done; \
	exit $$status

# Directed runs outside the sign-off list, in Verilator and the simulator
# Sign-off takes at most twelve runs, so the live-switch runs stand here.
bench-directed: $(BENCH_DIR)/verilator/mrdb_tb $(BENCH_DIR)/files.f
	status=0; \
	for run in $(BENCH_DIRECTED); do \
	  $(BENCH_DIR)/verilator/mrdb_tb +test=$$run $(BENCH_PERIOD) > $(BENCH_DIR)/vl_$$run.log 2>&1; \
	  $(call bench_verdict,$(BENCH_DIR)/vl_$$run.log,$$run verilator); \
	  $(SIM_RUN) -f $(BENCH_DIR)/files.f $(SIM_TOP) mrdb_tb $(SIM_SEED) $(BENCH_SEED) \
	    +test=$$run $(BENCH_PERIOD) > $(BENCH_DIR)/sim_$$run.log 2>&1; \
	  $(call bench_verdict,$(BENCH_DIR)/sim_$$run.log,$$run simulator); \
	done; \
	exit $$status

# Resets from a random start state of the design, in the simulator
bench-random-start: $(BENCH_DIR)/files.f
	status=0; \
	for seed in 1 2 3; do \
	  log=$(BENCH_DIR)/sim_random_$$seed.log; \
	  $(SIM_RUN) -f $(BENCH_DIR)/files.f $(SIM_TOP) mrdb_tb $(SIM_SEED) $$seed \
	    $(call SIM_RANDOM_START,$$seed,mrdb) +test=reset_handshake $(BENCH_PERIOD) > $$log 2>&1; \
	  $(call bench_verdict,$$log,reset_handshake from random start $$seed); \
	done; \
	exit $$status

bench-model:
	cd model && python3 -m pytest -q

# Sweep over the MR period and apb_clk's phase, outside CI
# SWEEP_BENCHES picks the benches: release 1.0's on its RTL, the patched one
# of releases 1.1 to 2.1, and release 2.3's on its RTL, which also takes
# write_delay_range. The MR periods are those of the record *Locked testbench
# at 833 ps*. Every run clocks core_clk_1n at 1N's 1.25 ns, and latency_1n
# and reset_handshake stay in 1N mode throughout. MR mode at 1.25 ns is not
# defined, since the switch then changes no strobe rate.
SWEEP_BENCHES ?= 1.0 1.1 2.3
SWEEP_PERIODS ?= 0.833 0.835 0.840 0.845 0.850 0.860 0.870 0.880 0.890 0.900 0.909
SWEEP_PHASES ?= 1 1250 2500 3750 5000 6250 7500 8750 1317 9999
SWEEP_JOBS ?= 8
SWEEP_DIR := $(BENCH_DIR)/sweep
BENCH_ECO_SRC := $(BUILD)/eco/src
BENCH_ECO_SOURCES := $(patsubst %,$(BENCH_ECO_SRC)/%,$(filter rtl/% tb/%,$(BENCH_SOURCES))) views/fakeregfile_64x64.sv

$(BENCH_DIR)/verilator-eco/mrdb_tb: $(BENCH_ECO_SRC)/applied
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -j $(BENCH_THREADS) -Mdir $(@D) \
	  -o mrdb_tb $(BENCH_ECO_SOURCES) > $(@D)/build.log 2>&1

# Release 2.3's bench, in the copy with the patches of eco/release-2.3, and
# its directed runs outside sign-off's twelve: the live-switch runs, the
# strobe returns after a core reset and the write delays out of range, at
# both MR periods. All eight take under a minute in the simulator, where CI
# runs them, and about five minutes in Verilator, where reset_strobes
# alone takes over 90 s a period.
BENCH_ECO23_SRC := $(BUILD)/eco23/src
BENCH_ECO23_SOURCES := $(patsubst %,$(BENCH_ECO23_SRC)/%,$(filter rtl/% tb/%,$(BENCH_SOURCES))) views/fakeregfile_64x64.sv
BENCH_ECO23_DIR := $(BENCH_DIR)/eco23
BENCH_ECO23_DIRECTED := $(BENCH_DIRECTED) reset_strobes write_delay_range
BENCH_ECO23_PERIODS := 0.833 0.909

$(BENCH_ECO23_DIR)/files.f: $(BENCH_ECO23_SRC)/applied
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_ECO23_SOURCES) > $@

$(BENCH_ECO23_DIR)/verilator/mrdb_tb: $(BENCH_ECO23_SRC)/applied
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -j $(BENCH_THREADS) -Mdir $(@D) \
	  -o mrdb_tb $(BENCH_ECO23_SOURCES) > $(@D)/build.log 2>&1

.PHONY: bench-eco23-directed bench-eco23-directed-verilator
bench-eco23-directed: $(BENCH_ECO23_DIR)/files.f
	status=0; \
	for period in $(BENCH_ECO23_PERIODS); do \
	  for run in $(BENCH_ECO23_DIRECTED); do \
	    log=$(BENCH_ECO23_DIR)/sim_$${run}_$$period.log; \
	    start=$$(date +%s); \
	    $(SIM_RUN) -f $(BENCH_ECO23_DIR)/files.f $(SIM_TOP) mrdb_tb $(SIM_SEED) $(BENCH_SEED) \
	      +test=$$run +period_ns=$$period > $$log 2>&1; \
	    echo "$$run at $$period ns: $$(($$(date +%s) - start)) s"; \
	    $(call bench_verdict,$$log,$$run at $$period ns); \
	  done; \
	done; \
	exit $$status

bench-eco23-directed-verilator: $(BENCH_ECO23_DIR)/verilator/mrdb_tb
	status=0; \
	for period in $(BENCH_ECO23_PERIODS); do \
	  for run in $(BENCH_ECO23_DIRECTED); do \
	    log=$(BENCH_ECO23_DIR)/vl_$${run}_$$period.log; \
	    start=$$(date +%s); \
	    $(BENCH_ECO23_DIR)/verilator/mrdb_tb +test=$$run +period_ns=$$period > $$log 2>&1; \
	    echo "$$run at $$period ns: $$(($$(date +%s) - start)) s"; \
	    $(call bench_verdict,$$log,$$run at $$period ns verilator); \
	  done; \
	done; \
	exit $$status

# One-line faults of the RTL in tb/faults.tsv, each put into a copy of
# release 2.3's sources and run on the bench run that must show it, at both
# MR periods, beside the same run on the unchanged sources
BENCH_FAULT_DIR := $(BENCH_DIR)/faults

.PHONY: bench-faults
bench-faults: $(BENCH_ECO23_SRC)/applied
	python3 tb/fault_check.py --faults tb/faults.tsv --source $(BENCH_ECO23_SRC) \
	  --files "$(BENCH_ECO23_SOURCES)" --periods "$(BENCH_ECO23_PERIODS)" --out $(BENCH_FAULT_DIR) \
	  --simulate "$(SIM_RUN) -f {files} $(SIM_TOP) mrdb_tb $(SIM_SEED) $(BENCH_SEED) +test={run} +period_ns={period}"

# Each bench of the sweep: its binary and the runs it takes beyond the
# shared ones
SWEEP_BINARY_1.0 := $(BENCH_DIR)/verilator/mrdb_tb
SWEEP_BINARY_1.1 := $(BENCH_DIR)/verilator-eco/mrdb_tb
SWEEP_BINARY_2.3 := $(BENCH_ECO23_DIR)/verilator/mrdb_tb
SWEEP_MORE_RUNS_2.3 := write_delay_range

.PHONY: bench-sweep
bench-sweep: $(foreach bench,$(SWEEP_BENCHES),$(SWEEP_BINARY_$(bench)))
	python3 tb/sweep.py $(foreach bench,$(SWEEP_BENCHES),--bench $(bench)=$(SWEEP_BINARY_$(bench)) \
	  $(if $(SWEEP_MORE_RUNS_$(bench)),--more-runs "$(bench)=$(SWEEP_MORE_RUNS_$(bench))")) \
	  --runs "$(BENCH_RUNS) $(BENCH_DIRECTED)" --periods "$(SWEEP_PERIODS)" --phases "$(SWEEP_PHASES)" \
	  --jobs $(SWEEP_JOBS) --out $(SWEEP_DIR)
