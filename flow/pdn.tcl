add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, M5 straps every 10.75 um, M8 straps every 7.17 um and M9 straps every
# 21.5 um; the M5 pairs and their stacked vias sit between the blocked M7 tracks
set strap_pitch [expr {7 * $m7_period}]
set mesh_pitch [expr {14 * $m7_period}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.384 -pitch $strap_pitch \
    -offset [expr {$m7_period + 0.68 - $core_llx}]

# The M5-M8 stacks are as tall as the M8 strap, and their M6 pads may be no taller than 0.64 um, so M8
# uses narrow straps at a third of the M9 pitch. At 0.544 um the V6 and V7 arrays both get seven rows,
# which keeps every V7 cut enclosed by the M7 pad and the M6 pad at 0.522 um.
set m8_pitch [expr {$mesh_pitch / 3}]
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing [expr {$m8_pitch / 2 - 0.544}] -pitch $m8_pitch \
    -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids: M5 straps over each macro meet its M4 supply rails and reach the M8 mesh
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_64x256} -halo 1.08
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.384 -pitch $m7_period -offset 0.68
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078

pdngen
