=====================================
Slice 16: hold cells at the pin edge
=====================================

1. Scope
========

Slice 15 routed clean but missed setup by 339.7 ps, because the global
router detoured critical nets of the append logic (*Slice 15: tree on the
straps, late gates hopped*, section 5). This record traces those detours to
the hold buffers crowded at the slice's pin edge, and covers slice 16, which
is slice 15's placement with the clock tree stage of branch
``slice-hold-cells`` (commit b4f8c60). The probes of sections 2 and 3 ran
in scratch folders on slice 15's databases at 3 or 4 threads, and none of
them is a make target.

2. Where the detours arise
==========================

A global route of slice 15's clock tree database, run on its own, gives the
net of ``u_append/_12357_`` a straight route along its row (6.74 fF of wire)
and reads -164.7 ps of setup on its parasitics. The flow's stage repairs
that to +0.2 ps on its own estimates and then routes the changed nets again
in incremental mode. The stage ends at -282.7 ps on 1,116 endpoints, with
the same net detoured to y = 69 um. The incremental route fits the changed
nets into what the other nets have left, and the changed nets are the
critical ones.

Two further rounds of repair and incremental route were added after the
stage in a probe. They did not converge, as the following table shows.

=====================  ==================  ==================  ==============
Step                   Setup WNS           Setup TNS           Hold WNS
=====================  ==================  ==================  ==============
End of the stage       -282.7 ps           -104,622.1 ps       -25.3 ps
Round 1, repair        -46.4 ps (own)      n/a                 n/a
Round 1, route         -289.7 ps           -7,315.5 ps         -14.0 ps
Round 2, repair        +0.03 ps (own)      n/a                 n/a
Round 2, route         -231.5 ps           -3,734.6 ps         -14.6 ps
=====================  ==================  ==================  ==============

Each round moved the miss to the nets that it had changed. A full global
route after the repair, in the same session, stopped on GRT-0116 with
congestion. Whether a second full route in one session counts the first
one's usage was not checked, so that result decides nothing.

3. The crowded pin edge
=======================

The first pass of slice 15's global route needed 18 overflow iterations.
Its congestion report of the fifth iteration has 30 overflowed edges, 28
of them at x = 120 to 140 um and y = 0 to 40 um, below and beside the
register file of ``u_sweep`` bank 2,
whose M1 to M4 blockage leaves only M6 for horizontal wires across it. The
cell area in 10 um bins of the clock tree database shows the cause. The
row of bins at the south edge, where every slice pin sits, is the fullest
in the slice between x = 100 and 130 um.

=========================  ========  ========  ========  ========
Bin at y = 0 to 10 um      90 um     100 um    110 um    120 um
=========================  ========  ========  ========  ========
Cell area, slice 15        48%       75%       68%       63%
Cell pins, slice 15        1,747     2,937     2,914     2,818
Cell area, slice 16        37%       62%       52%       49%
Cell pins, slice 16        1,103     2,001     1,902     1,942
=========================  ========  ========  ========  ========

Bins elsewhere hold 30% to 55% and at most 2,264 pins. Of the cells in
x = 95 to 135 um, y = 0 to 10 um on slice 15, 1,214 are hold buffers, 255
input buffers and 517 append cells. The lane inputs arrive there, and
their minimum input delay is -32.25 ps against the mean register arrival
(the boundary hold budget of the slice constraints), to which the flow adds
its 20 ps hold margin. The clock tree stage met that with 7,344 BUFx2
cells of about 13 ps each at the fast corner, and the chains sit beside
the pins that drive them.

4. Hold cells
=============

The kit's HB4xp67 hold cell gives about 34 ps at the fast corner. The
platform's don't-use list takes every xp cell, so commit b4f8c60 releases
the HB cells in the clock tree stage's repair only. The later repairs use
BUFx2 as before. The following table compares slice 15 and slice 16 from the
same placement. Slice 15's stages ran at the flow's 8 threads and slice
16's at 4. Slice 16's clock tree stage run again at 8 threads wrote a
database identical to the byte (SHA-1 b48073a6). Its global route stage
at 8 threads gave the same figures (wirelength, both repair tables and
-21.4 ps) in a database whose bytes differ, so a build by make may route
from guides that are not exactly those of slice 16.

