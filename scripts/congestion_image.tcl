# Global-route congestion map of a routed stage, as a picture and a list of
# the fullest gcell edges per layer
#
# Each guide segment of a net that spans several gcells on a layer takes one
# track of every gcell edge it crosses. The free tracks of an edge are the
# layer's tracks across the gcell less those under macro obstructions and
# supply wires. A pixel is one gcell, coloured by its fullest edge over the
# signal layers; macros are drawn in grey where their edges have room.

read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# gcell grid, from the first via-stack guide of one gcell
set guides [open $::env(ROUTE_GUIDE)]
set gcell 0
while {[gets $guides line] >= 0} {
  if {[llength $line] == 5} {
    lassign $line x0 y0 x1 y1
    if {$x1 - $x0 == $y1 - $y0} {
      set gcell [expr {$x1 - $x0}]
      break
    }
  }
}
if {$gcell == 0} {
  utl::error FLW 930 "No gcell found in $::env(ROUTE_GUIDE)"
}
# The last column and row take what is left of the die.
set columns [expr {[$die xMax] / $gcell}]
set rows [expr {[$die yMax] / $gcell}]
proc column {x} {
  upvar #0 gcell gcell columns columns
  return [expr {min($columns - 1, max(0, $x / $gcell))}]
}
proc row {y} {
  upvar #0 gcell gcell rows rows
  return [expr {min($rows - 1, max(0, $y / $gcell))}]
}

# signal layers with their direction and pitch
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  dict set layers $name [list [$layer getDirection] [$layer getPitch] [$layer getSpacing]]
}

# upper end of gcell k along the x or y axis, the last one reaching the die's
# edge
proc edge_end {k axis} {
  upvar #0 gcell gcell die die columns columns rows rows
  set count [expr {$axis eq "x" ? $columns : $rows}]
  if {$k < $count - 1} {
    return [expr {($k + 1) * $gcell}]
  }
  return [expr {$axis eq "x" ? [$die xMax] : [$die yMax]}]
}

# Tracks that a box takes from the edges it lies across. A horizontal layer
# crosses the vertical edge between columns i and i + 1 of a row, a vertical
# layer the horizontal edge between rows j and j + 1.
proc take {name box_x0 box_y0 box_x1 box_y1} {
  upvar #0 layers layers gcell gcell blocked blocked columns columns rows rows
  lassign [dict get $layers $name] direction pitch spacing
  set x0 [expr {$box_x0 - $spacing}]
  set y0 [expr {$box_y0 - $spacing}]
  set x1 [expr {$box_x1 + $spacing}]
  set y1 [expr {$box_y1 + $spacing}]
  if {$direction eq "HORIZONTAL"} {
    set i0 [column [expr {$x0 + $gcell - 1}]]
    set i0 [expr {max(0, $i0 - 1)}]
    set i1 [expr {min($columns - 2, [column $x1] - 1)}]
    set j0 [row $y0]
    set j1 [row $y1]
  } else {
    set i0 [column $x0]
    set i1 [column $x1]
    set j0 [row [expr {$y0 + $gcell - 1}]]
    set j0 [expr {max(0, $j0 - 1)}]
    set j1 [expr {min($rows - 2, [row $y1] - 1)}]
  }
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      if {$direction eq "HORIZONTAL"} {
        set across [expr {min($y1, [edge_end $j y]) - max($y0, $j * $gcell)}]
      } else {
        set across [expr {min($x1, [edge_end $i x]) - max($x0, $i * $gcell)}]
      }
      if {$across > 0} {
        set key $name,$i,$j
        if {[info exists blocked($key)]} {
          set blocked($key) [expr {$blocked($key) + double($across) / $pitch}]
        } else {
          set blocked($key) [expr {double($across) / $pitch}]
        }
      }
    }
  }
}

# macro obstructions
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach obstruction [$master getObstructions] {
    set name [[$obstruction getTechLayer] getName]
    if {![dict exists $layers $name]} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
    $transform apply $rect
    take $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# supply wires, vias aside
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set name [[$wire getTechLayer] getName]
      if {[dict exists $layers $name]} {
        take $name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      }
    }
  }
}

