# Layout flow: synthesis, floorplan, placement, clock tree, routing, GDS and
# their checks
#
#   make -f flow/flow.mk synth floorplan place check cts route final

IOCU_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
IOCU_BUILD ?= $(IOCU_ROOT)/build

include $(IOCU_ROOT)/tools/tools.mk

FLOW_HOME  ?= /opt/orfs/flow
FLOW_WORK  ?= $(IOCU_BUILD)/flow
FLOW_CORES ?= 8
NETLIST    ?= $(SYNTHESIS_NETLIST)
FLOW_SDC   ?= $(IOCU_ROOT)/constraints/func.sdc
SRAM_VIEWS ?= $(IOCU_BUILD)/views

RESULTS = $(FLOW_WORK)/results/asap7/iocu/base

# The netlist and SDC come from synthesis, so the flow's own synthesis is
# skipped by marking its outputs as up to date.
FLOW = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(IOCU_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FLOW_SDC) SRAM_VIEWS=$(SRAM_VIEWS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place check check-floorplan check-floorplan-fails layout-image congestion-image \
  placed-netlist cts grt route final gds clock-report clock-report-fails

synth: $(NETLIST)

# The -o options above also hide a new netlist or SDC from the flow's own
# rules, so the stage that reads them is removed and the flow starts there.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp -p $< $@
	rm -f $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(RESULTS)
	cp -p $< $@
	rm -f $(RESULTS)/1_synth.odb

# Each stage's inputs are hashed. When the content changes, that stage's
# results and all later ones are removed, so the flow starts again from it;
# dates alone never restart a stage.
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_SDC) $(IOCU_ROOT)/flow/config.mk $(IOCU_ROOT)/flow/floorplan.tcl \
  $(IOCU_ROOT)/flow/macros.tcl $(IOCU_ROOT)/flow/pins.tcl $(IOCU_ROOT)/flow/pdn.tcl \
  $(IOCU_ROOT)/flow/tapcell.tcl $(IOCU_ROOT)/flow/clock_root.tcl $(IOCU_ROOT)/flow/scan_swap.tcl \
  $(IOCU_ROOT)/flow/south_edge.tcl
PLACE_INPUTS = $(wildcard $(IOCU_ROOT)/flow/scan_groups.tcl $(IOCU_ROOT)/flow/scan_stitch.tcl)

define stage_inputs
$(FLOW_WORK)/$(1).inputs: FORCE
	mkdir -p $(RESULTS)
	cat $(2) | md5sum > $$@.new
	cmp -s $$@.new $$@ || rm -f $(foreach stage,$(3),$(RESULTS)/$(stage)*)
	mv $$@.new $$@
endef

.PHONY: FORCE
FORCE:

$(eval $(call stage_inputs,floorplan,$(FLOORPLAN_INPUTS),1_synth 2_ 3_ 4_ 5_ 6_))
$(eval $(call stage_inputs,place,$(PLACE_INPUTS) /dev/null,3_ 4_ 5_ 6_))

floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOW_WORK)/floorplan.inputs
	$(FLOW) floorplan

