# Scan stitch: balanced chains by location, scan_in[i] to scan_out[i]

# collect the swapped flops with their centres
set twins [dict values $scan_map]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twins} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
puts "scan: stitching $total flops into $scan_chains chains"

# cut into chains by height, each chain into lanes walked back and forth
proc share {items parts} {
  set count [llength $items]
  set groups {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($count * ($part + 1)) / $parts}]
    lappend groups [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $groups
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

set chain_lengths {}
set chain 0
foreach group [share $flops $scan_chains] {
  set order {}
  set lane 0
  foreach strip [share [lsort -integer -index 2 $group] $scan_lanes] {
    set strip [lsort -integer -index 1 $strip]
    if {$lane % 2} {
      set strip [lreverse $strip]
    }
    lappend order {*}$strip
    incr lane
  }

  # connect scan_in, flop to flop, then scan_out
  set source [port_net $block "scan_in\[$chain\]"]
  foreach item $order {
    set inst [lindex $item 0]
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $source
    set source [output_net $block $inst Q]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out getNet]
  if {$tie_net ne "NULL"} {
    $out disconnect
    set loads [$tie_net getBTermCount]
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $out connect $source
  lappend chain_lengths [llength $order]
  incr chain
}

# remove tie cells that drove only scan outputs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
puts "scan: chain lengths $chain_lengths"
