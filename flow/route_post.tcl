# After detailed routing: hold repaired once more on the extracted layout
#
# The global-route estimate gives wires more delay than extraction, on data
# and clock branches alike, and the two sides of a hold check do not lose it
# equally. On the coherent bus inputs at FF hold lost up to 13 ps between the
# flow's estimate and the extracted layout (run r08), against 4 ps on paths
# between registers. Hold is therefore repaired again on extracted
# parasitics, with the flow's margin, and the new cells are placed and routed
# incrementally.

# Extracted parasitics reach the timer only through a SPEF, one read for each
# corner. The constraints are read after it, as sign-off reads them: the port
# budgets count from the mean clock arrival, whose reference pin is chosen
# when the constraints are read.
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Nets of the violations in the router's last report, supplies aside
proc violation_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $name] < 0} {
        lappend nets $name
      }
    }
  }
  close $report
  return $nets
}

# The last few violations sit where a signal wire leaves an SRAM pin on M4
# beside the macro's own supply shapes, and the router's rounds give up on
# them with the wires around them fixed. Each round takes the wires of those
# nets away and lets the router draw them again.
proc reroute_violations {} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 4} {incr round} {
    set nets [violation_nets]
    if {$nets eq {}} {
      return
    }
    puts "Router violations on [llength $nets] nets, rerouted in round $round: [join $nets { }]"
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route {*}$::all_args
  }
  if {[violation_nets] ne {}} {
    utl::error FLW 920 "Router violations left after four rounds of rerouting"
  }
}

reroute_violations

define_process_corner -ext_model_index 0 X
set spef $::env(OBJECTS_DIR)/5_2_route_hold.spef
read_extracted $spef
source $::env(IOCU_FLOW_DIR)/modes.tcl

# hold buffers, as after the tree
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(IOCU_ROUTED_HOLD_MARGIN) -verbose

# A hold buffer can land far from its driver, and nothing after this stage
# repairs slew (run r09: one buffer input at 333 ps against 320 ps at SS)
repair_design -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental

# The router goes on from the wires that the edits left
detailed_route {*}$::all_args
reroute_violations

read_extracted $spef
iocu_report_scenes
