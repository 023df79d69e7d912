==========================================
Top rebuilt on the routed slice's views
==========================================

1. Purpose
==========

Top 15 was placed and routed on the slice's views from its clock tree
stage, and its final report was read with slice 14's routed views put in
place afterwards (*Top port registers on the trunk*, section 5). That
swap left an LVS short and a LEF difference, and the ECO stage was
stopped for memory. Top 16 is the top built from placement on slice 14's
routed views after its ECO stage, the views that `make signoff` hands to
the top. Its slice insertion at the slow corner is 323.7 / 349.2 /
443.3 ps (minimum, mean, maximum) and at the fast corner 187.4 / 213.5 /
290.4 ps.

2. Causes found in top 15 and fixed before the run
==================================================

Three faults of the flow were read from top 15's sign-off and its logs.

* **Port buffers removed with every other buffer.** After global
  placement the flow removes the wire buffers between the scan ports and
  the retime flops. It passed `remove_buffers` one list, which matched no
  cell (STA-0349 on every name), and the resizer then removed all 13,780
  buffers of the design, the 1,027 port buffers among them. 25 ports met
  logic with no buffer at sign-off. The wire buffers now go by the timer's
  own netlist edits, the port buffers stay, and `scan_mode`, which
  `buffer_ports` passes over for its case analysis, takes a buffer at its
  pin (commits 60058f5 to 04eec8d).
* **pclk leaves far from their registers.** The tree builder lays an
  H-tree over each clock's sinks. The 265 pclk registers spread over
  300 um of the die, and its leaf buffers sat 60 to 152 um from the
  registers that they drive. The leaf wire gave 208 ps of clock slew at
  the typical corner at 100 pins. After the tree, each leaf buffer further
  than 20 um from the centre of its sinks moves there (commit 60058f5).
* **ECO detailed route fallback.** The slice's ECO route stopped twice on
  DRT-1231, and the whole-block reroute that followed stayed at 4,077
  violations. Each stop now reroutes the nets of the stopped cell only, up
  to five attempts. Hold misses that the repair leaves for want of setup
  margin take a delay buffer at the data pin, chosen from fixed gains and
  costs (commit 7b0d664).

3. Placement and clock tree stage
==================================

With the port buffers kept, the placement's slew repair found 86 slew and
2 capacitance violations where top 15's found 1,054 and 65, and the setup
repair at placement closed at +8.1 ps where top 15's closed at -19.9 ps.

At the clock tree stage the register tree alone came out 107.9 ps later
than the slice pins plus the slices' mean insertion, so the root delay
step put four BUFx4 on each slice branch. The figures after it follow.

===========================  ============================  ============================
Figure                       Slow                          Fast
===========================  ============================  ============================
Slice clock pins             348.5 to 350.0 ps             209.1 to 209.9 ps
Slice insertion (mean)       349.2 ps                      213.5 ps
Top registers                641.6 / 700.8 / 842.2 ps      394.7 / 430.7 / 491.3 ps
Capture registers            658.8 / 669.3 / 680.7 ps      390.6 / 399.0 / 406.9 ps
Port registers, output       677.8 to 718.8 ps             not read
Port registers, input        676.2 to 729.5 ps             not read
===========================  ============================  ============================

The port figures are the arrivals of the registers on port paths at the
slow corner against a register mean of 700.1 ps, all within 30 ps. The
43 port gate inputs were balanced to -14.1 to +14.6 ps of 737.8 ps. 25 leaf
buffers moved to their sinks, the furthest 151.3 um.

Setup missed by 34.0 ps at the enables of three egress port gate copies,
from ``egr_ready``. The worst copy, ``region12_u_gate`` at the south east
corner, hung on a leaf of the register tree 222 um away, through a chain of
wire buffers along the spine. Its clock pin saw 214 ps of slew at the slow
corner, which raised the gate's setup time to 106.3 ps. Hold closed at
+1.4 ps with 8,256 hold buffers.

4. Global route
===============

Global route had no overflow (938,939 um). Its repair closed at -357.3 ps
on 7 endpoints, all scan input paths in the functional mode. The worst is
the first flop of the top's chain 18, ``u_fence/u_tags/g_source[12]
.stored[2]``, whose scan input wire from ``scan_in[18]`` at the south edge
ran through wire buffers that placement had put for the chain's order
before stitching, one of them at (475.0, 10.0 um), 270 um off the path.
Hold closed at +17.2 ps against the repair's 20 ps margin (RSZ-0064) with
8,814 hold buffers.

5. Fixes of the clock tree stage, top 17
========================================

