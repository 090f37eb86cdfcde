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
add_pdn_connect -grid sram -layers { M4 M5 }
add_pdn_connect -grid sram -layers { M5 M6 }

# pdngen itself is run by the flow after this file

