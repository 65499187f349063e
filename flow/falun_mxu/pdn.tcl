# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# DIE GRID
# M8 and M9 form the mesh over the whole die and carry power only. M7 and M6 straps bring it down,
# M6 onto the tiles' M5 supply pins and, through M5 stripes, onto the M1 and M2 rails of the spine,
# channels and north strip.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
# Pitches: sign-off's drop of run top-signoff-98cde06 (3.79% on VDD against the top's 2.5%) fell
# to 1.44% with M6 and M7 made lossless, to 2.31% with M8 and M9 lossless, and to 3.45% with the
# vias V4 to V8 lossless, each on that run's database. Each rail had 5 to 8% of each layer from M6
# up; the straps keep their widths, which passed the deck, and come twice (M6, M7), two and a half
# (M8) and three (M9) times as often.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 4.0 -extend_to_boundary
# M9 takes the feeds, one 16 um footprint a rail on a 50 um grid with VSS 25 um
# from VDD in x. A strap pair every 25/3 um, with VDD centred 1.6 um west of
# each multiple of 25 um and VSS 1.6 um east of it, puts two straps of the
# right rail under every footprint. The offset is the first strap's centre,
# counted from the core's edge at 0.54 um (23.4 - 2 x 25/3 - 0.54).
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 8.333 -offset 6.193 -starts_with POWER \
  -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V7 cuts need 45 nm between them and V8 cuts 57 nm, more than the default via arrays leave.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The die grid's M6 straps run over each tile and land on its M5 supply pins. The halo keeps the
# M5 stripes of the die grid clear of the tile's edge pins.
define_pdn_grid -name tile -macro -cells mxu_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M5 M6}
