# Layout procedures

set ::flow_dir [file dirname [info script]]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc microns_to_dbu {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {round($value * $dbu)}]
}

# Port index of each SRAM: the number in its hierarchical name that differs from one instance to the next.
proc sram_ports {srams} {
  set numbers {}
  foreach inst $srams {
    lappend numbers [regexp -all -inline {\d+} [$inst getName]]
  }
  set count [llength [lindex $numbers 0]]
  for {set position 0} {$position < $count} {incr position} {
    set seen {}
    foreach list $numbers {
      if {[llength $list] != $count} {
        error "SRAM names differ in form: [lmap inst $srams {$inst getName}]"
      }
      lappend seen [scan [lindex $list $position] %d]
    }
    if {[lsort -integer $seen] eq {0 1 2 3 4 5 6 7 8 9}} {
      set pairs {}
      foreach inst $srams port $seen {
        lappend pairs [list $port $inst]
      }
      return [concat {*}[lsort -integer -index 0 $pairs]]
    }
  }
  error "no port index 0 to 9 found in the SRAM names: [lmap inst $srams {$inst getName}]"
}

# Bits of a top port, lowest first; a scalar port gives its own name.
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    set bit [$bterm getName]
    if {[string first "$name\[" $bit] == 0 && [regexp {^[^\[]*\[(\d+)\]$} $bit -> index]} {
      lappend bits [list $index $bit]
    }
  }
  if {$bits eq {}} {
    error "no top port $name"
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# Pins in a row from (x, y) in steps of (dx, dy), pushed onto the nearest die edge.
proc pin_row {names layer x y dx dy} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# Placement blockage in microns, hard or soft.
proc keep_out {block llx lly urx ury soft} {
  set blockage [odb::dbBlockage_create $block [microns_to_dbu $llx] [microns_to_dbu $lly] \
    [microns_to_dbu $urx] [microns_to_dbu $ury]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}

# Flops of the scan map, by master name.
proc scan_flops {block map} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $map [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Cells of each unit: named cells by pattern, then unnamed logic by the nearest named cell over small nets.
# A pattern's first group is the port index, so units are keyed NAME/INDEX; other named cells seed their
# own key, so that logic between units goes to the nearer one.
proc unit_cells {block patterns {max_fanout 16}} {
  set owner [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![string match *.* $name]} {
      continue
    }
    set key "other/[lindex [split $name .] 0]"
    foreach {unit pattern} $patterns {
      if {[regexp $pattern $name -> index]} {
        set key $unit/$index
        break
      }
    }
    dict set owner $inst $key
    lappend queue $inst
  }
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set key [dict get $owner $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {![dict exists $owner $neighbour] && ![[$neighbour getMaster] isBlock]} {
            dict set owner $neighbour $key
            lappend next $neighbour
          }
        }
      }
    }
    set queue $next
  }
  set units [dict create]
  dict for {inst key} $owner {
    if {![string match other/* $key]} {
      dict lappend units $key $inst
    }
  }
  return $units
}

# Registers at a set of pins: the flops that a net feeds (loads) or that drive it (driver), through buffers
# and inverters, with those buffers. Nets of more than max_fanout pins and tie cells are passed over.
proc pin_registers {nets side {max_fanout 16}} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || $net in $seen || [$net getITermCount] > $max_fanout} {
        continue
      }
      lappend seen $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match *tie* $master]} {
          continue
        }
        set output [$iterm isOutputSignal]
        if {($side eq "loads" && $output) || ($side eq "driver" && !$output)} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend found $inst
        } elseif {[regexp {_(buf|inv)_} $master]} {
          lappend found $inst
          foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other isOutputSignal] == ($side eq "loads")} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# Flops of the reset synchronizer: those that sample rst_n at D or RESET_B, and the flops that each feeds in turn
proc reset_synchronizer {block map} {
  set flops {}
  set front {}
  foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $map [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {D RESET_B}} {
      lappend front $inst
    }
  }
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      if {$inst in $flops} {
        continue
      }
      lappend flops $inst
      set q [[$inst findITerm Q] getNet]
      if {$q eq "NULL"} {
        continue
      }
      foreach iterm [$q getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $map [[$load getMaster] getName]]} {
          lappend next $load
        }
      }
    }
    set front $next
  }
  return $flops
}

# Read an extraction into each corner with the capacitance that sign-off takes there.
proc read_corner_spefs {spef} {
  set script [file join $::flow_dir scale_spef.py]
  foreach {corner factor} $::corner_cap_factors {
    set scaled [file rootname $spef]_$corner.spef
    puts [exec python3 $script $spef $scaled $factor]
    read_spef -corner $corner $scaled
  }
}

# Read a saved stage with both corners, its constraints and the wire values.
proc open_stage {database} {
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $database
  read_sdc $::func_sdc
  source $::layer_rc
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  repair_settings
  return [ord::get_db_block]
}

# Source the repair settings that the tool include names, if any; they belong to one tool, not to the flow.
proc repair_settings {} {
  if {[info exists ::env(FLOW_REPAIR_SETTINGS)] && $::env(FLOW_REPAIR_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(FLOW_REPAIR_SETTINGS)]
  }
}

# Append one line of figures to the progress file: setup at the slow corner, hold at the worse corner.
proc progress {stage {overflow -} {violations -} {timed 1}} {
  if {$timed} {
    set figures [format "WNS %7.3f  TNS %10.2f  hold %7.3f" [sta::worst_slack -max] \
      [sta::total_negative_slack -max] [sta::worst_slack -min]]
  } else {
    set figures [format "WNS %7s  TNS %10s  hold %7s" - - -]
  }
  set line [format "%s  %-12s %s  overflow %s  DRC %s" \
    [clock format [clock seconds] -format "%Y-%m-%d %H:%M:%S"] $stage $figures $overflow $violations]
  set stream [open $::build/progress.txt a]
  puts $stream $line
  close $stream
  puts "progress: $line"
}

# Count the gcell edges that a global route's congestion report lists over capacity.
proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# Count the markers of a router's violation report. A missing report is an error, never a clean route,
# because a stage that counts the wrong stage's report would otherwise read 0.
proc drc_markers {report} {
  if {![file exists $report]} {
    error "no router violation report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Smallest slack in a report of report_checks -format end.
proc report_minimum {report} {
  set stream [open $report]
  set slacks [regexp -all -inline {(-?\d+\.\d+) \((?:MET|VIOLATED)\)} [read $stream]]
  close $stream
  set values [lmap {whole value} $slacks {set value}]
  if {![llength $values]} {
    error "no slack found in $report"
  }
  return [tcl::mathfunc::min {*}$values]
}