# Global and detailed placement; every stage leaves its database in RESULTS
place: floorplan $(FLOW_WORK)/place.inputs
	$(FLOW) place
	$(FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def \
	  ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(RESULTS)/3_place.def

# Clock tree, routing and the final stage
# The flow repairs in func alone (flow/modes.tcl), so the shift constraints
# are no input of any stage.
CTS_INPUTS   = $(IOCU_ROOT)/flow/cts_pre.tcl $(IOCU_ROOT)/flow/cts_post.tcl $(IOCU_ROOT)/flow/modes.tcl \
  $(IOCU_ROOT)/flow/config.mk $(IOCU_ROOT)/constraints/func.sdc
ROUTE_INPUTS = $(IOCU_ROOT)/flow/route_pre.tcl $(IOCU_ROOT)/flow/route_post.tcl
FINAL_INPUTS = $(IOCU_ROOT)/flow/final_pre.tcl

$(eval $(call stage_inputs,cts,$(CTS_INPUTS),4_ 5_ 6_))
$(eval $(call stage_inputs,route,$(ROUTE_INPUTS),5_ 6_))
$(eval $(call stage_inputs,final,$(FINAL_INPUTS),6_))

cts: place $(FLOW_WORK)/cts.inputs
	$(FLOW) cts

# Global routing alone, to judge a floorplan before detailed routing
grt: cts $(FLOW_WORK)/route.inputs
	$(FLOW) grt

route: cts $(FLOW_WORK)/route.inputs
	$(FLOW) route

# Fill, the final report and DEF, and the GDS
final: route $(FLOW_WORK)/final.inputs
	$(FLOW) finish

gds: final

# Clock tree, clock-pin slew and port-register arrivals of a stage's database
# in func, in one session for each corner; the final stage is timed on its
# extracted parasitics
CLOCK_STAGE   ?= 4_cts
CLOCK_SPEF     = $(if $(filter 6_final,$(CLOCK_STAGE)),$(RESULTS)/6_final.spef)
CLOCK_CORNERS  = SS TT FF
CLOCK_REPORTS  = $(FLOW_WORK)/reports/asap7/iocu/base
CLOCK_WORK     = $(FLOW_WORK)/tests

# The check at one corner: log name, corner, database, SPEF and report
check_clocks = $(FLOW) run NUM_CORES=1 RUN_SCRIPT=$(IOCU_ROOT)/scripts/report_clock.tcl RUN_LOG_NAME_STEM=$(1) \
  CLOCK_CORNER=$(2) CLOCK_LIBS='$(call corner_libs,$(2)) $(wildcard $(SRAM_VIEWS)/*_$(2).lib)' \
  CLOCK_ODB=$(strip $(3)) CLOCK_SDC=$(FLOW_SDC) CLOCK_SPEF=$(strip $(4)) CLOCK_REPORT=$(strip $(5)) > /dev/null

clock-report:
	rm -f $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORTS)/$(CLOCK_STAGE)_clock_$(corner).rpt)
	failures=0; $(foreach corner,$(CLOCK_CORNERS),\
	  $(call check_clocks,$(CLOCK_STAGE)_clock_$(corner),$(corner),$(RESULTS)/$(CLOCK_STAGE).odb,$(CLOCK_SPEF),\
	    $(CLOCK_REPORTS)/$(CLOCK_STAGE)_clock_$(corner).rpt) || failures=1; \
	  grep -s -E '^(corner|clock|parasitics|tree|clock_slew|port_skew|CLOCKS) ' $(CLOCK_REPORTS)/$(CLOCK_STAGE)_clock_$(corner).rpt; \
	  grep -q -s -x 'CLOCKS PASS at $(corner)' $(CLOCK_REPORTS)/$(CLOCK_STAGE)_clock_$(corner).rpt || failures=1;) \
	exit $$failures

# The clock check must reject a final layout with one port register clocked
# late through four delay cells, one whose leaf clock buffer is swapped for
# the weakest delay cell, and a named SPEF that is missing
clock-report-fails:
	mkdir -p $(CLOCK_WORK)
	rm -f $(CLOCK_WORK)/clock_*
	$(foreach fault,late slow,\
	  CLOCK_FAULT=$(fault) FINAL_ODB=$(RESULTS)/6_final.odb BAD_ODB=$(CLOCK_WORK)/clock_$(fault).odb \
	    FAULT_NAMES=$(CLOCK_WORK)/clock_$(fault).names $(LAYOUT_EXE) -exit -no_init $(IOCU_ROOT)/tests/cases/clock_fault.tcl \
	    > $(CLOCK_WORK)/clock_$(fault).log 2>&1 || { tail -5 $(CLOCK_WORK)/clock_$(fault).log; exit 1; };)
	! $(call check_clocks,clock_late,FF,$(CLOCK_WORK)/clock_late.odb,$(RESULTS)/6_final.spef,$(CLOCK_WORK)/clock_late.rpt)
	grep -E '^port_skew +FF +FAIL' $(CLOCK_WORK)/clock_late.rpt | grep -F -f $(CLOCK_WORK)/clock_late.names
	! $(call check_clocks,clock_slow,TT,$(CLOCK_WORK)/clock_slow.odb,$(RESULTS)/6_final.spef,$(CLOCK_WORK)/clock_slow.rpt)
	grep -E '^clock_slew +TT +FAIL' $(CLOCK_WORK)/clock_slow.rpt | grep -F -f $(CLOCK_WORK)/clock_slow.names
	! $(call check_clocks,clock_no_spef,SS,$(RESULTS)/6_final.odb,$(CLOCK_WORK)/missing.spef,$(CLOCK_WORK)/clock_no_spef.rpt)
	grep -E '^parasitics +SS +FAIL' $(CLOCK_WORK)/clock_no_spef.rpt

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# open supplies, on the placed DEF; also reports placed timing at SS
check:
	$(FLOW) run RUN_SCRIPT=$(IOCU_ROOT)/flow/check.tcl RUN_LOG_NAME_STEM=3_check \
	  PLACED_DEF=$(RESULTS)/3_place.def CHECK_SDC=$(FLOW_SDC)

