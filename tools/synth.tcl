# Synthesis of iocu at the slow corner: gatesyn tools/synth.tcl [extra sources]

set root [file normalize [file join [file dirname [info script]] ..]]
# outputs under the build folder that make passes (IOCU_BUILD), build/ otherwise
set build [expr {[info exists ::env(IOCU_BUILD)] ? $::env(IOCU_BUILD) : "$root/build"}]
set out $build/synth
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set cells $platform/lib/NLDM
file mkdir $out

set_thread_count 4

# libraries: SS in three flavours, then the SRAM views without power
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $cells/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $build/views/${master}_SS.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
read_lef [glob $platform/lef/fakeregfile_*.lef]
flow_source $platform/setRC.tcl

# cells barred by the platform, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# design rules for equivalence and the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources, the package first
set sources [lsort [glob $root/rtl/*.sv]]
set packages [lsearch -all -inline $sources *_pkg.sv]
set modules [lsearch -all -inline -not $sources *_pkg.sv]
read_rtl -top iocu {*}$packages {*}$modules {*}$argv

read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# The cells that the clock root and clock gates instantiate must stay as
# placed, the delay line and the always-open gates included.
set_dont_touch [get_cells -hierarchical {*u_delay *u_group*_root *u_scan_en_inverter *u_gate}]

synthesize -stages $out/stages

write_netlist $out/iocu.v
file copy -force $root/constraints/func.sdc $out/iocu.sdc
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/worst_paths.txt
report_estimate > $out/estimate.txt
report_results
