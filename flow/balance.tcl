# Clock balance: delay the early taps to the latest, then set each SRAM clock's lead

proc mean_arrival {pins} {
  set values {}
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  return [mean $values]
}

# Put count buffers between a net's driver and its loads; the driver stays under dont_touch.
proc delay_net {net count prefix} {
  for {set step 0} {$step < $count} {incr step} {
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    insert_buffer -load_pins $loads -load_pins_on_diff_nets -buffer_cell $::trunk_cell \
      -buffer_name ${prefix}_$step -net_name ${prefix}_${step}_net
  }
}

# the latency below each tap, over the registers that it reaches
estimate_parasitics -placement
set tap_means [dict create]
dict for {quadrant net} $tap_nets {
  dict set tap_means $quadrant [mean_arrival [get_fanout -from [get_nets [$net getName]] -endpoints_only]]
}
set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
set delay_cells {}
dict for {quadrant net} $tap_nets {
  set count [expr {int(round(($latest - [dict get $tap_means $quadrant]) / $stage_delay))}]
  puts [format "balance: %s tap registers at %.3f ns, %d buffers added" $quadrant [dict get $tap_means $quadrant] $count]
  delay_net $net $count clk_delay_$quadrant
}
