# Flops of the ECO layout

set chains 16

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# Flops of a block by name: cells with a clock pin and a Q output, macros and clock gates aside
proc block_flops {block} {
  set flops [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} {
      continue
    }
    if {[$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL"} {
      dict set flops [$inst getName] $inst
    }
  }
  return $flops
}

# The cell that drives a flop's clock pin, or NULL
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Scan inputs and scan_out ports that a net reaches through buffers, delay cells and inverters
proc scan_loads {net} {
  set found {}
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [$net getName] in $seen} {
        continue
      }
      lappend seen [$net getName]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Flop names of one chain in order from scan_in
proc chain_flops {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port scan_in\[$index\]"
  }
  set net [$bterm getNet]
  set names {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $index: after [llength $names] flops a net reaches [llength $loads] scan inputs or outputs, not one"
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        error "chain $index ends at $target"
      }
      return $names
    }
    if {[$target getName] in $names} {
      error "chain $index loops at [$target getName]"
    }
    lappend names [$target getName]
    set net [[$target findITerm Q] getNet]
  }
}

# Add two flops to the ECO layout in memory, to show that the check finds a flop off the tree and the chains:
# one spliced into a chain on an existing leaf, one on a clock buffer of its own and on no chain.
proc add_test_flops {block} {
  set db [ord::get_db]
  set driver NULL
  foreach iterm [$block getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [[$other getMTerm] getName] eq "Q" && [[$other getInst] findITerm SCD] ne "NULL"} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "NULL"} {
      break
    }
  }
  if {$driver eq "NULL"} {
    error "no scan input driven straight from a scan flop"
  }
  set clock [[$driver findITerm CLK] getNet]
  set reset [[$driver findITerm RESET_B] getNet]
  set scan_en [[$driver findITerm SCE] getNet]
  set shift [[$driver findITerm Q] getNet]

  # splice a scan flop in after the driver
  set chained [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] eco_test_chained]
  set spliced [odb::dbNet_create $block eco_test_chained_q]
  foreach {pin net} [list CLK $clock RESET_B $reset SCE $scan_en SCD $shift D $shift Q $spliced] {
    [$chained findITerm $pin] connect $net
  }
  $iterm disconnect
  $iterm connect $spliced

  # a plain flop on a new clock buffer
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] eco_test_clock]
  set branch [odb::dbNet_create $block eco_test_clock_net]
  [$buffer findITerm A] connect $clock
  [$buffer findITerm X] connect $branch
  set loose [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] eco_test_unchained]
  foreach {pin net} [list CLK $branch RESET_B $reset D $shift] {
    [$loose findITerm $pin] connect $net
  }
  puts "eco_flops: test flops eco_test_chained after [$driver getName], eco_test_unchained on eco_test_clock"

  # a free spare flop put to use with its clock pin left open
  foreach inst [$block getInsts] {
    if {[string match spare_*_sdfrbpq_* [$inst getName]]} {
      set net [[$inst findITerm D] getNet]
      if {$net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        [[$inst findITerm CLK] getNet] setDoNotTouch 0
        [[$inst findITerm RESET_B] getNet] setDoNotTouch 0
        [$inst findITerm D] disconnect
        [$inst findITerm D] connect $shift
        [$inst findITerm CLK] disconnect
        [$inst findITerm RESET_B] disconnect
        [$inst findITerm RESET_B] connect $net
        puts "eco_flops: test spare [$inst getName] put to use off its clock leaf, its reset tied"
        return
      }
    }
  }
  error "no free spare flop for the test"
}

# Write the base layout's flops and the cells on their clock pins, one a line, and stop there; the names
# keep their escapes, so the lines are split on spaces and never read as Tcl lists.
set list_file [require_env ECO_FLOPS_LIST]
if {[require_env ECO_FLOPS_STEP] eq "base"} {
  set base_file [require_file [require_env ECO_FLOPS_BASE]]
  read_db $base_file
  set stream [open $list_file w]
  set leaves [dict create]
  dict for {name inst} [block_flops [ord::get_db_block]] {
    puts $stream "flop $name [[$inst getMaster] getName]"
    set leaf [clock_leaf $inst]
    if {$leaf ne "NULL"} {
      dict set leaves [$leaf getName] [[$leaf getMaster] getName]
    }
  }
  dict for {name master} $leaves {
    puts $stream "leaf $name $master"
  }
  close $stream
  puts "eco_flops: base layout $base_file written to $list_file"
  exit
}

