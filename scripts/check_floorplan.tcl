# Placed design against the floorplan and scan targets
#
#   PLACED_DEF=... FLOW_CONFIG=flow/config.mk FLOW_HOME=... openroad -exit scripts/check_floorplan.tcl

# Flow settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeregfile_*.lef] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Open items of signoff/pending under floorplan_NAME. A listed item that fails
# is printed but not counted; a listed item that passes fails, because its row
# must go.
set listed [dict create]
set open_items 0
set pending [open [file join [file dirname [info script]] .. signoff pending]]
while {[gets $pending line] >= 0} {
  if {[regexp {^floorplan_(\S+)\s+(.*)$} $line -> name reason]} {
    dict set listed $name $reason
  }
}
close $pending

proc verdict {name ok detail} {
  upvar #0 failures failures listed listed
  if {[dict exists $listed $name]} {
    if {$ok} {
      puts [format "%-22s FAIL  %s, but signoff/pending still lists it" $name $detail]
      incr failures
    } else {
      puts [format "%-22s open  %s (signoff/pending)" $name $detail]
      incr ::open_items
    }
    return
  }
  puts [format "%-22s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [box_um $die]
set core_box [box_um $core]
lassign $die_box die_x0 die_y0 die_x1 die_y1
lassign $core_box core_x0 core_y0 core_x1 core_y1

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: cells, taps and macros over the core. At placement the clock
# tree and timing repair are still to come, and the outline leaves them
# about four points, so the tolerance is 5 points under the target and 1 over.
set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $used / $core_area}]
set target [dict get $settings IOCU_UTILIZATION]

# A routed layout holds fill, tree and repair cells, and the target sized the
# outline before them, so there the figure is reported without fill and not
# judged.
set fill_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set fill_area [expr {$fill_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {$fill_area > 0} {
  puts [format "%-22s info  %.1f%% without fill, after the tree and repair (target %s%% at placement)" \
    utilization [expr {100.0 * ($used - $fill_area) / $core_area}] $target]
} else {
  verdict utilization [expr {$utilization >= $target - 5 && $utilization <= $target + 1}] \
    [format "%.1f%% (target %s%%, -5/+1)" $utilization $target]
}

# Outline: width 1.5 x height
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect [dict get $settings IOCU_ASPECT]
verdict outline [expr {abs($die_width / $die_height - $aspect) < 0.005}] \
  [format "die %.2f x %.2f um, width/height %.3f (target %s)" $die_width $die_height \
    [expr {$die_width / $die_height}] $aspect]

# Keep-outs: no cell within a macro's halo or on a hard placement blockage
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set keepouts {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
set hard_blockages 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend keepouts [box_um [$blockage getBBox]]
    incr hard_blockages
  }
}
set intruders 0
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlap $box $keepout]} {
      incr intruders
      break
    }
  }
}
verdict keepouts [expr {$intruders == 0}] \
  "$intruders cells in [llength $macros] macro halos ($halo_x x $halo_y um) and $hard_blockages blockages"

