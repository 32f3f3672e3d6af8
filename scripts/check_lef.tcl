# Abstract LEF of the block against its final DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeregfile_*.lef] {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
read_lef -library $::env(BLOCK_LEF)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster iocu]
if {$master eq "NULL"} {
  puts "LEF FAIL: no macro iocu in $::env(BLOCK_LEF)"
  exit 1
}
set failures 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc verdict {name ok detail} {
  upvar #0 failures failures
  puts [format "%-16s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

# Size
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
verdict size [expr {[$master getWidth] == $die_width && [$master getHeight] == $die_height}] \
  [format "LEF %.3f x %.3f um, DEF die %.3f x %.3f um" [um [$master getWidth]] [um [$master getHeight]] \
    [um $die_width] [um $die_height]]

proc edge_of {x0 y0 x1 y1 width height} {
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set distances [list [expr {$height - $y}] north $y south $x west [expr {$width - $x}] east]
  set best {}
  foreach {distance edge} $distances {
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $edge]
    }
  }
  return [lindex $best 1]
}

# Shapes as {layer x0 y0 x1 y1} from the lower left corner of the block
set origin_x [$die xMin]
set origin_y [$die yMin]
set def_pins [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $origin_x}] \
        [expr {[$box yMin] - $origin_y}] [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
    }
  }
  dict set def_pins [$bterm getName] [list [$bterm getSigType] [lsort $shapes]]
}

set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getSigType] [lsort $shapes]]
}

# Signal pins: name, edge, layer and position
set missing {}
set moved {}
set extra {}
set tally [dict create]
dict for {name figures} $def_pins {
  lassign $figures type shapes
  if {$type in {POWER GROUND}} {
    continue
  }
  if {![dict exists $lef_pins $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $lef_pins $name] lef_type lef_shapes
  if {$lef_shapes ne $shapes} {
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    lassign [lindex $lef_shapes 0] lef_layer lx0 ly0 lx1 ly1
    lappend moved [format "%s (DEF %s %s at %.3f %.3f, LEF %s %s at %.3f %.3f)" $name \
      [edge_of $x0 $y0 $x1 $y1 $die_width $die_height] $layer [um $x0] [um $y0] \
      [edge_of $lx0 $ly0 $lx1 $ly1 $die_width $die_height] $lef_layer [um $lx0] [um $ly0]]
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    dict incr tally "[edge_of $x0 $y0 $x1 $y1 $die_width $die_height] $layer"
  }
}
dict for {name figures} $lef_pins {
  if {[lindex $figures 0] ni {POWER GROUND} && ![dict exists $def_pins $name]} {
    lappend extra $name
  }
}
set pin_faults {}
foreach {label names} [list "missing from the LEF" $missing "moved" $moved "not in the DEF" $extra] {
  if {[llength $names]} {
    lappend pin_faults "[llength $names] $label: [join [lrange $names 0 4] {, }]"
  }
}
verdict signal_pins [expr {$pin_faults eq {}}] \
  [expr {$pin_faults eq {} ? "[tcl::mathop::+ {*}[dict values $tally]] pins, each on the same edge, layer and place" : [join $pin_faults {; }]}]
foreach key [lsort [dict keys $tally]] {
  puts [format "    %-10s %5d" $key [dict get $tally $key]]
}

# Supplies: the DEF's supply pins, as pins of the same use in the LEF
set supplies {}
set supply_faults {}
dict for {name figures} $def_pins {
  lassign $figures type shapes
  if {$type ni {POWER GROUND}} {
    continue
  }
  lappend supplies $name
  if {![dict exists $lef_pins $name]} {
    lappend supply_faults "$name missing"
  } elseif {[lindex [dict get $lef_pins $name] 0] ne $type} {
    lappend supply_faults "$name is [lindex [dict get $lef_pins $name] 0] in the LEF"
  }
}
verdict supply_pins [expr {$supply_faults eq {}}] \
  [expr {$supply_faults eq {} ? "[join $supplies { and }] present" : [join $supply_faults {; }]}]

# Layers: obstructions on M1 to M7 only, and M8 and M9 for supplies alone.
# Anything above M7 in the layer stack (V7, M8, V8, M9 and up) counts.
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getNumber]
set obstructed {}
set layer_faults {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[lsearch $obstructed [$layer getName]] < 0} {
    lappend obstructed [$layer getName]
  }
  if {[$layer getNumber] > $top_signal} {
    lappend layer_faults "obstruction on [$layer getName]"
  }
}
dict for {name figures} $lef_pins {
  lassign $figures type shapes
  foreach shape $shapes {
    if {$type ni {POWER GROUND} && [[$tech findLayer [lindex $shape 0]] getNumber] > $top_signal} {
      lappend layer_faults "signal pin $name on [lindex $shape 0]"
    }
  }
}
set unobstructed {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  if {[lsearch $obstructed $name] < 0} {
    lappend unobstructed $name
  }
}
if {$unobstructed ne {}} {
  lappend layer_faults "no obstruction on [join $unobstructed {, }]"
}
verdict layers [expr {$layer_faults eq {}}] \
  [expr {$layer_faults eq {} ? "obstructions on [join $obstructed { }]" : [join [lsort -unique $layer_faults] {; }]}]

if {$failures > 0} {
  puts "LEF FAIL: $failures checks failed"
  exit 1
}
puts "LEF PASS"
