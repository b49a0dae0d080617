# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
# The M7 straps are the block's supply pins. M8 and M9 belong to the chip grid
# above, which lands on them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0

# Connect the layers
# V6 cuts at the generator's default pitch stand 34 nm apart where the deck
# wants 45, so M6 to M7 arrays are spread to a 78 nm pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Reach the SRAM rails
# The macros carry their VDD and VSS as M4 rails across their full width, and
# the core M5 straps pass over them, so each macro needs only the M4 to M5 vias.
define_pdn_grid -name sram -macro -cells $::env(MACROS) -halo {2.16 2.16 2.16 2.16} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
