# Hand-off views: abstract LEF, or the Liberty model of one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set corner $::env(FLOW_CORNER)
set views $build/views
file mkdir $views

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$corner eq "lef"} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  puts "views: written $views/$top.lef"
  exit
}

# one corner per session, or the model mixes their delays
set libs [dict get [dict create slow $slow_libs typ $typical_libs fast $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $build/6_final.odb

# The ports' driving cells are the parent's to set, so the model is timed from an SDC without them.
set sdc $views/model.sdc
set source [open $func_sdc]
set target [open $sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $sdc
source $layer_rc

# take the final stage's extraction, scaled for the slow and fast corners as sign-off takes them
set spefs [dict create slow $build/6_final_slow.spef typ $build/6_final.spef fast $build/6_final_fast.spef]
read_spef [dict get $spefs $corner]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
puts "views: written $views/${top}_$corner.lib"
