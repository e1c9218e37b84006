# Clock trunk: strong buffers from the pin to the core centre, then to each quadrant centre

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set quarter_x [expr {([$core xMax] - [$core xMin]) / 4.0 / $dbu}]
set quarter_y [expr {([$core yMax] - [$core yMin]) / 4.0 / $dbu}]
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set trunk_insts {}

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set master $::trunk_master
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [microns_to_dbu [expr {$x - [$master getWidth] / 2.0 / $::dbu}]] \
    [microns_to_dbu [expr {$y - [$master getHeight] / 2.0 / $::dbu}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_insts $inst
  return $output
}

# Buffers every trunk_step along a path of corner points, the last one at its end.
proc trunk_run {prefix input points} {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / $::trunk_step - 1e-9)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set left [expr {$length * $step / $count}]
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $leg + 1e-6} {
        set share [expr {$leg > 0 ? $left / $leg : 1.0}]
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        break
      }
      set left [expr {$left - $leg}]
    }
    set net [trunk_buffer ${prefix}_$step $x $y $net]
  }
  return $net
}

# take every sink off the pin's net; the SRAMs' clock pins wait until the tree stands
set clock_net [[$block findBTerm $clock_port] getNet]
set sinks {}
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  } else {
    lappend sinks $iterm
  }
}
foreach iterm [concat $sinks $sram_clock_pins] {
  $iterm disconnect
}
puts "trunk: [llength $sinks] sinks and [llength $sram_clock_pins] SRAM clock pins taken off $clock_port"

# run from the pin down to the centre
set pin_box [[$block findBTerm $clock_port] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set top_y [expr {[$core yMax] / double($dbu) - 4.0}]
set net [trunk_buffer clk_trunk_pin $pin_x $top_y $clock_net]
set centre_net [trunk_run clk_trunk_down $net [list $pin_x $top_y $pin_x $centre_y $centre_x $centre_y]]

# branch from the centre to each quadrant: across first, then up or down
set tap_nets {}
foreach {quadrant sign_x sign_y} {sw -1 -1 se 1 -1 nw -1 1 ne 1 1} {
  set x [expr {$centre_x + $sign_x * $quarter_x}]
  set y [expr {$centre_y + $sign_y * $quarter_y}]
  set net [trunk_buffer clk_trunk_${quadrant}_0 [expr {$centre_x + $sign_x * 8.0}] $centre_y $centre_net]
  set net [trunk_run clk_trunk_${quadrant} $net [list $centre_x $centre_y $x $centre_y $x $y]]
  dict set tap_nets $quadrant $net
}

# move each sink to the tap of its quadrant
set counts [dict create sw 0 se 0 nw 0 ne 0]
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set quadrant [expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}]
  $iterm connect [dict get $tap_nets $quadrant]
  dict incr counts $quadrant
}
puts "trunk: [llength $trunk_insts] buffers, sinks by quadrant $counts"
