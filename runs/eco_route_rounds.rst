===============================
ECO route rounds and top 24
===============================

1. Scope
========

Slice 16's ECO stage on the routed database (commit af1884a) ended its
route with 1,192 violations at clock buffer pins that it had not touched
(*ECO on the routed level and top 23*, section 7). This record covers
the cause of those violations and the two changes that followed, the
clock nets on the default routing rule and the route rounds over the
nets at the markers. It also covers the stage's first run on a top since
commit af1884a, where its repeaters by distance made the top worse, and
the floor of wire delay that mends it, and the slice's ECO stage that
routes every net again from its guides. Every run here used a scratch copy
of the build folder. The slice runs start from slice 16's routed
database and the top runs from top 23's.

2. Clock nets against the supply rails
======================================

Of the 1,192 violations of the stage of commit af1884a, 824 are metal
spacing between a clock net and another shape, 707 of them against
VDD_AGG or VSS. Each comes as a pair of boxes on M1 and M2 at a clock
buffer's output pin. The first marker of the report is typical.

::

  violation type: Metal Spacing
    srcs: net:VSS net:clknet_0_u_queue\/g_row\[3\].u_odd_gate.gated_clock
    bbox = (105.7500, 57.7890) - (105.7860, 57.8070) on Layer M1

The M1 rail at y = 57.780 um is 18 nm wide, so its edge lies at
57.789 um, and the clock net's shape begins at 57.807 um. The gap of
18 nm is the layer's minimum spacing, which the router's first route
accepted, but the clock tree stage gives every clock net a rule of double
spacing, and a router started on the routed database checks the wires
that it reads against that rule. Those wires were drawn by the first
route, and no pass of the stage's route moved them.

The stage now takes every clock net to the default rule before it
routes (commit f0e27af). Their wires keep the spacing that they were
drawn with, and sign-off's deck knows no such rule. On slice 16 that was
245 clock nets.

The stage ran again with that change (slice 16 ECO 6). Its repair was
the same as before (172 new or resized cells, 353 nets routed again), and
the route stopped on DRT-1231 at the same scan input as before, in its
third pass. The second attempt's passes gave the following counts.

==========  ==========
Pass        Violations
==========  ==========
0           4,605
1           751
2           586
3           325
4 to 36     325
==========  ==========

The whole stage took 33 min, against 2 h 22 min for the run of commit
af1884a, since passes that find nothing to mend take no time. Its own
report on extracted parasitics gave setup -19.2 ps (TNS -233.9 ps) and
hold -3.4 ps (TNS -30.9 ps), against -21.1 ps and -1.6 ps before.

3. Route rounds over the nets at the markers
============================================

All 325 violations left by slice 16 ECO 6 involve a net that the stage
routed again. The following table sorts them by the nets named at each
marker, read against the database that the stage wrote before its route.

=========================================  ========
Nets at the marker                         Markers
=========================================  ========
A routed net and a kept net                284
Two routed nets                            14
A routed net and a supply rail             14
A routed net alone                         13
=========================================  ========

They lie in the append logic by the pin edge, two thirds of them within
x = 100 to 140 um and y = 0 to 30 um, where the repair's cells went. The
router leaves the wires that it reads from the database where they are,
so a new wire that meets a kept one in a crowded spot has nowhere to go,
and the count stood from pass 3 to pass 36.

After a route that ends with violations, the stage now takes the wires
of every signal and clock net named at a marker, kept ones too, and runs
the route again, up to three rounds (commit 0b584ef). A first try of it
stopped at its first round, since the router's report writes a slice
port net without the escapes of its bus index (``queue_fourth[7]``) and
the net was not found. The check fails loudly on such a name, and the
nets are now matched with the escapes taken out of both names (commit
93145a5). On slice 16 ECO 6's report that gives 234 nets.

The stage with the rounds ran on slice 16 (slice 16 ECO 7). Its repair
and its DRT-1231 stop were as before, and each of its routes came to a
fixed count by its fourth or fifth pass, as the following table shows.

