# A copy of the block's Liberty model with the delays of one output's arcs
# scaled
#
#   tclsh scale_model_arc.tcl PIN FACTOR IN.lib OUT.lib

lassign $argv pin factor source target

proc scale_values {line factor} {
  set numbers {}
  foreach number [regexp -all -inline {[-0-9.]+} $line] {
    lappend numbers [format %.2f [expr {$number * $factor}]]
  }
  regsub {"[^"]*"} $line "\"[join $numbers ,]\"" line
  return $line
}

set in [open $source]
set out [open $target w]
set inside 0
set in_delay 0
set scaled 0
while {[gets $in line] >= 0} {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
    set inside [expr {$name eq $pin}]
  }
  if {$inside && [regexp {^\s+cell_(rise|fall)\(} $line]} {
    set in_delay 1
  } elseif {$in_delay && [regexp {^\s+\}} $line]} {
    set in_delay 0
  } elseif {$in_delay && [regexp {"} $line]} {
    set line [scale_values $line $factor]
    incr scaled
  }
  puts $out $line
}
close $in
close $out
if {$scaled == 0} {
  puts stderr "no delay table of $pin in $source"
  exit 1
}
puts "$target: $scaled rows of the delay tables of $pin scaled by $factor"
