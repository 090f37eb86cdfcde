# Partition power grid

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top's M7 straps. Strap pitches and
# widths are derived in the floorplan guide, section Power grid.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers { M1 M2 }
add_pdn_connect -grid core -layers { M2 M5 }
add_pdn_connect -grid core -layers { M5 M6 }

# Feed the SRAMs from denser and wider M5 straps over them, in any of the four upright orientations.
# The core grid's two straps over a 64x28 SRAM alone dropped 9.5 mV.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient { R0 R180 MX MY } -halo { 1.08 1.08 1.08 1.08 } -default
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.216 -pitch 1.728 -offset 0.3

# Join the straps to the SRAMs' M4 supply bars with one of the kit's own M4 to M5 vias at each crossing.
# A generated via array takes the whole crossing (0.216 x 0.096 um) as its M4 pad, and that pad, seen
# without the SRAM's bar under it as the top's DRC sees it, breaks M4.W.3 (a width of 96 nm is an even
# multiple of the 24 nm minimum). The kit's via has a 46 x 24 nm pad, clean on its own. It is found by
# query: the tech's fixed via from M4 to M5 whose M4 pad is the layer's minimum width high.
proc sram_m4_m5_via {} {
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  foreach via [$tech getVias] {
    if { [[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5" } {
      continue
    }
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getName] eq "M4" && [$box getDY] == [$m4 getWidth] } {
        return [$via getName]
      }
    }
  }
  error "pdn_partition: the kit has no M4 to M5 via with a minimum-width M4 pad"
}
set sram_via [sram_m4_m5_via]
puts "pdn_partition: SRAM bars joined by $sram_via, one at each crossing"
add_pdn_connect -grid sram -layers { M4 M5 } -fixed_vias [list $sram_via] -max_rows 1 -max_columns 1
add_pdn_connect -grid sram -layers { M5 M6 }

# pdngen itself is run by the flow after this file

