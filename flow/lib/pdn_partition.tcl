# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails on M1 and M2, upright M5 straps, and M6 straps that
# carry the partition's supply pins for the top to reach from M7. The M6
# pitch of 5.4 um (20 rows) keeps rail current paths under 2.7 um. M5 straps
# stand every 2.7 um (a partition's setup may set both pitches denser),
# because the SRAMs draw their current through M5 vias
# onto their M4 bars, and at 5.4 um the tile read 0.32% of drop there.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
if {![info exists ::pdn_m5_pitch]} {
  set ::pdn_m5_pitch 2.7
}
if {![info exists ::pdn_macro_halo]} {
  set ::pdn_macro_halo 0
}
if {![info exists ::pdn_m6_pitch]} {
  set ::pdn_m6_pitch 5.4
}
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $::pdn_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::pdn_m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM supply pins are M4 bars under the M5 straps, which pass over the
# macros, so the macro grid adds only the M4 to M5 vias. The core grid puts
# no vias inside a macro grid's halo, so the rows beside a macro get their
# rail vias only with no halo: with a 2 um halo, the dequantizer's rows
# beside its register files were fed along 10 um of rail and dropped 0.7%.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [lrepeat 4 $::pdn_macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
