# Simulator command line (Poppy), used by tb/bench.mk
SIM_RUN := poppy sim --timescale 1ns/1ps --threads 2
SIM_TOP := --top
SIM_SEED := --seed
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
