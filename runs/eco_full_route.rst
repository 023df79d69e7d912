=========================================
ECO stage on the global-routed database
=========================================

1. Scope
========

This record covers the changes to the ECO stage of branch
``eco-full-route`` (commits 43700f7, b92b4ab and 25f3b12, merged into
main), their runs on top 18 and slice 15, and the shift mode's reset
exception (commit fbaa197).

2. The ECO stage's route
========================

Until now the stage repaired the routed database, destroyed the wires of
every net whose pins had changed, and let the detailed router route those
nets among the kept wires. That route never finished clean on a level.

=========  =================================================================
Run        What the incremental route did
=========  =================================================================
Slice 14   Stopped on DRT-1231 at an untouched scan flop's SE pin, then
           at another cell's D pin; a whole-block reroute on the routed
           database with the kept guides stayed at 4,077 violations.
Top 16     Stopped on DRT-1231 at an untouched D pin after 45 min; the
           second attempt held 708 violations for 60 passes.
Top 18     Reached 835 violations after two passes, stopped on DRT-1231 at
           ``u_egress/u_arbiter.queued_record[123]/SE``, and its second
           attempt was stopped unfinished after about 2 h 30 min.
=========  =================================================================

The router's log of top 18 shows why the incremental route saved nothing.
Its first pass over the routed database took 20 min 20 s and left 4,858
violations for 1,049 changed nets. The flow's own route of the same top
took 19 min 50 s for its first pass and ended clean after eight passes in
67 min 26 s.

::

  ECO, pass 0     [INFO DRT-0267] cpu time = 02:32:18, elapsed time = 00:20:20, memory = 20020.95 (MB)
  Flow, pass 0    [INFO DRT-0267] cpu time = 02:28:58, elapsed time = 00:19:50, memory = 16377.17 (MB)

The stage now extracts the routed database as before, and repairs the
global-routed database, which holds the same cells in the same places,
with the routed wires' parasitics for every net that the repair leaves
alone. The changed nets get global routes from the incremental global
router, and the whole level is then routed from its guides, as the flow's
route stage does. The retry on DRT-1231 is gone, since a pin without an
access point would stop the flow's own route too.

3. Clock sinks and hold buffer units
====================================

Two smaller changes came with it (commit b92b4ab).

* **Far clock sinks.** On top 18, two repeaters that the repair after the
  tree had put on pclk nets at y = 312 um clocked the APB registers at the
  north edge, 80 um away, with 101.7 ps of clock slew at the typical
  corner against 60 ps. The stage now gives each group of flops or
  latches that lie more than 30 um from their clock driver and see more
  than 60 ps of slew at the slow corner a BUFx4 at their centre, one for
  each 20 um bin. On top 18 that is 9 buffers for 28 sinks. A first
  version without the slew test took 28 buffers for 66 sinks, many of
  them lock-up latches and retime flops whose slew was within the limit.
* **Units of the delay buffer step.** A pin property comes in the
  Liberty's unit (ps), and a path end's slack in seconds. The step read
  hold misses as path end slacks times 1000, about 1e-8 ps, and setup
  slack as a pin property times 1000, so any hold miss left by the repair
  would have taken the smallest buffer regardless of setup. Both now come
  from the pin's properties. The step had found no miss on any run that
  got this far, so no earlier result depended on it.

A trial of the stage on a copy of top 18's databases, stopped before the
detailed route, found the clock step's 9 buffers and otherwise the same
repair as the full run of section 4.

4. Top 18 through the new stage
===============================

The stage ran on top 18's routed database (run table top 18, built with
the flow of commit 8172757 on slice 14's views) with the flow of commit
b92b4ab, from ``make top-eco`` in the build folder of that run. Its repair
closed as follows.

::

  [INFO FLW-0963] 224 repeaters on 355 wires of failing paths and slew violators
  [INFO FLW-0966] 9 clock buffers for 28 slow sinks further than 30 um from their driver
  [INFO RSZ-0032] Inserted 25 hold buffers.
  [INFO FLW-0960] 620 new or resized cells to legalize, 57729 locked
  [INFO FLW-0961] 1085 nets changed, 16 of them clock nets

