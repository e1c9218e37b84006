# Final database, DEF and netlist, then timing on extracted wires

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] integrity.tcl]
set_thread_count $threads
set reports $build/reports

# read the routed design, from the ECO stage where it ran
set ::clock_tree_built 1
set block [open_stage $build/$::env(FLOW_ROUTED).odb]
global_connect

# Count the markers of the routes that this database carries before anything is written, so that a
# missing report stops the stage without a final database.
if {![llength $::env(FLOW_DRC_REPORTS)]} {
  error "final: FLOW_DRC_REPORTS names no router violation report"
}
set violations 0
foreach name $::env(FLOW_DRC_REPORTS) {
  incr violations [drc_markers $reports/$name]
}

# save before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
puts "final: written $build/6_final.odb, .def and .v"

# time each corner on extracted wires, scaled as sign-off takes them
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef
read_corner_spefs $build/6_final.spef
clock_report 6_final
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 20 -format end > $reports/6_final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 20 -format end > $reports/6_final_hold_$scene.rpt
  puts [format "final: %s corner setup %s ns, hold %s ns" $scene [report_minimum $reports/6_final_setup_$scene.rpt] \
    [report_minimum $reports/6_final_hold_$scene.rpt]]
}
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/6_final_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_design_area
progress final 0 $violations

# stop on a cell off its site, an unconstrained endpoint, a loose supply pin or an unrouted net
check_placement -verbose
set faults 0
foreach {name count} [list \
    "unconstrained endpoints" [unconstrained_endpoints $reports/6_final_unconstrained.rpt] \
    "unconnected supply pins" [unconnected_supplies $block $reports/6_final_supplies.rpt] \
    "unrouted nets" [unrouted_nets $block $reports/6_final_unrouted.rpt]] {
  puts "final: $count $name"
  incr faults $count
}
if {$faults} {
  error "final: $faults integrity faults, see $reports/6_final_*.rpt"
}
