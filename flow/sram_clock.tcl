# SRAM clocks: one buffer beside each SRAM's clock pins, fed from its quadrant's tap

set sram_clock_master [[ord::get_db] findMaster $sram_clock_cell]
set sram_clock_insts {}
set pins_by_sram [dict create]
foreach iterm $sram_clock_pins {
  dict lappend pins_by_sram [$iterm getInst] $iterm
}
dict for {sram iterms} $pins_by_sram {
  set sum_x 0.0
  set pin_y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set sram_box [$sram getBBox]
  set outward [expr {$pin_y > ([$sram_box yMin] + [$sram_box yMax]) / 2.0 / $dbu ? 1 : -1}]
  set y [expr {$pin_y + $outward * ($sram_halo + $sram_clock_gap)}]
  set quadrant [expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}]

  set name "clk_sram_[llength $sram_clock_insts]"
  set inst [odb::dbInst_create $block $sram_clock_master $name]
  $inst setLocation [microns_to_dbu $x] [microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [dict get $tap_nets $quadrant]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend sram_clock_insts $inst
  puts [format "sram clock: %s at (%.1f, %.1f) from the %s tap for %s" $name $x $y $quadrant [$sram getName]]
}
