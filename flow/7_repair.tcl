# Repair round of the ECO on its extracted routes: setup to 0 and hold only where it fails

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $route_threads
set reports $build/reports

# read the ECO's routed design with the extraction of its own session, scaled for each corner; a second
# round starts from the first one's routes
set source [expr {[info exists ::env(ECO_REPAIR_FROM)] ? $::env(ECO_REPAIR_FROM) : "7_eco"}]
set target [expr {[info exists ::env(ECO_REPAIR_TO)] ? $::env(ECO_REPAIR_TO) : "7_repair"}]
set ::clock_tree_built 1
set block [open_stage $build/$source.odb]
foreach {corner factor} $corner_cap_factors {
  read_spef -corner $corner $build/${source}_$corner.spef
}
puts "repair: before"
report_worst_slack -max
report_worst_slack -min
set start_figures [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
set before [net_pins $block]
set cells_before [placed_cells $block]

# Repair only what misses. A hold repair to the flow's margin would also pad the thousands of base paths
# that meet hold by less than it.
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)}]
if {$metal_only} {
  source [file join [file dirname [info script]] eco_spares.tcl]
  set pins_before [cell_pins $block]
  set fill_before [placed_cells $block 1]
  set spares_used [boost_nets $block $spare_boost_length $spare_boost_reach]
} else {
  remove_fillers
}
global_route -start_incremental
set_max_transition $eco_max_transition [current_design]

# In a metal-only change the repair buffers with buffers alone: an inverter tree that it builds is bound to
# the groups' few inverters, far from where it was put, and a pair of them then costs more than a buffer.
if {$metal_only} {
  set_dont_use {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}

# In a metal-only change the repair may only buffer the ECO's nets, and its buffers are then rebuilt from
# spares. A second round sees them in the spares' places, on wires estimated from the placement.
for {set round 0} {$round < ($metal_only ? $spare_repair_rounds : 1)} {incr round} {
  if {$round > 0} {
    estimate_parasitics -placement
  }
  puts "repair: round $round"
  report_worst_slack -max
  if {$metal_only} {
    lassign [hold_all_but_eco_nets $block] kept freed
  }
  if {[sta::worst_slack_cmd max] < 0.0} {
    repair_design -cap_margin 10 -slew_margin 10
    if {$metal_only} {
      repair_timing -setup -setup_margin 0 -sequence buffer -skip_last_gasp
    } else {
      repair_timing -setup -setup_margin 0
    }
  }
  if {[sta::worst_slack_cmd min] < 0.0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {$metal_only} {
    release_held $block $kept
    release_held $block $freed 1
    lappend spares_used {*}[bind_spares $block [dict merge $cells_before $fill_before] $pins_before repair buffer]
  }
}
if {$metal_only} {
  set stream [open $reports/${target}_spares.rpt w]
  foreach item $spares_used {
    puts $stream [format "%-24s %-16s %-28s %-6s %8.1f" {*}$item]
  }
  close $stream

  # count the spares in use and left, by cell
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && [dict exists $spare_forms $master]} {
      dict incr counts "$master [expr {[spare_in_use $inst] ? "used" : "free"}]"
    }
  }
  set stream [open $reports/${target}_spare_count.rpt w]
  puts $stream [format "%-18s %6s %6s" cell used free]
  set total {0 0}
  foreach master [lsort [dict keys $spare_forms]] {
    set used [expr {[dict exists $counts "$master used"] ? [dict get $counts "$master used"] : 0}]
    set free [expr {[dict exists $counts "$master free"] ? [dict get $counts "$master free"] : 0}]
    puts $stream [format "%-18s %6d %6d" $master $used $free]
    set total [list [expr {[lindex $total 0] + $used}] [expr {[lindex $total 1] + $free}]]
  }
  puts $stream [format "%-18s %6d %6d" total {*}$total]
  close $stream
  puts "repair: [lindex $total 0] spares in use, [lindex $total 1] left"
  file copy -force $reports/7_eco_drc.rpt $reports/7_eco_drc_start.rpt
  route_changed $block $before $reports $target 0
} else {
  legalize_changed $block $cells_before
  route_changed $block $before $reports $target
}
lassign [count_changes $block $cells_before] added removed resized moved
puts "repair: $added cells added, $removed removed, $resized resized, $moved moved"
set violations [drc_markers $reports/7_eco_drc.rpt]
set antennas [check_antennas -report_file $reports/${target}_antenna.rpt]
puts "repair: $violations router violations, $antennas antenna nets"

# save before extraction, which drops the router's patches, then time as sign-off takes each corner
write_db $build/$target.odb
puts "repair: written $build/$target.odb"
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$target.spef
read_corner_spefs $build/$target.spef
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/${target}_worst.rpt
set stage [expr {$target eq "7_repair" ? "eco_repair" : "eco_$target"}]

# A later round that leaves the worst setup slack lower than it found it is undone: the stage's result is
# then its start, with the start's routes, extraction, reports and router violations.
if {$metal_only && $source ne "7_eco" && [sta::worst_slack -max] < [lindex $start_figures 0]} {
  puts [format "repair: this round left the worst slack at %.3f ns, below %.3f ns at its start, so %s keeps %s" \
    [sta::worst_slack -max] [lindex $start_figures 0] $target $source]
  file copy -force $build/$source.odb $build/$target.odb
  file mtime $build/$target.odb [clock seconds]
  file copy -force $build/$source.spef $build/$target.spef
  foreach {corner factor} $corner_cap_factors {
    file copy -force $build/${source}_$corner.spef $build/${target}_$corner.spef
  }
  foreach report {worst antenna spare_count} {
    file copy -force $reports/${source}_$report.rpt $reports/${target}_$report.rpt
  }
  close [open $reports/${target}_spares.rpt w]
  file copy -force $reports/7_eco_drc_start.rpt $reports/7_eco_drc.rpt
  set violations [drc_markers $reports/7_eco_drc.rpt]
  set line [format "%s  %-12s WNS %7.3f  TNS %10.2f  hold %7.3f  overflow %s  DRC %s" \
    [clock format [clock seconds] -format "%Y-%m-%d %H:%M:%S"] $stage {*}$start_figures \
    [overflow_edges $reports/7_eco_congestion.rpt] $violations]
  set stream [open $build/progress.txt a]
  puts $stream $line
  close $stream
  puts "progress: $line"
} else {
  progress $stage [overflow_edges $reports/7_eco_congestion.rpt] $violations
}
