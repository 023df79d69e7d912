====================================
ECO on the routed level and top 23
====================================

1. Scope
========

Slice 16's ECO stage with the slice margins reached one router violation
at pass 29 and held it to pass 54, when the session stopped it (*ECO stage
on a filled routing grid*, section 4). This record covers the stage run
again with a pass limit of 36, which came out worse than it started, and
the stage rewritten to repair the routed level and route only the nets
that it changes. It corrects the reading of top 22's global route
database given in section 6 of that record, and it covers top 23, top
22's placement without the lock-up latches at the slice scan pins,
through global and detailed routing and sign-off without the ECO stage.
Every run here used a scratch copy of the build folder. The slice runs
start from slice 16's routed database, and the top runs from top 22's
placement, on slice 16's routed views.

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

5. Top 23: no lock-up latches at the slice scan pins
====================================================

Top 18's rtl and equiv groups differed from the netlist only at the 16
slice scan inputs and the 16 scan retime output registers, each behind a
lock-up latch at a slice scan pin on a path with no scan mux. Those
latches were added when the top's registers were clocked about the
slice's insertion delay after the slice clock pins. The trunk now clocks
the top's registers at the slice pin latency plus the slice's mean
insertion, so the retime flops and the slices' first and last scan flops
share one latency and a latch between them buys nothing. Top 23 is top
22's placement with the clock tree stage of commit 0b56733, which places
no latch at the slice scan pins (32 fewer latches, 94 in all). The
following table compares the two at the clock tree stage and at global
route, each figure from the stage's own report.

==========================================  ==============  ==============
Figure                                      Top 22          Top 23
==========================================  ==============  ==============
Clock tree stage setup WNS                  -9.6 ps         -8.3 ps
Clock tree stage setup TNS                  -21.9 ps        -83.8 ps
Clock tree stage hold WNS                   -3.2 ps         +1.0 ps
Hold buffers after the clock tree stage     6,797           6,745
Cells after the clock tree stage            51,268          51,198
Hold at the slice scan inputs               +343.0 ps       +189.4 ps
Hold at the scan retime outputs             -4.3 ps         +31.4 ps
Global route overflow                       0               0
Global route repair closing setup WNS       -27.2 ps        -19.1 ps
Endpoints still short of setup              2               7
Hold endpoints found by the repair          955             911
Hold buffers after global route             7,337           7,199
Cells after global route                    53,140          52,745
Global route stage wall time                2 h 23 min      63 min
==========================================  ==============  ==============

The hold figures at the slice scan pins come from a session of their own
on each clock tree stage database with placement parasitics. On top 22
the worst of them was the latch at a slice scan output, and without the
latches the worst is the retime output flop behind it. The repair's
last setup endpoints are the egress port gate enables again (region 2,
-19.1 ps). Top 23 was routed in place of top 22.

6. Top 23 routed and signed off without the ECO stage
=====================================================

Top 23's detailed route ended with no violation after seven passes
(17,789, 2,026, 1,333, 41, 4, 4, 0) in 61 min on eight threads, at a
peak of 20.2 GB. Its final stage and GDS ran on the routed database
without the ECO stage, with slice 16's routed views and GDS, and
``signoff run --only`` ran every group but drc on it, in two runs. The
following table compares it with top 18 routed, also without its ECO
stage and signed off the same way.

=========================================  ===================  ===================
Sign-off item                              Top 18 routed        Top 23 routed
=========================================  ===================  ===================
Setup WNS, slow corner                     -48.7 ps             -30.4 ps
Endpoints short of setup, func             n/a                  114 of 19,198
Hold WNS                                   -31.8 ps             -36.2 ps (slow)
Output setup at ``rec1_ready``             open                 pass
Egress port gate enables                   open                 pass
Slew pins over 320 ps, slow corner         n/a                  301
Clock slew, typical corner                 101.7 ps, 26 pins    139.8 ps, 19 pins
Port register skew, slow corner            61.6 ps              64.5 ps, 36 of 1,243
Static IR drop, VDD and VSS                1.598% (worst)       1.06% and 1.59%
rtl and equiv groups                       16 differences       pass
LVS, gate-level simulation, crossings      pass                 pass
=========================================  ===================  ===================

The worst setup path runs from ``u_egress/u_arbiter.head_destination[4]``
to ``u_egress/u_fifo/write_data[55]``, as on top 16. The worst hold path
is ``scan_in[10]`` to its retime flop, 36.2 ps at the slow corner and
21.3 ps at the fast corner, where 100 endpoints miss. The rtl and equiv
groups now fail only on the pending rows that named the latches, which
the tool asks to remove. The clock slew misses lie on the pclk APB
registers (``u_regs.u_apb.apb_prdata[0]`` at 139.8 ps), and the port
register skew at the egress data registers (``egr_data[75]`` 64.5 ps
after the mean). The slew misses include long wire buffers that the
clock tree stage already reported (``wire12534/A``, 468.9 ps) and the
clamp inputs of slice 3's outputs. These are the classes that the ECO
stage addresses, and its new form (section 4) has not yet run on the top.
The drc group was not run, since its only finding on every earlier top
has been the 225 M4.W.3 markers of the ``tool:`` row, and it takes about
an hour at the top.

7. Slice 16's ECO stage on the routed database
==============================================

The stage of commit af1884a ran on slice 16's routed database with the
slice margins and the pass limit of 36, on eight threads. Its detailed
route waited for top 23's to end, since the two do not fit in memory
together. That wait was a scratch edit of the run's copy of the script
and is not in the committed stage. The repair's figures are given in the
following table against those of the stage of commit a6a2c17.