=========================================  ==================  ==================
Figure                                     Slice 15            Slice 16
=========================================  ==================  ==================
Hold cells after the clock tree stage      7,344 BUFx2         5,823 HB4xp67
Hold cells in the pin edge spot            1,214               321
Clock tree stage setup WNS                 -3.8 ps             +1.2 ps
Clock tree stage hold WNS                  -10.0 ps            -36.7 ps
Clock tree stage hold TNS                  -10.0 ps            -1,394.7 ps
First route, overflow iterations           18                  9
First route, wirelength                    686,999 um          664,678 um
First route, setup WNS                     -164.7 ps           -83.3 ps
Incremental route after repair             107 s               8 s
Global route stage, setup (flow metric)    -282.7 ps           -21.4 ps
Global route repair, closing hold WNS      -23.7 ps            -9.4 ps
Global route repair, closing hold TNS      -250.1 ps           -223.8 ps
=========================================  ==================  ==================

With one hold cell of 34 ps the clock tree stage's repair left 370 hold
endpoints short, the worst ``unit_rst_n`` from ``rst_n`` at -36.7 ps, which
the global route stage's repair with BUFx2 brought to -9.4 ps.

5. Detailed route and sign-off without the ECO stage
=====================================================

Slice 16 was routed from that global route in a scratch copy of the build
folder. The detailed route went through 20,175, 4,139, 3,331, 193, 12, 1
and 1 violations to none, in 83 min 10 s on 8 threads at a peak of
21.9 GB, with 572,134 um of wire and 579,026 vias. The final stage built
its GDS, and sign-off ran on it in two ``--only`` runs that left out the
function groups, gatesim, rtl, equiv and size. The following table
compares it with slice 14 after its ECO stage and slice 15 routed.

======================================  ==================  ==================  ==================
Figure                                  Slice 14, ECO       Slice 15, routed    Slice 16, routed
======================================  ==================  ==================  ==================
Setup WNS, slow                         -29.4 ps            -339.7 ps           -26.3 ps
Setup endpoints missing, slow           23                  1,247               101
Setup TNS, slow                         -307.8 ps           -130,500 ps         -843.6 ps
Hold WNS, fast                          -18.6 ps            -17.7 ps            -6.4 ps
Hold endpoints missing, fast            167                 n/a                 3
Slew pins over 320 ps, slow             2                   352                 62
Clock slew, typical (limit 60 ps)       159.7 ps            52.9 ps             46.7 ps
Clock skew, slow                        n/a                 90.1 ps             87.8 ps
Port register skew, slow (44.4 ps)      pass                40.7 ps             26.0 ps
Register insertion mean, slow           n/a                 348.9 ps            344.6 ps
IR drop VDD_AGG (limit 0.8%)            0.80171%            0.653%              0.664%
IR drop VSS (limit 0.8%)                0.98%               0.633%              0.633%
DRC, LVS                                pass                pass                pass
Routing group                           n/a                 not run             pass
Power, typical                          n/a                 85.2 mW             84.5 mW
======================================  ==================  ==================  ==================

The clocks and ir groups fail only because the pending rows
``oab_slice:clocks`` and ``oab_slice:ir`` have nothing left under them.
The worst setup paths now end at the lane port registers, fed from the
input pins through the hold cells. The worst runs from ``in0_record[85]``
through a BUFx2, an HB4xp67 (130.7 ps at the slow corner) and two more
buffers to ``u_queue/lane0_item[85]``, and misses by 26.3 ps. An input
port path must take at least about 75 ps at the fast corner for hold and
at most about 220 ps at the slow corner for setup (this path's required
time less its input delay). The hold cell alone takes 130.7 ps of that
at the slow corner, where its Liberty's first table entry gives 67.1 ps
against 33.8 ps at the fast corner, about the ratio of a BUFx2. The hold miss is ``unit_rst_n`` from ``rst_n`` again,
at -6.4 ps.

The routed slice follows, drawn by ``flow/picture.tcl`` at 880 pixels of
height from the final database.

.. image:: ../doc/images/oab_slice_routed_16.png
   :width: 480
   :alt: Slice 16 routed

6. The ECO stage
================

The ECO stage of commit a5d89fd first stopped on slice 16 at its
delay buffer step, where the timer aborted while reading the pin property
``slack_min`` of ``u_queue/lane0_item[57]/D``. Commit d99655d reads both
slacks from path ends instead, and the stage then ran through its repair
on the same databases.

::

  [INFO FLW-0963] 52 repeaters on 647 wires of failing paths and slew violators
  [INFO FLW-0965] hold misses left by the repair: 147 take a buffer that covers them, 2 a smaller one that setup allows, 0 none
  [INFO FLW-0960] 1131 new or resized cells to legalize, 45853 locked
  [INFO FLW-0961] 1978 nets changed, 0 of them clock nets

