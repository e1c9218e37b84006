# Region guides: transmit stages, the time bus's first stage, the reset synchronizer and the SRAMs' registers

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set slice [expr {([$core xMax] - [$core xMin]) / 10}]

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc guide {block name insts llx lly urx ury} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region $llx $lly $urx $ury
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  set fill [expr {[cell_area $insts] / (double($urx - $llx) * ($ury - $lly))}]
  puts [format "place: guide %s holds %d cells, %.0f%% of its area" $name [llength $insts] [expr {100 * $fill}]]
}

# put each port's transmit stage in a strip under its pin group
set ports [dict create]
dict for {key insts} [unit_cells $block $strip_units] {
  dict lappend ports [lindex [split $key /] 1] {*}$insts
}

# Give a gate the strip of the one port whose cells it drives. The flood that finds a stage's cells also
# crosses the nets that every port shares (tx_hold), so it can claim one port's gate for another port and
# put it under the wrong pins.
set owner [dict create]
dict for {port insts} $ports {
  foreach inst $insts {
    dict set owner $inst $port
  }
}
set given 0
for {set round 0} {$round < 20} {incr round} {
  set moves {}
  dict for {inst port} $owner {
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    set driven [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {$load ne $inst && [dict exists $owner $load]} {
          dict set driven [dict get $owner $load] 1
        }
      }
    }
    if {[dict size $driven] == 1 && ![dict exists $driven $port]} {
      lappend moves $inst [lindex [dict keys $driven] 0]
    }
  }
  if {![llength $moves]} {
    break
  }
  foreach {inst port} $moves {
    dict set owner $inst $port
  }
  incr given [expr {[llength $moves] / 2}]
}
set ports [dict create]
dict for {inst port} $owner {
  dict lappend ports $port $inst
}
puts "place: $given moves of a gate to the strip of the port it drives, in $round rounds"
dict for {port insts} $ports {
  set depth [snap_up [expr {max($strip_min, [cell_area $insts] / $dbu / $dbu / ($slice / double($dbu)) / $strip_density)}] 3.78]
  set left [expr {[$core xMin] + $port * $slice}]
  guide $block port_$port $insts $left [$core yMin] [expr {$left + $slice}] [expr {[$core yMin] + [microns_to_dbu $depth]}]
}

# put the first stage of the time bus in a strip under its pins
set inputs {}
set left [$core xMax]
set right [$core xMin]
foreach bterm [$block getBTerms] {
  if {[string match ptp_time* [$bterm getName]]} {
    set box [$bterm getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    lappend inputs [$bterm getNet]
  }
}
set insts [pin_registers $inputs loads]
set left [expr {max([$core xMin], $left - [microns_to_dbu $strip_min])}]
set right [expr {min([$core xMax], $right + [microns_to_dbu $strip_min])}]
set width [expr {($right - $left) / double($dbu)}]
set depth [snap_up [expr {max($strip_min, [cell_area $insts] / $dbu / $dbu / $width / $strip_density)}] 3.78]
guide $block north $insts $left [expr {[$core yMax] - [microns_to_dbu $depth]}] $right [$core yMax]

# put the reset synchronizer beside rst_n, within the quarter period that bounds its first stage
set flops [reset_synchronizer $block $scan_map]
set box [[$block findBTerm rst_n] getBBox]
set half [microns_to_dbu $strip_min]
guide $block reset $flops [expr {[$box xMin] - $half}] [expr {[$core yMax] - 2 * $half}] [expr {[$box xMax] + $half}] [$core yMax]

# put each SRAM's pin registers in its half of the channel that its pins face
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
foreach {port inst} [sram_ports $srams] {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    } else {
      lappend inputs [$iterm getNet]
    }
  }
  set insts [concat [pin_registers $outputs loads] [pin_registers $inputs driver]]
  set box [$inst getBBox]
  set halo [microns_to_dbu $sram_halo]
  set reach [microns_to_dbu [expr {$channel_min / 2.0}]]
  if {[$inst getOrient] eq "MX"} {
    set lly [expr {[$box yMax] + $halo}]
    set ury [expr {[$box yMax] + $reach}]
  } else {
    set lly [expr {[$box yMin] - $reach}]
    set ury [expr {[$box yMin] - $halo}]
  }
  guide $block sram_$port $insts [$box xMin] $lly [$box xMax] $ury
}
