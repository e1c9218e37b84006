# SRAM clock lead: buffers ahead of each SRAM's clock buffer until it leads its registers by sram_clock_lead

estimate_parasitics -placement
foreach inst $sram_clock_insts {
  set net [[$inst findITerm X] getNet]
  set sram [[lindex [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm getInst}] $inst] 0] getName]
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
  set registers [mean_arrival [get_fanin -to $inputs -startpoints_only]]
  set lead [expr {$registers - [get_property [get_pins $sram/A_CLK] arrival_max_rise]}]
  set count [expr {max(0, int(round(($lead - $sram_clock_lead) / $stage_delay)))}]
  puts [format "sram lead: %s leads by %.3f ns, %d buffers added" $sram $lead $count]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -load_pins [list [$inst getName]/A] -buffer_cell $trunk_cell \
      -buffer_name [$inst getName]_delay_$step -net_name [$inst getName]_delay_${step}_net
  }
}
