# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M5 and M6 straps with VDD and VSS
# halfway apart, and the M6 straps are the partition's supply pins for the
# top's M7 straps to land on. The M5 straps stand at half the M6 pitch: at
# the full pitch a row that starts beside a lane FIFO's halo reached its
# first VSS strap 4 um along its rails, and the SRAM's clock buffers there
# read the partition's worst drop (1.01% on VSS).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch [expr {$strap_pitch / 2}] -spacing [expr {$strap_pitch / 4 - 0.12}] -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - 0.288}] -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
# The SRAMs' supply pins are thin M4 bars across their width, and the core's
# M5 straps cross a lane FIFO once or twice, so its current ran along the bars
# to a single column of vias. Each SRAM gets its own M5 straps over the whole
# width instead, dropping onto every bar and rising to the M6 straps.
define_pdn_grid -name lane_fifo -voltage_domains CORE -macro -cells $lane_fifo_master -halo $sram_halo
add_pdn_stripe -grid lane_fifo -layer M5 -width 0.12 -pitch 0.64 -offset 0.32 -number_of_straps 17
add_pdn_connect -grid lane_fifo -layers {M4 M5}
add_pdn_connect -grid lane_fifo -layers {M5 M6}

define_pdn_grid -name buffer -voltage_domains CORE -macro -cells $buffer_master -halo $sram_halo
add_pdn_stripe -grid buffer -layer M5 -width 0.12 -pitch 0.96 -offset 0.32 -number_of_straps 16
add_pdn_connect -grid buffer -layers {M4 M5}
add_pdn_connect -grid buffer -layers {M5 M6}

pdngen
