# Unit testbench of reg_block, sensor_if and core_regs with the sensor model.
# make -C tests/unit        both simulators
# make -C tests/unit two-state | four-state

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/peripheral/unit
FILES := $(ROOT)/tests/unit/reg_block_tb.f
TOP := reg_block_tb

include $(ROOT)/tools/unit_sim.mk

# Runs: the core at 1 GHz, then slower and faster than the register clock
RUNS := base clk_ns=23.7 clk_ns=3.3 clk_ns=0.8

# Random start states for the two-state simulator
SEEDS := 1 2 3 4 5 6 7 8

VERILATOR_FLAGS := --binary --timing --no-sched-zero-delay --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -j 4 --top-module $(TOP)

# A run passes when it exits 0 and prints BENCH PASS
check_log = grep -q '^BENCH PASS' $(1) || (tail -20 $(1); echo "FAILED: $(1)"; exit 1)

.PHONY: all two-state four-state
all: two-state four-state

$(BUILD)/verilator/V$(TOP): $(FILES) $(shell sed 's|^|$(ROOT)/tests/unit/|' $(FILES))
	mkdir -p $(BUILD)/verilator
	verilator $(VERILATOR_FLAGS) -F $(FILES) -Mdir $(BUILD)/verilator > $(BUILD)/verilator/build.log 2>&1 \
	  || (tail -30 $(BUILD)/verilator/build.log; exit 1)

two-state: $(BUILD)/verilator/V$(TOP)
	set -e; for run in $(RUNS); do for seed in $(SEEDS); do \
	  log=$(BUILD)/verilator/$$run.seed$$seed.log; \
	  plusarg=$$( [ $$run = base ] || echo +$$run ); \
	  $< +verilator+rand+reset+2 +verilator+seed+$$seed $$plusarg > $$log 2>&1 || (tail -20 $$log; exit 1); \
	  $(call check_log,$$log); \
	done; done
	@echo "two-state: $(words $(RUNS)) runs x $(words $(SEEDS)) seeds passed"

four-state:
	mkdir -p $(BUILD)/four_state
	set -e; cd $(BUILD)/four_state; for run in $(RUNS); do \
	  log=$$run.log; \
	  plusarg=$$( [ $$run = base ] || echo +$$run ); \
	  $(call four_state_run,$(FILES),$(TOP),$$plusarg) > $$log 2>&1 || (tail -20 $$log; exit 1); \
	  $(call check_log,$$log); \
	done
	@echo "four-state: $(words $(RUNS)) runs passed"
