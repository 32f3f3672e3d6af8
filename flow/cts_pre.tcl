# Before the clock tree: scan input buffers, SRAM clock pins set aside

set block [ord::get_db_block]

# Scan input buffers
# Port buffering passes over inputs under case analysis, so each scan_in met
# its lock-up latch with no buffer between; each gets one here.
foreach port [get_ports {scan_in[*]}] {
  regexp {\[([0-9]+)\]} [get_name $port] -> index
  insert_buffer -net [get_name [get_nets -of_objects $port]] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
}

detailed_placement

# SRAM clock pins
# The macros' clock pins leave the tree here, so that the tree builder
# balances the registers alone, and are hung on the register tree of their
# own group root once it is built.
set ::iocu_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::iocu_sram_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins set aside: [llength $::iocu_sram_clocks]"

# Clock wires are estimated as routed on M5
set_wire_rc -clock -layer M5
