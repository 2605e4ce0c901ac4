# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M5 and M6 straps with VDD and VSS
# halfway apart, and the M6 straps are the partition's supply pins for the
# top's M7 straps to land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - 0.12}] -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - 0.288}] -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across their width; the core's M5
# straps run over them and drop onto every bar.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
