=====================
Top placement, first
=====================

1. Run
======

The top level was taken from synthesis through floorplan, power grid,
global placement, setup repair and detailed placement with
``make top-place top-timing NUM_CORES=4`` on the RTL of commit b32b22c and
the flow of commit 7d1c54d, against the slice views written from the
slice's placed database. Timing is at the slow corner with placement
parasitics and ideal clocks.

2. Floorplan
============

The outline follows from the slice abstract (198.187 x 172.311 um) and the
kit's macro widths, as the table below shows.

================  =================================================
Item              Figure
================  =================================================
Egress column     4 + 16.72 + 10.5 + 33.25 + 4 = 68.5 um wide
Spine             52.55 um high
Die               479.034 x 399.330 um (1.1996 to 1)
Channels          two of 12 um, placement blocked
Keep-out          40 x 40 um, north-east corner, M1 to M7 blocked
Pins              west 310 at 0.163 um, east 596 at 0.598 um,
                  north 85 and south 42 in the channels
================  =================================================

The grid check passes on VDD, VDD_AGG and VSS. After placement the top has
38,878 cells with 5,884 um2 of cell area, SLVT is 21.8% of cells, and the
scan chains hold 2,375 flops on each of the three clk chains and 131 on the
pclk chain. ``make top-check`` passes all eleven targets.

3. Timing
=========

The report gives these lines::

    worst slack max -596.8
    tns max -76498.7
    worst slack min -8.8

The worst paths fall into four groups, listed in the table below.

====================================================  ==========  =====  ====================================
Path                                                  Slack (ps)  Depth  Cause
====================================================  ==========  =====  ====================================
``scan_in[6]`` to ``u_slice1/scan_in[2]``             -596.8      3      230 um of channel wire against the
                                                                         record streams' 356 ps budget
``u_regs.u_apb.request_address[9]`` to                -518.0      9      pclk to clk crossing bounded at
``u_regs.u_file.response_data[5]``                                       888.9 ps, placed far apart
``u_power.clamp_register`` to ``scan_out[7]``         -405.1      6      slice scan output through the clamp
                                                                         and the south channel
``u_ingress/bypass_destination[0]`` to ingress        -118        27     ingress to egress to ingress in one
skid, order and credit registers                                         cycle (bypass admission)
``u_egress/u_output/ready_held`` to ``egr_data``      -103.7      11     output not straight from a flop
====================================================  ==========  =====  ====================================

Setup repair took TNS from -138.5 ns to -76.5 ns. It did not touch the
scan-port and crossing paths, and it stalled at -130 ps on the bypass loop.

4. Open
=======

The milestone's -44 ps is missed. The bypass admission loop and the egress
output need RTL changes, the scan ports need a register at the pins or a
budget that the specification states for the functional modes, and the APB
crossing needs its registers placed together. Global route, the clock tree,
the bump map and the drop were not run.
