# Pin regions by interface: the cores north in core order, DMA ports 0 to 3
# south, DMA ports 4 and 5 with scan, clock and reset west, memory east.
# The flow's pin placer follows them after a first global placement.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Clear of the corners, where both edges' wires meet (PLACE_PINS_ARGS)
set corner 3.0

source [file join [file dirname [info script]] south_edge.tcl]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Each group gets a stretch of its edge in proportion to its pin count, in
# the order listed (west to east, or south to north). A hole {after west east}
# keeps the stretch from west to east free, after the first `after` groups.
proc place_groups {edge length corner groups {hole {}}} {
  set counts {}
  set total 0
  foreach patterns $groups {
    set count [llength [port_names $patterns]]
    lappend counts $count
    incr total $count
  }
  set usable [expr {$length - 2 * $corner}]
  if {$hole ne {}} {
    lassign $hole hole_after hole_west hole_east
    set usable [expr {$usable - ($hole_east - $hole_west)}]
  }
  set start $corner
  set index 0
  foreach patterns $groups count $counts {
    if {$hole ne {} && $index == $hole_after} {
      set start $hole_east
    }
    incr index
    set stretch [expr {$usable * $count / double($total)}]
    set names [port_names $patterns]
    if {$names eq {}} {
      utl::error FLW 901 "No ports match $patterns"
    }
    set_io_pin_constraint -pin_names $names \
      -region [format "%s:%.2f-%.2f" $edge $start [expr {$start + $stretch}]]
    set start [expr {$start + $stretch}]
  }
}

# North: coherent bus, the shared outputs between cores 3 and 4
place_groups top $die_width $corner {
  cbus0_* cbus1_* cbus2_* cbus3_* cbus_* cbus4_* cbus5_* cbus6_* cbus7_*
}

# South: DMA ports 0 to 3 from west to east, with no pins under the
# write-data pair (south_edge.tcl)
place_groups bottom $die_width $corner {dma0_* dma1_* dma2_* dma3_*} [list 3 {*}[south_hole $corner]]

# West, from south to north: DMA port 4, scan inputs, clock and reset with
# the scan controls in the middle, scan outputs, DMA port 5
place_groups left $die_height $corner {
  dma4_* scan_in* {core_clk core_rst_n scan_clk scan_en} scan_out* dma5_*
}

# East: memory port
place_groups right $die_height $corner {mem_*}
