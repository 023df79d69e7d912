=====================================
Slice 14 misses traced to their cause
=====================================

1. Scope
========

Slice 14 (run table, inputs of commit 69d59f1) was signed off after its
ECO stage with ``SIGNOFF OPEN`` (*Slice rebuilt on its new tree*). This
record traces three of its open classes on that database: IR drop, clock
slew and hold at the input ports. The figures come from the sign-off run's
reports and from timing and power sessions on the routed database with
its extracted parasitics. No new slice was routed.

2. IR drop at a memory clock buffer
===================================

The sign-off run put the worst drop of both rails at one spot: 0.80171% of
VDD_AGG at ``u_queue/hold20460`` (118.0, 55.9 um) and 0.98% of VSS at
``clkbuf_macro_47274`` (117.9, 56.2 um), against 0.8%.

The cells in a 10 um box around that spot draw 261 uW, about
2.6 uW/um2 against a slice mean near 0.6. The largest share is the
memory clock buffer of descriptor bank 2, a BUFx12 that drives about 50 fF
of register file clock pins and draws 34.6 uW, the most of any standard
cell of the slice. The flow places it 2 um outside the macro edge. The
nearest cell-grid M5 straps stand at x = 114.97 um (VDD_AGG) and
114.78 um (VSS). The next pair is cut by the bank and its 1 um halo, and
the rows end at x = 118.37 um. The buffer therefore sits at the far end
of a 3.4 um stub of the M1 rails, fed from one side only. The sign-off
drop map gives the VDD_AGG rail 0.45 mV at x = 109.5 um, 1.8 mV at
114.6 um and 5.61 mV at 118.0 um. The three other bank buffers sit at the
same kind of spot.

The fix places each memory clock buffer with its centre on the nearest
M5 strap of VDD_AGG outside the macro's halo, on the pin's side where
rows exist (branch ``slice-tree-straps``, commit 068b937). A power
estimate with the flow's analyze_power_grid at the clock tree stage, on
placement parasitics and the tool's default activity, gave the
following. It is an estimate and not the sign-off workload.

=======================================  ===============  ==============
Figure (clock tree stage)                Flow of 69d59f1  With the fix
=======================================  ===============  ==============
VDD_AGG drop, bank 2 area                5.30 mV          2.64 mV
VSS drop, bank 2 area                    6.00 mV          2.75 mV
VDD_AGG drop at the memory buffers       3.5 to 5.5 mV    0.7 to 2.2 mV
Worst VDD_AGG drop on the slice          6.37 mV          6.94 mV
Worst VSS drop on the slice              8.13 mV          7.62 mV
=======================================  ===============  ==============

The estimate's worst spot is elsewhere in both runs. It lies at the row
ends at x = 129.9 um beside record macro 5, where two of the tree
builder's own leaf buffers sit on a 4.7 um stub beyond the last strap.
That spot is of the same kind, and the fix does not yet move those
buffers.

3. Clock slew under one gate
============================

The sign-off run found 11 of 8,174 clock pins above 60 ps at the typical
corner, the worst 159.7 ps at ``u_sweep/g_capture[3].word[56]``. Only that
pin hangs below ``g_capture[3]``. Its leaf buffer at (117.4, 29.3 um)
drives 8 loads and 35.6 fF, of which 30.9 fF is wire. Six of its sinks
lie 22 um to the west, and ``word[56]`` lies 51.6 um to the east across
register file bank 2. The gate copy kept 16 sinks spread from x = 94 to
170 um, because the copy step never splits a region of fewer than
2 x 16 sinks and cuts at the median. The other pins over 60 ps (64.4 to
72.3 ps) hang on leaves 40 to 51 um away under ``g_write_data[1]`` copies.

