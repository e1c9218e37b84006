# Detailed route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $route_threads
set reports $build/reports

# read the global routes
set ::clock_tree_built 1
set block [open_stage $build/5_grt.odb]

# route on eight threads
set start [clock seconds]
file delete -force $reports/5_route_drc.rpt
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
set violations [drc_markers $reports/5_route_drc.rpt]
puts "route: detailed route [expr {[clock seconds] - $start}] s, $violations violations"
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
puts "route: $antennas antenna nets"

# save before any extraction, then extract for the ECO stage
write_db $build/5_route.odb
puts "route: written $build/5_route.odb"
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
progress route 0 $violations
