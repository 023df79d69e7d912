====================================================================
Top 29: lock-up latches at their loads and gate copy balance
====================================================================

1. Scope
========

Top 28 missed setup by 25.2 ps at a lock-up latch path and port register
skew by 93.8 ps at the ingress skid registers, where top 27 had met setup
and had 50.7 ps of skew (*Top 28: held empty fence and BIST start
mends*). This record traces both causes in the clock tree stage, gives the
mends made to the flow, and gives top 29, the top laid out again with
them at the RTL of commit 36b57d0, with its sign-off and the project's
checks.

2. Causes
=========

2.1 Lock-up latches far from their loads
----------------------------------------

Stitching in the clock tree stage puts each lock-up latch at the flop
that launches into it. The wire from the latch to the next chain flop
then lies on the half cycle after the latch opens. On top 28's routed
database 20 of the 97 latches stood more than 50 um from their loads, and
scan_lockup_49412 stood 274 um away, behind two repeaters. The same count
on slice 17's final database found the slice's furthest latch 132 um from
its load. The slice's sign-off lists no latch path among its misses.

2.2 Balance of the port register gate copies
--------------------------------------------

The clock tree stage of top 28 was run again outside the repository up to
the balance of the port register gate copies, with each copy's clock
input, gate output and register mean printed before the balance, after
it, and after the buffers at far gate clock pins. The figures below are
that probe's, at the slow corner with placement parasitics, against the
mean of all registers.

=========================================  ==========  ==========  ==========
Ingress skid gate copy, offset             Before      Balanced    Far pins
=========================================  ==========  ==========  ==========
g_stream[0] entry 1, region 1              +79.5 ps    +77.0 ps    +96.0 ps
g_stream[1] entry 0, region 1              +52.4 ps    +79.0 ps    +97.4 ps
g_stream[1] entry 1, region 1              +50.2 ps    +77.4 ps    +95.7 ps
g_stream[0] entry 0, original gate         +20.4 ps    +70.0 ps    +52.1 ps
=========================================  ==========  ==========  ==========

Three causes in the flow add up to these figures. First, each copy's
gate and its two buffer levels take 73 to 88 ps, and the tree builder
hangs the copies' clock inputs on leaf nets of the register tree, so a
copy that the balance does not move stays late. Second, a late copy that
the balance moves up its branch takes a buffer beside the gate, so the
wire from the upstream net to that buffer stays on the shared net. After
the balance, five such buffers hung 129 to 146 um of wire on one delay
chain buffer of the tree builder, and four more hung about 80 um each on
the next. That made every input below those nets later, the original
skid gates among them, which had not moved (+20.4 to +70.0 ps). Third,
the buffers at far gate clock pins come after the balance, and the three
copies of region 1 gained another 18 to 19 ps from them. A fourth cause
kept the balance from sizing any copy up, since its list of sizes named
only the RVT gate, and the stage swaps every port register gate to SLVT.

3. Mends in the flow
====================

The clock tree stage of the top changes in five places, all before the
timing repair that follows the tree. Commit 2efa2f6 holds the first four
and commit 0ffd477 the fifth.

* Each lock-up latch more than 20 um from its load moves beside the load
  and takes the load's clock net. The wire then lies ahead of the latch,
  where the launch has the whole cycle up to the closing edge.
* The buffers at far gate clock pins come before the balance and are
  named apart from the balance's own buffers, so the balance times them
  and never gives them back.
* A late gate copy that the balance moves up its branch is fed through a
  BUFx12 beside the driver of the net it moves to. That buffer alone
  drives the wire to the gate, and it is never given back. A buffer that
  a later round leaves without loads is taken out.
* The balance sizes up a gate in its own flavour, and every clock gate of
  the top, not only the port register gates, is swapped to the SLVT gate.
  On top 28's global route stage the enables of the ingress decode and
  bypass gates had 2.4 to 25.8 ps left in RVT and 22.6 to 48.1 ps in SLVT
  (*Top 28: held empty fence and BIST start mends*, section 4).