=====================================  ==========  ==========  ==========
Route                                  Pass 0      Pass 3      Last pass
=====================================  ==========  ==========  ==========
Second attempt, after the DRT-1231     4,463       346         339
Round 2, 236 marker nets routed again  2,764       342         339
=====================================  ==========  ==========  ==========

The reports of the two routes are the same file, marker for marker. Routed
again alone, the nets at the markers take the same wires, since the
router finds the same kept neighbours around them. The run was stopped
in its third round, which could only repeat the second, and it wrote no
database.

So each round now also takes the signal nets of every standard cell
within a reach of each marker, 1 um after the first route and 1 um more
after each round (commit 4848487). Within 1 um of the 339 markers lie
the cells of 3,878 nets, and within 3 um those of 8,324. Clock nets come
only where a marker names them, so that the clock trees keep their
wires.

The stage with those rounds ran on slice 16 (slice 16 ECO 8, commit
4848487) in 70 min. The following table gives its routes.

=============================================  ==========  ==========  ==========
Route                                          Pass 0      Pass 3      Last pass
=============================================  ==========  ==========  ==========
Second attempt, after the DRT-1231             4,448       317         316
Round 2, 3,951 nets within 1 um routed again   11,271      373         316
Round 3, 6,537 nets within 2 um routed again   12,187      386         316
=============================================  ==========  ==========  ==========

The three reports hold the same 316 markers at the same places. Of the
339 markers of slice 16 ECO 7, 253 lie on cells that the stage neither
added, resized nor moved, and the markers of ECO 6, 7 and 8 share half
to two thirds of their places. Routed again from the same guides, the router draws
the same wires in the same spots, however many of their neighbours are
free, while the level's first route, from the full set of guides,
cleared the same area in eight passes (20,175, 4,139, 3,331, 193, 12,
1, 1, 0). Why the stage's routes settle where the first route did not
was not traced. The wider rounds also cost hold, since the wires of
6,537 nets moved, as the following table of the stage's own reports on
extracted parasitics shows.

==========================  ==========  ================  ================
Figure                      Before      ECO 6, no rounds  ECO 8, 3 rounds
==========================  ==========  ================  ================
Setup WNS, slow corner      -26.0 ps    -19.2 ps          -19.8 ps
Setup TNS                   -817.9 ps   -233.9 ps         -171.9 ps
Hold WNS, fast corner       -5.8 ps     -3.4 ps           -7.3 ps
Hold TNS                    -8.9 ps     -30.9 ps          -280.3 ps
Router violations           0           325               316
Stage time                  n/a         33 min            70 min
==========================  ==========  ================  ================

The rounds therefore neither clear the markers nor keep the timing. The
next attempt is the one that the tool's closing notes give for a routed
block, a route of the whole level from the guides that the database
already holds, which keeps every net's topology and which cleared this
area before.

4. Repeaters on the top
=======================

The ECO stage first ran on top 23's routed database in a probe that
stops before the route. Before its repair the top read setup -30.4 ps
(TNS -741.5 ps) and hold -36.9 ps, as sign-off had found. The stage's
repeaters by distance then took 153 repeaters onto 659 wires, and setup
fell to -176.9 ps (TNS -16,043.4 ps). The worst path, from
``u_egress/u_arbiter.head_destination[4]`` to the egress FIFO's
``write_data[12]``, had taken eleven BUFx6f repeaters, about 28 ps each,
on wires that the global route stage had already buffered, with a few ps
of wire between its buffers. The repeaters by distance were written for
the slice, whose long nets the router had detoured through M2 and M3.

A repeater pays only where its wire's delay is more than about twice its
own, so a level may now set a floor of wire delay below which a wire of
a failing path takes no repeater, and the top sets 60 ps (commit
537c7e4). Slew violators still take repeaters. The wire delays are read
from a path report, since the timer's arrival properties read from Tcl
stopped the session on a segmentation fault. The report is read through
``with_output_to_variable``, which runs its body in its own scope and
hides its errors, so that a variable of the caller left the report empty
in the first try. The stage now stops when it reads no delay at all, or
none for a wire that it needs.

