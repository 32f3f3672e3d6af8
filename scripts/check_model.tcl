# Liberty model of the block against the flat block's port slacks, at one corner

set corner $::env(MODEL_CORNER)

# A correct model has differed by up to 13 ps at SS and FF (runs r10, r11).
# A limit of 20 ps still catches an arc that is 10% off at either corner.
set tolerance 20.0

# flat figures
set flat [dict create]
set table [open $::env(MODEL_TABLE)]
while {[gets $table line] >= 0} {
  switch [lindex $line 0] {
    corner {
      set flat_corner [lindex $line 1]
    }
    reference {
      lassign [lrange $line 1 3] reference reference_max reference_min
    }
    port {
      lassign [lrange $line 1 4] name direction setup hold
      dict set flat $name [list $direction $setup $hold]
    }
  }
}
close $table
if {$flat_corner ne $corner || [dict size $flat] == 0} {
  puts "MODEL FAIL at $corner: no flat figures for this corner in $::env(MODEL_TABLE)"
  exit 1
}

# One-instance top with the block's own ports
set netlist [open $::env(MODEL_NETLIST)]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $netlist
set top [open $::env(MODEL_TOP) w]
puts $top "module iocu_top ([join [lmap port $declarations {lindex $port 2}] {, }]);"
foreach port $declarations {
  lassign $port direction range name
  puts $top "  $direction $range$name;"
}
puts $top "  iocu u_block ([join [lmap port $declarations {string cat . [lindex $port 2] ( [lindex $port 2] )}] {, }]);"
puts $top "endmodule"
close $top

# The driving cell of the constraints comes from the cell library.
foreach library $::env(MODEL_LIBS) {
  read_liberty $library
}
read_liberty $::env(MODEL_LIB)
read_verilog $::env(MODEL_TOP)
link_design iocu_top
read_sdc $::env(MODEL_SDC)

# The clock is propagated, as at the chip. With an ideal clock the timer takes
# the model's clock tree path off every arc, which times the block's registers
# as if their own tree had no delay.
set_propagated_clock [all_clocks]

proc worst_slack {port direction delay} {
  if {$direction eq "in"} {
    set path [find_timing_paths -from $port -path_delay $delay]
  } else {
    set path [find_timing_paths -to $port -path_delay $delay]
  }
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Comparison
# The model counts the budgets from core_clk at the block pin, the flat block
# from its reference register. The reference's late arrival moves setup and
# its early arrival moves hold, so both are added back before the comparison.
set failures 0
puts "model against flat block at $corner, slacks in ps, budgets from $reference"
puts [format "%-22s %-3s %-5s %9s %9s %9s %9s" port dir check flat "model pin" model difference]
dict for {name figures} $flat {
  lassign $figures direction flat_setup flat_hold
  set port [get_ports $name]
  foreach check {setup hold} delay {max min} flat_slack [list $flat_setup $flat_hold] {
    set raw [worst_slack $port $direction $delay]
    if {$raw eq ""} {
      puts [format "%-22s %-3s %-5s %9.1f %9s" $name $direction $check $flat_slack "no path"]
      incr failures
      continue
    }
    set shift [expr {$check eq "setup" ? $reference_max : $reference_min}]
    set sign [expr {($direction eq "in") == ($check eq "setup") ? -1 : 1}]
    set model [expr {$raw + $sign * $shift}]
    set difference [expr {$model - $flat_slack}]
    set mark [expr {abs($difference) > $tolerance ? "  over" : ""}]
    if {$mark ne ""} {
      incr failures
    }
    puts [format "%-22s %-3s %-5s %9.1f %9.1f %9.1f %9.1f%s" $name $direction $check $flat_slack $raw $model $difference $mark]
  }
}

if {$failures > 0} {
  puts "MODEL FAIL at $corner: $failures slacks differ by more than $tolerance ps or have no path"
  exit 1
}
puts "MODEL PASS at $corner: every slack within $tolerance ps of the flat block"