* A hop is judged with its own cost, 20 ps and 0.48 ps for each micron
  from the new driver to the gate, and the balance runs six rounds in
  place of four (section 4).

The balance and far pin changes are options of the shared clock gate
procedures, which the slice calls with its old settings, so the slice's
flow does the same as before. Its clock tree stage's inputs changed in
content, so a rebuild reruns that stage.


4. Clock tree and global route stages
=====================================

Top 29 starts from top 28's placement, so only the clock tree stage and
the stages after it ran again, on eight threads. They read the Liberty
views and clock figures of slice 17's global route stage with the LEF of
its final views, as top 28's did. Two trial trees came first, each taken
through global route.

Trial A left each moved latch on its launching gate's net. Its register
tree came out later than top 28's (mean 689.7 ps against 658.1 ps at the
slow corner, latest 857.2 ps against 784.6 ps), and the root delay put
three buffers on each slice branch. At global route a read with global
route parasitics found -36.4 ps at u_egress/u_fifo/write_data[60],
launched by u_egress/u_arbiter.head_macro[1] at 855.8 ps and captured at
742.4 ps. The arbiter's head gate clocks latch scan_lockup_49405, which
stitching had placed 130 um from its load in u_commit, so after the move
the tree builder had to reach that latch from the gate's subtree. The
moved latches therefore take their loads' clock nets in trial B, which is
the flow of commit 2efa2f6.

Trial B met the port register skew only in part. Its balance left the
gate copies from -19.4 to +52.1 ps, and a timing read of each hop buffer
on the stage's database showed why. A BUFx12 beside the upstream driver
and its wire to the gate's clock pin took 29 ps at 16 um and 86 ps at
135 um, where the balance counted one 30 ps step, so most
hops gained little and the late copies hopped again every round. Top 29
is the flow of commit 0ffd477, which counts that cost.

The figures below compare the three trees with top 28. The hold figures
are the repair's own at the fast corner. The global route read and the
port register figure are probes outside the repository, on the stage's
database with global route parasitics and clock wires estimated on M5, at
the slow corner. The port register figure is the largest distance of a
port register's clock arrival from the mean of all registers, as the
sign-off measures it. On top 28 the same probe read 89.1 ps at global
route and 87.7 ps on the final database, where the sign-off read 93.8 ps.

=================================  ==============  ==============  ==============  ==============
Figure                             Top 28          Trial A         Trial B         Top 29
=================================  ==============  ==============  ==============  ==============
Latches moved to their loads       none            33              33              33
Registers, slow, mean and latest   658.1, 784.6    689.7, 857.2    643.5, 784.3    643.5, 784.3
Gate copies after the balance      -19.6, +79.0    -14.6, +41.5    -19.4, +52.1    -18.0, +29.6
Clock tree stage setup, hold       -26.6, +15.3    -0.2, +14.8     -4.7, +19.8     -3.5, +19.7
Clock tree stage cells, hold       50,556, 6,806   50,549, 6,524   50,287, 6,463   50,436, 6,571
Global route setup, hold           -23.4, +20.0    -12.4, +16.2    -0.8, +18.5     +0.1, +20.0
Global route cells, hold           51,057, 7,005   51,582, 7,043   51,068, 6,642   51,232, 6,735
Global route overflow              0               0               0               0
Global route read, setup           -25.0           -36.4           -4.8            -15.0
Port registers from the mean       89.1            not read        57.2            38.2
=================================  ==============  ==============  ==============  ==============

Top 28's gate copy figures are those of its balance alone. The buffers at
far gate clock pins then took its latest copies to about +97 ps
(section 2.2). Top 29's worst setup at global route is at the enables of
the ingress decode stage's control gates (-15.0 and -12.2 ps) and at
u_egress/u_arbiter.data_used[5] (-11.6 ps). Its worst hold is +16.4 ps at
scan_retime_in[9].

