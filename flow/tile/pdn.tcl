# Tile power grid

source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/1_floorplan.odb

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The supply pins are the M6 straps, where the top's M7 straps land.
define_pdn_grid -name tile -voltage_domains CORE -pins $::env(TILE_SUPPLY_LAYER)

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps repeat every 5.376 um, 28 steps of the 0.192 um pin grid, so the pin
# order can keep its M5 and M6 pins clear of them.
lassign $::env(TILE_M5_STRAP) width spacing pitch offset
add_pdn_stripe -grid tile -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::env(TILE_M6_STRAP) width spacing pitch offset
add_pdn_stripe -grid tile -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

# vias
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
write_db $::env(TILE_BUILD)/2_pdn.odb
