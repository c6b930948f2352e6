# ============================================================================
# pdn.tcl
# Block power grid from M1 rails to the M9 straps
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Block grid
# ----------------------------------------------------------------------------

# M1 to M7 belong to the block. M8 and M9 carry the chip grid's straps, which
# are drawn over the block so that the supply pins stand on M9.
define_pdn_grid -name block -voltage_domains CORE -pins M9

add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0

# Chip grid
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# pdngen's default via arrays break the V6 and V8 spacing rules, so the cuts
# between M6 and M7 and between M8 and M9 get a wider pitch.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# The macros' supply pins run on M4, under the block's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_64x256} \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
