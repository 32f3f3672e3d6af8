# Painswick-IOCU: make ci runs what CI runs; make signoff rebuilds every level
# and runs the full sign-off

IOCU_ROOT  := $(abspath .)
IOCU_BUILD ?= $(IOCU_ROOT)/build
SIGNOFF    ?= signoff
CONFIG      = signoff/iocu.toml

include flow/flow.mk
include model/model.mk

.PHONY: ci views bench early signoff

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
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.def --out $(IOCU_BUILD)/signoff/early

# everything that CI runs, in the order of its cost
ci: bench place check check-floorplan check-floorplan-fails check-scan check-scan-fails \
	equivalence-place shift-sim shift-sim-fails xsim xsim-fails early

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
