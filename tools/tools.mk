# The team's tools, as the flow calls them. Only this folder names them.

# Place and route: OpenROAD's commands and the flow's scripts run on it
LAYOUT_EXE     ?= /usr/local/bin/laypnr
# Synthesis
SYNTHESIS_EXE  ?= /usr/local/bin/gatesyn
# Pictures and checks that read a DEF
VIEWER_EXE     ?= openroad

SYNTHESIS_SCRIPT  = $(IOCU_ROOT)/tools/synth.tcl
SYNTHESIS_NETLIST = $(IOCU_BUILD)/synth/iocu.v

$(SYNTHESIS_NETLIST): $(SYNTHESIS_SCRIPT) $(wildcard $(IOCU_ROOT)/rtl/*.sv) $(IOCU_ROOT)/constraints/func.sdc
	mkdir -p $(dir $@)
	cd $(IOCU_ROOT) && IOCU_BUILD=$(IOCU_BUILD) $(SYNTHESIS_EXE) $(SYNTHESIS_SCRIPT) > $(IOCU_BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(IOCU_BUILD)/synth/synth.log; exit 1; }

# Equivalence of the synthesized and the placed netlist with the RTL
EQUIVALENCE_SCRIPT = $(IOCU_ROOT)/tools/eqcheck.sh

equivalence-synth: $(SYNTHESIS_NETLIST)
	IOCU_BUILD=$(IOCU_BUILD) $(EQUIVALENCE_SCRIPT) > $(IOCU_BUILD)/synth/equivalence.log 2>&1 \
	  || { tail -5 $(IOCU_BUILD)/synth/equivalence.log; exit 1; }
	tail -1 $(IOCU_BUILD)/synth/equivalence.log

equivalence-place: placed-netlist
	IOCU_BUILD=$(IOCU_BUILD) $(EQUIVALENCE_SCRIPT) $(PLACED_NETLIST) $(IOCU_BUILD)/equivalence_place > $(IOCU_BUILD)/equivalence_place/equivalence.log 2>&1 \
	  || { tail -5 $(IOCU_BUILD)/equivalence_place/equivalence.log; exit 1; }
	tail -1 $(IOCU_BUILD)/equivalence_place/equivalence.log

# The final netlist, scan chains and clock trees included, against the RTL
FINAL_EQUIVALENCE = $(IOCU_BUILD)/equivalence_final

equivalence-final:
	mkdir -p $(FINAL_EQUIVALENCE)/net
	PLACED_ODB=$(RESULTS)/6_final.odb PLACED_NETLIST=$(FINAL_EQUIVALENCE)/net/iocu.v \
	  $(LAYOUT_EXE) -exit -no_init $(IOCU_ROOT)/flow/write_netlist.tcl > $(FINAL_EQUIVALENCE)/write.log 2>&1
	IOCU_BUILD=$(IOCU_BUILD) $(EQUIVALENCE_SCRIPT) $(FINAL_EQUIVALENCE)/net/iocu.v $(FINAL_EQUIVALENCE) > $(FINAL_EQUIVALENCE)/equivalence.log 2>&1 \
	  || { tail -5 $(FINAL_EQUIVALENCE)/equivalence.log; exit 1; }
	tail -1 $(FINAL_EQUIVALENCE)/equivalence.log

# ---- simulator: scan shift and four-state reset runs ----
include $(IOCU_ROOT)/tools/simulation.mk
# ---- end of simulator ----