Two steps were added to the top's clock tree stage (commit d339d20) and
run on top 16's placement.

* After the chains are stitched again, the wire buffers between the port
  buffers of the top's chain ports and the first and last elements go (17
  of them), and the repair that follows buffers the new wires.
* After the balance, a gate clock pin more than 60 um from its driver
  takes a BUFx4 beside it (one pin, 221.8 um). Put ahead of the balance,
  the step was undone by it, since the balance fed the padded gate from
  the net above the new buffer again.

The comparison at the clock tree stage follows.

=======================  ==================  ==================
Figure                   Top 16              Top 17
=======================  ==================  ==================
Setup WNS / TNS          -34.0 / -62.6 ps    0.0 / 0.0 ps
Hold WNS                 +1.4 ps             +1.4 ps
Hold buffers             8,256               8,297
Cells                    53,901              53,939
=======================  ==================  ==================

Top 17's global route then had no overflow and its repair closed hold at
+19.1 ps with 9,568 hold buffers, but the scan input paths still read
-267.2 ps at global route. Removing the stale wire buffers was therefore not
enough. The wire from ``scan_in[18]`` runs up the south channel, which has
no rows for buffers, and then 150 um along the spine to the chain's first
flop; the chain start belongs at the channel mouth. Top 17 was not routed.

6. Detailed route and ECO stage
===============================

Top 16's detailed route ended with no violation after 69 min 00 s at
20.0 GB on 8 threads. Read on extracted parasitics before the ECO stage,
setup missed by 31.4 ps (TNS -529.3 ps) and hold by 28.4 ps (TNS
-489.6 ps), against -88.2 ps and -16.7 ps for top 15. The global route's
-357.3 ps on the scan input paths does not appear on the routed wires.

The ECO stage first stopped with RSZ-3017: a repeater was asked for on the
wire from a slice output to its clamp, a net that stays unbuffered and is
marked dont_touch. The repeaters and the hold buffers now pass over
dont_touch nets (commit 66e604b), and the stage ran again. It added 228
repeaters on 424 wires and 207 hold buffers, legalized 675 new or resized
cells and routed 1,230 nets again. The new delay buffer step found no hold
miss left after the repair. Its detailed route stopped once on DRT-1231 at
``u_ingress/g_decode[1].stored_record[77]/D`` in its third pass, about 45 minutes
in, and the second attempt came down from 5,998 to 708 violations in four
passes and stayed at 708 for the remaining 60 passes. The stage took about
2 h 4 min.

==================================  ==========================  ==========================
Figure                              Routed, before the ECO      After the ECO
==================================  ==========================  ==========================
Setup WNS / TNS, slow               -31.4 / -529.3 ps           -36.4 / -94.6 ps
Hold WNS / TNS, fast                -28.4 / -489.6 ps           -29.5 / -45.4 ps
Router violations                   0                           708
==================================  ==========================  ==========================

The ECO database is therefore not clean, and the sign-off run below reads
the routed database without the ECO stage, built to GDS by the final stage
alone (a copy of the build of commit 04eec8d, not a make target).

7. Sign-off of the routed top
=============================

A full ``signoff run signoff/oab_top.toml --record`` read the routed
database of top 16 without its ECO stage, from the build copy at commit
04eec8d. Its verdict is ``SIGNOFF FAIL``: 18 groups passed. The groups
size, equiv, gatesim and routing stopped with errors and were not judged;
routing's router exited with signal 9, killed for memory while the top's ECO
stage and a CI trial ran beside it, and the others most likely for the same
reason, which was not checked. DRC fails on 225 markers of rule M4.W.3 (an
M4 vertical width that is an even multiple of the minimum), the first at
(29.69, 256.33 um), not traced. levels stays open because the slice has not
passed. The other groups follow.

