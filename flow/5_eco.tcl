# ECO on the routed design: repair what the extracted wires show, then route the touched nets again

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_room.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $route_threads
set reports $build/reports

# Put a buffer between every switching port and its logic: inputs whose net meets anything but buffers,
# registers and rst_n under case analysis too, and outputs driven by anything but a buffer. Sign-off counts a
# register's D as logic: an earlier repair had put a buffer on rst_n beside the synchronizer's first stage,
# and the net was left unbuffered. This runs after the setup repair, which takes out buffers that it finds
# in the way.
proc buffer_switching_ports {block clock_port} {
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] eq $clock_port || $net eq "NULL"} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set buffer [string match sg13g2_buf_* [$master getName]]
      if {[$bterm getIoType] eq "INPUT" && !$buffer} {
        set logic 1
      }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$buffer} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name port_buffer_$count \
      -net_name port_buffer_${count}_net
    incr count
  }
  return $count
}

# read the routed design and time it on its extracted wires
# The wires come from a SPEF of their own session, because an extraction here would drop the router's
# patches from every net that the ECO leaves unrouted.
set ::clock_tree_built 1
set block [open_stage $build/5_route.odb]
read_corner_spefs $build/5_route.spef
puts "eco: before"
report_worst_slack -max
report_worst_slack -min

# note each net's pins, so the nets that an edit touches can be found
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$box xMin],[$box yMin]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins $block]

# note each placed cell's master, so that only new and resized cells move afterwards
proc placed_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}
set masters [placed_masters $block]

# repair on the routes
remove_fillers
global_route -start_incremental

# Repair slew and load with 10% in hand, under a transition limit of the flow's own, then setup first to 0.1 ns
# and then to 0.25 ns. A single repair to 0.3 ns judged every step too costly and made none. The first pass
# also makes room for the ECO's wait register (eco_room.tcl). The second one runs without it: the registers
# held early still miss its margin there, and the repair then buffers all over the design.
set_max_transition $eco_max_transition [current_design]
repair_design -cap_margin 10 -slew_margin 10
set room [eco_room_hold $block $func_sdc]
repair_timing -setup -setup_margin 0.1
eco_room_release $room
repair_timing -setup -setup_margin 0.25
puts "eco: [buffer_switching_ports $block $clock_port] ports buffered"

# mend the port paths that the new buffers lengthened, transmit ready above all
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin $hold_margin

# Legalize with the untouched cells locked. They stay unlocked during the repairs, which can't resize a
# locked cell: weak gates on long wires stayed in place that way.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# take the wires off every net whose pins changed or moved, and route those again
set after [net_pins $block]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets touched"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
file delete -force $reports/5_eco_drc.rpt
detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
set violations [drc_markers $reports/5_eco_drc.rpt]
set antennas [check_antennas -report_file $reports/5_eco_antenna.rpt]
puts "eco: $violations router violations, $antennas antenna nets"

# save before extraction
write_db $build/5_eco.odb
puts "eco: written $build/5_eco.odb"
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/5_eco.spef
read_corner_spefs $build/5_eco.spef
progress eco [overflow_edges $reports/5_eco_congestion.rpt] $violations
