# ============================================================================
# cts.tcl
# Clock wires, scan enable tree and macro clock pins
# ============================================================================

# Clock wires
# The platform estimates clock wires at 51 ohm/um, while M5, which carries
# most of the tree, has 19.
set_wire_rc -clock -layer M5

# Clock gates by region
# Each copy of a gate serves at most 30 um of Manhattan radius and at
# least 16 registers. The tree builder puts every gate on a tree of its
# own ahead of the registers' tree, and with copies of 8 registers its 238
# gates took that tree to a mean register insertion of 390 ps. Regions
# are cut at wide gaps, and a region over 45 um of radius may be cut down
# to copies of 8, since a median cut left 16 registers of u_sweep spread
# over 76 um under one copy.
source $::env(OAB_ROOT)/flow/clock_gates.tcl
clock_gates_clone 30 16 {} 8
detailed_placement

# Scan chains by final placement, lock-up latches
# The latches are placed before the tree, so each one is a sink of the
# branch that launches into it.
source $::env(OAB_ROOT)/scripts/scan_stitch.tcl
scan_lockup {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} DLLx1_ASAP7_75t_L

# Scan enable tree
# Both modes hold scan_en constant, so the placement's repair leaves its
# net with one driver for every scan flop. The case analysis is lifted
# while repair_design builds a buffer tree for it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# Tree targets
# The tree is characterized to the specification's 60 ps of clock slew
# at the registers. The tree builder takes no skew target. Skew between
# clock gate groups is left to the lock-up latches on the scan chains and
# to the hold repair on functional paths.
configure_cts_characterization -max_slew 60

# Macro clock pins
source $::env(OAB_ROOT)/flow/clock_tree.tcl
clock_tree_detach {}

# Clock port buffer
# The SDC drives clk with a BUFx4, which gave 77 ps of slew at the typical
# corner at the root buffer 100 um away. A BUFx12 beside the pin drives
# that wire instead. It is made by odb, not as a timing buffer, which the
# tree builder would take for an existing tree and skip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [$block findNet clk]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_port]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_x [expr { min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - 2 * $dbu) }]
set port_y [expr { min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - $dbu) }]
$port_buffer setLocation $port_x $port_y
$port_buffer setPlacementStatus PLACED
global_connect