Its setup repair closed at +30.1 ps on its own estimates with its 30 ps
margin, from -26.0 ps on the routed parasitics. The detailed route did not
converge, and it was stopped after five passes. The following table
compares its passes with those of slice 15's ECO stage.

==========  ==================  ==================
Pass        Slice 15, ECO       Slice 16, ECO
==========  ==================  ==================
1           23,277              26,834
2           6,261               10,760
3           5,479               9,588
4           937                 6,471
5           401                 6,141
==========  ==================  ==================

The fifth pass took 18 min 44 s and used about two of its eight threads,
so few regions held most of the work. Where the violations lay was not
read, since the router writes its report only at the end. The stage
added 147 hold buffers at register D pins, most of them the lane port
registers of ``u_queue`` whose inputs come from the crowded pin edge.
That these caused the slow convergence was not checked.

7. Hold cells at the top, probe
===============================

The same release of the hold cells was tried in the top's clock tree stage
on top 18's placement and slice 14's views, at 4 threads, through global
route. It is a probe in a scratch folder, and the change is not in the
top's flow.

=========================================  ==================  ==================
Figure                                     Top 18              Probe
=========================================  ==================  ==================
Hold cells after the clock tree stage      9,928               6,867
Cells after the clock tree stage           56,513              51,220
Clock tree stage setup WNS, TNS            -23.5, -78.5 ps     -23.7, -750.3 ps
Clock tree stage hold WNS                  -0.9 ps             -1.1 ps
First route, overflow iterations           12                  10
First route, wirelength                    951,675 um          934,351 um
Global route repair, closing setup         -58.9 ps            -38.2 ps
Global route repair, closing hold          +20.0 ps            +10.8 ps
=========================================  ==================  ==================

The top gains less than the slice, since its misses do not come from
crowding, and its clock tree stage's setup TNS is about ten times worse.

The change was then built by make as top 19 (branch ``top-hold-cells``,
commit 971a9d5) on slice 16's views without an ECO stage, from synthesis
through global route. The table below compares it with top 18, which had
neither the hold cells nor slice 16's views.

=========================================  ==================  ==================
Figure                                     Top 18              Top 19
=========================================  ==================  ==================
Register tree lateness at the root         212.1 ps            142.3 ps
Hold cells after the clock tree stage      9,928               6,676
Cells after the clock tree stage           56,513              51,086
Clock tree stage setup WNS, TNS            -23.5, -78.5 ps     -50.7, -2,174.9 ps
Clock tree stage hold WNS                  -0.9 ps             -2.2 ps
First route, overflow iterations           12                  13
First route, wirelength                    951,675 um          932,368 um
Global route repair, first setup WNS       -68.3 ps            -108.7 ps
Global route repair, closing setup         -58.9 ps            -106.9 ps
Global route repair, closing hold          +20.0 ps            +20.0 ps
Hold cells and buffers after global route  10,677              7,317
=========================================  ==================  ==================

Top 19 is worse on setup. Its global route repair started and ended at the
enable inputs of the egress port gate copies (715 endpoints at first, 17
at the end, worst ``u_egress/u_output/u_port_gate.region2_u_gate``), the
class that top 18 also misses after its ECO stage. The two changes were
not separated, so whether the hold cells or the new views move that path
is not known, and the branch is not merged.

8. What failed or was not run
=============================

* Slice 16's sign-off left out the function groups, gatesim, rtl, equiv
  and size, and it was run on a scratch copy of the build folder, not
  from ``make signoff``.
* Slice 16's ECO stage did not converge in its detailed route and was
  stopped after five passes at 6,141 violations (section 6), so slice 16
  has no ECO database.
* The full global route after repair in section 2 ran in the same session
  as the first, which may count the first one's usage, and it was not
  repeated in a session of its own.
* The hold miss at ``unit_rst_n`` from ``rst_n`` was not traced beyond its
  clock arrivals.
* Slice 16's global route stage ran at 4 threads, where the flow pins 8.
  At 8 threads it gives the same figures in a database that differs in
  its bytes, and that database was not routed (section 4).
* Why the probe's hold cells worsen the top's clock tree stage TNS was not
  traced.
* Top 19 was built only through global route, and the hold cells and
  slice 16's views were not tried apart on it. The levels group has not
  been run with slice 16.
