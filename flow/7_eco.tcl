# Functional ECO on the routed base design: take on the ECO netlist, then place and route what changed

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $route_threads
set reports $build/reports
file mkdir $reports
set base $::env(ECO_BASE)

# note each net's pins, so that the nets that the ECO touches can be found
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

# note each placed cell's master and place
proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match sg13g2_fill* $master] &&
        ![string match sg13g2_decap* $master]} {
      dict set cells [$inst getName] [list $master [$inst getLocation]]
    }
  }
  return $cells
}

# read the routed base design and time it on its extraction, as sign-off takes each corner
set ::clock_tree_built 1
set block [open_stage $base/6_final.odb]
foreach {corner factor} $corner_cap_factors {
  read_spef -corner $corner $base/6_final_$corner.spef
}
puts "eco: base"
report_worst_slack -max
report_worst_slack -min
set before [net_pins $block]
set cells_before [placed_cells $block]

# legalize with every cell that the ECO left alone locked
proc legalize_changed {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# take the wires off every net whose pins changed or moved, and route those again
proc route_changed {block before reports name} {
  set touched 0
  dict for {net_name pins} [net_pins $block] {
    if {![dict exists $before $net_name] || [dict get $before $net_name] ne $pins} {
      set net [$block findNet $net_name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "eco: $name: $touched nets touched"
  global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
  file delete -force $reports/7_eco_drc.rpt
  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
  filler_placement $::fill_cells
  global_connect
}

# Take on the ECO netlist; the command that maps it onto the routed design belongs to the tool. The new cells
# are legalized and routed before anything is timed, because their first places are not legal.
remove_fillers
global_route -start_incremental
source $::env(FLOW_ECO_MAP)
legalize_changed $block $cells_before
route_changed $block $before $reports mapping

# count the disturbance against the base
set cells_after [placed_cells $block]
set added 0
set resized 0
set moved 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master place
  if {$master ne [lindex $cell 0]} {
    incr resized
  } elseif {$place ne [lindex $cell 1]} {
    incr moved
  }
}
set removed 0
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"
set violations [drc_markers $reports/7_eco_drc.rpt]
set antennas [check_antennas -report_file $reports/7_eco_antenna.rpt]
puts "eco: $violations router violations, $antennas antenna nets"

# save before extraction, which drops the router's patches, then time as sign-off takes each corner
write_db $build/7_eco.odb
puts "eco: written $build/7_eco.odb"
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/7_eco.spef
read_corner_spefs $build/7_eco.spef
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/7_eco_worst.rpt
progress eco [overflow_edges $reports/7_eco_congestion.rpt] $violations
