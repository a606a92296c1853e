add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channels
# M5 and M6 serve the top's own rows and stop at the partitions, which
# block M1 to M6. M7 runs north to south over everything. The M9 straps
# are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.576 -spacing 4.824 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts get a 78 nm pitch, because pdngen's default arrays stand 34 nm
# apart where the deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# bump feed
# One VDD and one VSS strap under every 50 um row and column of bumps.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 12.5 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 12.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M7 M8}

# V8 cuts get a 114 nm pitch, because pdngen's default arrays fail the
# layout check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their M6 straps are supply pins, joined by the M7 straps that cross them.
define_pdn_grid -name partitions -macro -cells {kfec_slice kfec_fmgr} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
