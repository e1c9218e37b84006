# Uplink precedence by hand: the edge ports' registered eligibility masked while a stored uplink copy waits,
# the wait term registered from the next state of the registers it reads

# A register of the block by its name in the RTL, and its Q net; the database escapes the brackets
proc register_inst {block name} {
  foreach inst [$block getInsts] {
    if {[string first "${name}\$" [string map {\\ {}} [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "eco_precedence: no register $name"
}

proc register_q {block name} {
  return [[[register_inst $block $name] findITerm Q] getNet]
}

# Add a cell next to a reference cell, with its pins on the given nets. Nets are named apart from cells,
# since an extraction that meets a net and a cell of one name gives the net no parasitics.
proc add_gate {block master name reference pins} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$reference getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# The median place of the cells that drive the given nets
proc drivers_median {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    error "eco_precedence: no driver on [lmap net $nets {$net getName}]"
  }
  return [list [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]]
}

# Add a cell at a place, with its pins on the given nets
proc add_gate_at {block master name place pins} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Loads of a net that lead only to scan inputs, through buffers and delay cells
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} {
      foreach load [[$other getNet] getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Scan inputs behind a load of a net, through buffers, delay cells and inverters, each with whether an odd
# number of inverters lies before it
proc scan_behind {iterm {inverted 0}} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return [list [list $iterm $inverted]]
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
    return {}
  }
  if {[string match sg13g2_inv* $master]} {
    set inverted [expr {!$inverted}]
  }
  set found {}
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      foreach load [[$other getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend found {*}[scan_behind $load $inverted]
        }
      }
    }
  }
  return $found
}

# The net on a register's D pin, its next state
proc register_d {block name} {
  return [[[register_inst $block $name] findITerm D] getNet]
}

set anchor [register_inst $block u_scheduler.eligible_q\[8\]]
set count 0

# A stored uplink copy waits: eligible, port up, frame not arriving and not granted. The term is taken from
# the next state of those registers and registered, so that the masks below see it straight from a flop.
# The gates are NAND, NOR and inverters, which the spare groups hold. The next state arrives late in the
# cycle, so each port's gates start at the median of the cells that drive the next state they read, and the
# last gate and the register at the median of all eight.
set wait_nets {}
set next_nets {}
foreach port {8 9} {
  set eligible [register_d $block u_scheduler.eligible_q\[$port\]]
  set receiving [register_d $block u_scheduler.receiving_q\[$port\]]
  set granted [register_d $block u_scheduler.granted\[$port\]]
  set state [register_d $block port_state_q\[$port\]]
  set place [drivers_median [list $eligible $receiving $granted $state]]
  lappend next_nets $eligible $receiving $granted $state
  set state_n [odb::dbNet_create $block eco_uplink_state_n_${port}_net]
  set ready [odb::dbNet_create $block eco_uplink_ready_${port}_net]
  set wait [odb::dbNet_create $block eco_uplink_wait_${port}_net]
  add_gate_at $block sg13g2_inv_1 eco_uplink_state_n_$port $place [list A $state Y $state_n]
  add_gate_at $block sg13g2_nor3_1 eco_uplink_ready_$port $place [list A $state_n B $receiving C $granted Y $ready]
  add_gate_at $block sg13g2_nand2_1 eco_uplink_wait_$port $place [list A $eligible B $ready Y $wait]
  lappend wait_nets $wait
  incr count 3
}
set place [drivers_median $next_nets]
set waiting_next [odb::dbNet_create $block eco_uplink_waiting_next_net]
add_gate_at $block sg13g2_nand2_1 eco_uplink_waiting_next $place [list A [lindex $wait_nets 0] B [lindex $wait_nets 1] Y $waiting_next]

# register the term on the clock and reset of the eligibility register
set waiting [odb::dbNet_create $block eco_uplink_waiting_net]
set clock [[$anchor findITerm CLK] getNet]
set reset [[$anchor findITerm RESET_B] getNet]
add_gate_at $block sg13g2_dfrbpq_1 eco_uplink_waiting $place [list D $waiting_next Q $waiting CLK $clock RESET_B $reset]
puts [format "eco: uplink wait register and its last gate start at (%.1f, %.1f) um" \
  [expr {[lindex $place 0] / double([$block getDbUnitsPerMicron])}] [expr {[lindex $place 1] / double([$block getDbUnitsPerMicron])}]]
incr count 2

# mask each edge port's eligibility on its functional loads; the scan path keeps the register's own Q
for {set port 0} {$port < 8} {incr port} {
  set register [register_inst $block u_scheduler.eligible_q\[$port\]]
  set eligible [register_q $block u_scheduler.eligible_q\[$port\]]

  # Where the register drives its logic through a single buffer, and that buffer feeds no scan input, the
  # mask goes behind the buffer, on the way to the logic, instead of on a round trip from the register
  # to the nearest spare group and back.
  set functional [lmap iterm [$eligible getITerms] {expr {[$iterm isInputSignal] && ![scan_only $iterm] ? $iterm : [continue]}}]
  if {[llength $functional] == 1} {
    set buffer [[lindex $functional 0] getInst]
    if {[regexp {^sg13g2_buf_} [[$buffer getMaster] getName]] && ![llength [scan_behind [lindex $functional 0]]]} {
      puts "eco: edge port $port: masked behind [$buffer getName]"
      set eligible [[$buffer findITerm X] getNet]
      set register $buffer
    }
  }
  set masked [odb::dbNet_create $block eco_eligible_${port}_net]
  set inverted [odb::dbNet_create $block eco_eligible_n_${port}_net]
  set moved 0
  set scans 0
  foreach iterm [$eligible getITerms] {
    if {[$iterm isInputSignal] && ![scan_only $iterm]} {
      # A repair buffer or inverter pair can feed the next flop's scan input beside logic. That scan input
      # then takes the register's own Q through a spare buffer (an inverter where the pair inverts), so
      # that the chain keeps the register and the buffers carry the masked value to the logic alone.
      foreach found [scan_behind $iterm] {
        lassign $found scan odd
        set net [odb::dbNet_create $block eco_scan_${port}_${scans}_net]
        $scan disconnect
        $scan connect $net
        set master [expr {$odd ? "sg13g2_inv_1" : "sg13g2_buf_1"}]
        set output [expr {$odd ? "Y" : "X"}]
        add_gate $block $master eco_scan_${port}_$scans [$scan getInst] [list A $eligible $output $net]
        puts "eco: edge port $port: scan input [[$scan getInst] getName] kept on the register through $master"
        incr scans
        incr count
      }
      $iterm disconnect
      $iterm connect $masked
      incr moved
    }
  }
  add_gate $block sg13g2_inv_1 eco_eligible_n_$port $register [list A $eligible Y $inverted]
  add_gate $block sg13g2_nor2_1 eco_eligible_$port $register [list A $waiting B $inverted Y $masked]
  incr count 2
  puts "eco: edge port $port: $moved loads of its eligibility masked"
}
puts "eco: uplink precedence by hand, $count cells added"
