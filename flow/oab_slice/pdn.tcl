# ============================================================================
# pdn.tcl
# VDD_AGG and VSS grid of the slice
# ============================================================================

# The slice runs on the switched rail, so every cell and macro supply pin
# joins VDD_AGG, and the grid leaves the slice as M6 pins for the top's M7
# straps.

# Global connections
add_global_connection -net VDD_AGG -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_AGG -ground VSS

# Standard cell grid
# Rails on M1 and M2 follow the rows. M5 straps cross the record macros'
# M4 rails, and M6 straps carry the supply to the pins at the edges.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -extend_to_boundary
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Macro grid
# The macros' supply pins are M4 rails, joined by the M5 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MX} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