===========================================  ==============  ==============
Figure                                       a6a2c17         af1884a
===========================================  ==============  ==============
Hold buffers held through the setup repair   none            6,509
Setup repair closing WNS, own estimates      +10.0 ps        -19.9 ps
Endpoints left short of setup                0               58
Cells resized, of them threshold swaps       336, 307        430, 317
Hold endpoints found after the setup repair  143             51
Hold repair buffers, and eco_hold buffers    246 and 22      1 and 2
Nets routed again                            797             353
===========================================  ==============  ==============

With the hold buffers held, the setup repair leaves the lane port paths
at -19.9 ps, and the hold repair has almost nothing to mend. The route
began with 4,870 violations on its first pass and 1,277 on its second,
and then stopped on DRT-1231 at the scan input of
``u_seal/g_gather[5].even_word[57]``, a cell that the repair did not touch.
The stage destroyed that cell's nets and started the route again, as it
is written to, which costs the whole route so far.
The second attempt ran all 36 passes in 45 min (6,064, 2,459, 2,302,
1,208, then 1,192 from pass 4 to the end), and the stage ended with 1,192
router violations. Its timing is what the repair aimed at, since the
untouched wires kept their parasitics, as the following table of the
stage's own reports on extracted parasitics shows.

==========================  ==================  ==================
Figure                      Before the stage    After the stage
==========================  ==================  ==================
Setup WNS, slow corner      -26.0 ps            -21.1 ps
Setup TNS                   -817.9 ps           -270.5 ps
Hold WNS, fast corner       -5.8 ps             -1.6 ps
Hold TNS                    -8.9 ps             -3.2 ps
Router violations           0                   1,192
==========================  ==================  ==================

The router's violations are not at the repair's cells. Of the 1,192,
1,111 lie on cells that the stage neither added, resized nor moved, 12 on
new cells, 10 on resized ones and 6 on moved ones, and 53 on no cell.
Most are M1 and M2 spacing and shorts to VDD_AGG and VSS (872 metal
spacing, 89 shorts, 318 on M1 and 710 on M2), in pairs at the output pins
of the gated clock trees' BUFx12 leaf buffers in the append and queue
units. Those clock nets kept their wires: of the slice's signal and clock
nets, 45,804 have the same wire before and after the stage and 1,354
differ, and a sampled leaf net
(``clknet_2_1__leaf_u_queue/g_row[3].u_odd_gate.gated_clock``) is among
the unchanged ones. So the router, started in a session of its own on the
routed database, reads pin connections that its first route left clean as
violations against the supply rails, and 32 passes did not clear them.
Why it reads them so was not traced. The
earlier form of this stage met the same class on top 16, where 348 of 708
stuck violations were clock wires against the supply rails at cell pins.

The stage's database went through the final stage and GDS, and
``signoff run --only`` ran the layout groups on it in two runs (not the
bench, gatesim, rtl and equiv groups). The following table compares it with slice 16 routed, signed off
the same way without an ECO stage.

==========================================  ==================  ==================
Sign-off item                               Slice 16 routed     After the stage
==========================================  ==================  ==================
Setup WNS, slow corner                      -26.3 ps            -22.6 ps
Endpoints short of setup                    101                 41 of 17,997
Hold WNS, fast corner                       -6.4 ps             -1.4 ps, 3 endpoints
Slew pins over 320 ps, slow corner          62                  20
Clocks, IR drop, power                      pass                pass
Static IR drop, VDD_AGG and VSS             0.664%, 0.633%      0.66%, 0.63%
DRC, routing, LVS                           pass                pass
==========================================  ==================  ==================

The worst setup path is still a lane port path (``in0_record[78]`` to
``u_queue/lane0_item[78]``), and the worst hold path another
(``in1_record[126]``). The drc group passes, but it ran its deck on 72
of the slice's 360 windows, as it notes, so it does not show that the
router's 1,192 violations are absent from the layout. They stand as the
router counts them, and the stage's database is not taken as the slice's
final one. Its views were not written and no top was built on them.

8. What failed or was not run
=============================

* Slice 16's ECO stage of commit a6a2c17 made the slice worse, and its
  database was neither signed off nor published as views. The router gave
  a different result from the earlier run of the same inputs at the same
  thread count, so its trajectory cannot be taken as repeatable.
* The stage of commit af1884a ended with 1,192 router violations, most of
  them at clock buffer pins that it did not touch, whose cause was not
  traced. Its drc group passed on 72 of 360 windows only. Its database
  is not the slice's final one, and no views were written from it.
* The stage of commit af1884a restarts its whole route after a DRT-1231
  stop, which cost 35 min on slice 16.
* Top 23 was signed off without an ECO stage, and its drc group was not
  run. The ECO stage has not run on any top since the change of commit
  af1884a.
* Top 23 is built on slice 16's views without an ECO stage. No top has
  been built on views of a slice after an ECO stage of the current flow.
* Top 22 was not routed. Top 23 took its place from its placement.
* The figures of sections 2 and 3 come from probe sessions on the global
  route database, with the global router's parasitics estimated in the
  session. They are estimates, as section 6's routed figures show.
* The project's check ``make flat-timing`` ran on top 23's netlist with
  slice 16's, one session at a time. It fails in 9 of 9 sessions in
  1,597 s: setup -30.4 ps and hold -30.3 ps at the slow corner as the
  top's own figures, hold -29.5 ps on 134 endpoints at the fast corner,
  and 25.9 ps of setup into the slice inputs and 5.8 ps out of the slice
  outputs at the slow corner.
