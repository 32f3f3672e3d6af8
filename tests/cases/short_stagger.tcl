# A layout DEF whose group 1 root takes scan_clk from the same tap as group 0,
# so that groups 0 and 1 shift together, which check_stagger.tcl must reject

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeregfile_*.lef] {
  read_lef $lef
}
read_def $::env(STAGGER_DEF)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {u_group([01])_root$} [$inst getName] -> group]} {
    set root($group) $inst
  }
}
set tap_zero [[$root(0) findITerm B1] getNet]
set pin [$root(1) findITerm B1]
$pin disconnect
$pin connect $tap_zero
puts "[$root(1) getName]/B1 moved to [$tap_zero getName]"

write_def $::env(BAD_DEF)