With the floor, 1,034 wires of failing paths took no repeater, and 54
repeaters went onto 234 wires. The probe's figures after the repair are
given in the following table, on extracted parasitics for the kept nets
and estimates for the changed ones.

=========================================  ==============  ==============
Figure (top 23 probe)                      No floor        Floor of 60 ps
=========================================  ==============  ==============
Wires that took repeaters                  659             234
Repeaters                                  153             54
Setup WNS before the setup repair          -176.9 ps       -32.0 ps
Endpoints short of the 30 ps margin        597             393
Setup WNS after the repair                 not reached     -52.2 ps
Endpoints short of setup after it          not reached     22
Hold repair buffers                        not reached     183
Hold WNS after the hold repair             not reached     +10.0 ps
Nets to route again                        not reached     1,034
=========================================  ==============  ==============

The setup repair reached -16.7 ps and then worsened the clock gate
enable of the egress FIFO (``u_egress/u_fifo/u_write_gate.u_gate/ENA``)
to -52.2 ps on its own estimates. Whether that holds once routed is read
from the routed top below.

5. Top 24: the ECO stage on top 23
==================================

Top 24 is top 23's routed database through the ECO stage of commit
4848487 on the views of slice 16 ECO 8, with the floor of 60 ps. Those
views make the top's setup TNS -884.9 ps before the stage, against
-741.5 ps on slice 16's routed views, with the same worst slack. The
stage took 35 min on eight threads. Its steps gave the following counts.

===============================================  ==============
Step                                             Count
===============================================  ==============
Wires of failing paths under the floor           1,061
Repeaters, and the wires that took them          54 on 234
Clock buffers at far clock sinks                 8 for 23 sinks
Design repair, resized and buffers               18 and 11
Setup repair, resized (threshold swaps)          479 (359)
Setup repair, buffers                            56
Hold repair buffers                              183
New or resized cells legalized                   556
Nets routed again, of them clock nets            1,050, 13
Clock nets taken to the default rule             208
===============================================  ==============

Its route ran in one round, with 4,308, 235, 102 and 0 violations in
its four passes (23 min 47 s, 21.8 GB at its peak). On the top the
stage's route therefore closes without rounds. The stage's own report
after the route read setup +0.7 ps and hold -39.1 ps (TNS -124.7 ps).

The final stage, GDS and ``signoff run --only`` followed, with the same
groups as top 23's sign-off. The following table compares the two.

==========================================  ==================  ==================
Sign-off item                               Top 23, no ECO      Top 24, ECO stage
==========================================  ==================  ==================
Setup WNS, slow corner                      -30.4 ps            +0.7 ps (pass)
Endpoints short of setup                    114                 none
Hold WNS, slow corner                       -36.2 ps            -37.1 ps
Hold endpoints short, slow / fast           9 / 100             4 / 11
Hold WNS, fast corner                       -21.3 ps            -20.8 ps
Slew pins over 320 ps, slow corner          301                 86
Clock slew, typical                         139.8 ps, 19 pins   pass
Port register skew, slow corner             64.5 ps, 36 pins    64.5 ps, 37 pins
Static IR drop, VDD and VSS                 1.06%, 1.59%        1.06%, 1.59%
LVS, power, crossings, structure            pass                pass
==========================================  ==================  ==================

Setup passes in every mode at every corner. The clock buffers at the far
sinks took the pclk APB registers' clock slew under the limit. The worst
hold path is still the retime flop of ``scan_in[10]``, with one hold
buffer of the clock tree stage, and the stage did not add one. Its hold
repair closed at +10.0 ps on its own estimates, and its check for misses
that the repair left found none, so the stage read that path as passing
before the route and 39.1 ps short after it. Read in a fresh session
in the same way (extracted parasitics of the kept nets, then the SDC,
then the incremental global route), the database that the stage wrote
before its route already misses hold on that path by 20.4 ps at the fast
corner, with the same cells and clock arrivals as the routed one. So the
miss predates the route, and the stage's own hold view differs from a
fresh reading of its database. Why it does was not traced. Top 18's ECO
stage reported the same kind of endpoint (``scan_in[9]``) mended with no
new buffer on its path. The worst slew pin is a
hold buffer's input (``hold22546/A``, 425.1 ps), and the port register
skew is the egress data registers' as on top 23 (``egr_data[75]``), which
the stage does not address.

