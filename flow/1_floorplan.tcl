# Floorplan: outline, SRAM columns, keep-outs and pins

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

# read the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measure cell and SRAM area
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 10} {
  error "expected 10 instances of $sram_master, found [llength $srams]"
}
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2" $cell_area $macro_area]

# size the core from the target utilization
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set site_db NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_db [$lib findSite $site]
  }
}
set site_width [expr {double([$site_db getWidth]) / $dbu}]
set row_height [expr {double([$site_db getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_area / $core_width}]

# deepen the band where the taps and transmit stages need it, with their logic and scan flops
set band_area 0.0
dict for {key insts} [unit_cells $block $band_units] {
  foreach inst $insts {
    set master [$inst getMaster]
    if {[dict exists $scan_map [$master getName]]} {
      set master [[ord::get_db] findMaster [dict get $scan_map [$master getName]]]
    }
    set band_area [expr {$band_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set band [expr {max($south_band, $band_area / $core_width / $band_density)}]
set band [snap_up $band $row_height]
puts [format "floorplan: south band holds %.0f um2 with scan, %.1f um deep" $band_area $band]

# size the pin channels for the SRAM nets that leave through them on the horizontal layers
set used_pins 0
foreach iterm [[lindex $srams 0] getITerms] {
  set net [$iterm getNet]
  if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set tied 0
  foreach other [$net getITerms] {
    if {[string match *tie* [[[$other getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    incr used_pins
  }
}
set tech [[ord::get_db] getTech]
set tracks 0.0
foreach {layer adjustment} $layer_adjustments {
  set db_layer [$tech findLayer $layer]
  if {[$db_layer getDirection] eq "HORIZONTAL"} {
    set tracks [expr {$tracks + (1.0 - $adjustment) * $dbu / [$db_layer getPitch]}]
  }
}
set pair_channel [expr {max($channel_min, 2 * $used_pins / $tracks + 2 * $sram_halo)}]
set single_channel [expr {max($channel_min, $used_pins / $tracks + 2 * $sram_halo)}]
puts [format "floorplan: %d SRAM pins in use, %.2f horizontal tracks per um, channels %.1f and %.1f um" \
  $used_pins $tracks $pair_channel $single_channel]

# grow the core where the SRAM columns need more room
set stack_height [expr {5 * $sram_height + 2 * $back_gap + 2 * $pair_channel + $single_channel + 5 * $row_height}]
set need_height [expr {$band + $stack_height}]
set need_width [expr {2 * $sram_width + $middle_min}]
if {$core_height < $need_height} {
  puts [format "floorplan: core height %.1f raised to %.1f for the SRAM columns" $core_height $need_height]
  set core_height $need_height
}
if {$core_width < $need_width} {
  puts [format "floorplan: core width %.1f raised to %.1f for the SRAM columns" $core_width $need_width]
  set core_width $need_width
}
set core_width [snap_up $core_width $site_width]
set core_height [snap_up $core_height $row_height]
if {$die_width ne ""} {
  # hold the frozen outline: the cells and the SRAM columns must fit in it
  set held_width [expr {$die_width - 2 * $die_margin}]
  set held_height [expr {$die_height - 2 * $die_margin}]
  if {abs($held_width / $site_width - round($held_width / $site_width)) > 1e-6
      || abs($held_height / $row_height - round($held_height / $row_height)) > 1e-6} {
    error [format "held core %.2f x %.2f um is off the site grid" $held_width $held_height]
  }
  if {$held_height < [snap_up $need_height $row_height] || $held_width < [snap_up $need_width $site_width]} {
    error [format "the SRAM columns need a core of %.1f x %.1f um, more than the held %.2f x %.2f um" \
      $need_width $need_height $held_width $held_height]
  }
  set held_utilization [expr {($cell_area + $macro_area) / ($held_width * $held_height)}]
  if {$held_utilization > $max_start_utilization} {
    error [format "the cells would start at %.1f%% utilization in the held core, above %.0f%%" \
      [expr {100.0 * $held_utilization}] [expr {100.0 * $max_start_utilization}]]
  }
  puts [format "floorplan: die held at %.2f x %.2f um; the target utilization gave a core of %.2f x %.2f um" \
    $die_width $die_height $core_width $core_height]
  set core_width [snap_up $held_width $site_width]
  set core_height [snap_up $held_height $row_height]
}
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]

# set tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# order the SRAMs by port
set by_port [sram_ports $srams]

# stack each column from the top: single with its channel, pair, pair; the band takes what is left
set rows_y {}
set y [expr {$core_height - $single_channel}]
foreach step [list $back_gap $pair_channel $back_gap $pair_channel] {
  set y [snap_down [expr {$y - $sram_height}] $row_height]
  set rows_y [linsert $rows_y 0 $y]
  set y [expr {$y - $step}]
}
set y [snap_down [expr {$y - $sram_height}] $row_height]
set rows_y [linsert $rows_y 0 $y]

# centre the columns in the height that the band leaves
set shift [snap_down [expr {($y - $band) / 2.0}] $row_height]
set rows_y [lmap row $rows_y {expr {$row - $shift}}]
set band [lindex $rows_y 0]
puts [format "floorplan: south band %.2f um deep, %.2f um free above the columns" $band \
  [expr {$core_height - [lindex $rows_y 4] - $sram_height - $single_channel}]]
set orients {MX R0 MX R0 MX}

set west_x $die_margin
set east_x [expr {$die_margin + floor(($core_width - $sram_width) / $site_width) * $site_width}]
foreach {port inst} $by_port {
  set row [expr {$port % 5}]
  set x [expr {$port < 5 ? $west_x : $east_x}]
  set y [expr {$die_margin + [lindex $rows_y $row]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $orients $row] -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: SRAM %d %s at (%.2f, %.2f) %s" $port [$inst getName] $x $y [lindex $orients $row]]
}

# halos: rows cut and hard blockages around every SRAM
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set core_box [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
foreach {port inst} $by_port {
  set box [$inst getBBox]
  set llx [expr {max([$box xMin] / double($dbu) - $sram_halo, [lindex $core_box 0])}]
  set lly [expr {max([$box yMin] / double($dbu) - $sram_halo, [lindex $core_box 1])}]
  set urx [expr {min([$box xMax] / double($dbu) + $sram_halo, [lindex $core_box 2])}]
  set ury [expr {min([$box yMax] / double($dbu) + $sram_halo, [lindex $core_box 3])}]
  keep_out $block $llx $lly $urx $ury 0
}

# keep the placer out of the channel mouths
set sram_top [expr {$die_margin + [lindex $rows_y 4] + $sram_height}]
set channels [list \
  [expr {$die_margin + [lindex $rows_y 0] + $sram_height}] [expr {$die_margin + [lindex $rows_y 1]}] \
  [expr {$die_margin + [lindex $rows_y 2] + $sram_height}] [expr {$die_margin + [lindex $rows_y 3]}] \
  $sram_top [expr {$sram_top + $single_channel}]]
set west_edge [expr {$west_x + $sram_width}]
set east_edge $east_x
foreach {low high} $channels {
  keep_out $block [expr {$west_edge - $mouth_reach}] $low [expr {$west_edge + $mouth_depth}] $high 1
  keep_out $block [expr {$east_edge - $mouth_depth}] $low [expr {$east_edge + $mouth_reach}] $high 1
}

# place the MAC pins on the south edge, port 0 at the west end
set slice [expr {$core_width / 10.0}]
for {set port 0} {$port < 10} {incr port} {
  set names [concat \
    [port_bits rx${port}_data] [port_bits rx${port}_be] \
    [port_bits rx${port}_valid] [port_bits rx${port}_sop] [port_bits rx${port}_eop] [port_bits rx${port}_err] \
    [port_bits tx${port}_ready] [port_bits tx${port}_valid] [port_bits tx${port}_sop] [port_bits tx${port}_eop] \
    [port_bits tx${port}_be] [port_bits tx${port}_data]]
  set pitch [expr {floor($slice * $port_pin_share / [llength $names] / 0.48) * 0.48}]
  set start [expr {$die_margin + ($port + 0.5) * $slice - $pitch * ([llength $names] - 1) / 2.0}]
  pin_row $names $pin_layer_vertical $start 0.0 $pitch 0.0
}

# place time, state, interrupt, clock and reset on the north edge
set north [concat [port_bits port_state] [lrange [port_bits ptp_time] 0 31] clk rst_n \
  [lrange [port_bits ptp_time] 32 63] irq]
set start [expr {$die_width / 2.0 - $north_pin_pitch * ([llength $north] - 1) / 2.0}]
pin_row $north $pin_layer_vertical [snap_up $start 0.48] $die_height $north_pin_pitch 0.0

# place the test pins: inputs west, scan outputs east, chain i at the same height
set step [expr {$core_height / double($scan_chains)}]
set scan_in [port_bits scan_in]
set scan_out [port_bits scan_out]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set y [snap_up [expr {$die_margin + ($chain + 0.5) * $step}] 0.42]
  pin_row [list [lindex $scan_in $chain]] $pin_layer_horizontal 0.0 $y 0.0 0.0
  pin_row [list [lindex $scan_out $chain]] $pin_layer_horizontal $die_width $y 0.0 0.0
}
pin_row {test_mode} $pin_layer_horizontal 0.0 [snap_up [expr {$die_margin + $step}] 0.42] 0.0 0.0
pin_row {scan_en} $pin_layer_horizontal 0.0 [snap_up [expr {$die_margin + 2 * $step}] 0.42] 0.0 0.0

# check that every pin has its place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "floorplan: pin [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins left without a place"
}

# save
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
puts "floorplan: written $build/1_floorplan.odb"
progress floorplan - - 0
