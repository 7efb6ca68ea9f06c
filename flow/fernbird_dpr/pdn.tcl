add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: M1/M2 rails and M5/M6 straps as in the lane, M7 straps, and an M8/M9
# mesh that the bumps feed. Vias above M6 get wider cut pitches than pdngen's default,
# which break the V6 spacing rule and the stream-out of M8/M9 arrays.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 2.16
# M8 and M9 carry no signals, so their straps take the rules' widest (2.0 um, M8.W.5 and M9.W.5)
# at their spacing for long edges (1.0 um, M8.S.8), a pair every 6 um: a third of each layer for
# each rail. With 1.6 um a 12 um, the top's drop at the bumps of r10 reached 16.5 mV on VDD and
# 19.2 mV on VSS (2.6% and 3.0%) in the west column and 12 to 13 mV in the channels between the
# lanes, where M7 and M8 spread the current from the bumps.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 supply pins take vias from the M7 straps that cross them
define_pdn_grid -name lane -voltage_domains CORE -macro -cells dpr_lane -halo {0 0 0 0}
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 2.16
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8} -cut_pitch 0.114

# template banks: M4 supply bars under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