# Floorplan and scan targets against the placed DEF (or FLOORPLAN_STAGE's)
# and the flow's settings
FLOORPLAN_STAGE ?= 3_place

check-floorplan:
	PLACED_DEF=$(RESULTS)/$(FLOORPLAN_STAGE).def FLOW_CONFIG=$(IOCU_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWER_EXE) -exit -no_init -no_splash -threads $(FLOW_CORES) $(IOCU_ROOT)/scripts/check_floorplan.tcl

# The floorplan check must reject a core pin moved to the south edge
check-floorplan-fails:
	mkdir -p $(FLOW_WORK)/tests
	PLACED_DEF=$(RESULTS)/3_place.def BAD_DEF=$(FLOW_WORK)/tests/pin_on_wrong_edge.def FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWER_EXE) -exit -no_init -no_splash $(IOCU_ROOT)/tests/cases/move_pin.tcl > $(FLOW_WORK)/tests/move_pin.log
	! PLACED_DEF=$(FLOW_WORK)/tests/pin_on_wrong_edge.def FLOW_CONFIG=$(IOCU_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWER_EXE) -exit -no_init -no_splash -threads $(FLOW_CORES) $(IOCU_ROOT)/scripts/check_floorplan.tcl

# Placed or routed design (LAYOUT_STAGE) as a small picture for the README
LAYOUT_STAGE ?= 3_place
LAYOUT_IMAGE  = $(if $(filter 6_final,$(LAYOUT_STAGE)),iocu_final,iocu_placed)

layout-image:
	mkdir -p $(FLOW_WORK)/images
	PLACED_DEF=$(RESULTS)/$(LAYOUT_STAGE).def FLOW_HOME=$(FLOW_HOME) IMAGE=$(FLOW_WORK)/images/$(LAYOUT_IMAGE).png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -exit -no_init -no_splash $(IOCU_ROOT)/scripts/layout_image.tcl
	convert $(FLOW_WORK)/images/$(LAYOUT_IMAGE).png -resize 600x -colors 16 PNG8:$(IOCU_ROOT)/doc/images/$(LAYOUT_IMAGE).png

# Global-route congestion of the routed stage as a small picture
# (CONGESTION_IMAGE names it in doc/images), with the fullest edges in the log
CONGESTION_IMAGE ?= congestion

congestion-image:
	mkdir -p $(FLOW_WORK)/images
	$(FLOW) run RUN_SCRIPT=$(IOCU_ROOT)/scripts/congestion_image.tcl RUN_LOG_NAME_STEM=5_congestion \
	  CONGESTION_ODB=$(RESULTS)/5_1_grt.odb ROUTE_GUIDE=$(RESULTS)/route.guide \
	  CONGESTION_PPM=$(FLOW_WORK)/images/$(CONGESTION_IMAGE).ppm
	convert $(FLOW_WORK)/images/$(CONGESTION_IMAGE).ppm -filter point -resize 600x -colors 16 \
	  PNG8:$(IOCU_ROOT)/doc/images/$(CONGESTION_IMAGE).png

# the last netlist of this flow, for the equivalence check against the RTL
PLACED_NETLIST = $(IOCU_BUILD)/equivalence_place/net/iocu.v

placed-netlist:
	mkdir -p $(dir $(PLACED_NETLIST))
	PLACED_ODB=$(RESULTS)/3_place.odb PLACED_NETLIST=$(PLACED_NETLIST) \
	  $(LAYOUT_EXE) -exit -no_init $(IOCU_ROOT)/flow/write_netlist.tcl > $(IOCU_BUILD)/equivalence_place/write.log 2>&1

