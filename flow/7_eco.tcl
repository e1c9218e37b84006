# Functional ECO on the routed base design: take on the ECO netlist, then place and route what changed

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $route_threads
set reports $build/reports
file mkdir $reports
set base $::env(ECO_BASE)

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
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)}]

# Take on the ECO netlist; the command that maps it onto the routed design belongs to the tool. In a
# metal-only change every new cell is then rebuilt from spares and every cell taken out is put back, so
# cells and fill stay as they are. Otherwise the new cells are legalized and routed before anything is
# timed, because their first places are not legal.
if {$metal_only} {
  source [file join [file dirname [info script]] eco_spares.tcl]
  set pins_before [cell_pins $block]
  set fill_before [placed_cells $block 1]
} else {
  remove_fillers
}
global_route -start_incremental
source $::env(FLOW_ECO_MAP)
if {$metal_only} {
  lassign [confine_mapping $block $cells_before $pins_before] removed restored
  puts "eco: mapping confined to the new registers' logic: $removed new cells taken out, $restored cells rewired back"
  set spares_used [bind_spares $block [dict merge $cells_before $fill_before] $pins_before mapping]
}

# write the mapped netlist before the changes by hand, so that the late copy is proven on its own
write_verilog $build/7_eco_mapped.v

# changes made by hand, where the mapping would rebuild too much
if {[info exists ::env(ECO_HAND)]} {
  foreach script $::env(ECO_HAND) {
    source $script
  }
}
if {$metal_only} {
  lappend spares_used {*}[bind_spares $block [dict merge $cells_before $fill_before] $pins_before hand]
  set stream [open $reports/7_eco_spares.rpt w]
  puts $stream [format "%-24s %-16s %-28s %-6s %8s" spare cell gate part distance_um]
  foreach item $spares_used {
    puts $stream [format "%-24s %-16s %-28s %-6s %8.1f" {*}$item]
  }
  close $stream
  route_changed $block $before $reports mapping 0
} else {
  legalize_changed $block $cells_before
  route_changed $block $before $reports mapping
}

# count the disturbance against the base
lassign [count_changes $block $cells_before] added removed resized moved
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
