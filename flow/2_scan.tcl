# Scan swap, then the power grid

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

# read the floorplan
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/1_floorplan.odb
set block [ord::get_db_block]

# swap flops before the grid is built
source [file join [file dirname [info script]] scan_swap.tcl]

# build the grid
source [file join [file dirname [info script]] grid.tcl]
check_power_grid -net VDD
check_power_grid -net VSS

# save
write_db $build/2_scan.odb
write_def $build/2_scan.def
puts "scan: written $build/2_scan.odb"
progress scan - - 0
