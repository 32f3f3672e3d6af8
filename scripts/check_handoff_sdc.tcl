# Slacks under the hand-off constraints against those under the project's,
# from two tables of scripts/sdc_slacks.tcl at the same corner

lassign $argv project_table handoff_table

# The hand-off names one reference register for both corners, and our own
# constraints pick theirs afresh at each corner. Two registers at the same
# mean arrival can differ in their early and late arrivals, which moved the
# budgets by up to 1.5 ps in r10, so 3 ps is allowed. A wrong delay or
# exception moves slacks by far more.
set tolerance 3.0

proc read_table {name} {
  set figures [dict create]
  set file [open $name]
  while {[gets $file line] >= 0} {
    lassign $line kind key setup hold
    if {$kind in {corner sdc}} {
      dict set figures $kind $key
    } else {
      dict set figures "$kind $key" [list $setup $hold]
    }
  }
  close $file
  return $figures
}

proc difference {project handoff} {
  if {$project eq "inf" || $handoff eq "inf"} {
    return [expr {$project eq $handoff ? 0.0 : "inf"}]
  }
  return [expr {$handoff - $project}]
}

set project [read_table $project_table]
set handoff [read_table $handoff_table]
set corner [dict get $project corner]
set title "[dict get $handoff sdc] against [dict get $project sdc] at $corner"
if {[dict get $handoff corner] ne $corner || [dict size $project] < 3 || [dict size $handoff] < 3} {
  puts "SDC FAIL $title: the tables are empty or of different corners"
  exit 1
}

# every path group, port and endpoint; the groups are listed, and of the
# slacks that differ every port and the first 20 endpoints
set failures 0
set pin_failures 0
set compared 0
set largest 0.0
puts [format "%-6s %-40s %-5s %10s %10s %10s" kind name check project hand-off difference]
foreach key [lsort -unique [concat [dict keys $project] [dict keys $handoff]]] {
  if {$key in {corner sdc}} {
    continue
  }
  lassign $key kind name
  if {![dict exists $project $key] || ![dict exists $handoff $key]} {
    # The shift constraints disable pins after the first timing, so only a
    # session that reads them resolved lists those pins as ends of paths,
    # with no slack. Such a pin is no slack missing.
    set listed [expr {[dict exists $project $key] ? [dict get $project $key] : [dict get $handoff $key]}]
    if {$kind eq "pin" && $listed eq {inf inf}} {
      continue
    }
    puts [format "%-6s %-40s missing from one table" $kind $name]
    incr failures
    continue
  }
  foreach check {setup hold} project_slack [dict get $project $key] handoff_slack [dict get $handoff $key] {
    set difference [difference $project_slack $handoff_slack]
    incr compared
    set over [expr {$difference eq "inf" || abs($difference) > $tolerance}]
    if {$over} {
      incr failures
    } elseif {abs($difference) > abs($largest)} {
      set largest $difference
    }
    if {$over && $kind eq "pin"} {
      incr pin_failures
    }
    if {$kind eq "group" || ($over && ($kind eq "port" || $pin_failures <= 20))} {
      if {$difference ne "inf"} {
        set difference [format %.3f $difference]
      }
      puts [format "%-6s %-40s %-5s %10s %10s %10s%s" $kind $name $check $project_slack $handoff_slack \
        $difference [expr {$over ? "  over" : ""}]]
    }
  }
}

if {$failures > 0} {
  puts "SDC FAIL $title: $failures of $compared slacks differ by more than $tolerance ps"
  exit 1
}
puts [format "SDC PASS %s: %d slacks, largest difference %.3f ps" $title $compared $largest]
