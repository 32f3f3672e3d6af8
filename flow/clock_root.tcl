# Clock root at the middle of the die, fixed before placement
#
# The four group trees start from one point there, and the scan groups are
# cut at the flop medians around it. Left to the placer, the root's cells
# drift toward the clock pins on the west edge. Where a macro covers the
# middle, the root sits just above that macro's halo.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The wrapper's cells, by the prefix of its group roots
set prefix ""
foreach inst [$block getInsts] {
  if {[regexp {^(.*)u_group[0-9]+_root$} [$inst getName] -> prefix]} {
    break
  }
}
if {$prefix eq ""} {
  utl::error FLW 940 "No clock root group cells"
}
set root_cells {}
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0} {
    lappend root_cells $inst
  }
}

# Target point
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] <= $centre_x && $centre_x <= [$box xMax] && [$box yMin] <= $centre_y && $centre_y <= [$box yMax]} {
    set centre_y [expr {[$box yMax] + round(($halo_y + 1.0) * $dbu)}]
  }
}

# Rows nearest the target, each with the cells already in it (taps)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $centre_x && $centre_x <= [$box xMax]} {
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
proc occupied {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  return $taken
}

# Packing
# The cells go into runs of at most 6 um, one run per row, centred on the
# target and stepped over any tap, then are fixed like the macros.
set run_length [expr {round(6.0 * $dbu)}]
set site [[[lindex $rows 0 1] getSite] getWidth]
set cells [lmap pair [lsort -dictionary -index 0 [lmap inst $root_cells {list [$inst getName] $inst}]] {lindex $pair 1}]
set placed 0
foreach entry $rows {
  if {$placed == [llength $cells]} {
    break
  }
  set row [lindex $entry 1]
  set box [$row getBBox]
  set taken [occupied $row]
  set start [expr {[$box xMin] + (($centre_x - $run_length / 2 - [$box xMin]) / $site) * $site}]
  set x $start
  while {$placed < [llength $cells]} {
    set inst [lindex $cells $placed]
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        lassign $span low high
        if {$x < $high && $low < $x + $width} {
          set x [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    if {$x + $width > $start + $run_length || $x + $width > [$box xMax]} {
      break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
    incr placed
  }
}
if {$placed < [llength $cells]} {
  utl::error FLW 941 "Clock root: only $placed of [llength $cells] cells placed"
}
puts [format "Clock root: %d cells fixed at %.1f %.1f um" $placed \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
