# Room for the ECO revision's uplink wait register. Its metal-only form registers a term of the next states of
# the scheduler's eligibility, arrival and grant registers of both uplinks, through spare gates and wires
# that the base layout does not time (*Kutchel-TC interface*, Revisions). While the first
# setup repair on the routed base runs, the clock pins of those registers carry eco_room_ns more setup
# uncertainty than the constraints give, so that repair makes their next states that much earlier; the
# constraints' own uncertainty comes back before anything else runs.

set eco_room_ns 1.0
set eco_room_registers {
  u_scheduler.eligible_q[8] u_scheduler.eligible_q[9]
  u_scheduler.receiving_q[8] u_scheduler.receiving_q[9]
  u_scheduler.granted[8] u_scheduler.granted[9]
}

# the clock pins of the registers, by their names in the RTL; the database escapes the brackets
proc eco_room_pins {block} {
  set pins {}
  foreach name $::eco_room_registers {
    set found {}
    foreach inst [$block getInsts] {
      if {[string first "${name}\$" [string map {\\ {}} [$inst getName]]] == 0} {
        lappend found [$inst getName]
      }
    }
    if {[llength $found] != 1} {
      error "eco_room: [llength $found] registers named $name"
    }
    lappend pins [get_pins "[lindex $found 0]/CLK"]
  }
  return $pins
}

# the setup uncertainty of the functional constraints, which a pin's own uncertainty replaces
proc eco_room_uncertainty {sdc} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]} $text -> uncertainty]} {
    error "eco_room: no setup uncertainty of clk in $sdc"
  }
  return $uncertainty
}

# hold the room: the clock's setup uncertainty and eco_room_ns more on those clock pins; returns the pins
proc eco_room_hold {block sdc} {
  set pins [eco_room_pins $block]
  set_clock_uncertainty -setup [expr {[eco_room_uncertainty $sdc] + $::eco_room_ns}] $pins
  puts [format "eco_room: %d registers held %.2f ns early in this repair" [llength $pins] $::eco_room_ns]
  return $pins
}

proc eco_room_release {pins} {
  unset_clock_uncertainty -setup $pins
}
