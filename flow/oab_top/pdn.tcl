# ============================================================================
# pdn.tcl
# VDD, VDD_AGG and VSS grid of the top
# ============================================================================

# The top's cells and memories run on VDD. The slices run on VDD_AGG and
# bring it and VSS out as M6 straps, which M7 straps join. All three rails
# then rise to an M8 and M9 mesh over the whole die, so that the bumps can
# take VDD_AGG over the slices and VDD over the spine and column, and the
# four slices' VDD_AGG is one net in metal.

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_AGG -inst_pattern {u_slice[0-3]} -pin_pattern {^VDD_AGG$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_AGG

# M8 and M9 have no resistance in the kit's technology LEF, and the flow's
# drop analysis stops without it (PSM-0021).
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

# Standard cell grid
# Rails on M1 and M2 follow the rows. M5 straps cross the memories' M4
# rails and M6 straps join them, as in the slice, and M7 straps rise to
# the mesh. The via arrays between M6 and M7 and between M8 and M9 are cut
# at the pitches that the kit's spacing rules allow. Until the bumps are
# placed, the M9 straps are the grid's pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 30.0 -offset 5.0 -nets {VDD VDD_AGG VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 30.0 -offset 5.0 -nets {VDD VDD_AGG VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Memory grid
# The memories' supply pins are M4 rails, joined by the M5 straps above.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MX} \
  -cells {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

# Slice grid
# M7 straps cross each slice's M6 straps of VDD_AGG and VSS and join the
# mesh's M8 straps of the same nets.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {oab_slice} \
  -orient {R0 MX MY R180} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 -nets {VDD_AGG VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
