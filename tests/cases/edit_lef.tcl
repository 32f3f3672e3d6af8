# A copy of the block's LEF with one pin moved along its edge or left out
#
#   tclsh edit_lef.tcl move|drop PIN IN.lef OUT.lef

lassign $argv action pin source target
set step 0.576

set in [open $source]
set out [open $target w]
set inside 0
set found 0
while {[gets $in line] >= 0} {
  if {$line eq "  PIN $pin"} {
    set inside 1
    set found 1
  }
  if {$inside && $action eq "drop"} {
    if {$line eq "  END $pin"} {
      set inside 0
    }
    continue
  }
  if {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head x0 y0 x1 y1 tail]} {
    # north and south pins move along x, east and west pins along y
    if {$x1 - $x0 < $y1 - $y0} {
      set line [format "%s%g %g %g %g%s" $head [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1 $tail]
    } else {
      set line [format "%s%g %g %g %g%s" $head $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}] $tail]
    }
  }
  if {$line eq "  END $pin"} {
    set inside 0
  }
  puts $out $line
}
close $in
close $out
if {!$found} {
  puts stderr "no pin $pin in $source"
  exit 1
}
puts "$target: $pin [expr {$action eq {drop} ? {left out} : "moved by $step um"}]"
