source flow/setup.tcl
read_db $level_dir/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid: rails, M5 and M6 straps among the cells, and M7 to M9 over the
# whole die for the bumps; M8 and M9 carry no signals
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
# M8 and M9 straps stay under the kit's most width (2 um) and keep its
# 1 um spacing of long edges; being thin (about 0.4 ohm a square), they run
# at the pitch of M5 and M6 to carry the bumps' current across the die
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays break the cut spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# line cache macros, whose supply pins run along M4
define_pdn_grid -name line_cache -macro -cells fakeram7_256x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid line_cache -layers {M4 M5}

# partitions: their M6 straps meet the top's M7 straps
define_pdn_grid -name partitions -macro -cells lss_part
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
write_db $level_dir/3_pdn.odb