The detailed route from the guides went through 13,142, 1,877, 1,140,
46 and 4 violations to none, in 72 min 16 s on 8 threads at a peak of
22.3 GB, against 12,152, 1,810, 1,062, 48 and 6 on the flow's own route.
The whole stage took 1 h 26 min. This is the first ECO database of either
level that the router left clean. The final stage then built its GDS, and
sign-off ran on it in two ``--only`` runs. The before column is the
sign-off of the routed database without an ECO stage
(*Top 18 at the RTL of commit 8cbc53b*, section 6).

======================================  ==========================  ==========================
Figure                                  Routed, no ECO stage        After the ECO stage
======================================  ==========================  ==========================
Setup WNS, slow                         -48.7 ps                    -169.8 ps
Setup endpoints missing, TNS, slow      43, -288.6 ps               17, -612.4 ps
Output setup, slow                      -39.0 ps, scan_out[12]      -30.5 ps, rec1_ready
Hold WNS, slow / typical / fast         -26.1 / -28.5 / -31.8 ps    -21.6 / -25.8 / -31.5 ps
Shift mode hold or removal, slow        -71.6 ps (removal)          -21.6 ps (hold)
Slew pins over 320 ps, slow             116, worst 558.7 ps         78, worst 457.2 ps
Clock slew, typical                     101.7 ps at 26 pins         79.8 ps at 5 pins
Port register skew, slow                61.6 ps, 103 registers      61.6 ps, 92 registers
IR drop VDD / VSS                       1.115% / 1.598%             1.124% / 1.599%
Power, typical                          77.1 mW                     77.2 mW
LVS, IR, crossings, sdc, exceptions     pass                        pass
Router violations                       0                           0
DRC                                     225 M4.W.3, tool row        225 M4.W.3, tool row
======================================  ==========================  ==========================

The ECO stage cleared most of what it aims at. Fewer endpoints miss setup,
a third of the slew pins are gone, and the clock step took the clock slew
misses from 26 pins to 5. The 5 left are the flops of
``clknet_leaf_172_clk_regs``, which sit within 9 um of their leaf buffer,
so the miss there is the leaf's load and not its reach. The shift mode's
removal miss is gone by the constraint change of section 6. The top's drc,
tried again at this version of ``signoff``, found the same 225 markers of
rule M4.W.3, and ``black_box_markers.py`` placed all 225 on the supply
rails of the slices' register files (``BLACK BOX MARKERS PASS``). The
rtl and equiv groups found the same 16 slice scan inputs and 16 scan
retime output registers as before the stage, and gatesim passed 24 of 24.

The worst setup path is new. It runs from ``scan_in[6]`` up the south
channel to its retime flop and crosses 13 of the stage's repeaters.

::

     1   64.8   26.3   43.9 1075.0 v eco_repeater27269/Y (BUFx12f_ASAP7_75t_SL)
     1    1.7   23.8  195.6 1270.6 v eco_repeater27268/Y (BUFx6f_ASAP7_75t_L)
     1   41.5   62.7   19.9 1619.9 v eco_repeater27179/Y (BUFx6f_ASAP7_75t_SL)
     1    1.3   18.4   97.0 1716.9 v eco_repeater27178/Y (BUFx6f_ASAP7_75t_SL)
                           -169.8   slack (VIOLATED)

The repeater step spaces repeaters evenly along the wire's Manhattan
route, and the wire of ``scan_in[6]`` was a slew violator (``wire12418``
at 558.7 ps). The pin lies at (202.3, 0.0 um) and the wire runs east
along the south edge to ``wire12418`` at (411.1, 2.4 um), where the south
channel has no rows. The legalizer moved the first repeater to
(237.5, 174.7 um) on the spine, so the wire now climbs 175 um and comes
back, and the repeaters that drive those two legs carry 64.8 fF and
41.5 fF. The step now places no
repeater off the rows or on a macro (commit 25f3b12). Run up to the step
on the same databases, it places 171 repeaters on 349 wires where it
placed 224. That version has not been routed.

