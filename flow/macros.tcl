# SRAM places from the data flow
#
# Each buffer is a pair of macros that share one address (low and high 64
# bits). Three pairs stand back to back so that both pin edges face open
# logic: the western macro as R0 (pins on its west edge), the eastern one
# mirrored (MY). The write-data pair faces west on both halves.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# The two macros of one buffer, by master and by the wrapper's instance name
# (the first pattern that finds exactly two)
proc sram_pair {master patterns} {
  foreach pattern $patterns {
    set named {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend named [list [$inst getName] $inst]
      }
    }
    if {[llength $named] == 2} {
      set pair {}
      foreach entry [lsort -index 0 $named] {
        lappend pair [lindex $entry 1]
      }
      return $pair
    }
  }
  utl::error FLW 902 "Expected two $master macros matching one of $patterns"
}

# Pin column offset from the west edge of an unmirrored macro, and the
# origin and step of the M5 tracks, in dbu
proc pin_column {master} {
  set block [ord::get_db_block]
  set pin_offset 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
      set pin_offset [expr {([$box xMin] + [$box xMax]) / 2}]
      break
    }
  }
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set track_x [lrange [$tracks getGridX] 0 1]
  return [list $pin_offset [lindex $track_x 0] [expr {[lindex $track_x 1] - [lindex $track_x 0]}]]
}

# Place a pair back to back about centre_x, with its lower edge at bottom_y.
# Positions go on the site and row grid; place_macro then puts the pins on
# their M4 tracks.
#
# The pins are 24 nm squares at the macro's edge, in line with the macro's M4
# supply bars. How the router reaches them depends on where the M5 tracks
# pass, counted inward from a pin column's centre. On the routed layouts of
# this netlist a western (R0) column was clean with the nearest inward track
# 24 or 36 nm away and left 145 violations at 12 nm; an eastern (MY) column
# was clean at 34 nm, left 9 at 28, about 120 at 16 and 314 at 40. Mirroring
# moves the eastern pins 8 nm against the western ones on the 48 nm grid, so
# the eastern macro stands a few sites off its neighbour where that is needed.
# The pair takes the nearest site and smallest gap with the western track 24
# to 36 nm in and the eastern one 30 to 36 nm in.
proc place_pair {pair centre_x bottom_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[lindex $pair 0] getMaster]
  set width [$master getWidth]

  lassign [pin_column $master] pin_offset track_origin track_step

  set site 54
  set nearest [expr {round(($centre_x * $dbu - $width) / $site)}]
  set found 0
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    foreach gap {0 1 2 3 4 5 6 7} {
      set west [expr {($nearest + $shift) * $site}]
      set east [expr {$west + $width + $gap * $site}]

      # the western pins look west, so inward is east; the eastern ones the other way
      set phase [expr {($west + $pin_offset - $track_origin) % $track_step}]
      set inward_west [expr {($track_step - $phase) % $track_step}]
      set inward_east [expr {($east + $width - $pin_offset - $track_origin) % $track_step}]
      if {$inward_west >= 24 && $inward_west <= 36 && $inward_east >= 30 && $inward_east <= 36} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    utl::error FLW 903 "No site near [[lindex $pair 0] getName] keeps the M5 tracks off its pins"
  }
  set bottom_y [expr {floor($bottom_y / 0.27 + 1e-6) * 0.27}]
  place_macro -macro_name [[lindex $pair 0] getName] -location [list [expr {double($west) / $dbu}] $bottom_y] \
    -orientation R0
  place_macro -macro_name [[lindex $pair 1] getName] -location [list [expr {double($east) / $dbu}] $bottom_y] \
    -orientation MY
  foreach inst $pair {
    $inst setPlacementStatus FIRM
  }
}

