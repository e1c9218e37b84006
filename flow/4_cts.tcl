# Clock tree: trunk, tree below the taps, SRAM clocks, setup and hold repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $threads
file mkdir $build/reports

# read the placement
set block [open_stage $build/3_place.odb]
set dbu [$block getDbUnitsPerMicron]

# build the trunk and legalize it
source [file join [file dirname [info script]] trunk.tcl]
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_insts {$inst getName}]
set trunk_nets [list $clock_port]
foreach inst $trunk_insts {
  set net [[$inst findITerm X] getNet]
  if {$net ni [dict values $tap_nets]} {
    lappend trunk_nets [$net getName]
  }
}
set_dont_touch $trunk_nets

# build the tree below the taps and behind every clock gate
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
# Build the gated trees first: the tap trees are then balanced against the delay behind each gate.
puts "cts: trees on [llength $gated_nets] gated nets, then on [dict size $tap_nets] taps"
set start [clock seconds]
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
# The south quadrants hold the taps, ports and engines, over 11,000 registers each, and take a strong root.
set south {}
set north {}
dict for {quadrant net} $tap_nets {
  if {[string match s* $quadrant]} {
    lappend south [$net getName]
  } else {
    lappend north [$net getName]
  }
}
clock_tree_synthesis -clk_nets $south -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew \
  -root_buf $tree_root_cell
clock_tree_synthesis -clk_nets $north -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

# time with the tree: the port budgets follow it
set ::clock_tree_built 1
read_sdc $func_sdc

# even out the taps, then hang the SRAM clocks on them and set their lead
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
detailed_placement
source [file join [file dirname [info script]] sram_lead.tcl]
detailed_placement
set_dont_touch [lmap inst [get_cells clk_*] {get_full_name $inst}]
write_db $build/4_tree.odb
estimate_parasitics -placement
clock_report 4_cts_tree
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
progress cts_tree

# repair setup, then hold at both corners
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin $setup_margin
puts "cts: setup repair [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin
puts "cts: hold repair [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_report 4_cts
report_checks -path_delay max -group_path_count 5 -format end > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/reports/4_cts_hold.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $build/reports/4_cts_worst.rpt
report_design_area
progress cts

# save
write_db $build/4_cts.odb
write_def $build/4_cts.def
puts "cts: written $build/4_cts.odb"