============  ===========  ==============================================================
Group         Result       What it found
============  ===========  ==============================================================
placement,    pass         LVS passes with no short (top 15's swap short is gone), and
structure,                 the slice abstract matches the one the layout was made with.
crossings,                 IR drop passes.
design,
bench,
coverage,
grid,
parasitics,
corners,
macros,
power,
mutants, ir,
exceptions,
constrained,
sdc, lvs
electrical    open         10 of 19. 128 pins over the 320 ps slew limit at the slow
                           corner, worst ``wire12077/A`` at 582.9 ps. No port lacks its
                           buffer now (25 on top 15).
slack         open         55 of 66. Setup -31.4 ps at the slow corner on 50 endpoints,
                           worst ``u_egress/u_arbiter.head_destination[3]`` to
                           ``u_egress/u_fifo/write_data[120]``. Hold -28.4 ps at the slow
                           corner from ``scan_in[10]`` to its retime flop, and -28.4 ps
                           at the fast corner on 46 endpoints, worst
                           ``u_egress/u_output/entry0_data[69]`` to ``egr_data[69]``.
clocks        open         17 of 24. Clock slew 71.3 ps at 14 pins at the typical corner,
                           worst ``u_regs.u_apb.apb_prdata[29]`` (208 ps at 100 pins on
                           top 15). Port register skew passes at the slow corner and
                           misses at the typical and fast corners, 47.4 ps and 54.7 ps
                           against 44.4 ps on 18 of 1,243 port registers, worst
                           ``u_egress/u_output/egr_data[86]``.
rtl           fail         709 registers and 1,367 macro inputs not paired. This
                           database predates the RTL change of commit 8cbc53b made for
                           this check.
============  ===========  ==============================================================


8. What failed or was not run
=============================

* The ECO stage's detailed route left 708 violations, so no clean ECO
  database exists. The remaining router violations were not read by
  class.
* Top 17, with the clock tree fixes, was not routed.
* The sign-off groups size, equiv, gatesim and routing were not judged
  (errors, routing killed for memory), the DRC markers were not traced,
  and the project checks
  (flat timing, four-state, scan flush, BIST gate, scan capture) were not
  run on these netlists.
* The RTL of commit 8cbc53b has not been built past synthesis, so the rtl
  group's result on it is not known.
* Slew, port skew at the typical and fast corners, the pclk leaf slew that
  remains (71.3 ps) and the scan input hold at the retime flops were not
  traced further.


9. DRC markers traced
=====================

The sign-off list of top 16 gives 225 markers of rule M4.W.3, each an edge
0.096 um tall on M4. The first, at (29.694, 256.280 um), lies inside
``u_slice0`` at (28.542, 30.288 um) in slice coordinates, on the lowest
supply rail of the register file of bank 0 (slice coordinates 21.384 to
29.744 um across, from 30.240 um up). The register file's supply pins are
M4 rails 0.096 um tall at a 0.768 um pitch, and the slice's grid lands its
M5 straps on them by vias of 0.216 by 0.096 um, whose M4 cover ends
inside the rail. The markers at 29.478 and 29.694 um are the two ends of
the cover of one VSS via, read from the slice database of run table
slice 14.

In the slice's own run the deck reads each kit memory as a black box drawn
with its LEF pins, so the via covers merge with the rails. In the top's run
only the memories placed at the top are drawn so, and the slices' memories
are empty cells, which leaves each via cover standing alone with edges of
four minimum widths. This is a limit of the sign-off command, listed as
the pending row of rule M4.W.3 with reason ``tool:``.

The stand-in is ``make black-box-markers``, which places every marker of
the rule against the M4 supply rails of the kit memories found in the
top's GDS. The following table gives its result on top 16's sign-off list.

=================================================  ===========
Register file origin in the top, slice             Markers
=================================================  ===========
(22.536, 256.232 um), ``u_slice0``                 58
(241.404, 256.232 um), ``u_slice1``                104
(71.622, 143.368 um), ``u_slice2``                 60
(22.536, 143.368 um), ``u_slice2``                 3
Total                                              225
=================================================  ===========

With one marker moved 6 um off its rail the check reports it and fails
(224 of 225). The deck ran on 384 of the top's 1,920 windows, so other
rails may hold markers of the same kind that this run did not draw.


10. Project checks on the routed top
====================================

The project's own checks ran on the final netlist of top 16 routed
without its ECO stage (the database that section 7 signed off) with
slice 14's final netlist, with the commands of ``flow/checks.mk`` from a
scratch driver that points them at those two builds. The following table
gives their results.

=================  ========  ==============================================
Check              Result    Figures
=================  ========  ==============================================
four-state         pass      ISO PASS, simulation 41 s
scan-flush         pass      20 chains, 0 failing, 5,626 shift cycles
bist-gate          pass      BIST PASS, simulation 116 s
scan-capture       pass      20 chains, 0 failing, 2,681 shifts each way
flat-timing        fail      9 of 9 sessions with violating endpoints
=================  ========  ==============================================

Flat timing read both netlists with each copy's parasitics. Its worst
figures follow the top's own: setup -31.4 ps at the slow corner in the
functional modes (164 endpoints, TNS -1,798.8 ps), hold -7.4, -12.9 and
-28.4 ps at the slow, typical and fast corners in every mode. Paths
through the slice output pins read -5.0 ps of setup at the slow corner in
the functional mode. These paths were not traced further.
