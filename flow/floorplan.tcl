# Die and core from the synthesized area

# Hand-built clock cells stay as written
foreach inst [get_cells -quiet *clock_root*] {
  set_dont_touch $inst
}

set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Synthesized area
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFFHQNx* [$master getName]]} {
      incr plain_flops
    }
  }
}

# Allowance for scan and repair
# Scan is exact: every plain flop grows to SDFHx1. Repair (port buffers,
# sizing, clock tree, hold buffers) gets a fixed share of the cell area.
set scan_growth [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_R]] \
  - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_R]]}]
set scan_area [expr {$plain_flops * $scan_growth}]
set repair_area [expr {($cell_area + $scan_area) * $::env(IOCU_REPAIR_ALLOWANCE) / 100.0}]

# Taps: two end caps a row and, in the checkerboard of 25 um, one tap every
# 50 um of a row, counted on a first guess of the outline
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set row_height 0.27
set utilization [expr {$::env(IOCU_UTILIZATION) / 100.0}]
set aspect $::env(IOCU_ASPECT)
set margin $::env(IOCU_CORE_MARGIN)
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $scan_area + $repair_area + $tap_area + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width [expr {$core_area / $core_height}]
  set taps [expr {($core_height / $row_height) * (2 + ceil($core_width / 50.0))}]
  set tap_area [expr {$taps * [master_area $tap_master]}]
}

# Die of width 1.5 x height, with the same core margin m on every side:
# (aspect h - 2m)(h - 2m) = core area, a quadratic in the die height h
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# Height on two rows and width then on the site grid
set die_height [expr {ceil($die_height / 0.54) * 0.54}]
set die_width [expr {$aspect * $die_height}]
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]

puts [format "Outline: cells %.1f um2, scan %.1f (%d flops), repair %.1f, taps %.1f, macros %.1f" \
  $cell_area $scan_area $plain_flops $repair_area $tap_area $macro_area]
puts [format "Outline: core %.1f um2 at %.1f%%, die %.3f x %.3f um from this netlist" \
  $core_area [expr {100.0 * ($cell_area + $scan_area + $repair_area + $tap_area + $macro_area) / $core_area}] \
  $die_width $die_height]

# Frozen outline
# Since RTL freeze the die is the one derived then. A netlist that would
# need a larger die is reported here, and the outline still stays.
lassign $::env(IOCU_FROZEN_DIE) frozen_width frozen_height
if {$die_width > $frozen_width + 0.001 || $die_height > $frozen_height + 0.001} {
  puts [format "Outline: this netlist wants %.3f x %.3f um, over the frozen %.3f x %.3f um" \
    $die_width $die_height $frozen_width $frozen_height]
}
set die_width $frozen_width
set die_height $frozen_height
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "Outline: frozen die %.3f x %.3f um, core %.1f um2 at %.1f%%" \
  $die_width $die_height $core_area \
  [expr {100.0 * ($cell_area + $scan_area + $repair_area + $tap_area + $macro_area) / $core_area}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