The hold misses at the scan retime inputs (``scan_in[9]``, -31.5 ps at
the fast corner) survived the stage as they survived every earlier repair.
Their cause was not traced.


5. Slice 15 through the new stage
=================================

The same stage (commit b92b4ab) ran on slice 15's routed database
(*Slice 15: tree on the straps, late gates hopped*) in a scratch copy of
its build folder, started by hand with the flow's ECO script rather than
by make. Its repair put 277 repeaters on 731 wires, found no far clock
sink, resized 688 cells (565 of them threshold swaps) and legalized 463
new or resized cells, with 754 nets changed. The route from the guides
went from 17,836 violations through 5,956, 5,243, 926 and 401 to none in
107 min 53 s at a peak of 23.9 GB. The final stage built its GDS, and
sign-off ran on it in two ``--only`` runs.

======================================  ==========================  ==========================
Figure                                  Slice 15, routed            After the ECO stage
======================================  ==========================  ==========================
Setup WNS, slow                         -339.7 ps                   -243.4 ps
Setup endpoints missing, TNS, slow      1,247, -130,500 ps          33, -878.5 ps
Hold WNS, fast                          -17.7 ps                    -7.4 ps
Slew pins over 320 ps, slow             352                         19
Clock slew, typical                     52.9 ps, none over          52.9 ps, none over
Port register skew, slow                40.7 ps                     39.8 ps
IR drop VDD_AGG / VSS                   0.653% / 0.633%             0.650% / 0.633%
DRC, LVS                                pass, pass                  pass, pass
Router violations                       0                           0
======================================  ==========================  ==========================

The stage took the slice from 1,247 failing endpoints to 33, but not its
worst path, which still runs through the nets that the global router had
detoured. Their drivers still carry 32.7 fF and 28.4 fF of wire for one
load each.

::

     1   28.3798    0.2390    0.1447    0.9118 ^ u_append/_20116_/Y (OA22x2_ASAP7_75t_R)
     1   32.7110    0.2842    0.2411    1.1529 ^ u_append/_20117_/Y (AND4x2_ASAP7_75t_R)
                                       -0.2434   slack (VIOLATED)

The repair sized those cells but did not change their nets' pins, so the
incremental global route kept their detoured guides, and the detailed
route followed them again. Giving such nets new guides is the next step.

6. Shift mode reset exception
=============================

Top 18's sign-off found a removal miss of 71.6 ps in the shift mode at
the slow corner, from ``rst_n`` to the reset pin of
``u_reset_clk.second_stage``. The functional modes drop the hold and
removal checks of both reset pins, because each reset is released through
its synchronizer. The shift constraints had no such exception. In scan
mode each synchronizer passes its pin straight to its output, so its two
stages reach no flop, and their removal check has no meaning there. The
shift constraints now drop it for the two stages of each synchronizer
only, and the pins' paths to the flops keep their hold checks.

``make reset-bypass`` proves with a SAT check in Yosys that the
synchronizer's output equals its pin when ``scan_mode`` is 1, from any
state of the two stages, and checks that the same proof fails with
``scan_mode`` at 0. It failed, as it should, on a copy of the synchronizer
whose bypass was removed. CI runs it.

A timing session with sign-off's own script for the shift mode at the
slow corner, on top 18's final database without the ECO stage, read the
following before and after.

==================================  ========================  ========================
Shift mode, slow corner             Before                    After
==================================  ========================  ========================
Worst hold or removal check         -71.6 ps, removal at      -26.1 ps, hold at
                                    ``u_reset_clk.            ``scan_retime_in[9]``
                                    second_stage``
==================================  ========================  ========================

7. Top 18 with repeaters on the rows
====================================

The stage ran again on top 18's global-routed and routed databases with
the flow of main at commit 7c5ad31, which holds the repeater fix of commit
25f3b12, in a scratch copy of the build folder (not a make target). The
final stage built its GDS there, and sign-off ran in ``--only`` runs. Its
repair closed as follows.

