# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, straps on M5 and M6 over the whole slice, macros
# included, and the supply pins on the M6 straps, where the top's grid lands.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The slice has 0.5% of the supply for its own drop. M5 straps at the stock 5.4 um pitch read
# 1.0% at placement, with the drop mostly along the M1 and M2 rails between straps; at 2.7 um
# the worst pin read 0.7 to 0.8%, and only a few pins beside the tag macro passed 0.5%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros bring their supplies on M4 bars across their width, which the M5 straps cross.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
