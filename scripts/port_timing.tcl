# Port slacks of the flat block at one corner, for the model check

set corner $::env(PORT_CORNER)
foreach library $::env(PORT_LIBS) {
  read_liberty $library
}
read_verilog $::env(PORT_NETLIST)
link_design iocu

# The parasitics go in before the constraints, so that the budgets count from
# the register nearest the mean arrival of the extracted tree.
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

# reference register of the budgets
set reference [dict get [at_mean_arrival core_clk] -reference_pin]
set reference_max [get_property $reference arrival_max_rise]
set reference_min [get_property $reference arrival_min_rise]
set mean [mean_clock_arrival core_clk]

proc worst_path {port direction delay} {
  if {$direction eq "in"} {
    return [find_timing_paths -from $port -path_delay $delay]
  }
  return [find_timing_paths -to $port -path_delay $delay]
}

# A few ports of every interface, with the worst port of each interface,
# direction and check
set ports {
  dma0_awvalid dma2_wdata[77] dma5_araddr[39] dma1_rdata[5] dma3_bvalid dma4_awready
  cbus0_req_valid cbus3_snoop_resp[1] cbus7_data[100] cbus_resp_valid cbus_snoop_addr[20]
  cbus_fill_data[64] cbus5_req_credit
  mem_rvalid mem_rdata[50] mem_bid[2] mem_araddr[20] mem_wdata[3] mem_wvalid
}
foreach interface {dma* cbus* mem_*} {
  foreach direction {in out} {
    set group [get_ports -filter "direction == [expr {$direction eq {in} ? {input} : {output}}]" $interface]
    foreach delay {max min} {
      set path [worst_path $group $direction $delay]
      set pin [get_property $path [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
      lappend ports [get_full_name $pin]
    }
  }
}

set table [open $::env(PORT_TABLE) w]
puts $table "corner $corner"
puts $table "reference [get_full_name $reference] $reference_max $reference_min"
puts $table "mean_arrival $mean"
foreach name [lsort -unique $ports] {
  set port [get_ports $name]
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  set setup [get_property [worst_path $port $direction max] slack]
  set hold [get_property [worst_path $port $direction min] slack]
  puts $table [format "port %s %s %.2f %.2f" $name $direction $setup $hold]
}
close $table
puts [format "flat block at %s: reference %s at %.1f / %.1f ps (late / early), mean arrival %.1f ps, %d ports" \
  $corner [get_full_name $reference] $reference_max $reference_min $mean [llength [lsort -unique $ports]]]