# ---- scan: chain view, chain check and simulations ----
# The groups and chains are made inside placement, by the hook after the first
# global placement. SCAN_STAGE names the database that they are judged on.
SCAN_STAGE  ?= 3_place
SCAN_VIEW    = $(RESULTS)/scan_chains.txt
SCAN_WORK    = $(FLOW_WORK)/scan
SIM_CELLS    = tests/cases/netlist_cells.f
RTL_SOURCES  = rtl/iocu_pkg.sv $(filter-out rtl/iocu_pkg.sv,$(patsubst $(IOCU_ROOT)/%,%,$(wildcard $(IOCU_ROOT)/rtl/*.sv)))
# The kit has behavioural models of its RVT cells only; the other threshold
# voltages have the same logic, so simulation copies of a netlist use RVT.
RVT_ONLY     = sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g'

.PHONY: scan check-scan check-scan-fails shift-netlist shift-sim shift-sim-fails shift-sim-scan-en-fails \
  bench-scan-en-fails xsim xsim-fails xsim-layout check-stagger check-stagger-fails

scan: place
	grep -E '^(summary|group)' $(SCAN_VIEW)

check-scan:
	SCAN_DEF=$(RESULTS)/$(SCAN_STAGE).def SCAN_CHAINS=$(SCAN_VIEW) FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWER_EXE) -exit -no_init -no_splash -threads $(FLOW_CORES) $(IOCU_ROOT)/scripts/check_scan.tcl

# The scan check must reject a flop moved to another group's root
check-scan-fails:
	mkdir -p $(SCAN_WORK)
	PLACED_DEF=$(RESULTS)/$(SCAN_STAGE).def BAD_DEF=$(SCAN_WORK)/flop_on_wrong_root.def FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWER_EXE) -exit -no_init -no_splash $(IOCU_ROOT)/tests/cases/move_scan_flop.tcl > $(SCAN_WORK)/move_scan_flop.log
	! SCAN_DEF=$(SCAN_WORK)/flop_on_wrong_root.def SCAN_CHAINS=$(SCAN_VIEW) FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWER_EXE) -exit -no_init -no_splash -threads $(FLOW_CORES) $(IOCU_ROOT)/scripts/check_scan.tcl

$(SCAN_WORK)/chain_lengths.txt: $(SCAN_VIEW)
	mkdir -p $(SCAN_WORK)
	awk '/^chain / {print $$2, $$6}' $< > $@

shift-netlist:
	mkdir -p $(SCAN_WORK)
	PLACED_ODB=$(RESULTS)/$(SCAN_STAGE).odb PLACED_NETLIST=$(SCAN_WORK)/iocu_$(SCAN_STAGE).v \
	  $(LAYOUT_EXE) -exit -no_init $(IOCU_ROOT)/flow/write_netlist.tcl > $(SCAN_WORK)/write_netlist.log 2>&1
	$(RVT_ONLY) $(SCAN_WORK)/iocu_$(SCAN_STAGE).v > $(SCAN_WORK)/iocu_$(SCAN_STAGE)_rvt.v

# Shift through all 24 chains of the netlist at once
shift-sim: shift-netlist $(SCAN_WORK)/chain_lengths.txt
	$(call simulate_netlist,scan_shift_tb,$(SCAN_WORK)/shift_$(SCAN_STAGE).log,-f $(SIM_CELLS) \
	  $(SCAN_WORK)/iocu_$(SCAN_STAGE)_rvt.v tests/cases/scan_shift_tb.sv +chains=$(SCAN_WORK)/chain_lengths.txt) \
	  || { grep -E 'CHAIN|SHIFT|rror' $(SCAN_WORK)/shift_$(SCAN_STAGE).log | grep -v 'PASS ('; exit 1; }
	grep -E '^(CHAIN|SHIFT)' $(SCAN_WORK)/shift_$(SCAN_STAGE).log

# The shift simulation must reject a netlist with two links of a chain swapped
shift-sim-fails: $(SCAN_WORK)/chain_lengths.txt
	PLACED_DEF=$(RESULTS)/$(SCAN_STAGE).def SCAN_CHAINS=$(SCAN_VIEW) BAD_NETLIST=$(SCAN_WORK)/iocu_swapped_links.v \
	  FLOW_HOME=$(FLOW_HOME) $(VIEWER_EXE) -exit -no_init -no_splash $(IOCU_ROOT)/tests/cases/swap_scan_links.tcl \
	  > $(SCAN_WORK)/swap_scan_links.log
	$(RVT_ONLY) $(SCAN_WORK)/iocu_swapped_links.v > $(SCAN_WORK)/iocu_swapped_links_rvt.v
	! $(call simulate_netlist,scan_shift_tb,$(SCAN_WORK)/shift_swapped_links.log,-f $(SIM_CELLS) \
	  $(SCAN_WORK)/iocu_swapped_links_rvt.v tests/cases/scan_shift_tb.sv +chains=$(SCAN_WORK)/chain_lengths.txt)
	grep -E 'FAIL' $(SCAN_WORK)/shift_swapped_links.log

# The shift simulation must reject scan_en low for one scan_clk period in the
# middle of the shift
SCAN_EN_MESSAGE = scan_en is 0 during the shift

shift-sim-scan-en-fails: $(SCAN_WORK)/chain_lengths.txt shift-netlist
	! $(call simulate_netlist,scan_shift_tb,$(SCAN_WORK)/shift_scan_en_low_$(SCAN_STAGE).log,-f $(SIM_CELLS) \
	  $(SCAN_WORK)/iocu_$(SCAN_STAGE)_rvt.v tests/cases/scan_shift_tb.sv +chains=$(SCAN_WORK)/chain_lengths.txt \
	  +drop_scan_en)
	grep -m 1 '$(SCAN_EN_MESSAGE)' $(SCAN_WORK)/shift_scan_en_low_$(SCAN_STAGE).log

# The bench on the RTL must reject the same fault in both of its runs that
# shift. The bench gives its verdict in the log and not in the exit status, so
# each log must hold BENCH FAIL and the assertion's message.
BENCH_WORK = $(FLOW_WORK)/bench
bench_scan_en_low = $(call simulate,iocu_tb,$(BENCH_WORK)/$(1)_scan_en_low.log,-f tb/models/models.f $(RTL_SOURCES) \
  -f tb/iocu_tb.f +test=$(1) +drop_scan_en); \
  grep -x 'BENCH FAIL' $(BENCH_WORK)/$(1)_scan_en_low.log && grep -m 1 '$(SCAN_EN_MESSAGE)' $(BENCH_WORK)/$(1)_scan_en_low.log

bench-scan-en-fails:
	mkdir -p $(BENCH_WORK)
	rm -f $(BENCH_WORK)/*_scan_en_low.log
	$(call bench_scan_en_low,reset)
	$(call bench_scan_en_low,shift_power)

# One bench run with the RTL at another tracker depth. The depth is a
# parameter of the package, so a copy of the package with that depth is
# written to the build folder and read in place of rtl/iocu_pkg.sv, and the
# bench is given the same depth. The run passes when its last line is
# BENCH PASS.
BENCH_DEPTH ?= 32
BENCH_TEST  ?= id_reuse
BENCH_ARGS  ?=
BENCH_NAME  ?= $(BENCH_TEST)
DEPTH_WORK   = $(BENCH_WORK)/depth_$(BENCH_DEPTH)
DEPTH_LOG    = $(DEPTH_WORK)/$(BENCH_NAME).log

.PHONY: bench-depth bench-id-reuse

bench-depth:
	mkdir -p $(DEPTH_WORK)
	sed -E 's/^( *parameter int TRACKER_DEPTH = )[0-9]+;/\1$(BENCH_DEPTH);/' $(IOCU_ROOT)/rtl/iocu_pkg.sv > $(DEPTH_WORK)/iocu_pkg.sv
	grep -q '^ *parameter int TRACKER_DEPTH = $(BENCH_DEPTH);' $(DEPTH_WORK)/iocu_pkg.sv
	$(call simulate,iocu_tb,$(DEPTH_LOG),-f tb/models/models.f $(DEPTH_WORK)/iocu_pkg.sv \
	  $(filter-out rtl/iocu_pkg.sv,$(RTL_SOURCES)) -f tb/iocu_tb.f +test=$(BENCH_TEST) +tracker_depth=$(BENCH_DEPTH) $(BENCH_ARGS)) \
	  || { tail -5 $(DEPTH_LOG); exit 1; }
	grep -E '^(CASE|FIGURE)' $(DEPTH_LOG)
	tail -1 $(DEPTH_LOG) | grep -qx 'BENCH PASS' || { grep -m 5 '^ERROR' $(DEPTH_LOG); tail -1 $(DEPTH_LOG); exit 1; }

# Reuse of freed IDs at depth 32, the longest round trip that the RTL takes
bench-id-reuse:
	$(MAKE) bench-depth BENCH_DEPTH=32 BENCH_TEST=id_reuse

# Control outputs known after reset, on the RTL and the synthesized netlist
XSIM_WORK = $(FLOW_WORK)/xsim

xsim: $(NETLIST)
	mkdir -p $(XSIM_WORK)
	$(call simulate,reset_x_tb,$(XSIM_WORK)/rtl.log,-f tb/models/models.f $(RTL_SOURCES) tests/cases/reset_x_tb.sv) \
	  || { grep -E 'X on|RESET|rror' $(XSIM_WORK)/rtl.log; exit 1; }
	grep 'RESET X' $(XSIM_WORK)/rtl.log
	$(RVT_ONLY) $(NETLIST) > $(XSIM_WORK)/iocu_synth_rvt.v
	$(call simulate_netlist,reset_x_tb,$(XSIM_WORK)/netlist.log,-f $(SIM_CELLS) $(XSIM_WORK)/iocu_synth_rvt.v tests/cases/reset_x_tb.sv) \
	  || { grep -E 'X on|RESET|rror' $(XSIM_WORK)/netlist.log; exit 1; }
	grep 'RESET X' $(XSIM_WORK)/netlist.log

# The same run on the netlist of a layout stage (SCAN_STAGE), with its scan
# flops, clock trees and repair buffers
xsim-layout: shift-netlist
	mkdir -p $(XSIM_WORK)
	$(call simulate_netlist,reset_x_tb,$(XSIM_WORK)/$(SCAN_STAGE).log,-f $(SIM_CELLS) \
	  $(SCAN_WORK)/iocu_$(SCAN_STAGE)_rvt.v tests/cases/reset_x_tb.sv) \
	  || { grep -E 'X on|RESET|rror' $(XSIM_WORK)/$(SCAN_STAGE).log; exit 1; }
	grep 'RESET X' $(XSIM_WORK)/$(SCAN_STAGE).log

# The reset run must reject a netlist whose snoop valid register has no reset
xsim-fails: $(NETLIST)
	mkdir -p $(XSIM_WORK)
	$(RVT_ONLY) $(NETLIST) > $(XSIM_WORK)/iocu_synth_rvt.v
	python3 $(IOCU_ROOT)/tests/cases/remove_reset.py $(XSIM_WORK)/iocu_synth_rvt.v $(XSIM_WORK)/iocu_no_reset.v 'u_snoop_slots.snoop_valid$$_DFF_P_'
	! $(call simulate_netlist,reset_x_tb,$(XSIM_WORK)/no_reset.log,-f $(SIM_CELLS) $(XSIM_WORK)/iocu_no_reset.v tests/cases/reset_x_tb.sv)
	grep -E 'X on|RESET' $(XSIM_WORK)/no_reset.log
# Shift-edge stagger at both corners, on a database with its clock tree; the
# final layout is timed on its extracted parasitics
STAGGER_STAGE ?= 4_cts
STAGGER_SPEF   = $(if $(filter 6_final,$(STAGGER_STAGE)),$(RESULTS)/6_final.spef)

check-stagger:
	$(foreach corner,slow fast,\
	  $(FLOW) run RUN_SCRIPT=$(IOCU_ROOT)/scripts/check_stagger.tcl RUN_LOG_NAME_STEM=stagger_$(corner) \
	    STAGGER_CORNER=$(corner) STAGGER_DEF=$(RESULTS)/$(STAGGER_STAGE).def STAGGER_SPEF=$(STAGGER_SPEF) \
	    SHIFT_SDC=$(IOCU_ROOT)/constraints/shift.sdc &&) true

# The stagger check must reject a layout whose group 1 root shares group 0's
# tap, and a named SPEF that is missing
check-stagger-fails:
	mkdir -p $(SCAN_WORK)
	STAGGER_DEF=$(RESULTS)/$(STAGGER_STAGE).def BAD_DEF=$(SCAN_WORK)/short_stagger.def FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWER_EXE) -exit -no_init -no_splash $(IOCU_ROOT)/tests/cases/short_stagger.tcl > $(SCAN_WORK)/short_stagger.log
	! $(FLOW) run RUN_SCRIPT=$(IOCU_ROOT)/scripts/check_stagger.tcl RUN_LOG_NAME_STEM=stagger_short \
	  STAGGER_CORNER=fast STAGGER_DEF=$(SCAN_WORK)/short_stagger.def SHIFT_SDC=$(IOCU_ROOT)/constraints/shift.sdc
	! $(FLOW) run RUN_SCRIPT=$(IOCU_ROOT)/scripts/check_stagger.tcl RUN_LOG_NAME_STEM=stagger_no_spef \
	  STAGGER_CORNER=fast STAGGER_DEF=$(RESULTS)/$(STAGGER_STAGE).def STAGGER_SPEF=$(SCAN_WORK)/missing.spef \
	  SHIFT_SDC=$(IOCU_ROOT)/constraints/shift.sdc
# ---- end of scan ----

# ---- hand-off views ----
# GDS, LEF, a Liberty model for each corner, netlist, SPEF, both modes'
# constraints, the chain and group order, and the IR maps of both modes,
# drawn from the ir folders of the two sign-off runs, which come first
HANDOFF      = $(IOCU_BUILD)/handoff
HANDOFF_WORK = $(FLOW_WORK)/handoff
# The cell libraries are the platform's lists, which the flow's make expands
corner_libs  = $$($(if $(filter SS,$(1)),WC,$(if $(filter TT,$(1)),TC,BC))_NLDM_LIB_FILES)

# Each mode's constraints as the timer reads them on the final layout, with
# the budgets' reference registers as plain pin names. The run at FF records
# the registers' clock arrivals there for the run at SS, which writes the file.
HANDOFF_MODES = func shift
handoff_sdc   = $(foreach corner,FF SS,\
  $(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) NUM_CORES=1 RUN_SCRIPT=$(IOCU_ROOT)/flow/handoff_sdc.tcl \
    RUN_LOG_NAME_STEM=7_handoff_sdc_$(1)_$(corner) HANDOFF_CORNER=$(corner) \
    HANDOFF_SOURCE_SDC=$(IOCU_ROOT)/constraints/$(1).sdc HANDOFF_DEF=$(RESULTS)/6_final.def \
    HANDOFF_SPEF=$(RESULTS)/6_final.spef HANDOFF_OFFSETS=$(HANDOFF_WORK)/$(1)_FF_offsets.txt \
    HANDOFF_SDC=$(HANDOFF)/iocu_$(1).sdc > /dev/null &&) true

HANDOFF_SDCS  = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/iocu_$(mode).sdc)

.PHONY: handoff handoff-views handoff-sdc

$(HANDOFF)/iocu_%.sdc: $(RESULTS)/6_final.def $(RESULTS)/6_final.spef $(IOCU_ROOT)/constraints/%.sdc \
  $(IOCU_ROOT)/flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call handoff_sdc,$*)

# The views come from the layout alone; the IR maps need both sign-off runs.
handoff: handoff-views
	python3 $(IOCU_ROOT)/scripts/ir_map.py $(IOCU_BUILD)/signoff/iocu/ir $(HANDOFF)/ir_func.png
	python3 $(IOCU_ROOT)/scripts/ir_map.py $(IOCU_BUILD)/signoff/iocu_shift/ir $(HANDOFF)/ir_shift.png
	ls -l $(HANDOFF)

handoff-views: final $(HANDOFF_SDCS)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/iocu.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/iocu.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/iocu.spef
	cp $(SCAN_VIEW) $(HANDOFF)/iocu_scan_chains.txt
	$(FLOW) run RUN_SCRIPT=$(IOCU_ROOT)/flow/handoff_lef.tcl RUN_LOG_NAME_STEM=7_handoff_lef \
	  HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_LEF=$(HANDOFF)/iocu.lef > /dev/null
	sed '/set_driving_cell/d' $(IOCU_ROOT)/constraints/func.sdc > $(HANDOFF_WORK)/func_model.sdc
	$(foreach corner,SS TT FF,\
	  $(FLOW) run RUN_SCRIPT=$(IOCU_ROOT)/flow/handoff_model.tcl RUN_LOG_NAME_STEM=7_handoff_$(corner) \
	    HANDOFF_CORNER=$(corner) HANDOFF_LIBS='$(call corner_libs,$(corner)) $(wildcard $(SRAM_VIEWS)/*_$(corner).lib)' \
	    HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc \
	    HANDOFF_SPEF=$(RESULTS)/6_final.spef HANDOFF_LIB=$(HANDOFF)/iocu_$(corner).lib > /dev/null &&) true

# The constraints alone, on the final layout as it stands
handoff-sdc: $(HANDOFF_SDCS)

# ---- check of the hand-off constraints ----
# Every path group, port and endpoint of the final layout is timed once with
# the project's constraints and once with the hand-off's, each in a session
# of its own with one corner loaded, and the slacks must agree. The broken
# copies move one input's setup budget.
SDC_CHECK   = $(IOCU_BUILD)/views_check/sdc
SDC_CORNERS = SS FF
SDC_TABLES  = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(SDC_CHECK)/project_$(mode)_$(corner).txt $(SDC_CHECK)/handoff_$(mode)_$(corner).txt))
BROKEN_PORT  = mem_rvalid
BROKEN_CLOCK_func  = core_clk
BROKEN_CLOCK_shift = scan_group3

.PRECIOUS: $(SDC_CHECK)/%.txt

# A table of slacks: the kind of constraints, mode, corner and SDC. Any
# warning but the cell libraries' own (STA-1212) fails it, because a name
# that matches nothing drops its constraint with a warning alone.
define sdc_slacks
$(SDC_CHECK)/$(1)_$(2)_$(3).txt: $(4) $(IOCU_ROOT)/scripts/sdc_slacks.tcl $(RESULTS)/6_final.def $(RESULTS)/6_final.spef
	mkdir -p $(SDC_CHECK)
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) NUM_CORES=1 RUN_SCRIPT=$(IOCU_ROOT)/scripts/sdc_slacks.tcl \
	  RUN_LOG_NAME_STEM=sdc_$(1)_$(2)_$(3) SLACK_CORNER=$(3) SLACK_DEF=$(RESULTS)/6_final.def \
	  SLACK_SPEF=$(RESULTS)/6_final.spef SLACK_SDC=$(4) SLACK_TABLE=$$@.new > $(SDC_CHECK)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -5 $(SDC_CHECK)/$(1)_$(2)_$(3).log; exit 1; }
	! grep -E '\[(WARNING|ERROR)' $(SDC_CHECK)/$(1)_$(2)_$(3).log | grep -v STA-1212
	mv $$@.new $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(eval $(call sdc_slacks,project,$(mode),$(corner),$(IOCU_ROOT)/constraints/$(mode).sdc))\
  $(eval $(call sdc_slacks,handoff,$(mode),$(corner),$(HANDOFF)/iocu_$(mode).sdc))\
  $(eval $(call sdc_slacks,broken,$(mode),$(corner),$(SDC_CHECK)/broken_$(mode).sdc))))

compare_sdc = tclsh $(IOCU_ROOT)/scripts/check_handoff_sdc.tcl $(SDC_CHECK)/project_$(1).txt $(SDC_CHECK)/$(2)_$(1).txt

.PHONY: check-handoff-sdc check-handoff-sdc-fails

check-handoff-sdc:
	$(MAKE) --no-print-directory -j 2 -f $(firstword $(MAKEFILE_LIST)) $(SDC_TABLES)
	failures=0; $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CORNERS),\
	  $(call compare_sdc,$(mode)_$(corner),handoff) || failures=1;)) exit $$failures

# The broken copy gives one input 30 ps more input delay on one clock, in a
# command of its own after the one that it overrides. In shift that is the
# last group clock, whose budget binds setup.
$(SDC_CHECK)/broken_%.sdc: $(HANDOFF)/iocu_%.sdc
	mkdir -p $(SDC_CHECK)
	cp $< $@
	grep -m 1 -E '^set_input_delay .*get_clocks \{$(BROKEN_CLOCK_$*)\}.* -max .*[{ ]$(BROKEN_PORT)[} ]' $< \
	  | awk '{ $$2 = $$2 + 30; sub(/\[get_ports \{.*\}\]$$/, "[get_ports {$(BROKEN_PORT)}]"); print }' >> $@
	diff $< $@ | grep '^>'

# The check must reject each mode's broken copy at SS
check-handoff-sdc-fails:
	$(MAKE) --no-print-directory -j 2 -f $(firstword $(MAKEFILE_LIST)) \
	  $(foreach mode,$(HANDOFF_MODES),$(SDC_CHECK)/project_$(mode)_SS.txt $(SDC_CHECK)/broken_$(mode)_SS.txt)
	$(foreach mode,$(HANDOFF_MODES),! $(call compare_sdc,$(mode)_SS,broken) > $(SDC_CHECK)/broken_$(mode)_SS.compare &&) true
	grep -H -E '^(SDC|port +$(BROKEN_PORT) )' $(foreach mode,$(HANDOFF_MODES),$(SDC_CHECK)/broken_$(mode)_SS.compare)
# ---- end of check of the hand-off constraints ----
