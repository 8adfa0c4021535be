# Top supply grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Followpins, M5 straps over our own rows, M6 straps over the die, M7 straps as the pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces its M6 to M7 cuts closer than V6 allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Partition M5 supply pins
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partitions -macro -cells [lsort -unique $partition_masters] -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M6}
