# Partition supply grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Followpins and M5 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The straps over the bank columns meet the band's straps only through this ring's M4 sides,
# because the banks block M4 and the rows stop at them
add_pdn_ring -grid core -layers {M5 M4} -widths {0.12 0.12} -spacings {0.072} -core_offset {0.084}
add_pdn_connect -grid core -layers {M4 M5}

# Bank M4 supply stripes
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bank_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name banks -macro -cells [lsort -unique $bank_masters] -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
