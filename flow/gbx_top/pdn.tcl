# Top power grid: rails, M5 straps in the channels, M6 and M7 straps, a mesh on M8 and M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
# A via stack from M5 straight to M8 leaves M6 and M7 pads as tall as the M8 strap, wider
# than M6 may be, so each layer on the way gets straps of its own
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.288 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The deck wants wider spacing between cuts above M6 than pdngen's default arrays give
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: supply pins on M4, reached from the M5 straps
# A macro grid's halo may not reach into the rows, so it follows the rows' halo.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x34 -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}

# Partitions: supply pins on M5, reached from the M6 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells gbx_port -halo $halo
add_pdn_connect -grid partition -layers {M5 M6}
