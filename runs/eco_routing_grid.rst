==================================
ECO stage on a filled routing grid
==================================

1. Scope
========

Slice 16's ECO stage stopped after five passes of a detailed route that
did not converge (*Slice 16: hold cells at the pin edge*, section 6). This
record traces that route to two causes and covers the runs that followed.
It also covers tops 20 and 21, the top rebuilt on slice 16's views without
the top's hold cells, and a second run of the top's drc with signoff 1.6d.
Every run here used a scratch copy of the build folder. The slice runs
start from slice 16's routed and global-routed databases, and the top runs
are built by make from their branch.

2. The global router had no demand
==================================

The ECO stage repairs the global-routed database with the routed wires'
parasitics, routes the changed nets again in incremental mode, and then
routes the whole level from its guides. A probe read slice 16's
global-routed database, opened an incremental route and closed it with no
change. The global router's closing report reads no demand at all,
although it holds the routes of every net.

::

  have_routes 1
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              439867             0            0.00%             0 /  0 /  0
  M3              752527             0            0.00%             0 /  0 /  0
  Total          3252600             0            0.00%             0 /  0 /  0
  [INFO GRT-0014] Routed nets: 47158

The guides read with the database fill no grid, so the stage's changed
nets had been routed as if they were alone, through the crowded bins.
Commit fb37b04 runs pin access and a full global route with the flow's
settings before the repair, so the incremental route after it sees every
other net. On slice 16 the full route ends with no overflow at 30.61%
mean use, and the incremental route of 1,629 changed nets with 31.05%.

The following table compares the detailed route passes of slice 16's ECO
stage before and after the fix (same repair, 1,131 new or resized cells,
1,978 changed nets) with the flow's own route of slice 16.

==========  ==================  ==================  ==================
Pass        Flow route          ECO, empty grid     ECO, filled grid
==========  ==================  ==================  ==================
1           20,175              26,834              25,210
2           4,139               10,760              8,321
3           3,331               9,588               7,490
4           193                 6,471               3,147
5           12                  6,141               2,594
6           1                   stopped             2,397
==========  ==================  ==================  ==================

The filled grid halved the violations from the second pass on, but the
route still stalled, and it was stopped after its sixth pass.

3. Hold buffers at the pin edge
===============================

The stage's database before the detailed route was written again in a
probe (the same repair, which repeats exactly) and its cells were counted
in bins of 10 um against the global-routed database. Of the 729 new cells,
475 are hold buffers of the repair (``hold*``), 149 delay buffers of the
stage's own step (``eco_hold*``) and the rest repeaters, rebuffers and
clones. Most of them went into five bins at the pin edge, the spot that
*Slice 16: hold cells at the pin edge* found crowded.

==================  ===========  ==================  ==================
Bin (x, y in um)    New cells    Cell area           Cell pins
==================  ===========  ==================  ==================
110 to 120, 0       218          62% to 78%          2,462 to 3,306
100 to 110, 0       130          71% to 81%          2,489 to 3,009
120 to 130, 0       83           56% to 63%          2,314 to 2,666
90 to 100, 0        83           38% to 44%          1,195 to 1,527
100 to 110, 10      56           47% to 51%          1,719 to 1,943
==================  ===========  ==================  ==================

The repair's log gives the cause. Before the repair, hold missed by
5.8 ps at worst and 8.9 ps in all. The setup repair to the stage's 30 ps
margin sped up the lane port paths, whose hold cells had only just met
hold, and the hold repair then found 300 endpoints short of its 10 ps
margin, by 43.1 ps at worst (``u_queue/lane0_item[79]``) and 5,903.4 ps in
all. It restored them with BUFx2 cells beside the lane registers, and the
delay buffer step added 147 more at their D pins.

Commit 59eb0ab lets a level set its own margins, and the slice's ECO stage
now works to 10 ps of setup and 5 ps of hold. The top keeps 30 ps and
10 ps.

4. Slice 16's ECO stage with the slice margins
==============================================

The stage ran again on the same databases with the margins of commit
59eb0ab. The following table compares its repair with the run of section
2.

=========================================  ==================  ==================
Figure                                     30 ps and 10 ps     10 ps and 5 ps
=========================================  ==================  ==================
Setup repair, closing WNS (own estimate)   +30.1 ps            +10.0 ps
Resized cells (threshold swaps)            871 (708)           336 (307)
Endpoints short of hold after setup        300                 143
Worst of those, against the margin         -43.1 ps            -32.5 ps
Hold buffers of the repair                 475                 246
Delay buffers of the stage's own step      147                 22
New cells                                  729                 337
New cells in bins 100 to 120, 0 um         348                 221
Cell area in bin 100 to 110, 0 um          81%                 78%
Changed nets                               1,978               797
First pass of the detailed route           25,210              21,646
=========================================  ==================  ==================

5. Tops 20 to 22 on slice 16's views
====================================

