# Shift-edge stagger between adjacent groups, at one corner
#
# Meant for a database with its clock tree; on a placed one the group roots
# drive thousands of pins unbuffered, so the figures say nothing.

set corner $::env(STAGGER_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_def $::env(STAGGER_DEF)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics where given; a SPEF that is named but missing fails
if {[info exists ::env(STAGGER_SPEF)] && $::env(STAGGER_SPEF) ne ""} {
  if {![file exists $::env(STAGGER_SPEF)]} {
    puts "STAGGER FAIL at $corner: no parasitics in $::env(STAGGER_SPEF)"
    exit 1
  }
  read_spef $::env(STAGGER_SPEF)
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated"
}

# group roots, and the delay line tap that feeds each one in shift
set root_group [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_group([0-9]+)_root$} [$inst getName] -> group]} {
    dict set root_group [[$inst findITerm Y] getNet] $group
    set tap_net [[$inst findITerm B1] getNet]
    set driver [$tap_net getFirstOutput]
    if {$driver ne "NULL"} {
      set tap($group) [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    } else {
      set tap($group) [get_ports [[lindex [$tap_net getBTerms] 0] getName]]
    }
  }
}
if {[dict size $root_group] != 4} {
  puts "STAGGER FAIL at $corner: [dict size $root_group] group roots found, not 4"
  exit 1
}

source [file join [file dirname [info script]] .. flow clock_group.tcl]

# earliest and latest rising clock edge at each group's flops
foreach group {0 1 2 3} {
  set earliest($group) inf
  set latest($group) -inf
  set count($group) 0
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set group [clock_group [$inst findITerm CLK] $root_group]
  if {$group < 0} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  set earliest($group) [expr {min($earliest($group), [get_property $pin arrival_min_rise])}]
  set latest($group) [expr {max($latest($group), [get_property $pin arrival_max_rise])}]
  incr count($group)
}

# Gaps
# The gap is the earliest edge of group g + 1 less the latest edge of group
# g, so the early and late derates act on the whole delay line as well as on
# the trees. Groups g and g + 1 share the line up to tap g, and without the
# derate on that shared part (as clock reconvergence pessimism removal would
# count it) the gap is larger; that figure is printed for the record only.
set failures 0
puts "stagger at the $corner corner, $parasitics parasitics, 5% early and late derates (ps)"
puts [format "%-6s %6s %10s %10s %10s %18s" group flops earliest latest gap "gap, shared line"]
foreach group {0 1 2 3} {
  set gap ""
  set shared ""
  if {$count($group) == 0} {
    incr failures
  } elseif {$group < 3} {
    set next [expr {$group + 1}]
    set gap [format %.0f [expr {$earliest($next) - $latest($group)}]]
    set late_from_tap [expr {$latest($group) - [get_property $tap($group) arrival_max_rise]}]
    set early_from_tap [expr {$earliest($next) - [get_property $tap($group) arrival_min_rise]}]
    set shared [format %.0f [expr {$early_from_tap - $late_from_tap}]]
    if {$gap < 300} {
      incr failures
    }
  }
  puts [format "%-6s %6d %10.0f %10.0f %10s %18s" $group $count($group) $earliest($group) $latest($group) $gap $shared]
}
puts -nonewline "delay line taps, early / late:"
foreach group {0 1 2 3} {
  puts -nonewline [format "  %d: %.0f / %.0f" $group \
    [get_property $tap($group) arrival_min_rise] [get_property $tap($group) arrival_max_rise]]
}
puts ""
if {$failures > 0} {
  puts "STAGGER FAIL at $corner: $failures gaps under 300 ps or empty groups"
  exit 1
}
puts "STAGGER PASS at $corner"
