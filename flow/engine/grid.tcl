# The M5 straps are the engine's supply pins. The top reaches them from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the macros' M4 rails meet the straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default
add_pdn_connect -grid macros -layers {M4 M5}
