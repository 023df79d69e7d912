======================================
Slice ECO pass limit and top 22 routed
======================================

1. Scope
========

Slice 16's ECO stage with the slice margins reached one router violation
at pass 29 and held it to pass 54, when the session stopped it (*ECO stage
on a filled routing grid*, section 4). This record covers the stage run
again with a pass limit of 36, the slice's final stage and sign-off, and
top 22 taken from its global route through detailed routing, its ECO
stage and sign-off. It also corrects the reading of top 22's global route
database given in section 6 of that record. Every run here used a scratch
copy of the build folder. The slice run starts from slice 16's routed and
global-routed databases, and the top run from top 22's global-routed
database.

2. The port budget's reference register
=======================================

The SDC counts each port budget from the register whose clock arrival is
nearest the mean of all registers at every loaded corner, and that
register is chosen when the SDC is read. Sign-off extracts the
parasitics first and reads the SDC after them. The reading of top 22's
global route database in the earlier record read the SDC right after the
database and estimated the global route parasitics only afterwards, so
the register was chosen on unestimated wires. It was
``u_ingress/bypass_record[14]``, behind the ingress bypass gate. With the
parasitics in place that register lies far from the mean, as the
following table of midway arrivals shows.

=============================================================  ==========  ==========
Clock pin                                                      Slow (ps)   Fast (ps)
=============================================================  ==========  ==========
Mean of the top's 8,195 registers on clk                       764.8       475.8
``u_ingress/g_stream[1].u_skid.g_entry[1].stored[48]``         764.5       477.0
``u_ingress/bypass_record[14]``                                834.8       530.4
=============================================================  ==========  ==========

The first register is the one that the clock tree stage chose and wrote
into its SDC, which the global route stage read. The second is the one
that the earlier reading chose. With the parasitics estimated before the
SDC, the session chooses ``u_egress/u_west/landing_data[482]`` on the
capture root, and the figures move as the next table shows. The clock
tree stage reads the SDC after its gate balance has estimated the
parasitics, and the ECO stage, the hand-off views and flat timing read it
after the extracted ones, so of the runs recorded only the probe was
affected.

========================================  ===============  ===============
Figure (top 22, global route database)    SDC first        Parasitics first
========================================  ===============  ===============
Setup WNS, slow corner                    -85.5 ps         -52.1 ps
Setup TNS                                 -4,116.5 ps      -769.1 ps
Hold WNS, fast corner                     -17.3 ps         -11.8 ps
Hold TNS                                  -1,886.8 ps      -104.3 ps
Egress port gate enable, region 2         -85.5 ps         -9.9 ps
========================================  ===============  ===============

3. Top 22 at global route, read as sign-off reads
=================================================

Read with the parasitics first, the worst setup path of top 22's global
route database runs from ``u_bist.bist_select`` through a hold cell on
that register's output (138.5 ps), the BIST select tree of the egress
FIFO's second data memory and a hold cell at the memory's data pin
(161.3 ps) to ``u_egress/u_fifo/u_data2/u_macro/wd_in[16]``. The hold
cell at the pin serves the write data path, whose hold slack there is
+75.9 ps at the fast corner. The worst hold paths end at the address
inputs of the egress sequence memories (-11.8 ps at
``g_macro[3]`` ``addr_in[6]``).

The classes that top 18 missed at sign-off read as the following table
shows on this database. The port register spread counts the 632
registers on clk that the timer reaches from an input port or that reach
an output port, against the mean of the midway arrivals.

=========================================  ===================  ===================
Class                                      Top 18, sign-off     Top 22, global route
                                           after ECO 2          database
=========================================  ===================  ===================
Egress port gate enables                   -42.6 ps             -9.9 ps
``rec1_ready`` output setup                -32.0 ps             +28.3 ps
Scan retime input hold (``scan_in[9]``)    -29.2 ps             +14.5 ps
Slew pins over 320 ps, slow corner         83                   32
Port register spread, slow corner          -61.8 ps             -26.8 to +35.7 ps
Port register spread, fast corner          n/a                  -22.9 to +30.9 ps
=========================================  ===================  ===================

The latest port registers are 16 input registers of the second ingress
skid buffer's first entry (``g_stream[1].u_skid.g_entry[0].stored``), 35.5 ps
after the mean. The global route figures are estimates, and routing
moves them. They are compared with the routed figures in section 6.

4. Slice 16's ECO stage with a pass limit
=========================================

The stage ran again as in the earlier record, at commit a6a2c17 with the
slice margins of 10 ps and 5 ps and a pass limit of 36, on eight threads.
Its repair matched the earlier run's (52 repeaters, 336 cells resized of
which 307 by threshold swap, 246 hold buffers, 797 changed nets), but its
route did not: the first pass left 21,366 violations where the earlier
run left 21,646, and the route held 7 violations from pass 21 to its last pass, 33,
where the earlier one reached one. The router is not repeatable between
these two runs at a fixed thread count. The seven violations lie within
3 um of each other at x = 107.6 um to 109.5 um, y = 5.7 um to 7.5 um, in
the crowded bins at the pin edge (two M3 shorts of a hold buffer's net
to VDD_AGG, an M3 spacing to VSS, and four end-of-line rules on M2).

The routed result is worse than the database that the stage started
from, as the following table shows. Both rows are the stage's own
reports on extracted parasitics.

==========================  ==================  ==================
Figure                      Before the stage    After the stage
==========================  ==================  ==================
Setup WNS, slow corner      -26.0 ps            -68.3 ps
Setup TNS                   -817.9 ps           -4,194.4 ps
Hold WNS, fast corner       -5.8 ps             -4.9 ps
Hold TNS                    -8.9 ps             -31.0 ps
Router violations           0                   7
Stage wall time             n/a                 2 h 24 min
==========================  ==================  ==================

Two causes show in the log. The setup repair closed at +10.0 ps on its
own estimates, but 307 of its 336 resized cells were threshold swaps,
most of them on the hold buffers of the lane port paths. That broke the
hold of 143 endpoints (-32.5 ps), and the hold repair put 246 buffers on
the same paths and closed at -9.7 ps. The worst path after the stage,
``in1_record[110]`` to ``u_queue/lane1_item[110]``, runs through six hold
buffers, three of them new. Second, the stage routes the whole slice
again from its guides, so every wire moves and the repair's figures do
not carry over to the new route. Top 18's stage had gone the same way,
from -48.7 ps routed to -56.1 ps (*ECO stage on a filled routing grid*).
The stage's database was not signed off, and its hand-off views were not
written.

Both causes are addressed at commit af1884a. The stage repairs the
routed database, destroys the wires of the nets whose pins changed and
routes only those, restarting on the nets of a cell where the router
stops on DRT-1231, as the stage did before commit 43700f7. The hold
buffers are held with dont_touch through the setup repair and released
for the hold repair.
