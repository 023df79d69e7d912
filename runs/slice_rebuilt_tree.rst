==========================================
Slice rebuilt on its new tree
==========================================

1. Run
======

Run table slice 14 rebuilt the slice from an empty build folder with the
inputs of commit 69d59f1 on this machine: the tree that copies its clock
gates by region and balances them, and the boundary hold budgets of the
trunk. It went through detailed route, the ECO stage of make, the final
report, the hand-off views and a full ``signoff run --record``. Through
global route it gave the figures of slice 13 to the tenth of a ps, so the
flow repeats on a new machine at a pinned thread count.

The table below gives the stages in order.

===================  ==========  ==========  ==========================================
Stage                Setup (ps)  Hold (ps)   Note
===================  ==========  ==========  ==========================================
Clock tree           -2.3        -14.8       7,297 hold buffers
Global route         +0.1        +1.2        repair's closing figures, 9,079 hold buffers
Detailed route       -76.2       -17.1       extracted, 0 router violations, 93 min 38 s
ECO stage            -29.4       -17.9       extracted, 4,077 router violations
Sign-off             -29.4       -18.6       SIGNOFF OPEN, 22 checks passed
===================  ==========  ==========  ==========================================

2. Detailed route to the ECO
============================

Setup lost 76 ps between global and detailed route. The worst path runs
from ``u_queue/count_three`` through a 16-load clone buffer whose input
slew is 154.5 ps, and that buffer alone takes 211.1 ps to ``u_append``
and on to ``u_seal/first_entry_hit[3]``. The ECO's repeaters and repair
took setup to -29.4 ps on 23 endpoints, the worst now from
``u_queue/lane1_item[132]`` to ``u_append/first_slot_select[6]``.

The ECO's hold repair found 303 endpoints and inserted no buffer, with the
worst at the input port ``in0_record[122]`` into ``u_queue/lane0_item``.
Those are the boundary paths whose minimum input delay carries the top's
clock offset and OCV term (review case K1). Why the repair made no move
at its 30 ps setup margin was not traced.

3. The ECO's detailed route
===========================

The ECO's first detailed route stopped on DRT-1231 at
``u_append/fill[27][2]$_DFF_P_/SE``, a flop that the ECO did not change.
Its nets, the scan enable among them, lost their wires, and the
second attempt stopped at ``u_queue/g_row[3].odd_word[106]$_DFF_P_/D``.
The stage then routed every signal net again on the kept guides. That
route fell from 27,287 to 4,077 violations in five passes and stayed
there for the remaining passes. Of the 4,077, 1,423 are metal spacing,
1,247 shorts and 1,092 end-of-line keep-outs, and about 1,150 name VDD_AGG
or VSS. The sign-off deck passed DRC on the GDS of the same database, as
it did on slice 11, and the difference between the two counts has not been
explained. The whole-block reroute took about as long as the first
detailed route, so it is not the fallback the stage needs.

4. Sign-off
===========

The verdict line and the open items follow.

::

    SIGNOFF OPEN oab_slice (not signed off): 22 passed; open: ir, slack, clocks, electrical

=============================  ==================  =====================================
Item                           Slice 11            Slice 14
=============================  ==================  =====================================
Setup, slow                    -41.9 ps            -29.4 ps on 23 endpoints
Hold, fast                     +7.9 ps             -18.6 ps on 167 endpoints
Clock slew, typical            80.1 ps             159.7 ps at 11 of 8,174 pins
Port register skew             74.9 ps, failed     passed
IR drop, VDD_AGG               0.94%               0.80171% against 0.8%
IR drop, VSS                   passed              0.98% at clkbuf_macro_47274
Slew, slow                     6 pins, 23 ps over  2 pins, 1.4 ps over
DRC, LVS, gate-level sim       pass                pass
=============================  ==================  =====================================

Port register skew now passes, which the tree was built for. The
clock slew misses at 11 sinks of one copy of ``u_sweep/g_capture[3]``'s
gate, and the VSS drop peaks at a memory clock buffer at (117.9, 56.2)
um, beside the VDD_AGG peak at a hold buffer at (118.0, 55.9) um. Neither
cause was traced in this session.

5. What failed or was not checked
=================================

* The ECO's detailed route left 4,077 router violations that sign-off's
  deck did not find.
* The slice's hold at its input ports fails at the fast and typical
  corners, and the ECO made no move on it.
* The clock slew and IR hot spots were read from the report only.
* The slice's clock report after the ECO reads every endpoint at 190.9 /
  331.3 / 391.7 ps, port registers 306.6 to 364.3 ps at the slow corner.
