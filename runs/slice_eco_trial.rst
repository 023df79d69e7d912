===========
Slice ECO
===========

1. Trial on the first build
===========================

``flow/eco.tcl`` ran once, on 4 threads, on a copy of the first routed
slice build of *First full pass* (M3 and M5 pins), through the flow's
``run`` target with a setup margin of 15 ps. The final stage then ran on
its database as a separate flow variant.

The script extracts the routed parasitics in a session of its own, since
extraction in the repair session left the router with about a million
violations. It then opens an incremental global route and adds repeaters
every 40 um on the long wires of failing paths, because the repair's
average-layer wire estimate missed M2 and M3 detours. Next it repairs the
design, legalizes only the changed cells and routes again the 413 nets
whose pins changed.

The table below compares sign-off's timing group before and after the
trial.

=====================  =========================  ==========================
Figure                 Before                     After
=====================  =========================  ==========================
Setup WNS, slow        -67.0 ps, 31 endpoints     -4.82 ps, 3 endpoints
Setup TNS              -341.7 ps                  -6.98 ps
Output ports           7 miss                     all pass
Hold WNS, fast         -3.5 ps                    +11.3 ps
Slew (electrical)      18 pins over               pass
Routing violations     0                          0
=====================  =========================  ==========================

The run added 57 repeaters, 9 timing buffers and 6 hold buffers and
resized 130 cells. It took 4,521 s, of which 4,249 s were detailed route,
with a peak of 24.4 GB.

2. Remaining paths of the trial
===============================

The three endpoints that still missed (``second_slot_select[3]``,
``second_slot[0]`` and ``first_slot[0]`` of ``u_append``) share one path
from ``u_queue/count_small`` through a buffer that drives 17 loads. The
repair had put that path at +26.8 ps, and it came out at -4.8 ps once
routed and extracted.

::

    repair's estimate
         21.7   42.8   42.2  724.7 v u_append/place7585/Y (BUFx6f_ASAP7_75t_L)
                52.9   11.1  735.8 v u_append/_17132_/A2 (OA22x2_ASAP7_75t_SL)
                              26.8   slack (MET)
    routed and extracted
         23.6   44.8   41.0  729.9 v u_append/place7585/Y (BUFx6f_ASAP7_75t_L)
                77.9   21.7  751.6 v u_append/_17132_/A2 (OA22x2_ASAP7_75t_SL)
                              -4.8   slack (VIOLATED)

The same net had 19.5 ps of wire delay before the ECO, so the route did
not get worse. The repair runs with placement parasitics, so every net
that it touches loses its extracted parasitics and takes a Steiner
estimate at the platform's mean wire RC, which misses the detours that
the router took. The gap grows along the path (20 ps at ``_17133_``, 25 ps
at ``_17385_``, 32 ps at the endpoint) with each touched net.

A uniform scale on the estimate does not fit these nets. The table below
gives the data path delay of the first build's worst endpoints (those
under 80 ps of slack, up to 400), extracted minus re-estimated, with the
stock wire RC and with 1.5 times its resistance.

==========================  ===========  =============  ==========
Estimate                    Mean gap     Mean absolute  Worst gap
==========================  ===========  =============  ==========
Stock wire RC               +9.1 ps      12.1 ps        +61.5 ps
Resistance times 1.5        -4.4 ps      14.3 ps        +70.7 ps
==========================  ===========  =============  ==========

The error is therefore net by net, and the setup margin of the repair was
raised from 15 to 40 ps to cover the 32 ps gap and the few ps by which
sign-off reads worse than the flow.

3. Threshold voltage pass, withdrawn
====================================

A pass of threshold voltage swaps alone, ahead of the repair, was tried so
that the repair would start from extracted parasitics. Swaps in the repair
session stopped the later buffering on RSZ-0074, and swaps before the
incremental global route crashed in the global router's database hook
(signal 11 in ``GRouteDbCbk::instItermsDirty``). In a session of its own
the pass made 800 swaps and took the second build from -25.1 to -8.7 ps
(TNS -370.9 to -12.7 ps), but the swapped cells' nets lost their wires.
The swap database had 53,794 routed nets against 55,577, and sign-off's
parasitics check found 1,783 nets without parasitics. The pass was
withdrawn, and the script keeps the trial's single session.

4. Stage in make on the second build
====================================

The ECO stage ran through make on a copy of the second routed build (M5
pins) at commit abc9a1d with the stage added. Every earlier stage was
reused. This run still held the swap pass of section 3. The repair
reached +32.0 ps in its own figure with 52 repeaters, 27 buffers, 213
resized cells and 6 hold buffers, and 687 nets were routed again. The
detailed route stopped after 32 minutes.

::

    [INFO FLW-0961] 687 nets to route again
        Completing 60% with 4063 violations.
    [ERROR DRT-1231] Pin u_append/fill\[13\]\[2\]$_DFF_P_/SE does not have access point

The flop, its 20-pin scan enable net and every cell within 1 um of it were
left alone by the ECO. The session took 1,947 s to the stop, with a peak
of 24.4 GB. Sign-off's timing, electrical and clocks groups on the second
build before the ECO are listed below.

=====================  =========================================
Figure                 Second build, before the ECO
=====================  =========================================
Setup WNS, slow        -25.2 ps on 5 of 576 ports
Setup, internal        -21.3 ps on 30 of 17,801 endpoints
Hold WNS, fast         +1.7 ps
Slew (electrical)      363 ps on 38 pins (at most 320)
Clock slew, typical    156 ps on 98 pins (at most 60)
=====================  =========================================

The script as it now stands (single session, 40 ps margin) ran on the
second build up to legalization. The repair put setup at +30.7 ps and
hold at +10.0 ps with 85 repeaters, 57 buffers, 401 hold buffers and
1,185 resized cells (982 of them threshold voltage swaps), and 3,033 nets
are to be routed again.

5. What failed or was not run
=============================

No ECO database of the second build exists, so there is no after column.
The detailed route stopped on DRT-1231, and the remedy for it (remove the
wires of that pin's net as well and route again) has not run. The script
with the 40 ps margin has not been routed, and its 3,033 rerouted nets are
seven times the trial's. The top's ECO stage is in make but has not run,
because the top has no routed database (*First full pass*).
