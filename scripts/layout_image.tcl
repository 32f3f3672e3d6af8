# Picture of a placed or routed design, for the README

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeregfile_*.lef] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# The whole die at about 900 pixels across. The area is given, since a
# session without a window has no view to fit.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
# Cells, macros and pins; the supply mesh would hide them. A routed design
# shows its M6 and M7 wires over the cells, and the lower layers would
# cover everything.
set controls {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8 Layers/M5 Layers/M2 Layers/M1}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  lappend controls Layers/M3 Layers/M4 Layers/V2 Layers/V3 Layers/V4 Layers/V5
} else {
  lappend controls Layers/M6 Layers/M7
}
set hidden {}
foreach control $controls {
  lappend hidden -display_option [list $control false]
}
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 900.0}] {*}$hidden $::env(IMAGE)
