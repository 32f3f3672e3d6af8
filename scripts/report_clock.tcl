# Clock tree, clock-pin slew and port-register arrivals in func, at one corner

set corner $::env(CLOCK_CORNER)
set clock_name core_clk
set failures 0
set lines {}

proc say {line} {
  lappend ::lines $line
  puts $line
}

proc verdict {item ok detail} {
  say [format "%-11s %-3s %s  %s" $item $::corner [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    say "CLOCKS FAIL at $::corner: $::failures items failed"
  } else {
    say "CLOCKS PASS at $::corner"
  }
  if {[info exists ::env(CLOCK_REPORT)]} {
    set out [open $::env(CLOCK_REPORT) w]
    puts $out [join $::lines "\n"]
    close $out
  }
  exit [expr {$::failures ? 1 : 0}]
}

# A timer figure as a number, or "" where there is none
proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Libraries
# A file of another corner would give that corner's figures under this
# corner's name, so every file must carry the corner in its name.
set libraries $::env(CLOCK_LIBS)
if {![llength $libraries]} {
  verdict corner 0 "no cell libraries given"
  finish
}
foreach library $libraries {
  if {![file exists $library] || ![regexp "_${corner}(_|\\.)" [file tail $library]]} {
    verdict corner 0 "$library is missing or not of this corner"
    finish
  }
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macros] {
  if {![llength [get_lib_cells -quiet */$master]]} {
    verdict corner 0 "no timing view of $master"
    finish
  }
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set period [figure [get_property [get_clocks $clock_name] period]]
if {$period eq ""} {
  verdict clock 0 "no period of $clock_name"
  finish
}

# Parasitics: extracted where a SPEF is named, which must then exist
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    verdict parasitics 0 "no SPEF at $::env(CLOCK_SPEF)"
    finish
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted parasitics ([file tail $::env(CLOCK_SPEF)])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated parasitics"
}

say "Clocks of [file tail $::env(CLOCK_ODB)] in func at $corner, $parasitics, $clock_name period [format %g $period] ps"
say ""

# Arrival of the rising edge at each register clock pin, midway between the
# early and the late arrival, as the port budgets take it
set clock_pins [all_registers -clock_pins]
set latency [dict create]
set unparsed {}
foreach pin $clock_pins {
  set early [figure [get_property $pin arrival_min_rise]]
  set late [figure [get_property $pin arrival_max_rise]]
  if {$early eq "" || $late eq ""} {
    lappend unparsed [get_full_name $pin]
    continue
  }
  dict set latency [get_full_name $pin] [expr {($early + $late) / 2.0}]
}

# The domain: rising-edge flops, without macros; the mean that the port
# budgets count from
set domain [dict create]
set flop_clock [dict create]
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $macros [get_property [$pin instance] ref_name]] && [dict exists $latency $name]} {
    dict set domain $name [dict get $latency $name]
    dict set flop_clock [get_full_name [$pin instance]] $name
  }
}
if {![dict size $domain]} {
  verdict tree 0 "no flop is clocked by $clock_name"
  finish
}
set mean [expr {[tcl::mathop::+ {*}[dict values $domain]] / [dict size $domain]}]

# Latency by group root
proc summary {label values} {
  if {![llength $values]} {
    return [format "%-12s %7d" $label 0]
  }
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set average [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f" $label [llength $sorted] $low $average $high [expr {$high - $low}]]
}

say "Clock latency at the flops in ps (mean of early and late)"
say [format "%-12s %7s %9s %9s %9s %9s" group sinks min mean max skew]
foreach group {0 1 2 3} {
  set root [get_pins -quiet u_clock_root.u_group${group}_root/Y]
  if {![llength $root]} {
    verdict tree 0 "no group root u_clock_root.u_group${group}_root"
    finish
  }
  set values {}
  foreach pin [get_fanout -from $root -endpoints_only -trace_arcs all] {
    set name [get_full_name $pin]
    if {[dict exists $domain $name]} {
      lappend values [dict get $domain $name]
    }
  }
  say [summary "group $group" $values]
}
say [summary domain [dict values $domain]]
set macro_values {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {[dict exists $macros [get_property [$pin instance] ref_name]] && [dict exists $latency $name]} {
    lappend macro_values [dict get $latency $name]
  }
}
say [summary "SRAM pins" $macro_values]
say ""

# Built tree
# Every register clock pin must be clocked and hang on a buffer or inverter
# of the tree, not on the clock port, a group root or a clock gate.
set off_tree {}
set leaves [dict create]
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver] || ![regexp {^(BUF|HB|INV|CKINV)} [get_property [$driver instance] ref_name]]} {
    lappend off_tree $name
  } else {
    dict incr leaves [get_full_name $driver]
  }
}
set on_tree [expr {[llength $clock_pins] - [llength [lsort -unique [concat $off_tree $unparsed]]]}]
set detail "$on_tree of [llength $clock_pins] register clock pins clocked through the tree,\
  [dict size $leaves] leaf drivers, largest fanout [tcl::mathfunc::max 0 {*}[dict values $leaves]]"
