# CELL ROWS AND STRAPS
# Rails on M1 and M2, straps on M5 and M6, and the bank's supply pins on M6. The rows
# that end at an SRAM's halo are fed from one side only, and at 5.4 um the first M5
# strap stood up to 4.3 um from a clock buffer there (run P11: 0.504% on VDD), so the
# M5 straps stand at 2.7 um. Their offset of 1.000 um keeps every pair clear of the SRAMs' pin
# edges: at 0.300 um a pair straddled the pin edge of u_store.g_half[1] (186.752 um), and the V4
# cuts that pdngen drops onto the SRAM's M4 supply bars stood 39 nm from its signal pins' M4
# (run P16's top: 16 M4.S.2 markers inside the south banks).
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMS
# Their supply pins are M4 bars across the macro, reached from M5 straps above. The
# core's straps at 5.4 um met a tag-directory SRAM (6.08 um wide) with one pair, whose
# few V4 cuts read 1.8% of drop (run P6): over each SRAM, its own M5 pairs stand at
# 0.768 um and join the M6 straps.
define_pdn_grid -name sram_way -voltage_domains CORE -macro -cells [list $way_macro] \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram_way -layer M5 -width 0.12 -spacing 0.072 -pitch 0.768 -offset 0.3
add_pdn_connect -grid sram_way -layers {M4 M5}
add_pdn_connect -grid sram_way -layers {M5 M6}

define_pdn_grid -name sram_row -voltage_domains CORE -macro -cells [list $row_macro] \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram_row -layers {M4 M5}
