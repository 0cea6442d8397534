source flow/setup.tcl
read_db $level_dir/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid, ending on M6 straps that the top's M7 straps join. The M5
# straps run at half the M6 pitch: beside a register file's halo a strap
# pair can stop short of the north edge, and at 5.4 um the rows there were
# fed from one side only (1.05% drop in R8).
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The register files draw about 9 mW each, through their M4 rails. The
# core's straps cross the smaller one once, which dropped 2% on it, so their
# own M5 straps run at 1.08 um. The macro grid's halo stays at 1 um: at
# 2 um it cut the core's M5 strap beside the output buffer, and the drop
# there rose to 1.15%.
set register_files [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name register_files -macro -cells $register_files -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen
write_db $level_dir/3_pdn.odb
