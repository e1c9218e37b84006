# Placement report: area, density, trial route, slack

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

# read the placed design
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/3_place.odb
set block [ord::get_db_block]
read_sdc $func_sdc
source $layer_rc
set reports $build/reports
file mkdir $reports

# measure utilization and the south band's density
proc placed_density {block llx lly urx ury} {
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min([$box xMax], $urx) - max([$box xMin], $llx)}]
    set height [expr {min([$box yMax], $ury) - max([$box yMin], $lly)}]
    if {$width > 0 && $height > 0} {
      set row_area [expr {$row_area + double($width) * $height}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set band_density [placed_density $block [$core xMin] [$core yMin] [$core xMax] $band_top]
set middle_density [placed_density $block [$core xMin] $band_top [$core xMax] [$core yMax]]
report_design_area
puts [format "report: south band density %.1f%%, rest of the core %.1f%%" \
  [expr {100 * $band_density}] [expr {100 * $middle_density}]]

# locate each unit: centroid and spread of its cells by the first two levels of their names
set units {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set parts [split [string map {\\ {}} [$inst getName]] ./]
  if {[llength $parts] < 2} {
    continue
  }
  set unit [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend units $unit [list $x $y]
}
set stream [open $reports/3_units.rpt w]
puts $stream [format "%-40s %7s %9s %9s %9s %9s" unit cells x y x_spread y_spread]
foreach unit [lsort -dictionary [dict keys $units]] {
  set points [dict get $units $unit]
  if {[llength $points] < 20} {
    continue
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set count [llength $points]
  set low [expr {$count / 10}]
  set high [expr {$count - 1 - $count / 10}]
  puts $stream [format "%-40s %7d %9.0f %9.0f %9.0f %9.0f" $unit $count [lindex $xs [expr {$count / 2}]] \
    [lindex $ys [expr {$count / 2}]] [expr {[lindex $xs $high] - [lindex $xs $low]}] [expr {[lindex $ys $high] - [lindex $ys $low]}]]
}
close $stream
puts "report: unit places in $reports/3_units.rpt"

# count the scan enable's loads per driver
set fanout 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set fanout [expr {max($fanout, [[$iterm getNet] getITermCount] - 1)}]
  }
}
puts "report: largest scan enable net drives $fanout pins"

# time the placement with ideal clocks
estimate_parasitics -placement
puts "report: setup at placement, slow corner"
report_worst_slack -max
report_tns
report_checks -path_delay max -path_group clk -group_path_count 10 -format end > $reports/3_place_endpoints.rpt

# split the worst setup slack by the kind of path
proc path_slack {reports name args} {
  report_checks -path_delay max -path_group clk -format end -group_path_count 1 {*}$args > $reports/3_slack_$name.rpt
  set slack "none"
  set stream [open $reports/3_slack_$name.rpt]
  while {[gets $stream line] >= 0} {
    if {[regexp {(-?\d+\.\d+) \((MET|VIOLATED)\)} $line -> value]} {
      set slack $value
      break
    }
  }
  close $stream
  puts "report: worst setup slack $name $slack"
}
set srams [get_cells * -filter "ref_name == $sram_master"]
path_slack $reports inputs -from [all_inputs] -to [all_registers]
path_slack $reports outputs -from [all_registers] -to [all_outputs]
path_slack $reports sram_reads -from $srams
path_slack $reports sram_writes -to $srams
path_slack $reports registers -from [all_registers] -to [all_registers]
report_checks -path_delay max -path_group clk -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $reports/3_place_worst.rpt

# trial global route
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -allow_congestion -congestion_report_file $reports/3_congestion.rpt -verbose
puts "report: trial global route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
puts "report: setup after the trial global route, slow corner"
report_worst_slack -max
report_tns
