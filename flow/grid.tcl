# Power grid: rails, SRAM grid, straps and ring

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid with block pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset \
  -extend_to_core_ring

# feed the rows beside the SRAMs from a strap pair at each column's inner edge
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set west_edge 0
set east_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
}
set edge_offset [expr {($west_edge - [$core xMin]) / double($dbu) + $sram_halo + $tm1_width / 2.0}]
set edge_pitch [expr {($east_edge - $west_edge) / double($dbu) - 2 * $sram_halo - 3 * $tm1_width - 2 * $edge_spacing}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $edge_spacing -pitch $edge_pitch \
  -offset $edge_offset -number_of_straps 2 -extend_to_core_ring

# join the layers
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# cross the SRAMs' Metal4 stripes with Metal5
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