# take the base layout's flops and clock leaves
set base_flops [dict create]
set base_leaves [dict create]
set stream [open [require_file $list_file]]
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line " "] kind name master
  if {$kind eq "flop"} {
    dict set base_flops $name $master
  } elseif {$kind eq "leaf"} {
    dict set base_leaves $name $master
  } else {
    error "unreadable line in $list_file: $line"
  }
}
close $stream
if {[dict size $base_flops] == 0 || [dict size $base_leaves] == 0} {
  error "no flops or no clock leaves in $list_file"
}
puts "eco_flops: base layout: [dict size $base_flops] flops on [dict size $base_leaves] clock leaves"

# read the ECO layout
set eco_file [require_file [require_env ECO_FLOPS_LAYOUT]]
read_db $eco_file
set block [ord::get_db_block]
if {[info exists ::env(ECO_FLOPS_TEST)] && $::env(ECO_FLOPS_TEST) ne ""} {
  add_test_flops $block
}
set flops [block_flops $block]
puts "eco_flops: ECO layout $eco_file: [dict size $flops] flops"

# place every chained flop
set places [dict create]
for {set index 0} {$index < $chains} {incr index} {
  set names [chain_flops $block $index]
  set position 0
  foreach name $names {
    incr position
    dict set places $name [list $index $position [llength $names]]
  }
}
puts "eco_flops: [dict size $places] flops on $chains chains"

# list the flops that the ECO took away
set removed 0
foreach name [lsort [dict keys $base_flops]] {
  if {![dict exists $flops $name]} {
    puts "eco_flops: removed $name ([dict get $base_flops $name])"
    incr removed
  }
}

# judge each added flop by its clock leaf and its chain
set added 0
set misses 0
foreach name [lsort [dict keys $flops]] {
  if {[dict exists $base_flops $name]} {
    continue
  }
  incr added
  set inst [dict get $flops $name]
  set leaf [clock_leaf $inst]
  set leaf_text [expr {$leaf eq "NULL" ? "none" : "[$leaf getName] ([[$leaf getMaster] getName])"}]
  if {[dict exists $places $name]} {
    lassign [dict get $places $name] chain position length
    set chain_text "chain $chain, position $position of $length"
  } else {
    set chain_text "no chain"
  }
  puts "eco_flops: added $name ([[$inst getMaster] getName]), clock leaf $leaf_text, $chain_text"
  if {$leaf eq "NULL" || ![dict exists $base_leaves [$leaf getName]]} {
    puts "eco_flops: MISS $name is not on a clock leaf of the base layout"
    incr misses
  }
  if {![dict exists $places $name]} {
    puts "eco_flops: MISS $name is in no scan chain"
    incr misses
  }
}
# judge each spare flop that the ECO put to use, one whose D left its group's tie net, the same way
set used 0
foreach name [lsort [dict keys $flops]] {
  set inst [dict get $flops $name]
  if {![string match spare_* $name] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [string match spare_*_low_* [$net getName]] || [string match spare_*_high [$net getName]]} {
    continue
  }
  incr used
  set leaf [clock_leaf $inst]
  set leaf_text [expr {$leaf eq "NULL" ? "none" : "[$leaf getName] ([[$leaf getMaster] getName])"}]
  if {[dict exists $places $name]} {
    lassign [dict get $places $name] chain position length
    set chain_text "chain $chain, position $position of $length"
  } else {
    set chain_text "no chain"
  }
  set reset [[$inst findITerm RESET_B] getNet]
  set reset_driver NULL
  if {$reset ne "NULL"} {
    foreach iterm [$reset getITerms] {
      if {[$iterm isOutputSignal]} {
        set reset_driver [$iterm getInst]
      }
    }
  }
  set reset_text [expr {$reset_driver eq "NULL" ? "none" : "[$reset getName] from [$reset_driver getName]"}]
  puts "eco_flops: spare in use $name, D on [$net getName], clock leaf $leaf_text, $chain_text, reset $reset_text"
  if {$reset_driver eq "NULL" || [string match sg13g2_tie* [[$reset_driver getMaster] getName]]} {
    puts "eco_flops: MISS $name has no reset from logic"
    incr misses
  }
  if {$leaf eq "NULL" || ![dict exists $base_leaves [$leaf getName]]} {
    puts "eco_flops: MISS $name is not on a clock leaf of the base layout"
    incr misses
  }
  if {![dict exists $places $name]} {
    puts "eco_flops: MISS $name is in no scan chain"
    incr misses
  }
}

puts "eco_flops: $added flops added, $removed removed, $used spare flops in use, $misses misses"
if {$misses} {
  puts "eco_flops: FAIL"
  exit 1
}
puts "eco_flops: PASS"
