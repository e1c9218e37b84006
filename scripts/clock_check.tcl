# Clock tree check

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set cell_lib_dir $kit/sg13g2_stdcell/lib
set sram_lib_dir $kit/sg13g2_sram/lib
set corner_libs [dict create \
  slow [list $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib]]

# specification limits
set insertion_limit 3.0
set port_skew_limit 0.300

# Leave these inputs out of the port paths: the clock, the asynchronous reset and the static test
# controls reach nearly every register, so they would make every register a port register.
set quiet_inputs {clk rst_n test_mode scan_en}

set failures 0
set lines {}
set keys {}

proc note {text} {
  global lines
  puts "clock_check: $text"
  lappend lines $text
}

proc miss {text} {
  global failures
  incr failures
  note "MISS $text"
}

proc key {name value} {
  global keys
  lappend keys "$name $value"
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc ps {ns} {
  return [format %.0f [expr {$ns * 1000.0}]]
}

# Register clock pins behind a set of register data pins or startpoints
proc clock_pins_of {pins} {
  set found [dict create]
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

proc run_check {} {
  global kit corner_libs insertion_limit port_skew_limit quiet_inputs sram_master

  set db [require_env CLOCK_DB]
  set mode [require_env CLOCK_MODE]
  set corner [require_env CLOCK_CORNER]
  set sdc [require_env CLOCK_SDC]
  set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
  foreach file [list $db $sdc] {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }
  if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner"
  }
  note "database $db, mode $mode ($sdc), corner $corner"
  set_thread_count 4

  # read the kit and the layout
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/$sram_master.lef
  foreach lib [dict get $corner_libs $corner] {
    if {![file readable $lib]} {
      error "missing Liberty $lib"
    }
    read_liberty $lib
  }
  if {[file extension $db] eq ".odb"} {
    read_db $db
  } else {
    read_def $db
  }

  # Record set_max_transition -clock_path while the SDC is read, because the timer gives no way to ask for it.
  rename set_max_transition clock_check_set_max_transition
  proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
      set value [lsearch -inline -regexp $args {^[0-9.eE+-]+$}]
      if {$value eq ""} {
        error "set_max_transition -clock_path without a readable value: $args"
      }
      lappend ::clock_slew_limits $value
    }
    uplevel 1 [list clock_check_set_max_transition {*}$args]
  }
  set ::clock_slew_limits {}
  set ::clock_tree_built 1
  read_sdc $sdc
  rename ::set_max_transition {}
  rename clock_check_set_max_transition set_max_transition
  set_propagated_clock [all_clocks]

  # parasitics
  if {$spef ne ""} {
    if {![file readable $spef]} {
      error "missing SPEF $spef"
    }
    read_spef $spef
    note "parasitics from $spef"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    note "parasitics estimated from placement (no SPEF given)"
  }

  # walk the clock network from the port
  set root_net [get_nets -of_objects [get_ports clk]]
  set root_loads [get_pins -of_objects $root_net -filter "direction==input"]
  if {[llength $root_loads] > 64} {
    miss "no clock tree: the clk port drives [llength $root_loads] pins directly"
  }
  set tree_pins {}
  set sinks {}
  set gates 0
  set buffers 0
  set visited [dict create]
  set nets [list $root_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $visited $name]} {
          continue
        }
        dict set visited $name 1
        lappend tree_pins $pin
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          set output_pin [get_pins -of_objects $cell -filter "direction==output"]
          incr buffers
        } elseif {[regexp {^sg13g2_s?lgcp} $master] && [get_property $pin lib_pin_name] eq "CLK"} {
          set output_pin [get_pins -of_objects $cell -filter "direction==output"]
          incr gates
        } else {
          lappend sinks $pin
          continue
        }
        lappend tree_pins $output_pin
        lappend next [get_nets -of_objects $output_pin]
      }
    }
    set nets $next
  }
  note "clock network: $buffers buffers and inverters, $gates clock gates, [llength $sinks] sinks, [llength $tree_pins] pins"

  # insertion delay at every register and SRAM clock pin
  set clock_pins [all_registers -clock_pins]
  if {[llength $clock_pins] == 0} {
    error "no register clock pins"
  }
  set latest 0.0
  set earliest 1e9
  set latest_pin ""
  foreach pin $clock_pins {
    set value [arrival $pin]
    if {$value > $latest} {
      set latest $value
      set latest_pin [get_full_name $pin]
    }
    set earliest [expr {min($earliest, $value)}]
  }
  note [format "insertion delay %.3f ns at %s, earliest %.3f ns, over %d clock pins" \
    $latest $latest_pin $earliest [llength $clock_pins]]
  key insertion_delay_${mode}_${corner}_ns [format %.3f $latest]
  key clock_skew_${mode}_${corner}_ps [ps [expr {$latest - $earliest}]]
  if {$corner eq "slow" && $latest > $insertion_limit} {
    miss [format "insertion delay %.3f ns is over %.1f ns" $latest $insertion_limit]
  }

  # registers on port paths
  set inputs {}
  foreach port [all_inputs] {
    if {[regsub {\[.*$} [get_full_name $port] {}] ni $quiet_inputs} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set port_registers [dict create]
  foreach pin [clock_pins_of [get_fanout -from $inputs -endpoints_only -trace_arcs enabled]] {
    dict set port_registers [get_full_name $pin] $pin
  }
  set input_count [dict size $port_registers]
  foreach pin [clock_pins_of [get_fanin -to $outputs -startpoints_only -trace_arcs enabled]] {
    dict set port_registers [get_full_name $pin] $pin
  }
  if {[dict size $port_registers] == 0} {
    error "no registers found on port paths"
  }
  set arrivals [dict create]
  dict for {name pin} $port_registers {
    dict set arrivals $name [arrival $pin]
  }
  set port_mean [mean [dict values $arrivals]]
  set worst 0.0
  set worst_name ""
  set outside 0
  dict for {name value} $arrivals {
    set deviation [expr {abs($value - $port_mean)}]
    if {$deviation > $worst} {
      set worst $deviation
      set worst_name $name
    }
    if {$deviation > $port_skew_limit} {
      incr outside
      if {$outside <= 20} {
        miss [format "port register %s arrives %.3f ns, %+d ps from the mean" $name $value [ps [expr {$value - $port_mean}]]]
      }
    }
  }
  if {$outside > 20} {
    miss "[expr {$outside - 20}] more port registers outside the window"
  }
  note [format "port registers: %d (%d from inputs), mean arrival %.3f ns, worst %d ps from it at %s, %d outside %d ps" \
    [dict size $arrivals] $input_count $port_mean [ps $worst] $worst_name $outside [ps $port_skew_limit]]
  key port_registers_${mode}_${corner} [dict size $arrivals]
  key port_mean_arrival_${mode}_${corner}_ns [format %.3f $port_mean]
  key port_skew_${mode}_${corner}_ps [ps $worst]

  # SRAM clock pins against their wrapper registers
  set srams [get_cells -hierarchical -filter "ref_name==$sram_master"]
  if {[llength $srams] == 0} {
    error "no $sram_master instances"
  }
  set least_offset 1e9
  foreach sram $srams {
    foreach side {A B} {
      set clock_pin [get_pins -of_objects $sram -filter "lib_pin_name==${side}_CLK"]
      if {[llength $clock_pin] != 1} {
        error "[get_full_name $sram] has no ${side}_CLK pin"
      }
      set inputs {}
      foreach pin [get_pins -of_objects $sram -filter "direction==input"] {
        set name [get_property $pin lib_pin_name]
        if {[string match ${side}_* $name] && $name ne "${side}_CLK"} {
          lappend inputs $pin
        }
      }
      set wrapper [clock_pins_of [get_fanin -to $inputs -startpoints_only -trace_arcs enabled]]
      if {[llength $wrapper] == 0} {
        error "no registers drive [get_full_name $sram] side $side"
      }
      set register_mean [mean [lmap pin $wrapper {arrival $pin}]]
      set sram_arrival [arrival $clock_pin]
      set offset [expr {$register_mean - $sram_arrival}]
      set least_offset [expr {min($least_offset, $offset)}]
      set text [format "%s %.3f ns, %d registers at mean %.3f ns, ahead by %d ps" \
        [get_full_name $clock_pin] $sram_arrival [llength $wrapper] $register_mean [ps $offset]]
      if {$offset < 0.0} {
        miss "SRAM clock pin later than its registers: $text"
      } else {
        note "SRAM $text"
      }
    }
  }
  key sram_lead_${mode}_${corner}_ps [ps $least_offset]

  # clock-path slew against the SDC's limit
  if {[llength $::clock_slew_limits] == 0} {
    note "the SDC sets no clock-path slew limit, so clock slew is only reported"
    set limit ""
  } else {
    set limit [tcl::mathfunc::min {*}$::clock_slew_limits]
    note "clock-path slew limit [ps $limit] ps from the SDC"
  }
  set worst_slew 0.0
  set worst_slew_pin ""
  set over 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
      if {$over <= 20} {
        miss "clock slew [ps $slew] ps at [get_full_name $pin] is over [ps $limit] ps"
      }
    }
  }
  if {$over > 20} {
    miss "[expr {$over - 20}] more clock pins over the slew limit"
  }
  note "worst clock slew [ps $worst_slew] ps at $worst_slew_pin over [llength $tree_pins] pins"
  key clock_slew_${mode}_${corner}_ps [ps $worst_slew]
}

# run, treating any error as a failure
if {[catch {run_check} message]} {
  miss "check could not run: $message"
}
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
  set out [open $::env(CLOCK_REPORT) w]
  puts $out [join $lines \n]
  puts $out [join $keys \n]
  close $out
}
foreach line $keys {
  puts $line
}
if {$failures} {
  puts "clock_check: FAIL ($failures misses)"
  exit 1
}
puts "clock_check: PASS"
exit 0