# demand of the guides
seek $guides 0
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 name
  if {![dict exists $layers $name]} {
    continue
  }
  set i0 [column $x0]
  set i1 [column [expr {$x1 - 1}]]
  set j0 [row $y0]
  set j1 [row [expr {$y1 - 1}]]
  if {[lindex [dict get $layers $name] 0] eq "HORIZONTAL"} {
    for {set i $i0} {$i < $i1} {incr i} {
      incr demand($name,$i,$j0)
    }
  } else {
    for {set j $j0} {$j < $j1} {incr j} {
      incr demand($name,$i0,$j)
    }
  }
}
close $guides

# fullness of every edge, per layer and per gcell
set edges [dict create]
foreach key [array names demand] {
  lassign [split $key ,] name i j
  lassign [dict get $layers $name] direction pitch
  set size [expr {$direction eq "HORIZONTAL" ? [edge_end $j y] - $j * $gcell : [edge_end $i x] - $i * $gcell}]
  set tracks [expr {floor(double($size) / $pitch)}]
  if {[info exists blocked($key)]} {
    set tracks [expr {max(0.0, $tracks - $blocked($key))}]
  }
  set free [expr {floor($tracks)}]
  set ratio [expr {$free > 0 ? $demand($key) / $free : 2.0}]
  set cell $i,$j
  if {![info exists worst($cell)] || $ratio > $worst($cell)} {
    set worst($cell) $ratio
  }
  dict lappend edges $name [list $ratio $demand($key) [expr {int($free)}] $i $j]
}

# fullest edges of each layer, for the log
puts [format "Congestion: gcell %.2f um, %d x %d gcells" [expr {double($gcell) / $dbu}] $columns $rows]
foreach name [dict keys $layers] {
  set sorted [lsort -real -decreasing -index 0 [expr {[dict exists $edges $name] ? [dict get $edges $name] : {}}]]
  set full 0
  foreach edge $sorted {
    if {[lindex $edge 0] < 0.9} {
      break
    }
    incr full
  }
  puts [format "Congestion: %s %d edges at 90%% of their free tracks or more" $name $full]
  foreach edge [lrange $sorted 0 4] {
    lassign $edge ratio used free i j
    puts [format "  %s gcell (%.1f, %.1f) um: %d of %d tracks" $name \
      [expr {double($i * $gcell) / $dbu}] [expr {double($j * $gcell) / $dbu}] $used $free]
  }
}

# Picture: 16 steps from dark blue (empty) through green and yellow to red at
# full; over full is white. North is up.
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    for {set i [column [$box xMin]]} {$i <= [column [expr {[$box xMax] - 1}]]} {incr i} {
      for {set j [row [$box yMin]]} {$j <= [row [expr {[$box yMax] - 1}]]} {incr j} {
        set macro($i,$j) 1
      }
    }
  }
}
set palette {
  {10 10 60} {20 30 110} {20 60 150} {20 95 170} {20 130 160} {30 150 120} {60 165 80} {110 180 50}
  {160 190 40} {205 195 40} {235 175 40} {245 140 35} {240 100 30} {225 60 30} {200 20 20} {255 255 255}
}
set image [open $::env(CONGESTION_PPM) w]
puts $image "P3\n$columns $rows\n255"
for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
  set pixels {}
  for {set i 0} {$i < $columns} {incr i} {
    set ratio [expr {[info exists worst($i,$j)] ? $worst($i,$j) : 0.0}]
    if {$ratio > 1.0} {
      set colour [lindex $palette 15]
    } else {
      set colour [lindex $palette [expr {min(14, int($ratio * 14.999))}]]
    }
    if {[info exists macro($i,$j)] && $ratio < 0.9} {
      set colour {150 150 150}
    }
    lappend pixels {*}$colour
  }
  puts $image $pixels
}
close $image
