==========================================
Top port registers on the trunk
==========================================

1. Cause
========

At the top's clock tree stage on the trunk (run table top 10) the
registers that drive output ports lay 648 to 855 ps and those fed by input
ports 497 to 729 ps about a register mean of 698.4 ps at the slow corner.
The window is 30 ps. Two causes were read from the clock paths.

* One clock gate clocks all 577 egress port registers, and its registers
  span 182.5 um of the east edge. The four ingress skid gates each clock
  144 registers spread over 91 to 116 um, and each sat 82 to 92 um from
  its registers' centre.
* The tree builder balances a gated subtree against the ungated registers
  with chains of its own delay buffers. A gate that hangs low on such a
  chain stays late, and a copy of a gate keeps the original's ICGx1, which
  at the far south east corner drove its subtree's first buffer with 79 ps
  of slew.

2. Fix
======

``flow/clock_gates.tcl`` and the top's clock tree scripts of commit
aea8a0a do the following.

* The gates in front of the port registers are found by timing query, from
  every input port and to every output port, the scan ports included, since
  the first and last flops of a chain are port registers as well. The 8
  gates found clock 1,157 port registers, and 174 port registers are
  ungated.
* Only those 8 gates are copied by region (30 um radius, at least 16
  registers a copy), which gave 35 copies. Copying all 56 gates of the top
  had made the whole tree 208 ps deeper (run G of *Clock structure at the
  top's clock tree stage*).
* After the root delay, every copy is balanced against the mean of all
  registers. An early copy takes BUFx4 buffers. A late copy is fed through
  a new buffer from the net further up its branch that brings it nearest
  the mean, or else is sized up one ICG size.

3. Runs
=======

Every run below started from one placed top of this session, built on the
slice's views from its clock tree stage (run table slice 14, insertion
333.2 / 357.9 / 429.1 ps at the slow corner). Figures were read at the
clock tree stage with the clock wires on M5, as the stage estimates them.
The port figures come from the arrivals that the port budgets use, midway
between early and late latency.

====  ===============================================  ========  ========  ===========  ===============================
Run   Change                                           Setup     Hold      Hold         Port registers, slow
                                                       (ps)      (ps)      buffers
====  ===============================================  ========  ========  ===========  ===============================
12    5 port gates (scan ports left out) copied,       -14.7     -34.5     9,401        704 to 770 ps about 716.7 ps,
      balanced before the root delay against the                                        2 outside 30 ps
      ungated registers
13    as 12, port registers on a root of their own     stopped   stopped   not counted  register tree 348 ps later than
                                                                                        the slice side, stopped
14    8 gates with the scan ports, balanced after      -0.8      -34.5     8,869        663 to 730 ps about 680.6 ps,
      the root delay against all registers                                              92 outside 30 ps
15    as 14, late copies fed from further up their     -6.8      -34.5     8,794        663.1 to 711.7 ps about
      branch or sized up                                                                680.1 ps, 36 outside 30 ps
====  ===============================================  ========  ========  ===========  ===============================

Run 12 left two registers 53 ps late. They are the head and tail of scan
chain 17, clocked by a fence tag gate whose branch carries eleven of the
builder's delay buffers, and they count as port registers through
scan_in and scan_out. Run 13 moved the port gates and ungated port
registers to a root buffer of their own at the split, as the capture
registers are. The builder then balanced the register tree to the new
root's subtree and made it 348 ps later than the slice side (against 118
ps in run 12), so the run was stopped and the idea dropped.

In run 14 the skid gates that keep the original net and the egress copy
at the south east corner stood up to 57 ps late against the mean, and no
balance step could move them. Run 15 fed 13 late copies from further up
their branches in its first round, gave 11 of those buffers back in the
second when they overshot, and sized the rest up. The balance closed at
-8.7 to +38.8 ps on the late-arrival figure that it uses. Its report lines
follow.

::

    [INFO FLW-0929] port registers: 1157 behind 8 clock gates, 174 ungated
    [INFO FLW-0927] round 1: 43 clock inputs against 717.2 ps, -23.6 to +58.2 ps, 5 early took 5 buffers, 20 late gave back 0, upsized 7 and moved up 13
    [INFO FLW-0927] round 2: 43 clock inputs against 717.9 ps, -8.9 to +43.6 ps, 0 early took 0 buffers, 17 late gave back 11, upsized 6 and moved up 0
    [INFO FLW-0928] 43 clock inputs against 717.7 ps, -8.7 to +38.8 ps

4. Results
==========

The table below compares the port registers of top 10 with run 15 at the
slow corner.

====================================  ==================  ==================
Figure                                Top 10              Run 15
====================================  ==================  ==================
Register mean                         698.4 ps            680.1 ps
Registers driving output ports        648 to 855 ps       663.1 to 711.7 ps
Registers fed by input ports          497 to 729 ps       664.0 to 699.2 ps
Worst offset from the mean            +157 ps             +31.6 ps
Setup after the stage's repair        -22.2 ps            -6.8 ps
Hold after the stage's repair         -32.9 ps            -34.5 ps
====================================  ==================  ==================

Run 15 meets the 5% window of the sign-off clocks check (44.4 ps) at this
stage. The 30 ps aim is missed by 1.6 ps on 36 egress port registers of
two copies whose branches end in long wires to the south east corner.
Run 14's global route had no overflow, and its repair ended in 31
minutes with no setup or hold endpoint left in its own report (653 hold
buffers in the last pass), where top 11's repair had not finished.

5. Run 15 routed and signed off without its ECO stage
=====================================================

Run 15 was routed with no router violation. Its ECO stage was stopped for
memory while the slice's ECO and a CI trial ran beside it, so the final
report and GDS were made from the routed database itself, with the routed
slice's views of run table slice 14 put in place of the clock tree stage
views. A full ``signoff run`` of that database was read while its drc
check still ran. The table below lists what it reported.

==========================  =============================================================
Check                       Result
==========================  =============================================================
slack                       setup -88.2 ps on 382 endpoints, hold -17.4 ps on 48
                            (scan_in[14] to its retiming flop, fast corner)
clocks                      port skew 56.7 ps at the slow corner (54 of 1,243 port
                            registers over 44.4 ps), clock slew 208 ps at 100 pins of
                            the pclk domain
electrical                  969 slew pins at the slow corner, 25 ports without a buffer
ir                          passes: VDD 7.73 mV (1.10%), VSS 11.1 mV (1.59%) against
                            1.6%, read from the tool's logs
crossings, structure, sdc   pass
lvs                         1 short, apb_prdata[1] into u_slice1
macros                      the slice LEF differs from the one the layout was made with
equiv, rtl                  16 and 670 registers differ from the netlist and the RTL
drc                         not read
==========================  =============================================================

The short and the LEF difference follow from the swap: the routed slice's
abstract has obstructions on more layers than the one the top was routed
against. The port skew on routed wires is 56.7 ps against the 31.6 ps read
at the clock tree stage, and the gap was not traced. The equivalence and
RTL differences were not traced in this session. Setup, hold and
electrical are what the ECO stage exists to repair.

6. What failed or was not checked
=================================

* The figures of section 3 are at the clock tree stage on placement
  parasitics. Section 5 is a sign-off of a mixed database and no sign-off
  of the design.
* Run 15's ECO stage did not complete, and its drc check was not read.
* The slice views are those of its clock tree stage. The top has not been
  built on the routed slice's views of this session.
* The worst hold path of runs 14 and 15 (-34.5 ps at the stage) was not
  traced before global route, whose repair closed it in run 14.
* The diagnosis scripts that printed the clock paths and the port register
  lists were run by hand and are not part of the flow.
