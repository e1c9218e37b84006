# Procedures of the ECO layout stages

# note each net's pins, so that the nets that the ECO touches can be found
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$box xMin],[$box yMin]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# note each placed cell's master and place
proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match sg13g2_fill* $master] &&
        ![string match sg13g2_decap* $master]} {
      dict set cells [$inst getName] [list $master [$inst getLocation]]
    }
  }
  return $cells
}

# legalize with every cell that the ECO left alone locked
proc legalize_changed {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# take the wires off every net whose pins changed or moved, and route those again
proc route_changed {block before reports name} {
  set touched 0
  dict for {net_name pins} [net_pins $block] {
    if {![dict exists $before $net_name] || [dict get $before $net_name] ne $pins} {
      set net [$block findNet $net_name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "eco: $name: $touched nets touched"
  global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
  file delete -force $reports/7_eco_drc.rpt
  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
  filler_placement $::fill_cells
  global_connect
}

# count added, removed, resized and moved cells against the cells noted before
proc count_changes {block cells_before} {
  set cells_after [placed_cells $block]
  set added 0
  set resized 0
  set moved 0
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr added
      continue
    }
    lassign [dict get $cells_before $name] master place
    if {$master ne [lindex $cell 0]} {
      incr resized
    } elseif {$place ne [lindex $cell 1]} {
      incr moved
    }
  }
  set removed 0
  dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
      incr removed
    }
  }
  return [list $added $removed $resized $moved]
}
