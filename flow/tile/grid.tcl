# Rails on M1 and M2 and straps on M5 feed the cells of the head and the band. M6 straps
# cross every engine and meet its M5 supply pins. M7 to M9 form the mesh that the chip feeds.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.3
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider cut pitches keep the vias apart by the spacing rules of V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# engines join the M6 straps by their M5 pins
define_pdn_grid -name engines -voltage_domains CORE -macro -cells atb_engine
add_pdn_connect -grid engines -layers {M5 M6}

# dQ banks: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64
add_pdn_connect -grid banks -layers {M4 M5}
