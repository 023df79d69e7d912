======================================
Hold classes at the clock tree stage
======================================

1. Runs
=======

The hold buffers of the clock tree stage were sorted by the endpoint that
each one protects, following its output through further hold buffers and
gates to a scan input (SI of an SDFH), a macro input, a register input fed
from an input port, or another register input. The worst hold slack of
each class before repair was then read on the same database with every
hold buffer taken out again, at the fast corner with placement parasitics
and M5 clock wires, as the stage itself times. That slack matches the
first line of the stage's own hold repair table in every run below.

The databases read were the slice's second build and the top's run 8 of
*First full pass*, and slice builds through the clock tree stage
(``make slice-cts``, 4 threads to placement and 8 for the tree) from one
export of commit 60eeb1a, before and after the changes of section 3.

2. Classes before the fix
=========================

The slice's second build inserted 11,986 hold buffers from a worst slack
of -67.9 ps. The export of commit 60eeb1a gave the lines below.

::

    [INFO RSZ-0046] Found 8131 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -82.821 | -37339.055 | u_append/g_record[4].u_ram/u_macro/wd_in[12]
    [INFO RSZ-0032] Inserted 12491 hold buffers.

Scan shift paths took 83% of the buffers. Of 5,784 scan inputs under the
flow's 20 ps hold margin, 4,223 are fed by a flop behind another clock
gate, and these hold all but 6 of the 1,807 negative ones. The stitcher
cut the scan flops of one clock into vertical strips regardless of their
clock gates, so neighbours on a chain hopped between gated branches that
share no clock path below the root.

The record macros were the second class. Their clock pins hung on an
ungated leaf, clocked at the fast corner about 40 ps after the gated
registers that hold their write data, so every write data input needed
the macro's 50 ps of hold and that skew in buffers.

The top's run 8 holds 18,315 instances named ``hold*`` (its log reports
5,202 inserted hold buffers), of which 11,724 protect scan inputs, 4,038
macro inputs, 1,245 registers fed from input ports, 735 other register
inputs and 545 paths from slice outputs. Before repair its worst scan
input stood at -168.5 ps, and 1,498 of its 1,530 negative scan inputs
were again fed across clock gates. The 188 scan inputs still failing
after repair, down to -104.1 ps, are all of that kind.

3. Fix
======