Top 19 combined two changes, the top's hold cells and slice 16's views,
and was worse at global route than top 18. Top 20 is main's top flow
without the hold cells on slice 16's views without its ECO stage, built by
make through global route. Top 21 adds the lock-up latch change of commit
00bb8db, and top 22 adds the top's hold cells (branch ``top-hold-cells``,
merged at commit 27acd55) and the SLVT port register gates of commit
96f339b to top 21's placement. Top 22's stages ran as the flow's own
targets in a scratch copy, since a copy of top 21's build folder in
another clone found its stamps changed (fixed at commit 7706a1e).

Two changes were made at the clock tree stage.

* The lock-up latch that failed on top 18 (``scan_lockup_49609``) was
  clocked from clk and so hung on the register tree, 220 ps after the
  capture root that clocks ``u_egress/u_west/landing_data[222]``, the
  capture register that it feeds. A latch clocked from clk whose loads are
  all capture registers now takes the capture root. It then opens half a
  cycle before its register samples it, and it still closes before the
  later launch on the register tree reaches its input. On top 21 two
  latches moved.
* A probe of top 20's clock tree database read the egress port gate copy
  of region 2 at +0.7 ps on placement parasitics and -91.1 ps after a
  global route of the same database. Its clock arrives 207 ps before the
  late arrival of the register that the port budgets count from, 130 ps of
  it the gate's own subtree (the ICGx1 and two levels of BUFx12), and the
  ICGx1's setup time took 66.4 ps at a 75.8 ps enable slew. The gates of
  the port registers and their copies, 43 in all, now take the SLVT
  flavour of ICGx1, whose setup time is about 35 ps in the kit's slow
  Liberty.

The following table gives the clock tree and global route stages of the
four tops. The global route rows give the repair's own figures.

=========================================  ==============  ==============  ==============  ==============
Figure                                     Top 19          Top 20          Top 21          Top 22
=========================================  ==============  ==============  ==============  ==============
Top hold cells                             yes             no              no              yes
Capture root lock-up latches               no              no              yes             yes
SLVT port register gates                   no              no              no              yes
Clock tree stage, setup WNS                -50.7 ps        -39.0 ps        -63.5 ps        -9.6 ps
Clock tree stage, setup TNS                -2,174.9 ps     -332.8 ps       -578.2 ps       -21.9 ps
Clock tree stage, hold WNS                 -2.2 ps         -3.1 ps         -3.1 ps         -3.2 ps
Cells after the clock tree stage           51,086          55,273          55,351          51,268
Hold buffers after the clock tree stage    6,676           8,596           8,673           6,797
Global route, setup WNS before repair      -108.7 ps       -138.4 ps       -156.4 ps       -84.6 ps
Global route, repair closing setup WNS     -106.9 ps       -137.2 ps       -151.1 ps       -27.2 ps
Endpoints still short of setup             17              23              23              2
Hold endpoints found by the repair         n/a             2,443           2,783           955
Worst hold before the hold repair          n/a             -79.0 ps        -81.7 ps        -44.7 ps
Stage result                               completed       GRT-0232        stopped         completed
=========================================  ==============  ==============  ==============  ==============

Without the hold cells, the hold repair of the global route stage met
2,443 endpoints short, worst at the egress FIFO memory inputs
(``u_egress/u_fifo/u_data2/u_macro/wd_in[171]``), and top 20's
incremental route after it stopped with GRT-0232 (routing congestion too
high). Top 21 was in the same repair, 2,783 endpoints short, when it was
stopped by hand, so its stage has no result. The port gate enables are
the worst endpoints of tops 19 to 21 (``u_port_gate.region2_u_gate/ENA``).
Top 22's setup repair ends at ``u_egress/u_fifo/u_write_gate.u_gate/ENA``,
but its database read afresh puts the port gate enables first again
(section 6).

The detailed route of the stage converged far better than the run of
section 2, but not to the end. Its violations by pass were 21,646, 5,662,
5,027, 1,155, 742, 610, 557, 446, 412, 258, 164, 92, 58, 32, 30, 21, 19,
17, 13, 13, 13, then 3 for six passes, 2 for two and 1 (an M3 metal
spacing) from the thirtieth pass on. From pass 42 the router alternates
guide tile passes of about 15 s with stubborn tile passes of 3 to 12 min,
and the flow lets it run to pass 64. The stage was still routing when
this record was written, so there is no slice ECO database yet and none
of its figures after the route are known.

The stage's own cap of twenty passes never applies inside the flow,
because the flow always sets DETAILED_ROUTE_END_ITERATION (to 64), which
the stage then takes.

6. Top 22 at global route
=========================

