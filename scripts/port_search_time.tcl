# Time of the path search from or to single ports on a placed or routed
# layout at SS, for one mode's constraints; a sample of the data ports of
# every interface

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SEARCH_DEF)

# extracted parasitics of a routed layout, or estimates from placement
if {$::env(SEARCH_SPEF) ne ""} {
  read_spef -corner slow $::env(SEARCH_SPEF)
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set ::clock_tree_built 0
}
set start [clock milliseconds]
read_sdc $::env(SEARCH_SDC)
puts [format "constraints read in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# full timing once, so that each search below starts from valid arrivals
set start [clock milliseconds]
report_worst_slack -max
report_worst_slack -min
puts [format "first timing in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
foreach count {tag_count tag_group_count clk_info_count path_count} {
  if {[info commands ::sta::$count] ne ""} {
    puts "$count [::sta::$count]"
  }
}

# every n-th data port, inputs and outputs
set step $::env(SEARCH_STEP)
set ports {}
foreach port [get_ports {dma* cbus* mem_* scan_in* scan_out*}] {
  lappend ports [get_full_name $port]
}
set ports [lsort -dictionary $ports]
set sample {}
for {set i 0} {$i < [llength $ports]} {incr i $step} {
  lappend sample [lindex $ports $i]
}

set total 0
set report [open $::env(SEARCH_REPORT) w]
puts $report "port\tdirection\tpaths\tms"
foreach name $sample {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set start [clock milliseconds]
  set paths [find_timing_paths -path_delay min_max $option $port]
  set time [expr {[clock milliseconds] - $start}]
  incr total $time
  puts $report "$name\t$direction\t[llength $paths]\t$time"
}
close $report
puts [format "%d of %d ports searched in %.1f s, %.0f ms a port" [llength $sample] [llength $ports] \
  [expr {$total / 1000.0}] [expr {double($total) / [llength $sample]}]]
