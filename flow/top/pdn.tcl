# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps where cells stand, M7 to M9 over the whole outline
# A tile draws its current (about 40 mA at TT) through the centres of its M5
# supply pins in the sign-off's drop analysis, which reads the tile as its
# abstract. With M7 every 10.8 um and M8 and M9 every 21.6 um, the drop at the
# tiles was 5.7% (run 019). A trial of grids on the placed top of run 019
# (flow's analysis, each tile at 27.9 mW, SS supply) read 43.8 mV for that
# grid; 23.6 mV with the tiles' M6 straps every 5.4 um; 15.7 mV with M8 every
# 7.2 um and M9 every 10.8 um as well; and 9.7 mV with M7 every 5.4 um too,
# which is this grid. M7 carried 7% of the top's global routing demand.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: M6 straps across their M5 supply pins, joined to the M7 straps
# The tiles use nothing above M5. Their M6 straps stand every 5.4 um, as the
# core's do: one crosses each supply pin within 0.6 um of its centre. Every
# 10.8 um (run 019) left up to 5.8 um of a 0.12 um M5 pin between that centre
# and the nearest strap.
define_pdn_grid -name tiles -macro -cells vsr_tile -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 pins up to the band's M5 straps
set halo $::env(MACRO_ROWS_HALO_X)
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid srams -layers {M4 M5}
