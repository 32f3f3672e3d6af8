# A placed netlist with two links of one chain swapped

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

# flops 100 and 200 of chain 5, from the chain view
# Flops 100 to 199 then close into a loop and the chain comes out 100 short.
set chain 5
set view [open $::env(SCAN_CHAINS)]
set flops {}
set current -1
while {[gets $view line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} {
    continue
  }
  if {$current == $chain && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend flops $name
  }
}
close $view

set first [$block findInst [lindex $flops 100]]
set second [$block findInst [lindex $flops 200]]
set first_input [$first findITerm SI]
set second_input [$second findITerm SI]
set first_net [$first_input getNet]
set second_net [$second_input getNet]
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net
puts "chain $chain: SI of [$first getName] and [$second getName] swapped"

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(BAD_NETLIST)