# Place a pair side by side about centre_x, both unmirrored (pins west),
# gap um apart, each on the nearest site with the M5 tracks 24 to 36 nm inside
# its pins as in place_pair
proc place_pair_apart {pair centre_x bottom_y gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[lindex $pair 0] getMaster]
  set width [$master getWidth]

  lassign [pin_column $master] pin_offset track_origin track_step

  set site 54
  set total [expr {2 * $width + round($gap * $dbu)}]
  set starts [list [expr {round(($centre_x * $dbu - 0.5 * $total) / $site)}] \
    [expr {round(($centre_x * $dbu + 0.5 * $total - $width) / $site)}]]
  set bottom_y [expr {floor($bottom_y / 0.27 + 1e-6) * 0.27}]
  foreach inst $pair nearest $starts {
    set found 0
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set x [expr {($nearest + $shift) * $site}]
      set phase [expr {($x + $pin_offset - $track_origin) % $track_step}]
      set inward [expr {($track_step - $phase) % $track_step}]
      if {$inward >= 24 && $inward <= 36} {
        set found 1
        break
      }
    }
    if {!$found} {
      utl::error FLW 904 "No site near [$inst getName] keeps the M5 tracks off its pins"
    }
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] $bottom_y] \
      -orientation R0
    $inst setPlacementStatus FIRM
  }
}

proc pair_height {pair} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([[[lindex $pair 0] getMaster] getHeight]) / $dbu}]
}

set intervention [sram_pair fakeregfile_64x64 *]
set attribute [sram_pair fakeregfile_32x46 *]
set write_data [sram_pair fakeregfile_128x64 {*u_buffer_* *write*}]
set read_return [sram_pair fakeregfile_128x64 {*u_return_* *read*}]

# Intervention lines under the north edge, in its middle, where the eight
# core data buses, the 8:1 mux and the snoop combiner meet.
# Half of each core's data crosses to the far macro, about 512 wires in all,
# over the pair on M6 or in the channel above it. With the pair 40 rows down
# that channel and the bands on either side of it overflowed (runs r10, r11),
# so the pair stands 90 rows down and the channel is kept free of the
# placer's cells for the router.
set north_channel 24.3
place_pair $intervention [expr {$core_llx + 0.5 * $core_width}] \
  [expr {$core_ury - $north_channel - [pair_height $intervention]}]

# Attributes and byte masks in the middle of the die with the tracker, below
# the combiner
set attribute_y [expr {$core_lly + 0.45 * $core_height - 0.5 * [pair_height $attribute]}]
place_pair $attribute [expr {$core_llx + 0.5 * $core_width}] $attribute_y

# Write data toward the south-east, between the DMA ports that fill it and
# the memory port that drains it. The pair stands over the stretch of the
# south edge that pins.tcl keeps free between the pins of DMA ports 2 and 3,
# so each port's logic stays on its own side, and 40 rows up, with those rows
# left to the router by the narrow-channel rule below.
# Both halves face west, toward the write mux, with a gap between them. Back
# to back (the western half R0, the eastern MY), the eastern half's write data
# came in over both macros on M6 to its east pin column and met there the
# western half's read data on its way to the write queue, one track more than
# the column holds (runs r10, r11). Facing west, each half takes its inputs
# on M4 at its own pin edge, where no wires cross over the macro to other
# pins.
source [file join [file dirname [info script]] south_edge.tcl]
lassign [south_hole 3.0] hole_west hole_east
set south_channel 10.8
place_pair_apart $write_data [expr {0.5 * ($hole_west + $hole_east)}] [expr {$core_lly + $south_channel}] \
  [write_pair_gap]

# Read return toward the east middle, between the memory port and the DMA
# read return and fill bus; the gap to the east edge holds the memory port
set read_return_y [expr {$core_lly + 0.55 * $core_height - 0.5 * [pair_height $read_return]}]
place_pair $read_return [expr {$core_llx + 0.82 * $core_width}] $read_return_y

# Keep-out of each pair with its halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set keepouts {}
foreach pair [list $intervention $attribute $write_data $read_return] {
  set west [[lindex $pair 0] getBBox]
  set east [[lindex $pair 1] getBBox]
  lappend keepouts [list \
    [expr {double([$west xMin]) / $dbu - $halo_x}] [expr {double([$west yMin]) / $dbu - $halo_y}] \
    [expr {double([$east xMax]) / $dbu + $halo_x}] [expr {double([$east yMax]) / $dbu + $halo_y}]]
}

