# Painswick-IOCU: make ci runs what CI runs; make signoff rebuilds every level
# and runs the full sign-off

IOCU_ROOT  := $(abspath .)
IOCU_BUILD ?= $(IOCU_ROOT)/build
SIGNOFF    ?= signoff
CONFIG      = signoff/iocu.toml

include flow/flow.mk
include model/model.mk

.PHONY: ci ci-checks views bench early early-audit signoff port-search-time

# SRAM views without internal and leakage power, made from the kit's files
VIEWS = $(foreach m,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,\
	$(foreach c,SS TT FF,$(IOCU_BUILD)/views/$(m)_$(c).lib))

views: $(VIEWS)

$(VIEWS) &: flow/scripts/strip_sram_power.py
	python3 flow/scripts/strip_sram_power.py $(IOCU_BUILD)/views

$(NETLIST): $(VIEWS)

# the testbench, its mutants and coverage on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(IOCU_BUILD)/signoff/bench

# constraints and taps on the placed design
early: place
	$(MAKE) early-audit

early-audit:
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.def --out $(IOCU_BUILD)/signoff/early

# Time of the timer's path search from or to single ports, on the routed
# layout (or the placed one, SEARCH_STAGE=3_place) at SS with one mode's
# constraints, for every SEARCH_STEP-th data port
SEARCH_STAGE ?= 6_final
SEARCH_SDC   ?= constraints/shift.sdc
SEARCH_STEP  ?= 100
SEARCH_NAME   = $(basename $(notdir $(SEARCH_SDC)))_$(SEARCH_STAGE)

port-search-time:
	mkdir -p $(IOCU_BUILD)/port_search
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) NUM_CORES=1 RUN_SCRIPT=$(IOCU_ROOT)/scripts/port_search_time.tcl \
	  RUN_LOG_NAME_STEM=search_$(SEARCH_NAME) SEARCH_DEF=$(RESULTS)/$(SEARCH_STAGE).def \
	  SEARCH_SPEF=$(if $(filter 6_final,$(SEARCH_STAGE)),$(RESULTS)/6_final.spef) SEARCH_SDC=$(IOCU_ROOT)/$(SEARCH_SDC) \
	  SEARCH_STEP=$(SEARCH_STEP) SEARCH_REPORT=$(IOCU_BUILD)/port_search/$(SEARCH_NAME).tsv

# Everything that CI runs. The audit of signoff --early takes most of the
# time, so it starts as soon as the placed layout exists, and the bench and
# the other checks run beside it, one after another.
CI_CHECKS = bench check check-floorplan check-floorplan-fails check-scan check-scan-fails \
	equivalence-place shift-sim shift-sim-fails xsim xsim-fails

ci:
	$(MAKE) place
	$(MAKE) -j 2 early-audit ci-checks

ci-checks:
	$(MAKE) -j 1 $(CI_CHECKS)

# The whole flow to GDS, the full sign-off with the functional peak, the
# shift peak's power and IR drop, the project's own checks on the final
# layout, and the hand-off views. Each sign-off run has a folder of its own.
signoff: final
	$(SIGNOFF) run $(CONFIG) -j 8 --record --out $(IOCU_BUILD)/signoff/iocu
	$(SIGNOFF) run signoff/iocu_shift.toml --only power,ir -j 8 --out $(IOCU_BUILD)/signoff/iocu_shift
	$(MAKE) check-floorplan FLOORPLAN_STAGE=6_final
	$(MAKE) check-scan shift-sim xsim-layout SCAN_STAGE=6_final
	$(MAKE) check-stagger STAGGER_STAGE=6_final
	$(MAKE) clock-report CLOCK_STAGE=6_final
	$(MAKE) handoff
