===================================================
Top 28: held empty fence and BIST start mends
===================================================

1. Scope
========

Two defects of the top's RTL were mended at commit 36b57d0, and top 28 is
the top laid out again on that RTL. This record gives the failing runs,
the mends, the layout run and its sign-off, and what the global route
stage of top 28 showed about the top's clock tree.

2. Defects and mends
====================

2.1 Empty fence held behind a younger fence
-------------------------------------------

An empty fence may leave the input buffer early, past records of other
sources (*diorite-oab specification*, section 7.2). The early take also
refused a command whenever a command of the same source sat in the other
stream's decode stage or, for stream 1, in stream 0's input buffer. That
test did not ask which command was older. A second fence of the same
source is younger and waits behind the first through the skid order test,
so the two held each other until an unrelated put of a third source left
its decode stage. The mend removes the test. The older-item test that
stays already covers every older command of the source, so only older
items hold an empty command.

The bench run ``empty_fence_held`` builds the three cases of the fault in
bypass and with aggregation on, each aimed at the cycle in which a held
quiet of another source leaves its decode stage, and at two cycles either
side. On the RTL of commit 49fc654 it fails with the first case.

::

  BENCH FAIL run empty_fence_held at 961.009 ns (cycle 1081): cycle 1081:
  empty fence of source 9 on stream 0 accepted at cycle 1073 has not
  completed within 7 cycles

Run one case at a time, all six fail, and only at the aimed cycle. With
the mend the empty fence completes 4 cycles after its acceptance in every
pass, and the second fence 2 cycles after the first, on its own port.

2.2 BIST that never ends after an early clear
---------------------------------------------

The top drove the slices' ``bist_start`` from CONTROL.bist_start, and a
slice ends its march only while its start is high. A bit cleared before
the end therefore left the top waiting for the slices' done for good,
with both streams not ready. The mend holds the slices' start from the
start of BIST to its end, whatever the bit does meanwhile.

The bench run ``bist_early_clear`` clears the bit 100, 1,000 and 2,300
cycles after the write that set it, with the slices on and off, and runs
traffic after each BIST. On the RTL of commit 49fc654 the three cases with
the slices on fail.

::

  BENCH FAIL run bist_early_clear at 3462.210 ns (cycle 3894): STATUS
  0x0000000d in a read started 2655 cycles after the streams fell for BIST
  with slices on and bist_start cleared 100 cycles after it was set, still
  bist_busy after 2560 operations and 64 cycles

With the mend STATUS shows BIST ended in the first read from 2,565 cycles
after the streams fell (2,610 in the 2,300 case), and the streams are
ready 2,823 cycles after they fell with the slices on and 2,820 with them
off.

2.3 Function checks
-------------------

The sign-off function groups of the top at commit ecfb503 gave the lines
below. The bench group runs the twelve runs, and the coverage group runs
those with the five further runs, the two new ones among them.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 31 s
  PASS  bench        16 of 16 items passed, 230 s
  PASS  coverage     3 of 3 items passed, 248 s
  PASS  mutants      2 of 2 items passed, 738 s

Line coverage stays at 99.2%, branch coverage at 98.1%, and the mutant
scores at 90.0% over all modules and 95.0% for control. The survivors are
those of *Bench coverage and mutants*, section 5.

3. Layout of top 28
===================

Top 28 is the flow of commit 36b57d0, run as top 27 was, with one
difference. Its placement, clock tree and routing stages read the slice's
Liberty views and clock insertion figures of slice 17's global route
stage, and from the floorplan on they read the LEF of slice 17's final
hand-off views, where top 27 read the LEF of the global route stage. The
two LEFs differ only in the height of the obstructions, 171.203 um against
171.347 um on every layer, so the top's placement and routing now see the
macro as the slice's own sign-off draws it. The ECO, final and hand-off
stages and the sign-off read all of slice 17's final views, through
``make -o`` on the floorplan, views and clock tree stamps, named by their
absolute paths.

The stages compare with top 27 as listed below. Cells are the placed
standard cells without taps and fill, and hold buffers are the instances
named hold followed by a number.

