# CELL ROWS AND STRAPS
# As in the bank below M7: rails on M1 and M2, straps on M5 and M6. M7 joins them and
# the banks' M6 pins to the M8 and M9 mesh, which carries the supply from the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Run P8 dropped 3.5% at the banks' centres with straps of each rail every 10.8 um on M7
# and every 25 um on M8 and M9, so those pitches are halved.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch [expr {$bump_pitch / 4}] -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 8 - 1.6}] -pitch [expr {$bump_pitch / 4}] -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Via arrays at the default pitch break the V6 and V7 spacing of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
# At the default pitch V8 breaks the layout's wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANKS
# Each bank's M6 supply pins are reached from the M7 straps that cross it.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# WRITE-BACK SRAMS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $buffer_macro -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