5. Routing and ECO stage
========================

Top 29's detailed route ended with no violation in seven passes (17,800,
1,796, 1,037, 9, 1, 1, then 0) in 84 min 50 s, at a peak of 19.7 GB. As
for top 28, the ECO, final and hand-off stages and the sign-off read
slice 17's final views. The ECO stage's read on extracted parasitics
before its repair and after its route is listed below against top 28.

==============================  ======================  ======================
Figure                          Top 28                  Top 29
==============================  ======================  ======================
Routed setup, worst and total   -67.6 ps, -848.1 ps     -62.7 ps, -2,785.0 ps
Routed hold, worst and total    -15.1 ps, -20.3 ps      -56.7 ps, -199.7 ps
Repeaters, wires                75 on 49                106 on 52
Setup, hold endpoints repaired  200, 53                 294, 34
Cells legalized, nets rerouted  212, 353                223, 364
After the ECO, setup            -25.2 ps                -40.3 ps
After the ECO, hold             -0.4 ps                 -56.9 ps
Stage time                      49 min 24 s             40 min 21 s
==============================  ======================  ======================

The worst hold misses of the routed database are at the retime flops
behind scan_in[8], scan_in[10] and scan_in[11], where only the port's
input buffer stands between the port and the flop. The stage's hold repair
counted them mended within its 10 ps margin (+10.95 ps at its end), but
neither its placed nor its routed database has a buffer on those three
paths, and its read after the route returns -56.9 ps, the figure of before
the repair. Why the repair's own timing of these paths differed from the
read was not traced. Top 28's ECO stage put two hold buffers on each of
the paths of scan_in[8] and scan_in[10]. The worst setup after the stage
is u_egress/u_fifo/write_data[1] at -40.3 ps, where the stage's setup
repair had closed with its 30 ps margin met. The route of the changed nets
ended clean in six passes (3,271, 115, 44, 1, 1, then 0).

6. Sign-off and project checks
==============================

The full sign-off run of top 29 took 32 min 50 s, the drc group
1,967 s of it. It ends in ``SIGNOFF FAIL`` from the clocks group alone,
whose only failing item asks for the removal of the pending row
oab_top:clocks, since nothing fails under it any more. The row is
removed. The other groups that did not pass gave the lines below, with
the pending text cut (``runs/reports/oab_top_29_signoff.txt``).