The stitcher now orders the scan flops of one clock by clock gate group
and cuts that sequence into chains of unchanged length. Before the clock
tree is built, each chain is ordered again by the final placement within
its groups, and a lock-up latch (DLLx1, open while its clock is low,
clocked from the launching flop's clock net) drives the scan input at
every change of group. At the top, latches also drive the slice scan
inputs and follow the clamps on the slice scan outputs.

A memory whose inputs come mostly from registers behind one clock gate
is now clocked through a buffer from that gate's clock input, halfway
between gate and memory. Two other placements were tried first. A buffer
on the branch above the nearest leaf, beside the pin, gave 8,671 hold
buffers and left the record macros clocked 40 to 60 ps after their write
data. The same buffer beside the leaf's own buffer gave 10,463 and a worst
slack of -138.7 ps before repair.

The tree is characterized to the 60 ps clock slew limit. A build with
that setting and the tree builder's level balancing, and one with
neither, wrote the same database, so neither binds in this tree. The
level balancing was dropped. The tree builder takes no skew target.

4. Results
==========

The table below gives the slice's classes before and after the fix, with
the buffers that the stage inserted and the endpoints under the 20 ps
margin before repair (negative ones in brackets).

=========================  =========  =========  ================  ================  =========  =========
Class                      Buffers    Buffers    Under margin      Under margin      Worst      Worst
                           before     after      before            after             before     after
=========================  =========  =========  ================  ================  =========  =========
Scan, other clock gate     10,307     5,756      4,223 (1,801)     3 (1)             -60.6 ps   -18.2 ps
Scan, same gate                                  751 (6)           2,621 (16)        -5.1 ps    -16.0 ps
Scan, same leaf                                  810 (0)           2,969 (0)         +12.4 ps   +13.6 ps
Macro inputs               1,044      294        1,117 (722)       483 (100)         -82.8 ps   -17.4 ps
Inputs from ports          918        1,030      300 (286)         300 (287)         -49.5 ps   -40.6 ps
Other register inputs      222        14         934 (28)          51 (0)            -4.2 ps    +14.7 ps
Total                      12,491     7,094      8,131 endpoints   6,457 endpoints   -82.8 ps   -40.6 ps
=========================  =========  =========  ================  ================  =========  =========

The stage's own figures follow.

=====================================  ============  ============
Figure                                 Before        After
=====================================  ============  ============
Hold buffers                           12,491        7,094
Hold WNS after repair, fast            -1.9 ps       +7.5 ps
Setup WNS after repair, slow           -0.0 ps       +1.0 ps
Lock-up latches                        0             39
Slice chain lengths                    2,011, 2,012  2,011, 2,012
=====================================  ============  ============

The scan buffers that remain fill the 20 ps margin on neighbours of one
group whose slack is between 0 and 20 ps, mostly on one leaf. The 16
negative ones lie in gated trees whose leaves differ by up to 46 ps, such
as that of ``u_seal/g_gather[2]``. The three scan inputs still counted
across clock gates are chain heads fed from the scan_in ports, and the
worst of them (-18.2 ps) has the cause of the port inputs below. A latch
path has half the clk period to spare in the functional modes.

::

    Startpoint: scan_lockup_44998 (negative level-sensitive latch clocked by clk)
    Endpoint: u_seal/g_gather[2].odd_word[123]$_DFF_P_
           432.6   slack (MET)

``scripts/scan_flush.sh`` passed all 20 chains on the slice netlist of
the fixed clock tree stage with the top's netlist of run 8, and on the
same slice netlist with the top's placed netlist of run 8 after its 106
latches were added. With one slice latch's clock tied high it failed on
the four chains through that latch.

::

    chains 20, failing 0, preamble 2781 cycles, 5626 shift cycles
    FLUSH PASS

5. What remains and what was not run
====================================

Registers fed from the slice's input ports are now the largest class
with negative slack before repair. The slice's constraints give those
ports no minimum input delay beyond the mean clock arrival, which leaves
out the clock to output time of the top's launching register, so every
slice register clocked after the mean needs buffers.

The top's clock tree stage was repeated on the placement of run 8 while
its floorplan is being redesigned, so only its hold classes and buffer
count are judged (section 6), and its setup was not worked on. Clock slew at the typical corner,
equivalence with the latches in place and the routed stages were not
run.

6. Top
======

The top's clock tree stage was run again on the placement of run 8 with
the scripts of section 3 and the slice views of *First full pass*. The
latches came to 74 in the top's own chains and 32 at the slice scan pins,
and the four egress FIFO data macros were clocked from the FIFO's write
gate. The table below compares the hold buffers by class.

=========================  ===========  ===========
Class                      Run 8        Again
=========================  ===========  ===========
Scan inputs                11,724       6,343
Macro inputs               4,038        809
Inputs from ports          1,245        1,398
Paths from slice outputs   545          760
Other register inputs      735          1,626
Clock gates and others     28           66
Total                      18,315       11,002
=========================  ===========  ===========

Hold repair started from -103.3 ps (run 8: -168.5 ps) and ended at
-51.1 ps (run 8: -104.1 ps). No scan or macro input fails after repair.
All 97 endpoints still failing are top registers fed from slice outputs,
such as ``u_egress/u_west/landing_data[282]``, so the slice boundary's
clock balance is the next cause to fix. Setup ended at -184.1 ps (run 8:
-49.4 ps) on the bounded crossing from ``pwr_agg_ok``, whose input delay
counts from the mean register clock arrival, about 830 ps. The tree builder
inserted 116 delay buffers to balance the registers against the slices'
insertion delay, against 78 in run 8, and a run without the slew setting
inserted the same 116. That cause was not traced further.

``scripts/scan_flush.sh`` passed all 20 chains on the netlists of both
repeated clock tree stages, the slice's and the top's.
