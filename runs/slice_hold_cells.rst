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
same placement, both at 4 threads.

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
