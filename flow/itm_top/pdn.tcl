# Top power grid up to M9, fed from the bumps, with grids for the partitions
# and the SRAMs

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2. M5 straps every 2.7 um, half the partition's pitch, so
# that the row ends beside each SRAM column are within 2.7 um of a via stack
# and every link bank (8.36 um wide) is crossed by three strap pairs. At
# 5.4 um a link bank had one pair and the rows west of its column ended 4.6 um
# from the last stack (run t5). M6 straps at 10.8 um, twice the stock pitch,
# leave the bank columns' M6 tracks to the egress bus and the write lanes.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
# M8 and M9 run to the die's edges, under the outer rows of bumps.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 3.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 3.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays here break the deck's spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 pins meet the top's M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells itm_port -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 pins meet the M5 straps. The halo is half the rows' halo
# (MACRO_ROWS_HALO_X and _Y, 2.16 um). At 2.16 the VSS rail on the halo's
# south edge had no via stack under the bank columns, and the cells below the
# south banks read 34 mV on VSS (run t5).
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_256x32} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}