if {[llength $unparsed]} {
  append detail ", [llength $unparsed] with no arrival (first [lindex $unparsed 0])"
}
if {[llength $off_tree]} {
  append detail ", [llength $off_tree] off the tree (first [lindex $off_tree 0])"
}
verdict tree [expr {$on_tree == [llength $clock_pins] && $on_tree > 0}] $detail

# Clock-pin slew, judged at the typical corner only
set slew_limit 60
if {$corner eq "TT"} {
  set worst_slew -1
  set worst_pin ""
  set over 0
  set missing 0
  foreach pin $clock_pins {
    set slew [figure [get_property $pin slew_max]]
    if {$slew eq ""} {
      incr missing
      continue
    }
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin
    }
  }
  if {$worst_pin eq ""} {
    verdict clock_slew 0 "no slew at any register clock pin"
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $worst_pin] -filter "direction == output"]
    set driver_name [expr {[llength $driver] ? [get_full_name [$driver instance]] : "a port"}]
    set detail [format "worst %.1f ps at %s (driven by %s), limit %d ps, %d pins over" \
      $worst_slew [get_full_name $worst_pin] $driver_name $slew_limit $over]
    if {$missing} {
      append detail ", $missing with no slew"
    }
    verdict clock_slew [expr {$over == 0 && $missing == 0}] $detail
  }
}

# Port registers
# These are the flops whose D input an input port of a budgeted interface
# reaches, and those from which an output port of one is reached. Clock
# gates on these paths are not sinks of the tree and are not counted.
set skew_limit [expr {max(0.05 * $period, 30.0)}]
set interfaces {dma dma* cbus cbus* memory mem_*}

# Worst distance from the domain mean over some flops, as {mean distance pin over}
proc distances {arrivals} {
  set worst -1
  set worst_name ""
  set over 0
  dict for {name arrival} $arrivals {
    set distance [expr {abs($arrival - $::mean)}]
    if {$distance > $::skew_limit} {
      incr over
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_name $name
    }
  }
  set average [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  return [list $average $worst $worst_name $over]
}

set port_registers [dict create]
set clock_gates [dict create]
say ""
say "Port registers: flops whose D input a data input reaches, or from which a data output is reached,"
say "with their mean arrival and the worst distance from the domain mean of [format %.1f $mean] ps"
say [format "%-9s %6s %7s %10s %9s %9s %9s %9s  %s" interface inputs outputs "from input" "to output" flops mean worst flop]
foreach {interface pattern} $interfaces {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {![llength $inputs] || ![llength $outputs]} {
    verdict port_skew 0 "$interface: [llength $inputs] inputs and [llength $outputs] outputs"
    continue
  }
  set from_inputs [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $flop_clock $inst]} {
      dict set from_inputs [dict get $flop_clock $inst] 1
    } elseif {[string match ICG* [get_property [$pin instance] ref_name]]} {
      dict set clock_gates $inst 1
    }
  }
  set to_outputs [dict create]
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[dict exists $domain [get_full_name $pin]]} {
      dict set to_outputs [get_full_name $pin] 1
    }
  }
  set arrivals [dict create]
  foreach name [concat [dict keys $from_inputs] [dict keys $to_outputs]] {
    dict set arrivals $name [dict get $domain $name]
  }
  if {![dict size $arrivals]} {
    verdict port_skew 0 "$interface: no flops on its port paths"
    continue
  }
  set port_registers [dict merge $port_registers $arrivals]
  lassign [distances $arrivals] average worst worst_name
  say [format "%-9s %6d %7d %10d %9d %9d %9.1f %9.1f  %s" $interface [llength $inputs] [llength $outputs] \
    [dict size $from_inputs] [dict size $to_outputs] [dict size $arrivals] $average $worst $worst_name]
}

if {[dict size $port_registers]} {
  lassign [distances $port_registers] average worst worst_name over
  say [format "%-9s %6s %7s %10s %9s %9d %9.1f %9.1f  %s" all "" "" "" "" [dict size $port_registers] $average $worst $worst_name]
  say "[dict size $clock_gates] clock gates on these paths are left out"
  say ""
  # The limit is 5% of the period or 30 ps, whichever is larger, as
  # sign-off's other tolerances in percent and ps read.
  verdict port_skew [expr {$over == 0}] [format "worst %.1f ps from the mean at %s (arrival %.1f, mean %.1f),\
    limit %.1f ps, %d of %d port registers over" $worst $worst_name [dict get $port_registers $worst_name] $mean \
    $skew_limit $over [dict size $port_registers]]
} else {
  verdict port_skew 0 "no port registers found"
}

finish
