# ORFS settings for iocu, by stage

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = iocu
export DESIGN_NICKNAME = iocu
export IOCU_BUILD     ?= $(abspath $(DESIGN_DIR)/../build)
export SYNTH_NETLIST_FILES ?= $(IOCU_BUILD)/synth/iocu.v
export SDC_FILE       ?= $(abspath $(DESIGN_DIR)/../constraints/func.sdc)

# Libraries and corners
# Synthesis and the single-corner steps read SS; setup is judged there.
export CORNER        = WC
export CORNERS       = slow fast
# Repair may use SLVT; the floorplan check holds it to 35% of the cells.
export ASAP7_USE_VT  = RVT LVT SLVT

# The run-time SRAM views carry no internal or leakage power, so the
# required SRAM figures are counted once. Their timing is typical only.
export SRAM_MASTERS  = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
export SRAM_VIEWS   ?= $(IOCU_BUILD)/views
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(m)_SS.lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(m)_SS.lib)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(m)_FF.lib)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after this file,
# so the list is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
# The outline was derived from the synthesized area at RTL freeze and is
# fixed since. The allowance for repair and the clock tree is a share of the
# cell area after scan, in percent.
export IOCU_FROZEN_DIE       = 209.790 139.860
export IOCU_UTILIZATION      = 56
export IOCU_ASPECT           = 1.5
export IOCU_REPAIR_ALLOWANCE = 10
export IOCU_CORE_MARGIN      = 2.16
export PRE_FLOORPLAN_TCL     = $(DESIGN_DIR)/floorplan.tcl
export IO_CONSTRAINTS        = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL    = $(DESIGN_DIR)/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2.16 1.08
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08

# Taps and power grid
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL     = $(DESIGN_DIR)/pdn.tcl

# Pins: about 4,700, so two layers each way
export IO_PLACER_H     = M4 M6
export IO_PLACER_V     = M5 M7
export PLACE_PINS_ARGS = -corner_avoidance 3

# Placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Placer seed 2. On this netlist and floorplan, seeds 1 to 7 left 25, 3, 8,
# 4, 4, 9 and 16 gcell edges over before detailed routing (run r11).
export GLOBAL_PLACEMENT_ARGS  = -random_seed 2
# Stagger groups and chains by location, after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_groups.tcl

# Clock tree
# One BUFx12 tree under each group root, with the skew bounded because the
# tree builder otherwise spends skew on timing. Repair waits for the hook,
# which reads the constraints again once the port budgets can follow the tree.
export IOCU_FLOW_DIR          = $(DESIGN_DIR)
export IOCU_FUNC_SDC         ?= $(abspath $(DESIGN_DIR)/../constraints/func.sdc)
export PRE_CTS_TCL            = $(DESIGN_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/cts_post.tcl
export CTS_ARGS               = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1

# Repair, in ps
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_pre.tcl
# Hold once more on the extracted layout, with the same margin; the flow
# drops HOLD_SLACK_MARGIN from the routing stage's variables
export POST_DETAIL_ROUTE_TCL   = $(DESIGN_DIR)/route_post.tcl
export IOCU_ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Final
# The fakeregfile masters have no layout
export GDS_ALLOW_EMPTY      = fakeregfile.*
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_pre.tcl

# Reports
export SKIP_REPORT_METRICS = 1
