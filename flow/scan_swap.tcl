# Scan swap: flops to their scan twins, SE on scan_en

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# leave out the reset synchronizer, whose first stage must feed only its second
set left_out [lmap inst [reset_synchronizer $block $scan_map] {$inst getName}]
foreach name $left_out {
  puts "scan: left out $name (reset synchronizer)"
}

# swap the rest in place, keeping names and nets
set swapped 0
foreach inst [scan_flops $block $scan_map] {
  set name [$inst getName]
  if {$name in $left_out} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_map [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_en_net
  incr swapped
}
puts "scan: swapped $swapped flops, left out [llength $left_out]"
