# After the clock tree: SRAM clock pins on the register tree, then repair at
# both corners

set block [ord::get_db_block]

# Nets of one group tree that clock registers directly, each with its driver
# and the number of inverters above it
proc register_leaf_nets {net {inversions 0}} {
  set leaves {}
  set has_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set below NULL
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set below [$term getNet]
        }
      }
      if {$below ne "NULL"} {
        set flip [expr {[string match INV* $master] || [string match CKINV* $master]}]
        lappend leaves {*}[register_leaf_nets $below [expr {$inversions + $flip}]]
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      set has_register 1
    }
  }
  if {$has_register} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net [$iterm getInst] $inversions]
      }
    }
  }
  return $leaves
}

# SRAM clock pins
# Each pin gets a buffer of its own, fed from the net above the nearest leaf
# buffer that clocks registers upright under the pin's group root, so the
# macro sees about the registers' latency. Hung on that net directly, a
# macro's long wire delayed the whole branch by up to 100 ps.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set joined 0
foreach entry $::iocu_sram_clocks {
  lassign $entry inst_name pin root_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [register_leaf_nets [$block findNet $root_name]] {
    lassign $leaf net driver inversions
    if {$inversions % 2} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_driver $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 910 "No register leaf under $root_name for $inst_name/$pin"
  }
  set feed NULL
  foreach term [$best_driver getITerms] {
    if {[$term isInputSignal]} {
      set feed [$term getNet]
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$joined]
  set clock_net [odb::dbNet_create $block sram_clock_$joined]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  lassign [$best_driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr joined
}
global_connect
detailed_placement
puts "SRAM clock pins on the register tree: $joined"

# The balanced tree stays as built: repair may otherwise resize its buffers
# for timing, which moved the gated branches 60 ps after the mean.
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr tree_cells
  }
}
puts "Clock tree cells kept: $tree_cells"

# Repair from here on may use the kit's hold buffers. The platform bars every
# cell of 0.67 drive, these too, and with the plain buffers alone hold repair
# took about 7,900 cells (r12), twice what the hold buffers take.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# Constraints and repair
source $::env(IOCU_FLOW_DIR)/modes.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
iocu_report_scenes
