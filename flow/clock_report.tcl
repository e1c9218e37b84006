# Clock report: latency, spread at the port registers, SRAM clock lead

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the registers that the given start or end pins belong to.
proc register_clock_pins {pins} {
  set clock_pins {}
  foreach pin $pins {
    set inst [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
      lappend clock_pins $clock_pin
    }
  }
  return $clock_pins
}

proc clock_report {stage} {
  set report [open $::build/reports/${stage}_clock.rpt w]
  set arrivals {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e10} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set line [format "registers %d, slow-corner latency %.3f to %.3f ns, mean %.3f" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
  puts $report $line
  puts "clock: $line"

  # registers on port paths against their mean
  set ports_in [get_ports -quiet {rx* tx*_ready ptp_time* port_state*}]
  set ports_out [get_ports -quiet {tx*_data tx*_valid tx*_sop tx*_eop tx*_be irq}]
  set port_pins [concat [register_clock_pins [get_fanout -from $ports_in -endpoints_only]] \
    [get_fanin -to $ports_out -startpoints_only]]
  set port_arrivals {}
  foreach pin $port_pins {
    if {[get_property $pin is_register_clock]} {
      lappend port_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set average [mean $port_arrivals]
  set port_arrivals [lsort -real $port_arrivals]
  set line [format "port registers %d, mean %.3f ns, from %+.3f to %+.3f ns of it" [llength $port_arrivals] \
    $average [expr {[lindex $port_arrivals 0] - $average}] [expr {[lindex $port_arrivals end] - $average}]]
  puts $report $line
  puts "clock: $line"

  # each SRAM's clock against its pin registers
  foreach sram [get_cells -hierarchical * -filter "ref_name == $::sram_master"] {
    set name [get_full_name $sram]
    set inputs [get_pins -of_objects $sram -filter "direction == input"]
    set outputs [get_pins -of_objects $sram -filter "direction == output"]
    set pins [concat [get_fanin -to $inputs -startpoints_only] \
      [register_clock_pins [get_fanout -from $outputs -endpoints_only]]]
    set register_arrivals {}
    foreach pin $pins {
      if {[get_property $pin is_register_clock]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
      }
    }
    set sram_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set line [format "%s clock %.3f ns, its %d registers %.3f ns, lead %.3f ns" $name $sram_arrival \
      [llength $register_arrivals] [mean $register_arrivals] [expr {[mean $register_arrivals] - $sram_arrival}]]
    puts $report $line
    puts "clock: $line"
  }
  close $report
}
