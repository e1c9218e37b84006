# Trial clock tree for the clock check

source flow/settings.tcl
set_thread_count 4

# read the placed copy
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(CHECKS_TRIAL_IN)
read_sdc constraints/func.sdc
source $layer_rc
set_routing_layers -signal $signal_layers

# Build a plain balanced tree. It has none of the planned SRAM lead or placed trunk, and serves only to
# exercise the clock check before the flow builds its own tree.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
detailed_placement
write_db $::env(CHECKS_TRIAL_OUT)
puts "clock_tree_trial: wrote $::env(CHECKS_TRIAL_OUT)"
