# Repair round of the ECO on its extracted routes: setup to 0 and hold only where it fails

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $route_threads
set reports $build/reports

# read the ECO's routed design with the extraction of its own session, scaled for each corner
set ::clock_tree_built 1
set block [open_stage $build/7_eco.odb]
foreach {corner factor} $corner_cap_factors {
  read_spef -corner $corner $build/7_eco_$corner.spef
}
puts "repair: before"
report_worst_slack -max
report_worst_slack -min
set before [net_pins $block]
set cells_before [placed_cells $block]

# Repair only what misses. A hold repair to the flow's margin would also pad the thousands of base paths
# that meet hold by less than it.
remove_fillers
global_route -start_incremental
if {[sta::worst_slack_cmd max] < 0.0} {
  set_max_transition $eco_max_transition [current_design]
  repair_design -cap_margin 10 -slew_margin 10
  repair_timing -setup -setup_margin 0
}
if {[sta::worst_slack_cmd min] < 0.0} {
  repair_timing -hold -hold_margin $hold_margin
}
legalize_changed $block $cells_before
route_changed $block $before $reports repair
lassign [count_changes $block $cells_before] added removed resized moved
puts "repair: $added cells added, $removed removed, $resized resized, $moved moved"
set violations [drc_markers $reports/7_eco_drc.rpt]
set antennas [check_antennas -report_file $reports/7_repair_antenna.rpt]
puts "repair: $violations router violations, $antennas antenna nets"

# save before extraction, which drops the router's patches, then time as sign-off takes each corner
write_db $build/7_repair.odb
puts "repair: written $build/7_repair.odb"
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/7_repair.spef
read_corner_spefs $build/7_repair.spef
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/7_repair_worst.rpt
progress eco_repair [overflow_edges $reports/7_eco_congestion.rpt] $violations