The drop maps of each rail below come from ``make ir-maps``
(``scripts/ir_map.py``) on the voltages of the two sign-off runs, binned
by 2 um at the top and 1 um in the slice. Both levels pass their limits,
so no fix was made. The hot spots are given in the following table.

================  ==================  ===========================================  ===============
Level             Rail and drop       Worst terminal                               Place (um)
================  ==================  ===========================================  ===============
Top 24            VDD, 7.40 mV        SRAM ``u_egress/u_sequence.g_macro[3]``      (422.32, 103.99)
                  (1.06%)
Top 24            VSS, 11.12 mV       SRAM ``u_egress/u_fifo/u_header``            (445.36, 156.48)
                  (1.59%)
Slice 16 ECO 8    VDD_AGG, 4.65 mV    ``clkbuf_leaf_6_clk_root``                   (129.92, 126.63)
                  (0.66%)
Slice 16 ECO 8    VSS, 4.43 mV        register file ``u_sweep/g_bank[0]``          (25.56, 44.16)
                  (0.63%)
================  ==================  ===========================================  ===============

The top's hot spots lie among the egress column's SRAMs at the east
edge, where the VSS drop comes within 0.01% of the 1.6% limit.

.. image:: ../doc/images/oab_top_24_ir_VDD.png
   :width: 300
   :alt: Top 24 VDD static drop, 0 to 7.40 mV

.. image:: ../doc/images/oab_top_24_ir_VSS.png
   :width: 300
   :alt: Top 24 VSS static rise, 0 to 11.12 mV

.. image:: ../doc/images/oab_slice_16_eco8_ir_VDD_AGG.png
   :width: 260
   :alt: Slice 16 ECO 8 VDD_AGG static drop, 0 to 4.65 mV

.. image:: ../doc/images/oab_slice_16_eco8_ir_VSS.png
   :width: 260
   :alt: Slice 16 ECO 8 VSS static rise, 0 to 4.43 mV

The drc group ran alone on top 24 in 1,428 s and reports the same 225
markers of rule M4.W.3 as on tops 16, 18 and 23, and ``make
black-box-markers`` finds 225 of 225 on the slice register file rails,
so the ``tool:`` row stands. The same group on top 23 routed, run again
before the stage (1,323 s), reported the same 225, also 225 of 225 on
the rails.

The project's checks ran on top 24's final netlist with the final
netlist of slice 16 ECO 8. ``make four-state``, ``make scan-flush``,
``make scan-capture`` and ``make bist-gate`` pass. ``make flat-timing`` fails in 9 of 9 sessions (1,731 s), with the
figures of the following table against those of top 23 on slice 16's
routed netlist.

=========================================  ==============  ==============
Flat timing, worst                         Top 23          Top 24
=========================================  ==============  ==============
Setup, func, slow corner                   -30.4 ps        -19.8 ps
Setup endpoints short, func, slow          228             41
Hold, func, slow corner                    -30.3 ps        -26.7 ps
Hold, func, fast corner                    -29.5 ps        -27.3 ps
Setup into the slice inputs, slow          -25.9 ps        -8.3 ps
Setup out of the slice outputs, slow       -5.8 ps         +5.3 ps
=========================================  ==============  ==============

The worst setup path is the slice's own worst, in ``u_slice1``
(``u_queue/lane1_item[134]`` to ``u_append/first_slot_select[7]``), and
the worst hold path is the retime flop of ``scan_in[10]`` at the top.

6. Slice 16 ECO 9: every net routed again from its guides
=========================================================

The stage on branch ``eco-whole-route`` destroys the wires of every net
once the repair is placed and routes the whole level from the guides
that the database holds (``OAB_ECO_WHOLE_ROUTE``). The unchanged nets
keep the guides of the slice's global route stage, and the changed nets
have theirs from the stage's incremental global route, so every net
keeps its topology and layers. The clock nets keep their rule, since
their wires are drawn afresh, and the slice takes no rounds after it.
This is the way that the tool's closing notes give for a routed block.

