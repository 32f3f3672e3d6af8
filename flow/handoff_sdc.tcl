# One mode's constraints for the hand-off, as the timer holds them on the
# final layout, written so that they need no other file
#
# Our constraints count each budget from the register nearest the mean clock
# arrival, which is picked anew at each corner. One file holds one register,
# so the session at FF records how far each register's early and late
# arrivals lie from those of the FF pick, and the session at SS writes the
# constraints with the register nearest both picks as the reference.

set corner $::env(HANDOFF_CORNER)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library [expr {$corner eq "SS" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# The constraints go in after the parasitics, as in sign-off, so that the
# budgets count from the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE_SDC)

# Every register's early and late clock arrival, and how far both lie, in
# ps, from those of the register that our constraints count from at this
# corner (the one nearest the mean arrival, as the sign-off helper picks it)
proc early_late {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict create min {} max {}]
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
        dict lappend times $side $time
      }
    }
  }
  if {[dict get $times min] eq {} || [dict get $times max] eq {}} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[dict get $times min]] [tcl::mathfunc::max {*}[dict get $times max]]]
}

set asked {}
set picked {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  dict set asked $clock $pin
  dict set picked $clock $::clock_arrival::chosen($key)
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set offsets {}
dict for {clock pin} $asked {
  lassign [early_late [dict get $picked $clock] $clock] picked_early picked_late
  dict for {pin times} [dict get $latencies $clock] {
    set arrival [early_late $pin $clock]
    if {$arrival ne {}} {
      lassign $arrival early late
      dict set offsets $clock [get_full_name $pin] \
        [expr {max(abs($early - $picked_early), abs($late - $picked_late)) * 1e12}]
    }
  }
}

if {$corner ne "SS"} {
  set file [open $::env(HANDOFF_OFFSETS) w]
  dict for {clock pins} $offsets {
    dict for {pin offset} $pins {
      puts $file [list $clock $pin $offset]
    }
  }
  close $file
  exit
}

# reference pins, nearest the picked registers at the worst of both corners
set file [open $::env(HANDOFF_OFFSETS)]
while {[gets $file line] >= 0} {
  lassign $line clock pin offset
  dict set fast $clock $pin $offset
}
close $file
set references {}
dict for {clock pins} $offsets {
  set ranked {}
  dict for {pin offset} $pins {
    if {[dict exists $fast $clock $pin]} {
      lappend ranked [list [expr {max(abs($offset), abs([dict get $fast $clock $pin]))}] $pin $offset]
    }
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin offset
  dict set references $clock [list [dict get $asked $clock] $pin]
  puts [format "reference of %s: %s, early and late arrivals within %.2f ps of our reference at SS and %.2f ps at FF" \
    $clock $pin $offset [dict get $fast $clock $pin]]
}

set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp $written

# bus widths
foreach port [get_ports *] {
  if {[regexp {^(.+)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_width $bus
  }
}

# Names of whole buses become BUS[*], and ports are sorted.
proc compact_ports {names} {
  set bits {}
  set kept {}
  foreach name [lsort -unique -dictionary $names] {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    } else {
      lappend kept $name
    }
  }
  dict for {bus members} $bits {
    if {[llength $members] == [dict get $::bus_width $bus]} {
      lappend kept "$bus\[*\]"
    } else {
      lappend kept {*}$members
    }
  }
  return [lsort -dictionary $kept]
}

# whole commands, one a line
set file [open $written]
set commands {}
set command ""
while {[gets $file line] >= 0} {
  append command [string trim $line]
  if {[string index $command end] eq "\\"} {
    set command "[string range $command 0 end-1] "
    continue
  }
  if {$command ne ""} {
    lappend commands $command
  }
  set command ""
}
close $file

# Commands that differ only in their objects are merged, and the ports of
# each merged command are kept apart by interface, as in the source file. A
# merged command takes the place of its last part, after every clock that it
# names has been made.
set order {}
set merged [dict create]
set section ""
foreach command $commands {
  if {[regexp {^#+$} $command] || [regexp {^# Created by} $command]} {
    continue
  }
  if {[regexp {^# (.+)$} $command -> title]} {
    set section [string tolower $title]
    continue
  }

  # lists of single objects
  while {[regexp -indices {\[list ((\[get_(\w+) \{[^\}]*\}\] *)+)\]} $command whole items]} {
    set names {}
    set types {}
    foreach {- type name} [regexp -all -inline {\[get_(\w+) \{([^\}]*)\}\]} [string range $command {*}$items]] {
      lappend types $type
      lappend names {*}$name
    }
    if {[llength [lsort -unique $types]] != 1} {
      break
    }
    set command [string replace $command {*}$whole "\[get_[lindex $types 0] \{[join $names]\}\]"]
  }

  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]} $command -> - clock]
      && [dict exists $references $clock]} {
    lassign [dict get $references $clock] chosen pin
    set command [string map [list "-reference_pin \[get_pins \{$chosen\}\]" "-reference_pin \[get_pins \{$pin\}\]"] $command]
  }

  # Library names carry the corner, so library cells match in any library.
  regsub -all {get_lib_cells \{[^/\}]+/} $command "get_lib_cells \{*/" command
  regsub { -input_transition_rise 0\.0+ -input_transition_fall 0\.0+} $command {} command
  set command [join [lmap word [split $command " "] {
    expr {[regexp {^-?[0-9]+\.[0-9]+$} $word] ? [format %g $word] : $word}
  }]]

  if {[regexp {^(.*) \[get_(ports|pins|cells|clocks) \{([^\}]*)\}\]$} $command -> head type names]} {
    set interface ""
    if {$type eq "ports"} {
      regexp {^[a-z]+} [lindex $names 0] interface
    }
    set key [list $section $head $type $interface]
  } else {
    set key [list $section $command {} {}]
    set names {}
  }
  set at [lsearch -exact $order $key]
  if {$at >= 0} {
    set order [lreplace $order $at $at]
  }
  lappend order $key
  dict lappend merged $key {*}$names
}

# header, then the commands in the timer's order, by section
set output [open $::env(HANDOFF_SDC) w]
puts $output "# Generated by flow/handoff_sdc.tcl from constraints/[file tail $::env(HANDOFF_SOURCE_SDC)]\
  on the final layout; times in ps, capacitance in fF"
puts $output "# Port budgets count from the reference pin, the register whose clock arrives as at the register\
  nearest the mean clock arrival, at SS and at FF."
set last_section ""
set last_name ""
foreach key $order {
  lassign $key section head type
  set names [dict get $merged $key]
  set name [lindex [split $head] 0]
  if {$section ne $last_section} {
    puts $output "\n# $section"
  } elseif {$name ne $last_name} {
    puts $output ""
  }
  set last_section $section
  set last_name $name
  if {$type eq ""} {
    puts $output $head
    continue
  }
  if {$type eq "ports"} {
    set names [compact_ports $names]
  } else {
    set names [lsort -unique -dictionary $names]
  }
  puts $output "$head \[get_$type \{[join $names]\}\]"
}
close $output
file delete $written
