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
CI_CHECKS = bench bench-scan-en-fails bench-id-reuse check check-floorplan check-floorplan-fails check-scan check-scan-fails \
	equivalence-place shift-sim shift-sim-fails shift-sim-scan-en-fails xsim xsim-fails

ci:
	$(MAKE) place
	$(MAKE) -j 2 early-audit ci-checks

ci-checks:
	$(MAKE) -j 1 $(CI_CHECKS)

# The whole flow to GDS, the full sign-off with the functional peak, the
# shift peak's power and IR drop, the project's own checks on the final
# layout, and the hand-off views. Each sign-off run has a folder of its own.
# The sign-off runs take hours for the constraint audit, so the layout checks,
# the hand-off views with their checks and bad inputs, and the equivalence of
# the synthesized netlist run beside them. The IR maps of the hand-off come
# last, from the two runs.
.PHONY: signoff-runs layout-checks view-checks

signoff: final
	$(MAKE) -k -j 2 signoff-runs layout-checks
	$(MAKE) handoff

signoff-runs:
	$(SIGNOFF) run $(CONFIG) -j 8 --record --out $(IOCU_BUILD)/signoff/iocu
	$(SIGNOFF) run signoff/iocu_shift.toml --only power,ir -j 8 --out $(IOCU_BUILD)/signoff/iocu_shift

layout-checks:
	$(MAKE) check-floorplan FLOORPLAN_STAGE=6_final
	$(MAKE) check-scan shift-sim xsim-layout SCAN_STAGE=6_final
	$(MAKE) check-stagger check-stagger-fails STAGGER_STAGE=6_final
	$(MAKE) clock-report clock-report-fails CLOCK_STAGE=6_final
	$(MAKE) equivalence-final
	$(MAKE) equivalence-synth
	$(MAKE) view-checks

# The bad inputs come after the checks, because both make the project's
# slack tables.
view-checks:
	$(MAKE) handoff-views
	$(MAKE) -k -j 2 check-views; views=$$?; $(MAKE) -k check-views-fails && exit $$views

# ---- checks of the hand-off views ----
# The LEF against the final DEF, and the Liberty model of each sign-off corner
# against the flat block's port slacks. Both read build/handoff as written.
VIEWS_CHECK   = $(IOCU_BUILD)/views_check
STA_EXE      ?= sta
VIEWS_STA     = $(STA_EXE) -no_init -no_splash -threads 4 -exit
MODEL_CORNERS = SS FF
CELL_LIBRARY  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# the platform's cell libraries of a corner at every threshold voltage, and
# the SRAM views
CELL_LIBS     = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
views_libs    = $(foreach vt,R L SL,$(foreach lib,$(CELL_LIBS),$(CELL_LIBRARY)/asap7sc7p5t_$(subst %,$(vt)VT_$(1),$(lib))))\
  $(wildcard $(SRAM_VIEWS)/*_$(1).lib)
# the library of the constraints' driving cell
driver_lib    = $(CELL_LIBRARY)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
check_lef     = FINAL_DEF=$(RESULTS)/6_final.def BLOCK_LEF=$(1) FLOW_HOME=$(FLOW_HOME) \
  $(VIEWER_EXE) -exit -no_init -no_splash -threads 4 $(IOCU_ROOT)/scripts/check_lef.tcl
check_model   = MODEL_CORNER=$(1) MODEL_LIBS='$(call driver_lib,$(1))' MODEL_LIB=$(2) \
  MODEL_NETLIST=$(HANDOFF)/iocu.v MODEL_SDC=$(IOCU_ROOT)/constraints/func.sdc MODEL_TABLE=$(VIEWS_CHECK)/ports_$(1).txt \
  MODEL_TOP=$(VIEWS_CHECK)/iocu_top_$(1).v $(VIEWS_STA) $(IOCU_ROOT)/scripts/check_model.tcl

.PHONY: check-views check-views-fails check-lef check-lef-fails check-model check-model-fails

check-views: check-lef check-model check-handoff-sdc

check-views-fails: check-lef-fails check-model-fails check-handoff-sdc-fails

check-lef:
	$(call check_lef,$(HANDOFF)/iocu.lef)

# The LEF check must reject a pin moved along its edge and a pin left out
check-lef-fails:
	mkdir -p $(VIEWS_CHECK)
	tclsh $(IOCU_ROOT)/tests/cases/edit_lef.tcl move 'cbus3_data[0]' $(HANDOFF)/iocu.lef $(VIEWS_CHECK)/pin_moved.lef
	! $(call check_lef,$(VIEWS_CHECK)/pin_moved.lef) > $(VIEWS_CHECK)/pin_moved.log 2>&1
	grep -E '^signal_pins +FAIL .*1 moved: cbus3_data\[0\]' $(VIEWS_CHECK)/pin_moved.log
	tclsh $(IOCU_ROOT)/tests/cases/edit_lef.tcl drop mem_rready $(HANDOFF)/iocu.lef $(VIEWS_CHECK)/pin_missing.lef
	! $(call check_lef,$(VIEWS_CHECK)/pin_missing.lef) > $(VIEWS_CHECK)/pin_missing.log 2>&1
	grep -E '^signal_pins +FAIL .*1 missing from the LEF: mem_rready' $(VIEWS_CHECK)/pin_missing.log

# Port slacks of the flat block: the final netlist with its SPEF
.PRECIOUS: $(VIEWS_CHECK)/ports_%.txt

$(VIEWS_CHECK)/ports_%.txt: $(HANDOFF)/iocu.v $(HANDOFF)/iocu.spef $(IOCU_ROOT)/constraints/func.sdc $(IOCU_ROOT)/scripts/port_timing.tcl
	mkdir -p $(VIEWS_CHECK)
	PORT_CORNER=$* PORT_LIBS='$(call views_libs,$*)' PORT_NETLIST=$(HANDOFF)/iocu.v PORT_SPEF=$(HANDOFF)/iocu.spef \
	  PORT_SDC=$(IOCU_ROOT)/constraints/func.sdc PORT_TABLE=$@.new $(VIEWS_STA) $(IOCU_ROOT)/scripts/port_timing.tcl \
	  > $(VIEWS_CHECK)/ports_$*.log 2>&1 || { tail -5 $(VIEWS_CHECK)/ports_$*.log; exit 1; }
	mv $@.new $@
	tail -1 $(VIEWS_CHECK)/ports_$*.log

check-model: $(foreach corner,$(MODEL_CORNERS),check-model-$(corner))

check-model-%: $(VIEWS_CHECK)/ports_%.txt
	$(call check_model,$*,$(HANDOFF)/iocu_$*.lib)

# The model check must reject a model whose cbus_resp_valid arcs are 10% slow
check-model-fails: $(VIEWS_CHECK)/ports_SS.txt
	tclsh $(IOCU_ROOT)/tests/cases/scale_model_arc.tcl cbus_resp_valid 1.1 $(HANDOFF)/iocu_SS.lib $(VIEWS_CHECK)/iocu_SS_scaled.lib
	! $(call check_model,SS,$(VIEWS_CHECK)/iocu_SS_scaled.lib) > $(VIEWS_CHECK)/model_scaled.log 2>&1
	grep -E '^cbus_resp_valid .* over$$' $(VIEWS_CHECK)/model_scaled.log
# ---- end of checks of the hand-off views ----
