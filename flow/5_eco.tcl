# ECO on the routed design: repair what the extracted wires show, then route the touched nets again

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $route_threads
set reports $build/reports

# read the routed design and time it on extracted wires
set ::clock_tree_built 1
set block [open_stage $build/5_route.odb]
extract_parasitics -ext_model_file $rcx_rules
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

# repair on the routes, new and resized cells only moving
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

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
progress eco [overflow_edges $reports/5_eco_congestion.rpt] $violations