Top 22's first global route ended with no overflow at 21.58% mean use and
932,610 um of wire. Its setup repair began at -84.6 ps
(``u_egress/u_west/landing_data[423]``) and closed at -27.2 ps on 2
endpoints, the worst the enable of ``u_egress/u_fifo/u_write_gate.u_gate``,
with -35.8 ps in all. The hold repair found 955 endpoints short of its
20 ps margin, worst -44.7 ps at the egress FIFO memory inputs, and closed
at +20.0 ps with 606 hold buffers in its last pass. The stage took 2 h
23 min, most of it in that repair, and ended with 53,140 cells, 7,337 of
them hold buffers, and 939,253 um of global route.

The stage's database read in a session of its own, with global route
parasitics, does not agree with the repair's closing figures. Setup is
-85.5 ps (TNS -4,116.5 ps), and the worst endpoints are the egress port
gate enables again, then ``u_ingress/g_stream[1].u_skid.entry_order``.
Hold is -17.3 ps at the egress data outputs (``egr_data[130]``).

::

                      400.0 1288.7 v input external delay
     1   10.9   44.3   24.4 1313.0 v egr_ready (in)
     2    2.1   11.1   23.6 1336.6 v input266/Y (BUFx12f_ASAP7_75t_SL)
     2    8.4   41.8   37.8 1374.5 v u_egress/u_output/_3066_/Y (OA21x2_ASAP7_75t_SL)
     4   19.3   14.7   28.6 1403.1 v wire12469/Y (BUFx12f_ASAP7_75t_SL)
     5   17.6   19.1   63.3 1466.3 v wire12468/Y (BUFx12f_ASAP7_75t_SL)
                70.1   22.0 1488.4 v u_egress/u_output/u_port_gate.region2_u_gate/ENA (ICGx1_ASAP7_75t_SL)
                      584.1 1473.0   clock network delay (propagated)
                      -43.1 1402.9   library setup time
                             -85.5   slack (VIOLATED)

The SLVT gate's setup time is 43.1 ps where the RVT gate's was 66.4 ps,
but the gate's clock now arrives 304.6 ps before the late arrival of the
register that the budget counts from, against 207 ps on top 20, and the
enable takes 199.7 ps from the port. The class is not closed by the
gate's flavour. Its cause is the gate's early clock, and moving the
gate's subtree delay above the gate has not been tried. Which of the
repair's estimate and the fresh reading is nearer the routed result is
not known, since top 22 was not routed. The following table compares
its setup repair with top 18's, which was built on slice 14's views.

=========================================  ==================  ==================
Figure                                     Top 18              Top 22
=========================================  ==================  ==================
Slice views                                slice 14, ECO       slice 16, routed
First route overflow                       0                   0
Setup WNS before repair                    n/a                 -84.6 ps
Repair closing setup WNS                   -58.9 ps            -27.2 ps
Endpoints still short of setup             13                  2
Hold buffers after the clock tree stage    9,928               6,797
Setup WNS of the stage's database, read    n/a                 -85.5 ps
afresh
=========================================  ==================  ==================

This reading read the SDC before it estimated the parasitics, so the port
budgets counted from a register chosen on unestimated wires, 70.0 ps after
the mean at the slow corner. Read as sign-off reads, with the parasitics
first, setup is -52.1 ps and the port gate enables miss by 9.9 ps
(*ECO on the routed level and top 23*, section 2).

7. The top's drc with signoff 1.6d
==================================

The drc group ran again alone on top 18 after the ECO stage of commit
7c5ad31, with signoff 1.6d. It now notes that it takes the black boxes
without layout as their LEF pins, and it still reports the same 225
markers of rule M4.W.3.

::

  fail rule/M4.W.3: 225 of 'M4 vertical width may not be an even integer multiple of its minimum width'
  note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64, fakeregfile_64x64
  note: the deck ran on 384 of the die's 1920 windows; --seed draws others

Every marker is an edge 0.096 um long inside a register file's M4 supply
rail, the edge of a supply via's pad, which a drawn rail would have merged
into the rail. ``make black-box-markers`` on that report finds 225 of 225
markers on the rails, so the ``tool:`` row stands.

8. What failed or was not run
=============================

* Slice 16's ECO stage with the filled grid and the top's margins (section
  2) was stopped after six passes. With the slice margins (section 4) its
  route stood at one violation after 45 passes when this record was
  written.
* Top 20's global route stage stopped with GRT-0232, and top 21's was
  stopped by hand, so neither has a global route database.
* None of tops 20 to 22 was routed. Top 22's detailed route was to follow
  the slice's ECO route, since the two do not fit in memory together, and
  it was called off when the slice's route ran past the session's time.
* The repair's own closing setup of top 22 (-27.2 ps) and a fresh reading
  of its database (-85.5 ps) disagree, and the cause was not traced.
* The lock-up latch change and the SLVT gates were not tried apart on the
  same placement with the hold cells. Top 21 read worse than top 20 at the
  clock tree stage (-63.5 ps against -39.0 ps), and its worst paths were
  not read.
* No sign-off run, project check or layout picture was made of any
  database in this record.
