# A placed DEF with one flop of group 1 on the root of group 2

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

set group1_root [[[$block findInst u_clock_root.u_group1_root] findITerm Y] getNet]
set group2_root [[[$block findInst u_clock_root.u_group2_root] findITerm Y] getNet]
foreach iterm [$group1_root getITerms] {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $group2_root
    puts "[$inst getName] moved from the group 1 root to the group 2 root"
    break
  }
}

write_def $::env(BAD_DEF)
