# Top power grid

# Core grid, with the M9 straps as the block's supply pins. The M5 straps stop at
# the tiles, whose own M5 straps are their supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The static drop of the band, where the SRAMs and the top's logic draw most of
# the current, is spread over M6 to M9. M7 straps at the M6 pitch keep the runs
# along M6 short. M8 and M9 carry no signals, so their straps stand 1.1 um
# apart, just over the kit's 1 um spacing between wide wires.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space these cuts wider than pdngen's own arrays, which break the kit's via
# spacing rules between M6 and M7 and between M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM pins on M4, under the M5 straps
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {fakeram_256x128 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Tile pins on M5, under the M6 straps
define_pdn_grid -name tile -macro -voltage_domains CORE \
    -cells crake_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M5 M6}
