# Spare binding: the new cells of an ECO rebuilt from the base layout's spare cells

# Forms of the spare gates: function, inputs in order, output. A spare with more inputs than a gate needs
# takes the gate's first input on the rest, which keeps NAND and NOR functions and costs only input load.
set spare_forms {
  sg13g2_inv_2    {INV {A} Y}
  sg13g2_buf_2    {BUF {A} X}
  sg13g2_buf_8    {BUF {A} X}
  sg13g2_nand2_2  {NAND {A B} Y}
  sg13g2_nand4_1  {NAND {A B C D} Y}
  sg13g2_nor2_2   {NOR {A B} Y}
  sg13g2_nor4_2   {NOR {A B C D} Y}
  sg13g2_a22oi_1  {A22OI {A1 A2 B1 B2} Y}
  sg13g2_a21oi_1  {A21OI {A1 A2 B1} Y}
  sg13g2_o21ai_1  {O21AI {A1 A2 B1} Y}
  sg13g2_mux2_1   {MUX2 {A0 A1 S} X}
  sg13g2_xor2_1   {XOR2 {A B} X}
  sg13g2_sdfrbpq_1 {DFF {D} Q}
}

# rounds that move bound spares nearer their pins, and the span of an ECO net in um beyond which its driver
# gets a spare buf_8 within the reach
set spare_refine_rounds 4
set spare_boost_length 100.0
set spare_boost_reach 60.0

# The fanout limit of the sign-off (the specification's limits): a base net that the ECO's loads take over it
# is boosted whatever its length or driver, within three times the reach, and its buffer also takes the base
# loads farthest from the driver until the driver is within the limit.
set spare_max_fanout 8
set spare_repair_rounds 2

# A repair buffer whose nearest free spare lies farther than this from the place that the repair chose (in um,
# with the form's extra cost) is left out, and its loads go back on its input: so far from that place it
# lengthens the net that it was put in to speed up.
set spare_repair_reach 60.0

# Extra distance in um charged for a spare that is wider than the gate, so that exact forms win nearby.
set spare_form_cost {INV {sg13g2_nand2_2 15 sg13g2_nor2_2 15 sg13g2_nand4_1 40 sg13g2_nor4_2 40}
                     NAND {sg13g2_nand4_1 30} NOR {sg13g2_nor4_2 30} BUF {sg13g2_buf_8 5}
                     STRONG {sg13g2_buf_2 30}}

