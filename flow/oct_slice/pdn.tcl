# Slice power grid
# Rails on M1 and M2 along the rows, straps on M5 over the whole core and the register files, and
# the M5 straps as the supply pins that the top joins from M6.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M5 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 1.35 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Register files
# Their supply pins are M4 bars across the whole macro, so the M5 straps that pass over them take
# vias straight down.
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -voltage_domains CORE -halo 1.08
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
global_connect
