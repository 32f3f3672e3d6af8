# South edge: the stretch without pins under the write-data pair

# Gap between the two macros of the pair, in um; wider than the
# narrow-channel limit of macros.tcl, so the placer may use it
proc write_pair_gap {} {
  return 14.5
}

# The west and east ends of the stretch, in um, between the pins of DMA ports
# 2 and 3. The four ports share the rest of the edge by pin count, with
# `corner` kept clear at each end. The stretch is as wide as the pair with its
# gap and halos, and a micron more for the site search of the placement.
proc south_hole {corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]

  set macro [[ord::get_db] findMaster fakeregfile_128x64]
  set halo_x [lindex $::env(MACRO_PLACE_HALO) 0]
  set width [expr {2.0 * [$macro getWidth] / $dbu + [write_pair_gap] + 2.0 * $halo_x + 1.0}]

  set counts {}
  foreach port {0 1 2 3} {
    lappend counts [llength [get_ports -quiet dma${port}_*]]
  }
  set usable [expr {$die_width - 2.0 * $corner - $width}]
  set west [expr {$corner + $usable * [tcl::mathop::+ {*}[lrange $counts 0 2]] \
    / [tcl::mathop::+ {*}$counts]}]
  return [list $west [expr {$west + $width}]]
}