# Channel between the tracker and the combiner: a soft blockage halfway
# between the attribute and intervention pairs keeps the placer's cells out,
# so the tracker's match logic and the intervention buses do not merge
set attribute_top [lindex $keepouts 1 3]
set intervention_bottom [lindex $keepouts 0 1]
set channel_y [expr {0.5 * ($attribute_top + $intervention_bottom)}]
set channel [odb::dbBlockage_create $block \
  [expr {round(($core_llx + 0.35 * $core_width) * $dbu)}] [expr {round(($channel_y - 2.7) * $dbu)}] \
  [expr {round(($core_llx + 0.65 * $core_width) * $dbu)}] [expr {round(($channel_y + 2.7) * $dbu)}]]
$channel setSoft

# Narrow channels under 14 um between two keep-outs, or between a keep-out
# and the core edge, only congest when the placer fills them. Rows cut short
# between keep-outs side by side get no taps, so those are blocked outright.
# Rows above or below a macro run on past it and hold taps, so there the
# blockage is soft: the placer keeps its cells out and the taps stay.
set narrow 14.0
set edges [list \
  [list [expr {$core_llx - 1}] $core_lly $core_llx $core_ury] \
  [list $core_urx $core_lly [expr {$core_urx + 1}] $core_ury] \
  [list $core_llx [expr {$core_lly - 1}] $core_urx $core_lly] \
  [list $core_llx $core_ury $core_urx [expr {$core_ury + 1}]]]
set boxes [concat $keepouts $edges]
set blocked 0
for {set i 0} {$i < [llength $keepouts]} {incr i} {
  lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $j] bx0 by0 bx1 by1
    set gap {}
    set soft 0
    if {$ay0 < $by1 && $by0 < $ay1} {
      # side by side
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      if {$bx0 >= $ax1 && $bx0 - $ax1 > 0 && $bx0 - $ax1 < $narrow} {
        set gap [list $ax1 $y0 $bx0 $y1]
      } elseif {$ax0 >= $bx1 && $ax0 - $bx1 > 0 && $ax0 - $bx1 < $narrow} {
        set gap [list $bx1 $y0 $ax0 $y1]
      }
    } elseif {$ax0 < $bx1 && $bx0 < $ax1} {
      # one above the other
      set soft 1
      set x0 [expr {max($ax0, $bx0)}]
      set x1 [expr {min($ax1, $bx1)}]
      if {$by0 >= $ay1 && $by0 - $ay1 > 0 && $by0 - $ay1 < $narrow} {
        set gap [list $x0 $ay1 $x1 $by0]
      } elseif {$ay0 >= $by1 && $ay0 - $by1 > 0 && $ay0 - $by1 < $narrow} {
        set gap [list $x0 $by1 $x1 $ay0]
      }
    }
    if {$gap ne {}} {
      lassign $gap x0 y0 x1 y1
      set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      if {$soft} {
        $blockage setSoft
      }
      incr blocked
    }
  }
}

# Channel over the intervention pair, up to the core's north edge
lassign [lindex $keepouts 0] x0 y0 x1 y1
set north_free [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y1 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($core_ury * $dbu)}]]
$north_free setSoft

# Pin escape along the north edge
# The coherent bus brings about 1,550 pins to the north edge, eight to the
# micron, on M5 and M7. Most turn onto M4 and M6 in the first rows below the
# edge, where the cores' data registers also gather, so 10 rows there are
# kept free of the placer's cells.
set escape [odb::dbBlockage_create $block \
  [expr {round($core_llx * $dbu)}] [expr {round(($core_ury - 2.7) * $dbu)}] \
  [expr {round($core_urx * $dbu)}] [expr {round($core_ury * $dbu)}]]
$escape setSoft

puts "Macros: [llength $keepouts] pairs placed, $blocked narrow channels blocked"