::

  OPEN  electrical   10 of 19 items passed, 547 s
          fail slew/func/SS: 64 pins over; worst wire20298/A 0.4377 ns
  OPEN  slack        52 of 63 items passed, 560 s
          fail setup/func/SS: -0.040316 ns (at least 0),
            u_egress/u_arbiter.head_destination[2]$_DFF_P_/QN to
            u_egress/u_fifo/write_data[1]$_DFF_P_/D; 12 of 19209 endpoints
            miss, by 0.07306 ns in all
          fail hold/func/SS: -0.058953 ns (at least 0), scan_in[8] to
            scan_retime_in[8]$_DFF_P_/D; 3 of 19206 endpoints miss
          fail hold/func/FF: -0.030964 ns (at least 0), scan_in[8] to
            scan_retime_in[8]$_DFF_P_/D; 6 of 19206 endpoints miss
  FAIL  clocks       24 of 25 items passed, 929 s
          fail pending/*: nothing fails under the pending row
            oab_top:clocks: remove the row
  OPEN  drc          3 of 4 items passed, 1967 s
          fail rule/M4.W.3: 225 of 'M4 vertical width may not be an even
            integer multiple of its minimum width'

The figures compare with top 28 and top 27 as listed below.

==============================  ==================  ==================  ==================
Figure                          Top 27              Top 28              Top 29
==============================  ==================  ==================  ==================
Setup, worst                    +6.7 ps             -25.2 ps on 2       -40.3 ps on 12
Hold, worst                     -2.3 ps on 1        -1.9 ps on 3        -59.0 ps on 3
Port register skew, worst       50.7 ps on 20       93.8 ps on 290      41.5 ps (pass)
Clock slew, typical             68.7 ps at 2 pins   pass                56.9 ps (pass)
Slew pins, slow                 81                  56                  64
IR drop VDD, VDD_AGG, VSS       1.04, 0.43, 1.43%   1.11, 0.43, 1.37%   1.05, 0.43, 1.58%
Power, fence storm              413.5 mW            413.0 mW            413.3 mW
DRC                             225 M4.W.3 (tool)   225 M4.W.3 (tool)   225 M4.W.3 (tool)
==============================  ==================  ==================  ==================

Top 29's hold misses at the slow and typical corners as well as the fast
one (-59.0, -39.7 and -31.0 ps), all at the three scan input retime
paths of section 5, which carry no hold buffer. Its setup misses are
egress FIFO write data paths from the arbiter, the worst through a last
wire of 66 ps with 203 ps of slew at the flop. Setup passes at the
typical and fast corners (+82.9 and +113.5 ps). The VSS worst point is
now the clock buffer clkbuf_hop_5 in the central channel, one of the
buffers beside a tree driver that the balance adds, at 11.06 mV (1.58%
against the top's share of 1.6%), and the sums with slice 17 are 1.09% on
VDD_AGG and 2.21% on VSS, against 2.4%. The drop map of the VSS rail is
``doc/images/oab_top_29_ir_VSS.png``. The 225 DRC markers are those of
the ``tool:`` row, all on the slice memory rails, as ``make
black-box-markers`` reports (``225 of 225 M4.W.3 markers lie on a black
box's M4 supply rail``).

The project's gate-level checks ran on the final netlists of top 29 and
slice 17 with the cell models of commit 30833ae, with the results below.

=====================  ====================================================
Check                  Result
=====================  ====================================================
``make four-state``    ISO PASS, 8,396 flops, latches and clock gates
``make scan-flush``    FLUSH PASS, 20 chains, none failing, 5,618 shift
                       cycles
``make bist-gate``     BIST PASS, BIST_RESULT 0x00000000
``make scan-capture``  CAPTURE PASS, 20 chains, 2,677 shifts each way
``make flat-timing``   FLAT FAIL in 9 of 9 sessions (512 s), setup -40.3
                       ps on 40 endpoints at the slow corner, hold -74.0
                       ps on 7 at the slow and -47.0 ps on 25 at the fast
                       corner
=====================  ====================================================

Flat timing fails setup on the egress FIFO write data paths of the top's
own sign-off and on lane paths from the top into the slices, the worst
u_ingress/lane_record[148] to u_slice3/u_queue/lane1_item[20] at -25.4
ps. Its worst hold at every corner is scan_in[8] into scan_retime_in[8],
the path without a hold buffer of section 5. Which endpoints make up the
other hold misses was not listed. Against the targets of the regression,
setup and hold in flat timing are worse than top 25's (-13.9 ps and
-11.7 ps) and than top 28's (-25.2 ps and -21.7 ps).

7. Not done
===========

The setup and hold misses of section 6 are worse than top 28's, and no
second ECO round was run on top 29's database, so the sign-off's slack
group stands as listed. The slice's own flow moves no lock-up latch. On
slice 17's final database 18 of its 118 latches stand more than 50 um from
their loads, the furthest 132 um, and no latch path is among the slice's
sign-off misses. The slice's clock tree stage reads the shared clock gate
procedures, whose content changed, so a rebuild reruns the slice from that
stage, and this was not run. The first ``make four-state`` of this run
began that rebuild and was stopped, and the project's checks then ran with
``make -o`` on the slice's clock tree stamp, on slice 17's unchanged
databases. The probes of sections 2.2 and 4 ran outside the repository and
are not part of the flow. The top was not built on the slice's final
Liberty views from its floorplan, so ``make signoff`` has still not run
end to end.
