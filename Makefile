# dunmurry-blerx build and checks
SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
CONFIG := signoff/blerx_chip.toml

.PHONY: all test bench units acquisition acquisition-full acquisition-rtl model check-cases early check signoff clean

all: place

-include flow/flow.mk
-include model/model.mk

# Bench, mutants, the pre-route checks and the lane's acquisition runs that CI runs
test: check-cases bench units place early check-floorplan acquisition-rtl acquisition

bench: built-cases
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

units:
	@for script in tests/unit/*/run.sh; do echo "== $$script"; bash $$script || exit 1; done
	$(PYTHON) tests/unit/lane/run.py

# Search of the lane on the chip's own bins on the bit-exact model, and
# through the RTL lane in the unit testbench's chain mode, which must receive
# the same packets as the model. Every packet is judged. A draw fails on any
# packet that is lost, misframed or late, and on any OPEN that no packet
# explains, and prints each of them. CI takes acquisition and acquisition-rtl.
# acquisition takes every draw of the runs with the alternation under the
# rising ramp and the first three draws of each ramp run, to keep CI's time.
# acquisition-full takes every draw of every run, so that a loss of 0.1 %
# shows in each run, and runs outside CI. Only it takes bench_noise_carrier,
# the chip bench's noise draws 0 and 1 with the bare carrier under the ramp.
# The chain mode takes the first draw of each run, the three draws in which
# a search that moved its timing on one comparison lost packets (level 2
# and 5, offset_050 5), the chip bench's noise draw 6, in which an align
# judged in a run of equal address bits lost one, the draws of the ramp
# runs that lost packets on a search that locked late (clean_first 2,
# offset_045_first 2, offset_055_first 1), and the draws in which a search
# that stepped on equal bits before the lock, or opened on a history of a
# quiet channel, lost packets (offset_045_first 6, offset_ends_carrier 51,
# level_first_pair 111, level_carrier_8e89bed6 12), and two draws in which a
# search that stepped a settled estimate on equal address bits lost packets
# (edge_045_first_pair 1, edge_050_first_pair 4)
ACQUISITION_JOBS ?= 4
ACQUISITION_RUNS := clean level offset_045 offset_050 offset_055 drift follow
ACQUISITION_RAMP_RUNS := level_first_f678e97c level_first_5db330b7 level_first_c83dbb77 level_first_c90af0c8 \
  level_first_d2283cdf level_first_pair level_first level_carrier_f678e97c level_carrier_c83dbb77 level_carrier_8e89bed6 \
  level_carrier_pair clean_first clean_carrier offset_045_first offset_050_first offset_055_first offset_045_carrier \
  offset_050_carrier offset_055_carrier offset_ends_first offset_ends_carrier edge_045_first edge_050_first \
  edge_055_first edge_045_first_pair edge_050_first_pair edge_055_first_pair
ACQUISITION_RAMP_DRAWS ?= 3
ACQUISITION_WORK := $(BUILD)/lane/acquisition
ACQUISITION := $(MODEL_ENV) $(PYTHON) tests/unit/lane/acquisition.py --jobs $(ACQUISITION_JOBS) --work $(ACQUISITION_WORK)
empty :=
comma := ,
space := $(empty) $(empty)

acquisition:
	status=0; \
	$(ACQUISITION) $(ACQUISITION_RUNS) bench_noise || status=1; \
	$(ACQUISITION) --draws $(ACQUISITION_RAMP_DRAWS) $(ACQUISITION_RAMP_RUNS) || status=1; \
	exit $$status

acquisition-full:
	$(ACQUISITION)

# The chain mode runs even when the model loses packets, and the target fails
# if either step failed
acquisition-rtl:
	rm -rf $(ACQUISITION_WORK)/cases
	status=0; \
	$(ACQUISITION) --draws 1 --write $(ACQUISITION_WORK)/cases $(ACQUISITION_RUNS) $(ACQUISITION_RAMP_RUNS) || status=1; \
	$(ACQUISITION) --draw 2,5 --write $(ACQUISITION_WORK)/cases level || status=1; \
	$(ACQUISITION) --draw 5 --write $(ACQUISITION_WORK)/cases offset_050 || status=1; \
	$(ACQUISITION) --draw 6 --write $(ACQUISITION_WORK)/cases bench_noise || status=1; \
	$(ACQUISITION) --draw 2 --write $(ACQUISITION_WORK)/cases clean_first offset_045_first || status=1; \
	$(ACQUISITION) --draw 1 --write $(ACQUISITION_WORK)/cases offset_055_first || status=1; \
	$(ACQUISITION) --draw 6 --write $(ACQUISITION_WORK)/cases offset_045_first || status=1; \
	$(ACQUISITION) --draw 51 --write $(ACQUISITION_WORK)/cases offset_ends_carrier || status=1; \
	$(ACQUISITION) --draw 111 --write $(ACQUISITION_WORK)/cases level_first_pair || status=1; \
	$(ACQUISITION) --draw 12 --write $(ACQUISITION_WORK)/cases level_carrier_8e89bed6 || status=1; \
	$(ACQUISITION) --draw 1 --write $(ACQUISITION_WORK)/cases edge_045_first_pair || status=1; \
	$(ACQUISITION) --draw 4 --write $(ACQUISITION_WORK)/cases edge_050_first_pair || status=1; \
	$(MODEL_ENV) $(PYTHON) tests/unit/lane/run.py --work $(ACQUISITION_WORK)/rtl --cases $(ACQUISITION_WORK)/cases \
	  --case $(subst $(space),$(comma),$(ACQUISITION_RUNS:=_0) level_2 level_5 offset_050_5 bench_noise_6 \
	  $(ACQUISITION_RAMP_RUNS:=_0) clean_first_2 offset_045_first_2 offset_055_first_1 offset_045_first_6 \
	  offset_ends_carrier_51 level_first_pair_111 level_carrier_8e89bed6_12 edge_045_first_pair_1 \
	  edge_050_first_pair_4) || status=1; \
	exit $$status

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# Whole rebuild to GDS, the sign-off run, the project's own checks, the
# power-integrity results, the memory BIST on the routed netlist and the
# hand-off views. The checks after the run take the built chip as it is
# (-o), so that no stage is entered again.
# Every step runs, and the target fails if any of them failed. The sign-off
# run writes its figures to runs/signoff.csv, which is committed with it.
SIGNOFF_CONFIG ?= $(CONFIG)
SIGNOFF_OUT ?= $(BUILD)/signoff/full
.PHONY: signoff-checks
signoff: final
	$(MAKE) --no-print-directory signoff-checks

RESET_ROOT ?= .
BIST_WORK ?= $(BUILD)/bist_gate
signoff-checks: built-cases
	status=0; \
	date '+%T sign-off run'; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT) || status=1; \
	date '+%T scan shift'; \
	$(PYTHON) scripts/scan_shift_sim.py --odb $(FINAL_ODB) --chains $(FLOW_REPORTS)/scan_chains.rpt || status=1; \
	date '+%T four-state reset'; \
	bash scripts/reset_x_check.sh --root $(RESET_ROOT) || status=1; \
	date '+%T floorplan'; \
	$(MAKE) --no-print-directory -o place check-floorplan || status=1; \
	date '+%T power'; \
	$(MAKE) --no-print-directory power || status=1; \
	date '+%T pinout'; \
	$(MAKE) --no-print-directory pinout || status=1; \
	date '+%T memory BIST'; \
	$(MAKE) --no-print-directory bist_sim || status=1; \
	date '+%T views'; \
	$(MAKE) --no-print-directory -o final views || status=1; \
	date '+%T end'; \
	exit $$status

# Static drop of each rail and current density at 1.25 times the workload's
# peak power, from the sign-off run's power table and the final database.
# It rebuilds nothing, and fails on a missing input or a drop over 24 mV.
POWER_DIR ?= $(BUILD)/power
.PHONY: power
power:
	$(PYTHON) scripts/power_integrity.py --odb $(FINAL_ODB) --signoff-dir $(SIGNOFF_OUT) --out $(POWER_DIR)

# Pinout table of the interface document against the final layout, and its
# rewrite after the pad ring has changed
PINOUT_ODB ?= $(FINAL_ODB)
.PHONY: pinout pinout-table
pinout:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/pinout.py check --odb $(PINOUT_ODB) --report $(BUILD)/pinout.txt

pinout-table:
	$(PYTHON) scripts/pinout.py write --odb $(PINOUT_ODB)

# Memory BIST through the ring on the final netlist, once on sound macros and
# once with a stuck cell in one of them
.PHONY: bist_sim
bist_sim:
	$(PYTHON) tests/bist_gate/run.py --netlist $(FINAL_RESULTS)/6_final.v --work $(BIST_WORK)

clean:
	rm -rf $(BUILD)/*
