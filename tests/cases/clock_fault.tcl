# A copy of the final database with one clock fault, late or slow, which the
# clock check must reject; FAULT_NAMES receives the clock pins it must name

read_db $::env(FINAL_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Names as the timer prints them, without the escapes of the database
proc pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

set names {}
switch $::env(CLOCK_FAULT) {
  late {
    # Four delay cells ahead of the clock pin of the flop behind mem_arvalid.
    # Port buffers lie between the pin and the flop.
    set net [[$block findBTerm mem_arvalid] getNet]
    set flop NULL
    for {set depth 0} {$depth < 8 && $flop eq "NULL"} {incr depth} {
      set inst [[$net getFirstOutput] getInst]
      if {[is_flop $inst]} {
        set flop $inst
      } else {
        set net [[$inst findITerm A] getNet]
      }
    }
    if {$flop eq "NULL"} {
      error "no flop found behind mem_arvalid"
    }

    set clock_pin [$flop findITerm CLK]
    set leaf [$clock_pin getNet]
    set master [$db findMaster HB4xp67_ASAP7_75t_R]
    lassign [$flop getLocation] x y
    $clock_pin disconnect
    set input $leaf
    foreach step {0 1 2 3} {
      set cell [odb::dbInst_create $block $master clock_fault_delay_$step]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $input
      set input [odb::dbNet_create $block clock_fault_net_$step]
      [$cell findITerm Y] connect $input
    }
    $clock_pin connect $input
    lappend names [pin_name $clock_pin]
    puts "[pin_name $clock_pin] clocked through four HB4xp67 from [$leaf getName]"
  }
  slow {
    # The weakest delay cell in place of the largest leaf clock buffer of the
    # transaction tracker, which no port path reaches, so only the slew fails
    set best NULL
    set best_sinks {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set sinks {}
      set tracker 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {![is_flop $sink] || [[$iterm getMTerm] getName] ne "CLK" || ![string match u_tracker.* [$sink getName]]} {
          set tracker 0
          break
        }
        lappend sinks $iterm
      }
      if {$tracker && [llength $sinks] > [llength $best_sinks]} {
        set best $inst
        set best_sinks $sinks
      }
    }
    if {$best eq "NULL"} {
      error "no leaf clock buffer of the tracker found"
    }

    $best setDoNotTouch 0
    $best swapMaster [$db findMaster HB1xp67_ASAP7_75t_R]
    foreach iterm $best_sinks {
      lappend names [pin_name $iterm]
    }
    puts "[$best getName] is now HB1xp67 and drives [llength $best_sinks] tracker flops"
  }
  default {
    error "unknown fault $::env(CLOCK_FAULT)"
  }
}

set out [open $::env(FAULT_NAMES) w]
puts $out [join $names "\n"]
close $out
write_db $::env(BAD_ODB)
