# Scan shift; times in ps, capacitance in fF

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# mode
# scan_en is high through every shift (the testbench asserts it), so every
# flop takes its scan input, the group roots pass the delayed scan_clk and the
# SRAMs are idle.
set_case_analysis 1 [get_ports scan_en]

# In shift the group roots deselect core_clk, so it reaches nothing; it is
# held low here and timed in func.
set_case_analysis 0 [get_ports core_clk]

# stagger group clocks
# They are made only once the tree is built, because a generated clock on a
# mux output stops the tree builder (CTS-0114), and the flow builds the tree in
# func. Before that, scan_clk reaches every group through its root.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set group_clocks {}
if {$tree_built} {
  foreach group {0 1 2 3} {
    set root [get_pins -hierarchical "*u_group${group}_root/Y"]
    # Group root g passes scan_clk after g delay steps of the clock root.
    create_generated_clock -name scan_group$group -source [get_ports scan_clk] -divide_by 1 $root
    lappend group_clocks scan_group$group
  }
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# tester pins
# Every data pin, functional or scan, is a tester pin at 100 MHz. The lock-up
# latch at the head of each chain takes scan_in on group root 0, which passes
# scan_clk with no delay step. The registers on the other pins' paths may lie
# in any group, so those pins get their budgets from each group clock's own
# mean arrival.
source /opt/signoff/sdc.tcl
set scan_inputs [get_ports {scan_in[*]}]
set data_inputs [get_ports -filter "direction == input" {dma* cbus* mem_* core_rst_n}]
set tester_outputs [all_outputs]

set outside [at_mean_arrival [expr {$tree_built ? "scan_group0" : "scan_clk"}]]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

if {$tree_built} {
  set register_clocks $group_clocks
} else {
  set register_clocks {scan_clk}
}
foreach clock $register_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 3000 -add_delay $data_inputs
  set_input_delay {*}$outside -min 0 -add_delay $data_inputs
  set_output_delay {*}$outside -max 3000 -add_delay $tester_outputs
  set_output_delay {*}$outside -min 0 -add_delay $tester_outputs
}

# reset
# core_rst_n reaches only the clear pins of the reset synchronizer, whose
# release is resynchronized as in func, so its wire keeps a bound of one
# period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# paths between groups
# No chain crosses a group, so a path from a flop of one group clock to
# another ends at a functional input that scan_en deselects through the whole
# shift, and so does a path from an input budgeted on one group clock to a flop
# of another. The stagger makes these paths short on purpose, so their hold
# checks are false; their setup stays. From group 0 this also covers the
# lock-up latches that head the chains of the later groups: a latch opens half
# a scan_clk period after group 0's edge, long after those groups capture.
if {$tree_built} {
  # group 0 to the later groups
  set_false_path -hold -from [get_clocks scan_group0] -to [get_clocks {scan_group1 scan_group2 scan_group3}]
  # group 1 to the others
  set_false_path -hold -from [get_clocks scan_group1] -to [get_clocks {scan_group0 scan_group2 scan_group3}]
  # group 2 to the others
  set_false_path -hold -from [get_clocks scan_group2] -to [get_clocks {scan_group0 scan_group1 scan_group3}]
  # group 3 to the earlier groups
  set_false_path -hold -from [get_clocks scan_group3] -to [get_clocks {scan_group0 scan_group1 scan_group2}]
}

# functional logic
# With scan_en high every scan flop takes SI, every clock gate passes its clock
# by SE, and the SRAMs' read and write enables are held low, so the scan flops'
# D pins, the clock gates' ENA pins and the SRAMs' inputs hold checks that are
# idle in shift. The timer keeps each register's arrivals apart on their way to
# those checks, which made the constraint audit of the routed layout take over
# 14 hours. So the logic that leads only to idle checks passes one path: each
# gate there keeps its first input that is not constant in shift, and its
# other inputs are disabled, as are the loads that registers, SRAMs and gates
# on live paths send into it. A live path ends at a scan input, a lock-up
# latch, the reset synchronizer, an output port, a clock-gating check or the
# clock network. Every idle check keeps a clocked path, every input port
# keeps all its paths, and so do the scan path with its hold buffers, the
# trees and the reset bound. On the final layout of r12 this disables 125,011
# pins.
# Before the tree is built the timer holds no arrivals apart by register, and
# the disabled pins only slow each search, so our own placed sessions leave
# them out. The sign-off command sets clock_tree_built in every session, so
# its early run on the placed layout judges them too, at about twice the
# time of each search.

if {$tree_built} {
  # idle checks
  set idle_checks {}
  foreach {cells pin_name} {SDFH* D ICG* ENA} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ $cells"]] {
      if {[get_property $pin lib_pin_name] eq $pin_name} {
        lappend idle_checks $pin
      }
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*"] -filter "direction == input"] {
    if {![string match *clk [get_property $pin lib_pin_name]]} {
      lappend idle_checks $pin
    }
  }
  foreach pin $idle_checks {
    set idle_check([get_full_name $pin]) 1
  }

  # live paths
  set live_checks [all_registers -clock_pins]
  foreach pin [sta::endpoints] {
    if {![info exists idle_check([get_full_name $pin])]} {
      lappend live_checks $pin
    }
  }
  foreach pin [get_fanin -to $live_checks -flat] {
    set live_pin([get_full_name $pin]) 1
  }
  foreach pin [get_fanout -from [get_ports scan_clk] -flat] {
    set live_pin([get_full_name $pin]) 1
  }
  foreach pin [get_fanout -from [get_ports -filter "direction == input" {dma* cbus* mem_* core_rst_n scan_in*}] -flat] {
    set input_fanout([get_full_name $pin]) 1
  }

  # gates off the live paths
  set idle_pins {}
  foreach cell [get_cells -filter "ref_name !~ SDFH* && ref_name !~ DFF* && ref_name !~ DLL* && ref_name !~ ICG* && ref_name !~ fakeregfile*"] {
    set inputs {}
    set live_gate 0
    set idle_gate 1
    foreach pin [get_pins -of_objects $cell] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        if {[info exists live_pin($name)]} {
          set live_gate 1
        }
        if {[info exists live_pin($name)] || [info exists input_fanout($name)]} {
          set idle_gate 0
        }
      } elseif {$direction eq "input" && ![info exists live_pin($name)] && ![info exists input_fanout($name)]
                && [sta::pin_sim_logic_value $pin] ni {0 1}} {
        lappend inputs $pin
      }
    }
    if {$live_gate} {
      continue
    }
    if {$idle_gate} {
      set inputs [lrange $inputs 1 end]
    }
    lappend idle_pins {*}$inputs
  }

  # The logic that leads only to idle checks passes one path in shift.
  set_disable_timing $idle_pins

  # The budgets above timed the design before these pins were disabled, and
  # the timer keeps those delays. They are found again, so that the slews
  # are those of a session that reads the disabled pins first, as the
  # hand-off constraints are read.
  sta::delays_invalid
  sta::arrivals_invalid
}