::

  [INFO FLW-0963] 169 repeaters on 355 wires of failing paths and slew violators
  [INFO FLW-0966] 9 clock buffers for 28 slow sinks further than 30 um from their driver
  [INFO RSZ-0032] Inserted 25 hold buffers.
  [INFO FLW-0960] 574 new or resized cells to legalize, 57728 locked
  [INFO FLW-0961] 1028 nets changed, 16 of them clock nets

The detailed route went through 19,356, 2,153, 1,343, 41, 5 and 4
violations to none in 69 min 36 s on 8 threads at a peak of 22.4 GB, and
the whole stage took 1 h 26 min. The following table compares the two
ECO databases in sign-off.

======================================  ==========================  ==========================
Figure                                  ECO of commit b92b4ab       ECO of commit 7c5ad31
======================================  ==========================  ==========================
Setup WNS, slow                         -169.8 ps                   -56.1 ps
Setup endpoints missing, TNS, slow      17, -612.4 ps               17, -359.9 ps
Output setup, slow                      -30.5 ps, rec1_ready        -32.0 ps, rec1_ready
Hold WNS, slow / typical / fast         -21.6 / -25.8 / -31.5 ps    -20.2 / -26.3 / -29.2 ps
Slew pins over 320 ps, slow             78, worst 457.2 ps          83, worst 450.4 ps
Clock slew, typical                     79.8 ps at 5 pins           76.2 ps at 6 pins
Port register skew, slow                61.6 ps, 92 registers       61.8 ps, 130 registers
IR drop VDD / VSS                       1.124% / 1.599%             1.122% / 1.599%
Power, typical                          77.2 mW                     77.2 mW
LVS, gatesim, crossings, sdc            pass                        pass
Router violations                       0                           0
Routing group                           n/a                         pass, 843,580 um
DRC                                     225 M4.W.3, tool row        225 M4.W.3, tool row
======================================  ==========================  ==========================

The path from ``scan_in[6]`` no longer misses. The worst setup path now
runs from the lock-up latch ``scan_lockup_49609`` at a slice scan output
to the scan input of ``u_egress/u_west/landing_data[222]``. The latch
opens on the falling edge behind the slice branch of the trunk, about
986 ps down the tree at the slow corner, so the path has about half a
cycle for a wire across the spine. It misses by 56.1 ps in the functional
modes and passes in the shift mode. The next 15 endpoints are the enable
inputs of the egress port gate copies (``u_port_gate.region3_u_gate`` at
-42.6 ps), which ``egr_ready`` reaches through ten buffers after its
400 ps input delay.

The hold misses at the scan retime inputs remain. The capture clock of
``scan_retime_in[9]`` arrives at 573.4 ps at the fast corner, 105.2 ps
after the register that sets the port budget's reference (468.2 ps), so
its path needs 29.2 ps more than its three hold buffers give. The stage's
hold repair listed this endpoint first at -31.1 ps, and its worst slack
passed it within ten iterations, yet no new buffer lies on the path in the
ECO database. Why was not traced.

The top after this stage follows, drawn by ``flow/picture.tcl`` from its
final database.

.. image:: ../doc/images/oab_top_eco_18.png
   :width: 480
   :alt: Top 18 after the ECO stage of commit 7c5ad31

8. What failed or was not run
=============================

* The top's ECO database was signed off in ``--only`` runs that left out
  lock, design, bench, coverage, mutants and routing, and the goals group
  stopped with an error in that selection, since its bench figure comes
  from the bench group, which was not run. The rtl and equiv groups
  found the same 16 slice scan inputs and 16 scan retime output registers
  as before the stage, and gatesim passed 24 of 24.
* The hold misses at the scan retime inputs and the port register skew
  were not traced on this database.
* The project checks (flat timing, four-state, scan flush, BIST gate, scan
  capture) were not run on the ECO database.
* The top's ECO stage ran on slice 14's views, while slice 15, whose
  clock and IR items pass, is not merged.
* Slice 15's ECO run was signed off without lock, design, bench,
  coverage, mutants, gatesim, rtl, equiv, size and routing, and slice 15's
  hold miss at ``unit_rst_n`` (-7.4 ps at the fast corner after the stage)
  was not traced.