# Pin sides and order per interface
proc pin_place {bterm} {
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc edge_of {x y} {
  upvar #0 die_x0 x0 die_y0 y0 die_x1 x1 die_y1 y1
  set distances [list [expr {$y1 - $y}] top [expr {$y - $y0}] bottom [expr {$x - $x0}] left [expr {$x1 - $x}] right]
  set best {}
  foreach {distance edge} $distances {
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $edge]
    }
  }
  return [lindex $best 1]
}
set rules {
  {cbus[0-9]_*} top  {cbus_*} top  {dma[0-3]_*} bottom  {dma[45]_*} left
  {scan_*} left  {core_clk} left  {core_rst_n} left  {mem_*} right
}
set misplaced {}
set unassigned {}
set positions [dict create]
foreach bterm [$block getBTerms] {
  if {[lsearch {POWER GROUND} [$bterm getSigType]] >= 0} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_place $bterm] x y
  set edge [edge_of $x $y]
  set wanted {}
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq {}} {
    lappend unassigned $name
  } elseif {$edge ne $wanted} {
    lappend misplaced "$name on $edge"
  }
  regexp {^([a-z]+[0-9]*_|core_clk|core_rst_n)} $name -> group
  dict lappend positions $group [expr {$edge eq "top" || $edge eq "bottom" ? $x : $y}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set order_faults {}
foreach {edge groups} {
  north {cbus0_ cbus1_ cbus2_ cbus3_ cbus_ cbus4_ cbus5_ cbus6_ cbus7_}
  south {dma0_ dma1_ dma2_ dma3_}
  west {dma4_ core_clk dma5_}
} {
  set previous {}
  foreach group $groups {
    if {![dict exists $positions $group]} {
      lappend order_faults "no $group pins"
      continue
    }
    set place [mean [dict get $positions $group]]
    if {$previous ne {} && $place <= [lindex $previous 1]} {
      lappend order_faults "$group before [lindex $previous 0] on the $edge edge"
    }
    set previous [list $group $place]
  }
}
foreach group {core_clk core_rst_n} {
  set y [mean [dict get $positions $group]]
  if {abs($y - ($die_y0 + $die_y1) / 2) > $die_height / 6} {
    lappend order_faults "$group not in the middle of the west edge"
  }
}
set pin_faults [concat $misplaced $order_faults]
if {$unassigned ne {}} {
  lappend pin_faults "no side for [join $unassigned { }]"
}
verdict pin_sides [expr {$pin_faults eq {}}] \
  [expr {$pin_faults eq {} ? "[llength [$block getBTerms]] ports on their edges in order" : [join [lrange $pin_faults 0 9] {; }]}]

# Macro pins face the logic: the 10 um strip in front of each macro's pin
# edge lies in the core, clear of other macros, and holds placed cells
set depth 10.0
set orientation_faults {}
set sides {}
foreach inst $macros {
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set xs {}
  set ys {}
  foreach mterm [$master getMTerms] {
    if {[lsearch {POWER GROUND} [$mterm getSigType]] >= 0} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend xs [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        lappend ys [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
  # pin edge of the master, then as placed
  set px [mean $xs]
  set py [mean $ys]
  set master_side [lindex [lsort -real -index 0 [list [list $px west] [list [expr {$width - $px}] east] \
    [list $py south] [list [expr {$height - $py}] north]]] 0 1]
  set turn [dict create R0 {} MY {west east east west} MX {south north north south} \
    R180 {west east east west south north north south}]
  if {![dict exists $turn [$inst getOrient]]} {
    lappend orientation_faults "[$inst getName] turned [$inst getOrient]"
    continue
  }
  set facing [string map [dict get $turn [$inst getOrient]] $master_side]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set front [dict get [dict create \
    west [list [expr {$x0 - $depth}] $y0 $x0 $y1] east [list $x1 $y0 [expr {$x1 + $depth}] $y1] \
    south [list $x0 [expr {$y0 - $depth}] $x1 $y0] north [list $x0 $y1 $x1 [expr {$y1 + $depth}]]] $facing]
  lappend sides "[$inst getName] [$inst getOrient] $facing"
  lassign $front fx0 fy0 fx1 fy1
  if {$fx0 < $core_x0 || $fy0 < $core_y0 || $fx1 > $core_x1 || $fy1 > $core_y1} {
    lappend orientation_faults "[$inst getName] pins face the core edge"
    continue
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $front [box_um [$other getBBox]]]} {
      lappend orientation_faults "[$inst getName] pins face [$other getName]"
    }
  }
  set neighbours 0
  foreach cell $cells {
    if {[overlap $front [box_um [$cell getBBox]]]} {
      incr neighbours
    }
  }
  if {$neighbours == 0} {
    lappend orientation_faults "[$inst getName] has no logic in front of its pins"
  }
}
verdict macro_orientation [expr {[llength $macros] > 0 && $orientation_faults eq {}}] \
  [expr {$orientation_faults eq {} ? "[llength $macros] macros, pins facing logic" : [join $orientation_faults {; }]}]
foreach line $sides {
  puts "    $line"
}

# Routing layers: signals on M1 to M7, M8 and M9 for supplies only
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set layer_faults {}
if {$top_layer ne "M7"} {
  lappend layer_faults "MAX_ROUTING_LAYER is $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[lsearch {POWER GROUND} [$bterm getSigType]] >= 0} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "[$bterm getName] pin on [[$shape getTechLayer] getName]"
      }
    }
  }
}
# signal wiring, once there is any, from the DEF's NETS section
set def [open $::env(PLACED_DEF)]
set in_nets 0
set high_wires 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {\m(M8|M9|Pad)\M} $line]} {
    incr high_wires
  }
}
close $def
if {$high_wires > 0} {
  lappend layer_faults "$high_wires signal wire segments above M7"
}
verdict routing_layers [expr {$layer_faults eq {}}] \
  [expr {$layer_faults eq {} ? "signals on M1 to $top_layer" : [join [lrange $layer_faults 0 9] {; }]}]

# SLVT share of the cells, taps and end caps left out
set counted 0
set slvt 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr counted
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 0}]
verdict slvt_share [expr {$counted > 0 && $share <= 35.0}] \
  [format "%.1f%% of %d cells (limit 35%%)" $share $counted]

# Scan: every flop but the reset synchronizer's is SDFH with SE on scan_en,
# and DFFHQx4 is barred
# SE may reach scan_en through the buffer and inverter tree that repair
# builds, the kit's hold buffers (HB*) and clock inverters (CKINVDC) included;
# it must see scan_en itself, not its complement
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_polarity [dict create [$scan_enable getName] 1]
proc scan_enable_polarity {net} {
  upvar #0 scan_enable_polarity known
  set name [$net getName]
  if {[dict exists $known $name]} {
    return [dict get $known $name]
  }
  set polarity 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set input [$inst findITerm A]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master_name -> kind] && $input ne "NULL" && [$input getNet] ne "NULL"} {
        set polarity [expr {[scan_enable_polarity [$input getNet]] * ($kind in {BUF HB} ? 1 : -1)}]
      }
      break
    }
  }
  dict set known $name $polarity
  return $polarity
}
set plain {}
set scan_flops 0
set loose_enables 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQN|DFFHQ|DFFLQN|DFFLQ)x} $master_name] && ![string match *reset_sync* [$inst getName]]} {
    lappend plain [$inst getName]
  }
  if {[string match SDFH* $master_name]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [scan_enable_polarity $net] != 1} {
      incr loose_enables
    }
  }
}
set barred [expr {[lsearch [dict get $settings DONT_USE_CELLS] DFFHQx4*] >= 0}]
verdict scan_flops [expr {$plain eq {} && $loose_enables == 0 && $scan_flops > 0 && $barred}] \
  "$scan_flops SDFH flops, [llength $plain] plain flops, $loose_enables SE pins off scan_en, DFFHQx4 [expr {$barred ? {barred} : {not barred}}]"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed[expr {$open_items ? ", $open_items open in signoff/pending" : ""}]"
