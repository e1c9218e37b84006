# Static supply drop of the placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the DEF, not the database, which holds the timing's layer resistances in place of the kit's.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $typical_libs {
  read_liberty $lib
}
read_def $build/3_place.def
read_sdc $func_sdc
set reports $build/reports
estimate_parasitics -placement

# static drop at the typical corner, scaled to the block's estimated power
set_power_activity -input -activity 0.1
set_power_activity -input_ports [get_ports {rst_n test_mode scan_en scan_in*}] -activity 0.0
report_power > $reports/3_power.rpt
set power [lindex [sta::design_power [sta::cmd_corner]] 3]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $reports/3_ir_$net.csv
  set stream [open $reports/3_ir_$net.csv]
  gets $stream
  set worst 0.0
  set supply [expr {$net eq "VDD" ? 1.2 : 0.0}]
  while {[gets $stream line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $supply))}]
  }
  close $stream
  puts [format "report: %s drop %.1f mV at %.3f W, %.2f%% of 1.2 V at %.3f W" $net [expr {1000 * $worst}] $power \
    [expr {100 * $worst * $power_estimate / $power / 1.2}] $power_estimate]
}
