add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, M5 and M6 straps, and M7 straps that are the block's supply pins
# most of the static drop is in the rails between M5 straps, so M5 has a quarter of the
# platform's pitch, and M6 and M7 half of it
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 array puts cuts 34 nm apart and the deck wants 45, so the pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins on M4, strapped by the core grid's M5
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