=============================  ======================  ======================
Figure                         Top 27                  Top 28
=============================  ======================  ======================
Placed cells                   41,094                  41,060
Clock tree stage setup, hold   -49.0 ps, +19.8 ps      -26.6 ps, +15.3 ps
Clock tree stage cells, hold   50,580, 6,605           50,556, 6,806
Global route setup, hold       +0.3 ps, +20.0 ps       -23.4 ps, +20.0 ps
Global route cells, hold       51,155, 6,852           51,057, 7,005
Global route overflow          0                       0
Detailed route                 89 min 23 s, 25 passes  100 min 40 s, 39 passes
Routed setup, hold (ECO read)  -19.9 ps, -12.1 ps      -67.6 ps, -15.1 ps
After the ECO stage            +6.7 ps, -3.0 ps        -25.2 ps, -0.4 ps
=============================  ======================  ======================

The detailed route ended with no violation (17,042, 1,766, 1,011, 25, 5,
5, then one to four violations for 32 passes and 0) at a peak of 19.9 GB. The ECO
stage put 75 repeaters on 49 wires and 4 clock buffers at 6 far sinks,
repaired 200 setup endpoints and 53 hold endpoints, legalized 212 new or
resized cells and routed 353 nets again in four passes (3,178, 99, 58,
0), in 49 min 24 s.

4. Global route stage
=====================

Top 28 reached its global route stage at -23.4 ps where top 27 had +0.3
ps, so the stage was read in full before the ECO results came in. The
figures of this section are at the slow corner.

The repair table of the stage closes at -23.4 ps. Its total of -9,452 ps
is the column that sums over start points, and the endpoint total is
-23.4 ps on one endpoint. Read again with global route parasitics, the
database fails on 3 endpoints, at -25.0, -0.6 and -0.4 ps. A first read
with placement parasitics and the platform's clock wire resistance
reported 37 ingress endpoints at up to -44.4 ps. The flow estimates clock
wires on M5, and with that setting the same endpoints pass by 2.4 to 30 ps.

The worst endpoint is a half-cycle scan path, from the lock-up latch
scan_lockup_49412 to the scan input of u_egress/u_west/landing_data[226].
The latch is clocked at 859.2 ps through a capture tree leaf, and the
register at 633.7 ps through the other half of the capture tree. The
latch stands at (431.8, 166.6) um beside its data source in u_commit,
while its load is at (169.1, 177.9) um, 274 um away, so two repeaters and
88.6 ps of wire lie after it on the half cycle. The clock tree stage moves
such a latch's clock to the capture root because its load is a capture
register, and leaves the latch where stitching put it.

A probe on the stage's database, outside the repository, moved that latch
beside its load on the load's clock leaf, with the two repeaters ahead of
it. The latch's output path went from +14.1 ps to +155.7 ps with
placement parasitics, and its input path borrows within the latch. Swapping the RVT clock gates of
the ingress decode stage and the ingress bypass for the SLVT gate, which
the clock tree stage already uses for its copies of the port register
gates, took the three tightest gate enables from +25.8, +7.2 and +2.4 ps
to +48.1, +37.7 and +22.6 ps, and worst hold from +19.5 to +16.4 ps.
Neither change was made to the flow, and neither was run through the
flow's stages.

The probe also read the ingress clock gates. Each of the two decode stage
control gates is clocked about 100 ps ahead of its registers' mean, as the
fence tag gates are at 86 ps, so the 220 ps gap of top 26 does not recur
on these views. The item gate of decode stage 1 is 143 ps ahead, since only
gates of port registers are split into regional copies, and the first
register of one scan chain makes the item gate of decode stage 0 such a
gate in this run.

The ingress skid registers, which are port registers, stand late. At the
global route stage those behind the original skid gates were clocked 52
to 54 ps after the mean of all registers, and those behind the regional
copies of the skid gates 96 to 105 ps after it. The clock tree stage
balances the copies of port register gates toward the mean of all
registers, and that balance ended up to 79 ps above it. Why it overshot
was not traced. These registers set the port register skew of section 5.

5. Sign-off and project checks
==============================

The full sign-off run of top 28 took 40 min 2 s, the drc group 2,390 s
of it. It ended in ``SIGNOFF FAIL`` from one row alone, since the pending
row of the slice LEF check had nothing left to fail and the run asked for
its removal. The row is removed. Every other failure is on the pending
list. The groups that did not pass gave the lines below, with the pending
text cut (``runs/reports/oab_top_28_signoff.txt``).

