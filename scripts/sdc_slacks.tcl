# Worst setup and hold slack of every path group, port and endpoint of the
# final layout at one corner, under one mode's constraints

set corner $::env(SLACK_CORNER)
set libraries [expr {$corner eq "SS" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

proc slack_text {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return inf
  }
  return [format %.3f $slack]
}

set table [open $::env(SLACK_TABLE) w]
puts $table "corner $corner"
puts $table "sdc [file tail $::env(SLACK_SDC)]"

# path groups
foreach group [sta::path_group_names] {
  set figures {}
  foreach delay {max min} {
    set path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
    lappend figures [slack_text [expr {$path eq "" ? "inf" : [get_property [lindex $path 0] slack]}]]
  }
  puts $table "group [string map {" " _} $group] [join $figures]"
}

# ports, then every endpoint
foreach port [get_ports *] {
  puts $table "port [get_full_name $port] [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]"
}
set endpoints 0
foreach pin [sta::endpoints] {
  if {[get_property $pin is_port]} {
    continue
  }
  puts $table "pin [get_full_name $pin] [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]"
  incr endpoints
}
close $table
puts "slacks at $corner under [file tail $::env(SLACK_SDC)]: [llength [sta::path_group_names]] path groups,\
  [llength [get_ports *]] ports, $endpoints endpoints"
