# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The M2 rails are 18 nm wide, so an M5 strap every 2.7 um keeps each cell close to one
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 takes wires on its grid only: with the core 1.08 um inside the die, these straps
# are centred on tracks and span whole tracks
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.88 -offset 0.088
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break V6 spacing (45 nm) and the V8 rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs' supply pins are M4 rails along their width: M5 straps cross them
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeram7_128x64 fakeram7_64x256} \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