The repair was the same as in ECO 6 to 8 (172 new or resized cells).
The route took 61 min 31 s at 23.4 GB, with 20,395, 4,064, 3,237, 165
and 0 violations in its five passes, against 20,175, 4,139, 3,331, 193,
12, 1, 1 and 0 in the level's first route. It had no DRT-1231 stop,
since no pin lay next to a cut wire. The whole stage took 67 min. The
following table compares its own report on extracted parasitics and its
sign-off with those of ECO 6 and ECO 8 and of slice 16 routed.

==========================================  ==============  ==============  ==============  ==============
Figure                                      Slice 16        ECO 6           ECO 8           ECO 9
==========================================  ==============  ==============  ==============  ==============
Router violations                           0               325             316             0
Stage report, setup WNS                     -26.0 ps        -19.2 ps        -19.8 ps        -20.6 ps
Stage report, setup TNS                     -817.9 ps       -233.9 ps       -171.9 ps       -258.8 ps
Stage report, hold WNS                      -5.8 ps         -3.4 ps         -7.3 ps         -2.3 ps
Stage report, hold TNS                      -8.9 ps         -30.9 ps        -280.3 ps       -3.2 ps
Sign-off setup WNS, slow corner             -26.3 ps        not run         -19.8 ps        -21.6 ps
Sign-off setup endpoints short              101             not run         23              41
Sign-off hold WNS, fast corner              -6.4 ps         not run         -6.4 ps         -2.5 ps
Sign-off hold endpoints short               n/a             not run         77              2
Slew pins over 320 ps, slow corner          62              not run         17              24
==========================================  ==============  ==============  ==============  ==============

Slack moved by less than the tool's notes saw (7 ps), and the router's
count is zero. Clocks, IR drop (VDD_AGG 0.66%, VSS 0.63%), power, LVS,
routing, gate-level simulation (24 of 24) and drc pass, the last on 72
of the slice's 360 windows. The worst setup and hold paths are again
lane port paths (``in0_record[78]`` to ``u_queue/lane0_item[78]`` and
``in1_record[126]``), which carry the hold buffers that the slice's
minimum input delay of -32.3 ps asks for. ECO 9 is the first database of
the stage with a clean route, and so the slice's best. Its views were not
written, and no top was built on it in this session.

7. What failed or was not run
=============================

* The route of the changed nets alone ends with 316 violations that
  rounds over the nets around them do not clear (slice 16 ECO 8). Why
  those spots stay fixed was not traced. The slice now routes every net
  again instead (ECO 9), and the rounds stay in the stage for a level
  that routes its changed nets alone, such as the top.
* The rounds moved the wires of 6,537 nets on slice 16 and took its hold
  TNS from -30.9 ps to -280.3 ps.
* The route of the changed nets alone restarts once on DRT-1231 at the
  scan input of ``u_seal/g_gather[5].even_word[57]``, about 12 min on
  slice 16. The whole route had no such stop.
* Slice 16 ECO 9's views were not written, and top 24 is built on those
  of ECO 8.
* Slice 16 ECO 6 and ECO 7 were not signed off. ECO 7 was stopped in its
  third round and wrote no database.
* Top 24 misses hold at the retime flop of ``scan_in[10]``, which the
  stage read as passing, while a fresh reading of its placed database
  finds -20.4 ps at the fast corner. The cause was not traced.
* Top 24 is built on the views of slice 16 ECO 8, whose route is not
  clean, and from top 23's routed database, so its clock tree and global
  route are top 23's.
* The sign-off runs of slice 16 ECO 8 and top 24 are ``--only`` runs in
  a scratch build. The bench, coverage, mutant, lock, frozen, rebuilt,
  levels, goals and faults groups were not run on them, and neither
  were rtl and equiv on the slice.
* Probe runs on top 23 stopped before the route by a scratch edit of the
  stage. Their figures are the repair's own estimates.
