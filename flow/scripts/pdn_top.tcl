source [file join [file dirname [info script]] common.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# The partition grid repeated for the top's own cells, with M7 straps over everything.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, under the 45 nm that the rule deck wants.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# Their supply pins are M4 rails under the M5 straps of the core grid.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [required_setting BANK_MASTER]
add_pdn_connect -grid sram -layers {M4 M5}

# The descriptor store is 5.5 um wide, so one pair of core straps crosses it, and its drop was
# 2.5% through that thin M5 alone. It gets M5 straps of its own every 1.08 um.
define_pdn_grid -name store -voltage_domains CORE -macro -cells [required_setting STORE_MASTER]
add_pdn_stripe -grid store -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}

# PARTITIONS
# Their supply pins are the M6 straps, joined from the M7 straps that cross them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells [required_setting PARTITION_MASTER]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