# Split a kit gate into spare functions: a list of {function {input nets} output net}. Nets named
# "#k" are internal to the gate.
proc gate_parts {master pins} {
  set name [regsub {_\d+$} [string range $master 7 end] ""]
  set out [expr {[dict exists $pins Y] ? [dict get $pins Y] : ([dict exists $pins X] ? [dict get $pins X] : "")}]
  switch -regexp -matchvar match -- $name {
    {^inv$} { return [list [list INV [list [dict get $pins A]] $out]] }
    {^buf_([48]|16)$} { return [list [list STRONG [list [dict get $pins A]] $out]] }
    {^(buf|dlygate4sd\d)$} { return [list [list BUF [list [dict get $pins A]] $out]] }
    {^(nand|nor)([234])$} {
      set inputs [lmap pin [lrange {A B C D} 0 [expr {[lindex $match 2] - 1}]] {dict get $pins $pin}]
      return [list [list [string toupper [lindex $match 1]] $inputs $out]]
    }
    {^(and|or)([234])$} {
      set inputs [lmap pin [lrange {A B C D} 0 [expr {[lindex $match 2] - 1}]] {dict get $pins $pin}]
      set function [expr {[lindex $match 1] eq "and" ? "NAND" : "NOR"}]
      return [list [list $function $inputs #0] [list INV {#0} $out]]
    }
    {^nand2b$} { return [list [list INV [list [dict get $pins A_N]] #0] [list NAND [list #0 [dict get $pins B]] $out]] }
    {^nand3b$} {
      return [list [list INV [list [dict get $pins A_N]] #0] \
        [list NAND [list #0 [dict get $pins B] [dict get $pins C]] $out]]
    }
    {^nor2b$} { return [list [list INV [list [dict get $pins B_N]] #0] [list NOR [list [dict get $pins A] #0] $out]] }
    {^a22oi$} { return [list [list A22OI [lmap pin {A1 A2 B1 B2} {dict get $pins $pin}] $out]] }
    {^a21oi$} { return [list [list A21OI [lmap pin {A1 A2 B1} {dict get $pins $pin}] $out]] }
    {^a221oi$} {
      return [list [list A22OI [lmap pin {A1 A2 B1 B2} {dict get $pins $pin}] #0] [list INV {#0} #1] \
        [list NOR [list #1 [dict get $pins C1]] $out]]
    }
    {^a21o$} { return [list [list A21OI [lmap pin {A1 A2 B1} {dict get $pins $pin}] #0] [list INV {#0} $out]] }
    {^o21ai$} { return [list [list O21AI [lmap pin {A1 A2 B1} {dict get $pins $pin}] $out]] }
    {^mux2$} { return [list [list MUX2 [lmap pin {A0 A1 S} {dict get $pins $pin}] $out]] }
    {^xor2$} { return [list [list XOR2 [lmap pin {A B} {dict get $pins $pin}] $out]] }
    {^xnor2$} { return [list [list XOR2 [lmap pin {A B} {dict get $pins $pin}] #0] [list INV {#0} $out]] }
  }
  if {[regexp {^dfrbpq_\d+$} [string range $master 7 end]]} {
    return [list [list DFF [list [dict get $pins D]] [dict get $pins Q]]]
  }
  error "eco_spares: no spare form for $master"
}

# A spare gate is in use when its output drives a net. A spare flop's Q always drives its scan chain, so it is
# in use when its D is off the group's tie net.
proc spare_in_use {inst} {
  set master [[$inst getMaster] getName]
  lassign [dict get $::spare_forms $master] function inputs output
  if {$function eq "DFF"} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && ![string match spare_*_low_* [$net getName]]
                  && ![string match spare_*_high [$net getName]]}]
  }
  return [expr {[[$inst findITerm $output] getNet] ne "NULL"}]
}

# A new net under a name not yet taken
proc new_net {block name} {
  set unique $name
  for {set k 1} {[$block findNet $unique] ne "NULL"} {incr k} {
    set unique ${name}_$k
  }
  return [odb::dbNet_create $block $unique]
}

# A spare group's tie net
proc tie_net {net} {
  return [expr {[string match spare_*_low_* [$net getName]] || [string match spare_*_high [$net getName]]}]
}

# The pins of a spare that carry the ECO's signals: a flop's clock, reset and scan pins stay as placed.
proc spare_signal_pins {inst} {
  set master [[$inst getMaster] getName]
  lassign [dict get $::spare_forms $master] function inputs output
  return [concat $inputs [list $output]]
}

# Free spares: every cell of a spare group that is not in use, by master.
proc free_spares {block} {
  set free [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || ![dict exists $::spare_forms $master]} {
      continue
    }
    if {![spare_in_use $inst]} {
      dict lappend free $master $inst
    }
  }
  return $free
}

# Tie nets of the spare groups: a list of {group value x y net}, the place being the tie cell's.
proc spare_ties {block} {
  set ties {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && $master in {sg13g2_tielo sg13g2_tiehi}} {
      regexp {^(spare_\d+)_} [$inst getName] -> group
      set net [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
      lappend ties [list $group [expr {$master eq "sg13g2_tiehi"}] {*}[centre $inst] $net]
    }
  }
  return $ties
}

# The tie net for a constant nearest to an instance, in its own group if it is a spare, with the fewest loads.
proc nearest_tie {ties inst value} {
  lassign [centre $inst] x y
  set own ""
  regexp {^(spare_\d+)_} [$inst getName] -> own
  set best {}
  foreach tie $ties {
    lassign $tie group tie_value tx ty net
    if {$tie_value != $value} {
      continue
    }
    set cost [expr {($group eq $own ? 0 : abs($tx - $x) + abs($ty - $y)) * 100 + [llength [$net getITerms]]}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  if {$best eq {}} {
    error "eco_spares: no tie net of value $value"
  }
  return [lindex $best 1]
}

# Centre of an instance in dbu.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rebuild every cell that is not in cells_before from spares, and put back every cell of cells_before that
# the ECO took out, with its inputs on their old nets and its output open. Returns the spares used.
proc bind_spares {block cells_before pins_before label {pairs drop}} {
  set dbu [$block getDbUnitsPerMicron]
  set free [free_spares $block]
  set ties [spare_ties $block]

  set held [release_spares $block]
  set constants [dict create]
  set parts {}

  # split the new cells, and note the constants of new tie cells
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend new_cells $inst
    }
  }
  foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
      set net [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
      if {$net ne "NULL"} {
        dict set constants [$net getName] [expr {$master eq "sg13g2_tiehi"}]
      }
    }
  }
  foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    set pins [dict create]
    set driven 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      dict set pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set driven 1
      }
    }
    if {!$driven} {
      puts "eco: $label: [$inst getName] ($master) drives nothing and is left out"
      continue
    }
    set number 0
    if {[catch {gate_parts $master $pins} gate]} {
      error "eco_spares: [$inst getName] ($master, pins $pins): $gate"
    }
    foreach part $gate {
      lassign $part function inputs output
      set inputs [lmap net $inputs {expr {[string index $net 0] eq "#" ? "[$inst getName]_[string range $net 1 end]" : $net}}]
      if {[string index $output 0] eq "#"} {
        set output "[$inst getName]_[string range $output 1 end]"
      }
      lappend parts [list $function $inputs $output [centre $inst] [$inst getName] $number]
      incr number
    }
  }

  # take the new cells out, then create the internal nets of split gates
  foreach inst $new_cells {
    odb::dbInst_destroy $inst
  }
  foreach part $parts {
    lassign $part function inputs output
    foreach net [concat $inputs [list $output]] {
      if {$net ne "" && [$block findNet $net] eq "NULL"} {
        odb::dbNet_create $block $net
      }
    }
  }

  # Drop each pair of inverters in a row that the split made, where the first one's output goes nowhere else:
  # the second one's loads take the first one's input.
  set drivers [dict create]
  set readers [dict create]
  foreach part $parts {
    dict set drivers [lindex $part 2] $part
    foreach net [lindex $part 1] {
      dict incr readers $net
    }
  }
  set dropped 0
  foreach second $parts {
    lassign $second function inputs output
    set middle [lindex $inputs 0]
    if {$function ne "INV" || ![dict exists $drivers $middle] || [dict get $readers $middle] != 1} {
      continue
    }
    set first [dict get $drivers $middle]
    set source [lindex $first 1 0]
    set middle_net [$block findNet $middle]
    set output_net [$block findNet $output]
    if {[lindex $first 0] ne "INV" || $source eq "" || [dict exists $constants $source] || $first ni $parts
        || [llength [$middle_net getITerms]] || [llength [$middle_net getBTerms]] || [llength [$output_net getBTerms]]} {
      continue
    }
    if {$pairs eq "buffer"} {
      set parts [lmap part $parts {expr {$part eq $first ? [continue] : $part}}]
      set parts [lmap part $parts {expr {$part eq $second ? [lreplace $part 0 1 BUF [list $source]] : $part}}]
      incr dropped
      continue
    }
    foreach iterm [$output_net getITerms] {
      $iterm disconnect
      $iterm connect [$block findNet $source]
    }
    set parts [lmap part $parts {expr {$part eq $first || $part eq $second ? [continue] : $part}}]
    set parts [lmap part $parts {
      lset part 1 [lmap net [lindex $part 1] {expr {$net eq $output ? $source : $net}}]
      set part
    }]
    incr dropped
  }
  if {$dropped} {
    puts "eco: $label: $dropped pairs of inverters [expr {$pairs eq "buffer" ? "made buffers" : "dropped"}]"
  }

  # A repair's buffer was sized for its own place; at a spare's place its wire is longer, so take a buf_8
  # where one is near.
  if {$pairs eq "buffer"} {
    set parts [lmap part $parts {expr {[lindex $part 0] eq "BUF" ? [lreplace $part 0 0 STRONG] : $part}}]
  }

  # Rank the spares that can take each part by distance, then bind greedily: the part whose best free spare
  # is nearest goes first.
  set places [dict create]
  dict for {master spares} $free {
    foreach spare $spares {
      dict set places $spare [centre $spare]
    }
  }
  set queues [dict create]
  foreach part $parts {
    lassign $part function inputs output place
    lassign $place x y
    set candidates {}
    foreach {master form} $::spare_forms {
      lassign $form spare_function spare_inputs
      if {$spare_function ne $function && !($function eq "INV" && $spare_function in {NAND NOR})
          && !($function eq "STRONG" && $spare_function eq "BUF")} {
        continue
      }
      if {[llength $inputs] > [llength $spare_inputs] || ![dict exists $free $master]} {
        continue
      }
      set penalty 0
      if {[dict exists $::spare_form_cost $function $master]} {
        set penalty [expr {round([dict get $::spare_form_cost $function $master] * $dbu)}]
      }
      foreach spare [dict get $free $master] {
        lassign [dict get $places $spare] sx sy
        lappend candidates [list [expr {abs($sx - $x) + abs($sy - $y) + $penalty}] $master $spare]
      }
    }
    dict set queues $part [lsort -integer -index 0 $candidates]
  }
  set taken [dict create]
  set used {}
  set flops {}
  set merged [dict create]
  set left_out 0
  while {[dict size $queues]} {
    set best {}
    dict for {part queue} $queues {
      while {[llength $queue] && [dict exists $taken [lindex $queue 0 2]]} {
        set queue [lrange $queue 1 end]
      }
      dict set queues $part $queue
      if {![llength $queue]} {
        error "eco_spares: no free spare for $part"
      }
      if {$best eq {} || [lindex $queue 0 0] < [lindex $best 0]} {
        set best [list {*}[lindex $queue 0] $part]
      }
    }
    lassign $best distance master spare part
    dict unset queues $part

    # a repair buffer too far from its place is left out: its loads take its input net
    lassign $part function inputs output place origin
    set inputs [lmap net $inputs {expr {[dict exists $merged $net] ? [dict get $merged $net] : $net}}]
    if {$pairs eq "buffer" && $function in {BUF STRONG} && $distance > round($::spare_repair_reach * $dbu)} {
      set input_net [$block findNet [lindex $inputs 0]]
      set output_net [$block findNet $output]
      if {$input_net ne "NULL" && $output_net ne "NULL" && ![llength [$output_net getBTerms]]} {
        foreach iterm [$output_net getITerms] {
          $iterm disconnect
          $iterm connect $input_net
        }
        odb::dbNet_destroy $output_net
        dict set merged $output [lindex $inputs 0]
        dict for {from to} $merged {
          if {$to eq $output} {
            dict set merged $from [lindex $inputs 0]
          }
        }
        incr left_out
        continue
      }
    }
    dict set taken $spare 1

    # connect the spare: the gate's inputs in order, its first input on any spare inputs left, the output
    lassign [dict get $::spare_forms $master] spare_function spare_inputs spare_output
    foreach pin $spare_inputs {
      set position [lsearch -exact $spare_inputs $pin]
      set net [lindex $inputs [expr {$position < [llength $inputs] ? $position : 0}]]
      set iterm [$spare findITerm $pin]
      $iterm disconnect
      if {[dict exists $constants $net]} {
        $iterm connect [nearest_tie $ties $spare [dict get $constants $net]]
      } elseif {$net ne ""} {
        $iterm connect [$block findNet $net]
      } else {
        $iterm connect [nearest_tie $ties $spare 0]
      }
    }
    if {$function eq "DFF"} {
      lappend flops [list $spare $output]
    } else {
      [$spare findITerm $spare_output] connect [$block findNet $output]
    }
    lappend used [list [$spare getName] $master $origin $function [expr {$distance / double($dbu)}]]
  }

  # Move each bound spare to a free one of its kind nearer the median of the pins on its nets, a few rounds,
  # since the first choice follows the mapped cells' rough places.
  for {set round 0} {$round < $::spare_refine_rounds} {incr round} {
    set moves 0
    foreach entry $used {
      lassign $entry name master origin function distance
      if {$function eq "DFF"} {
        continue
      }
      set spare [$block findInst $name]
      # Each net counts once, at the median of its other pins, so that a net with many loads (a term that
      # masks many registers) does not draw every gate on it together, away from its own register. Scan
      # inputs do not count: the shift is timed at its own slow clock.
      set xs {}
      set ys {}
      foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [string match spare_*_low_* [$net getName]]
            || [string match spare_*_high [$net getName]]} {
          continue
        }
        set net_xs {}
        set net_ys {}
        foreach other [$net getITerms] {
          if {[$other getInst] ne $spare && [[$other getMTerm] getName] ni {SCD SCE}} {
            lassign [centre [$other getInst]] x y
            lappend net_xs $x
            lappend net_ys $y
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend net_xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend net_ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $net_xs]} {
          lappend xs [lindex [lsort -integer $net_xs] [expr {[llength $net_xs] / 2}]]
          lappend ys [lindex [lsort -integer $net_ys] [expr {[llength $net_ys] / 2}]]
        }
      }
      if {![llength $xs]} {
        continue
      }
      set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
      set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
      lassign [dict get $places $spare] sx sy
      set best [list [expr {abs($sx - $x) + abs($sy - $y) - round(5 * $dbu)}] $spare]
      foreach other [dict get $free $master] {
        if {[dict exists $taken $other]} {
          continue
        }
        lassign [dict get $places $other] ox oy
        set cost [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$cost < [lindex $best 0]} {
          set best [list $cost $other]
        }
      }
      set target [lindex $best 1]
      if {$target eq $spare} {
        continue
      }

      # move the pins over, and tie the spare left behind as it was
      foreach iterm [$spare getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        set moved [$target findITerm $pin]
        $moved disconnect
        $iterm disconnect
        if {$net ne "NULL"} {
          if {[string match spare_*_low_* [$net getName]] || [string match spare_*_high [$net getName]]} {
            $moved connect [nearest_tie $ties $target [string match *_high [$net getName]]]
          } else {
            $moved connect $net
          }
        }
        if {[$iterm isInputSignal]} {
          $iterm connect [nearest_tie $ties $spare [expr {$master eq "sg13g2_nand4_1"}]]
        }
      }
      dict unset taken $spare
      dict set taken $target 1
      set used [lmap item $used {expr {[lindex $item 0] eq $name ?
        [list [$target getName] $master $origin $function [expr {[lindex $best 0] / double($dbu)}]] : $item}}]
      incr moves
    }
    puts "eco: $label: refinement round $round moved $moves spares"
    if {$moves == 0} {
      break
    }
  }

  # A spare flop keeps its Q on its scan chain, so the register's loads join that net.
  foreach item $flops {
    lassign $item spare output
    set chain [[$spare findITerm Q] getNet]
    set net [$block findNet $output]
    if {[llength [$net getBTerms]]} {
      error "eco_spares: register output $output reaches a port"
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $chain
    }
    odb::dbNet_destroy $net
    puts "eco: $label: [$spare getName] takes register output $output on [$chain getName]"
  }

  # give old cells' inputs on new tie nets the nearest spare tie, and take the new tie cells' nets out
  dict for {name value} $constants {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      $iterm connect [nearest_tie $ties $inst $value]
    }
    odb::dbNet_destroy $net
  }

  # Put back the cells that the ECO took out, in their places and on their old nets. An output whose net has
  # another driver now stays open, so a cell that the ECO replaced is left unused.
  set restored 0
  dict for {name cell} $cells_before {
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    lassign $cell master place orient status
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$place
    $inst setPlacementStatus $status
    foreach {pin net_name} [dict get $pins_before $name] {
      set iterm [$inst findITerm $pin]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      } elseif {[$iterm isOutputSignal]} {
        set driven 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driven 1
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set driven 1
          }
        }
        if {$driven} {
          continue
        }
      }
      $iterm connect $net
    }
    incr restored
  }

  # drop nets left with no pins
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  release_held $block $held 1
  if {$left_out} {
    puts "eco: $label: $left_out repair buffers left out, no free spare within $::spare_repair_reach um"
  }
  puts "eco: $label: [llength $new_cells] new cells rebuilt from [llength $used] spares, $restored cells put back"
  return $used
}

# Hold every cell and every net but those of the ECO, so that a repair can only buffer the ECO's nets: the
# nets on the pins of spares in use. Returns what was not held before.
proc hold_all_but_eco_nets {block} {
  set eco_nets [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || ![dict exists $::spare_forms $master] || ![spare_in_use $inst]} {
      continue
    }
    foreach pin [spare_signal_pins $inst] {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && ![tie_net $net]} {
        dict set eco_nets [$net getName] 1
      }
    }
  }

  # A spare flop's Q net is its chain's, which the spare insertion held.
  set freed {}
  dict for {name value} $eco_nets {
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend freed $net
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "eco: [dict size $eco_nets] nets of the ECO left free for repair, [llength $freed] of them freed"
  return [list $held $freed]
}

proc release_held {block held {value 0}} {
  foreach object $held {
    $object setDoNotTouch $value
  }
}

# Free the spares and their tie nets for rewiring, since the database refuses to rewire dont-touch objects.
# Returns what was freed.
proc release_spares {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  return $held
}

# Give each long net of the ECO that a spare gate or a base cell drives a free spare buf_8 beside its driver, or
# a free buf_2 where none is in reach. A base cell with neither in reach takes the nearest one within three
# times the reach that is nearer to it than its nearest spare load, so that its own wire still gets shorter.
# A base cell keeps its own loads and drives the buffer, which takes the spares' inputs; a spare gate hands
# all its loads to the buffer. The buffers are few near busy logic, so nets over the fanout limit go first and
# then the nets with the least setup slack at their driver. Returns the buffers used.
proc boost_nets {block length reach} {
  set dbu [$block getDbUnitsPerMicron]
  set length [expr {round($length * $dbu)}]
  set reach [expr {round($reach * $dbu)}]
  set buffers {}
  set small {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_buf_8_* [$inst getName]] && [[$inst findITerm X] getNet] eq "NULL"} {
      lappend buffers $inst
    } elseif {[string match spare_*_buf_2_* [$inst getName]] && [[$inst findITerm X] getNet] eq "NULL"} {
      lappend small $inst
    }
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || ![dict exists $::spare_forms $master] || ![spare_in_use $inst]} {
      continue
    }
    foreach pin [spare_signal_pins $inst] {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && ![tie_net $net]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set held [release_spares $block]
  set used {}
  set boosts {}
  dict for {name net} $nets {
    set driver {}
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq {} || [llength [$net getBTerms]]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set spare_driver [string match spare_* [$inst getName]]
    set over [expr {!$spare_driver && [llength $loads] > $::spare_max_fanout}]
    # a strong driver needs no buffer unless it drives too many loads; a base buf_1 or buf_2 is weak like any
    # small gate
    if {!$over && ([regexp {^sg13g2_(buf|inv)_(4|8|16)$} $master] || ($spare_driver
                                                                      && [string match sg13g2_buf_* $master]))} {
      continue
    }

    # A spare flop keeps its scan load and hands the rest to a buffer, which may lie in a nearby group:
    # its Q is a weak output that also drives the chain, and the loads would pass the fanout limit.
    set flop_driver [expr {$spare_driver && [dict exists $::spare_forms $master]
                           && [lindex [dict get $::spare_forms $master] 0] eq "DFF"}]
    set limit $reach
    if {$flop_driver} {
      set loads [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "SCD" ? [continue] : $iterm}}]
      set unbuffered [lmap iterm $loads {expr {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
      if {![llength $unbuffered]} {
        continue
      }
      set spare_driver 0
      set limit [expr {3 * $reach}]
    }
    if {!$spare_driver} {
      set base_loads [lmap iterm $loads {expr {[string match spare_* [[$iterm getInst] getName]] ? [continue] : $iterm}}]
      set loads [lmap iterm $loads {expr {[string match spare_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
      if {$over} {
        # the farthest base loads go behind the buffer as well, until the driver keeps the limit with it
        lassign [centre $inst] x y
        set ranked [lsort -integer -decreasing -index 0 [lmap iterm $base_loads {
          lassign [centre [$iterm getInst]] lx ly
          list [expr {abs($lx - $x) + abs($ly - $y)}] $iterm
        }]]
        set extra [expr {[llength $base_loads] + 1 - $::spare_max_fanout}]
        for {set k 0} {$k < $extra} {incr k} {
          lappend loads [lindex $ranked $k 1]
        }
        set limit [expr {3 * $reach}]
      }
      lassign [centre $inst] x y
      set xs [list $x]
      set ys [list $y]
      foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($span < $length && !$flop_driver && !$over) || ![llength $loads]} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] slack_max]
    lappend boosts [list [expr {!$over}] $slack $name $net $driver $loads $spare_driver $limit $over]
  }

  # the nets over the fanout limit first, then the least slack first (the sort is stable)
  set boosts [lsort -real -index 1 $boosts]
  set boosts [lsort -integer -index 0 $boosts]
  foreach entry $boosts {
    lassign $entry rank slack name net driver loads spare_driver limit over
    set inst [$driver getInst]

    # the nearest free buf_8 in reach, else buf_2
    lassign [centre $inst] x y
    set best {}
    foreach kind {buffers small} {
      foreach buffer [set $kind] {
        lassign [centre $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance <= $limit && ($best eq {} || $distance < [lindex $best 0])} {
          set best [list $distance $buffer]
        }
      }
      if {$best ne {}} {
        break
      }
    }

    # a base cell then takes a buffer farther out that is still nearer than its nearest spare load
    if {$best eq {} && !$spare_driver} {
      set nearest {}
      foreach iterm $loads {
        if {[string match spare_* [[$iterm getInst] getName]]} {
          lassign [centre [$iterm getInst]] lx ly
          set distance [expr {abs($lx - $x) + abs($ly - $y)}]
          if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
      foreach buffer [concat $buffers $small] {
        lassign [centre $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest ne {} && $distance <= 3 * $reach && $distance < $nearest
            && ($best eq {} || $distance < [lindex $best 0])} {
          set best [list $distance $buffer]
        }
      }
    }
    if {$best eq {}} {
      if {$over} {
        puts "eco: no free spare buffer within [expr {$limit / $dbu}] um of [$inst getName], whose net keeps [llength [$net getITerms]] pins"
      }
      continue
    }
    set buffer [lindex $best 1]
    set buffers [lsearch -all -inline -not -exact $buffers $buffer]
    set small [lsearch -all -inline -not -exact $small $buffer]
    set input [new_net $block ${name}_boost]
    [$buffer findITerm A] disconnect
    if {$spare_driver} {
      $driver disconnect
      $driver connect $input
      [$buffer findITerm X] connect $net
    } else {
      set output [new_net $block ${name}_boosted]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      odb::dbNet_destroy $input
      set input $net
    }
    [$buffer findITerm A] connect $input
    lappend used [list [$buffer getName] [[$buffer getMaster] getName] [$inst getName] BOOST [expr {[lindex $best 0] / double($dbu)}]]
  }
  release_held $block $held 1
  puts "eco: [llength $used] long nets of the ECO boosted by a spare buf_8"
  return $used
}

# Undo what the mapping changed outside the new registers' logic. Synthesis of the changed RTL also maps some
# unrelated logic another way, and the mapping then rebuilds it from spares, on slower paths than the base
# layout's. The logic of the change is what links to the new registers through new cells and rewired base
# cells, read back from their inputs and forward from their outputs; every other new cell is taken out and
# every other rewired base cell gets its base nets back. Returns the counts of both.
proc confine_mapping {block cells_before pins_before} {
  set touched [dict create]
  set seeds {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      continue
    }
    if {![dict exists $cells_before $name]} {
      dict set touched $name new
      if {[$master findMTerm CLK] ne "NULL"} {
        lappend seeds $inst
      }
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    if {$pins ne [dict get $pins_before $name]} {
      dict set touched $name rewired
    }
  }
  if {![llength $seeds]} {
    error "eco_spares: the mapping added no register to confine it to"
  }

  # walk from the new registers through touched cells
  set kept [dict create]
  foreach inst $seeds {
    dict set kept [$inst getName] 1
  }
  set front $seeds
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK RESET_B}} {
          continue
        }
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {![dict exists $touched $name] || [dict exists $kept $name]} {
            continue
          }
          if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
            dict set kept $name 1
            lappend next [$other getInst]
          }
        }
      }
    }
    set front $next
  }

  # give the rewired cells outside it their base nets back, then take its new cells out
  set restored 0
  set removed 0
  dict for {name kind} $touched {
    if {[dict exists $kept $name] || $kind ne "rewired"} {
      continue
    }
    set inst [$block findInst $name]
    foreach {pin net_name} [dict get $pins_before $name] {
      set iterm [$inst findITerm $pin]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    puts "eco: mapping outside the change: [string map {\\ {}} $name] rewired back"
    incr restored
  }
  dict for {name kind} $touched {
    if {[dict exists $kept $name] || $kind ne "new"} {
      continue
    }
    set inst [$block findInst $name]
    puts "eco: mapping outside the change: [string map {\\ {}} $name] ([[$inst getMaster] getName]) taken out"
    odb::dbInst_destroy $inst
    incr removed
  }
  return [list $removed $restored]
}