::

  OPEN  electrical   10 of 19 items passed, 345 s
          fail slew/func/SS: 56 pins over; worst wire20358/A 0.4376 ns
  OPEN  slack        58 of 63 items passed, 356 s
          fail setup/func/SS: -0.025244 ns (at least 0), scan_lockup_49412/Q
            to u_egress/u_west/landing_data[226]$_DFF_P_/SI; 2 of 19209
            endpoints miss
          fail hold/func/FF: -0.00193 ns (at least 0), scan_in[10] to
            scan_retime_in[10]$_DFF_P_/D; 3 of 19206 endpoints miss
  FAIL  macros       19 of 20 items passed, 659 s
          fail pending/lef/oab_slice: nothing fails under the pending row
            oab_top:macros:lef/oab_slice: remove the row
  OPEN  clocks       18 of 24 items passed, 1040 s
          fail port_skew/func/SS/clk: 0.093819 ns (at most 0.044445),
            u_ingress/g_stream[1].u_skid.g_entry[0].stored[118]$_DFF_P_/CLK
            at 0.7683, mean 0.6745; 290 of 1243 port registers over
  OPEN  drc          3 of 4 items passed, 2390 s
          fail rule/M4.W.3: 225 of 'M4 vertical width may not be an even
            integer multiple of its minimum width'

The figures compare with top 27 as listed below.

==============================  ======================  ======================
Figure                          Top 27                  Top 28
==============================  ======================  ======================
Setup, worst                    +6.7 ps                 -25.2 ps on 2
Hold, worst                     -2.3 ps on 1            -1.9 ps on 3
Port register skew, slow        50.7 ps on 20           93.8 ps on 290
Clock slew, typical             68.7 ps at 2 pins       pass
Slew pins, slow                 81                      56
Slice LEF check                 12 differences          pass
IR drop VDD, VDD_AGG, VSS       1.04%, 0.43%, 1.43%     1.11%, 0.43%, 1.37%
Power, fence storm              413.5 mW                413.0 mW
DRC                             225 M4.W.3 (tool row)   225 M4.W.3 (tool row)
==============================  ======================  ======================

The worst setup miss is the path of section 4, whose half cycle carries
274 um of wire that the ECO stage's repair could not shorten. The second
is u_bist.top_fail[7] at -2.3 ps, from the egress output register
u_egress/u_output/entry1_data[444], a BIST compare path of the kind that
was worst at the clock tree stage (u_bist.top_fail[6] at -26.6 ps). The VSS worst point is now the header register
file, at 9.61 mV, and the sums with slice 17 are 1.09% on VDD_AGG and
2.00% on VSS, against 2.4%. The 225 DRC markers all lie on the slice
memory rails, as ``make black-box-markers`` reports (``225 of 225 M4.W.3
markers lie on a black box's M4 supply rail``).

The project's gate-level checks ran on the final netlists of top 28 and
slice 17 with the cell models of commit 30833ae, with the results below.

=====================  ====================================================
Check                  Result
=====================  ====================================================
``make four-state``    ISO PASS, 8,396 flops, latches and clock gates
``make scan-flush``    FLUSH PASS, 20 chains, none failing, 5,618 shift
                       cycles
``make bist-gate``     BIST PASS, BIST_RESULT 0x00000000
``make scan-capture``  CAPTURE PASS, 20 chains, 2,677 shifts each way
``make flat-timing``   FLAT FAIL in 9 of 9 sessions (673 s), setup -25.2
                       ps on 26 endpoints at the slow corner, hold -21.7
                       ps on 244 at the fast corner
=====================  ====================================================

Flat timing fails setup at the slow corner on 26 endpoints, the worst
the lock-up latch path of the top's own sign-off. The other 25 were not
listed. At the fast corner a further session outside the repository, a copy of the check's
script with a listing added, grouped the 244 hold endpoints of func as
below. The worst is scan_in[10] into scan_retime_in[10], clocked at 458.6
ps against the 376.7 ps from which the input budget counts.

=====================================================  =========
Hold endpoints, func, fast corner                      Count
=====================================================  =========
rec0_data into the ingress skid registers              127
rec1_data into the ingress skid registers              109
scan_in into the scan input retime flops               6
scan_in into the first stage of two chains             2
=====================================================  =========

These are the port registers that the skew miss names, and in the flat
netlist the slices' registers also move the mean arrival that the port
budgets count from (*Clean rebuild at the APB handshake mend*).

6. Not done
===========

Neither probe change of section 4 went into the flow, so the lock-up latch
path and the late ingress skid registers stand as they were routed. The
top was not built on the slice's final Liberty views from its floorplan,
so ``make signoff`` has still not run end to end. The bist_gate check
runs BIST with bist_start held to the end, and no gate-level run clears it
early.