A second cause makes the routed figure worse than the clock tree stage's
estimate, which reads 41.7 ps at the worst pin. The global router takes
the clock layer range (M4 to M6) only for clock nets that drive no
register, so every leaf net is routed in the signal range. On the routed
slice 13,340 um of the 24,250 um of clock wire lie on M2 and M3, and the
leaf of ``word[56]`` has 104 um there. The flow estimates every clock
wire on M5. A leaf that stays short is fast on M2 and M3 too, so the fix
keeps leaves short.

The fix (same branch) cuts a region at its widest gap along the longer
side, lets a region wider than 1.5 times the radius split down to 8
sinks, and after the tree moves a register clock pin more than 30 um from
its leaf buffer to the nearest leaf of the same gate, or gives it a leaf
of its own. At the clock tree stage, with clock wires estimated on M5, the
runs compared as follows.

=================================================  ==================  ==================
Figure (clock tree stage, 4 threads)               Flow of 69d59f1     With the fix
=================================================  ==================  ==================
Worst register clock slew, typical                 41.7 ps             33.1 ps
Register clock pins over 30 um from their driver   78, up to 65.4 um   0, up to 29.4 um
Insertion at slow (min / mean / max)               350.6 / 369.0 /     356.8 / 377.4 /
                                                   391.6 ps            419.6 ps
Setup WNS / TNS                                    -2.3 / -5.6 ps      -4.3 / -15.3 ps
Hold WNS                                           -14.8 ps            -10.4 ps
Hold buffers                                       326                 300
=================================================  ==================  ==================

The fix has one regression. The tree builder put two of its own delay
buffers ahead of one gate copy, ``g_gather[3].u_odd_gate.region2_u_gate``,
whose clock input came 28 ps after the others, and the slice's balance step
does not pull a late gate forward. The register spread grew from 41 to
63 ps. The branch is therefore not on main; it needs that late copy
handled and a routed run.

4. Hold at the input ports
==========================

All 167 hold misses at the fast corner end at port registers fed by input
ports (162 lane item registers of ``u_queue``, 4 of ``age_limit_seen`` and
one of ``g_gather``). Their setup slack at the slow corner is 29.2 to
71.9 ps, with a median of 49.5 ps, and the median hold miss is about 4 ps.
The ECO's hold repair adds a buffer only where setup keeps its 30 ps
margin plus the buffer's delay, which none of these paths does, so it
made no move on them. (It kept 25 buffers elsewhere; its counter reads
zero after a restore of its journal.) Inserting a buffer at the D pin of
these registers gave the following gains and costs.

=======================  ==================  ==================
Cell                     Hold gain, fast     Setup cost, slow
=======================  ==================  ==================
BUFx2_ASAP7_75t_SL       +10.5 ps            -17.6 ps
BUFx2_ASAP7_75t_L        +12.2 ps            -23.2 ps
BUFx2_ASAP7_75t_R        +14.1 to +15.6 ps   -29 to -33 ps
=======================  ==================  ==================

The ECO stage now adds the smallest of these that covers each remaining
miss and leaves 2 ps of setup (commit 7b0d664). A trial on the routed
slice 14 database covered 144 of the 144 misses that the flow's timer
sees. The timer then read the worst hold 16.9 ps short, because it
estimates each split net from its Steiner tree and drops the routed wire's
delay (33 ps on one detoured net), so the figure after routing is the one
that counts. It has not been routed yet.

The slice's minimum input delay of -32.25 ps follows the specification's
section 10.6, which takes the slow corner's OCV term (27.3 ps) for the
fast corner as well. The same table gives 14.9 ps at the fast corner, so
the budget is 12.4 ps pessimistic for every one of these paths. It is
left as written, and the README lists it among the open items.

5. What was not run
===================

No slice was routed with these fixes, so the routed clock slew, the
sign-off drop and the hold figures after the ECO are not measured. The
power figures above are estimates at the clock tree stage. The router's
rule for leaf nets was read from the route guide file (the leaf of
``word[56]`` has 50 M2 and 53 M3 guide boxes against 18 on M4) and from the
router's public source, not from its documentation. Shift mode was not
looked at beyond the same endpoints.
