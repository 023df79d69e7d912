==========================================
Clean rebuild at the APB handshake mend
==========================================

1. Scope
========

Both levels were rebuilt from a clean build folder on a new machine, at
the RTL of commit 59bc4be (*APB handshake across a clk reset*). Slice 17
is the flow of slice 16 ECO 9 (commit e80d2e7), unchanged since, and top
25 is the flow of main at the mended RTL. The slice's RTL did not change,
so slice 17 also shows whether the slice's flow repeats exactly from
committed files.

The stages ran one make target at a time, in the order that fits one
session on 15 cores and 47 GB. The slice ran through global route alone,
then its views of the global route stage (``make slice-views
SLICE_VIEW_SOURCE=5_1_grt``) were written, and the top ran from synthesis
through global route on them while the slice routed. The slice's ECO
stage ran next, then the top's detailed route beside the slice's final
stage, hand-off views and sign-off. The top's ECO stage, final stage and
sign-off then read the slice's final views. Since those views differ from
the ones that the top's floorplan stamp holds, those top targets ran with
``make -o`` on the floorplan, views and clock tree stamps, so that make did not place
the top again. ``make signoff`` itself therefore did not run in one piece.

2. Slice 17
===========

Slice 17 gave slice 16's figures at every stage that was compared, as the
table below shows. The detailed route ended with the same 579,026 vias.

===========================  ==================  ==================
Figure                       Slice 16            Slice 17
===========================  ==================  ==================
Clock tree stage cells       45,661              45,661
Clock tree stage hold cells  5,823               5,823
Clock tree stage setup       +1.2 ps             +1.2 ps
Clock tree stage hold        -36.7 ps            -36.7 ps
Global route stage cells     46,267              46,267
Global route hold buffers    6,357               6,357
Global route setup, FLW      -21.4 ps            -21.4 ps
Detailed route vias          579,026             579,026
Detailed route time          83 min 10 s         72 min 1 s
Detailed route peak memory   21.9 GB             21.8 GB
Before the ECO stage         -26.0 ps, -5.8 ps   -26.0 ps, -5.8 ps
ECO route passes             5                   7
ECO route violations         20,395 to 0         20,219 to 0
ECO route time               61 min 31 s         66 min 58 s
ECO stage, own report        -20.6 ps, -2.3 ps   -20.4 ps, -1.2 ps
Sign-off setup, slow         -21.6 ps on 41      -19.8 ps on 34
Sign-off hold, fast          -2.5 ps on 2        -0.7 ps on 1
Sign-off slew pins, slow     24                  25
===========================  ==================  ==================

The ECO stage did not repeat exactly. Its repair started from the same
figures, but its route from the guides took seven passes (20,219, 4,137,
3,198, 147, 3, 3, 0) against five, and came out 0.2 ps better in setup
and 1.1 ps in hold. Where the two runs part was not traced. The stage
took 73 min 24 s and peaked at 23.7 GB.

The full sign-off run of slice 17 (``signoff run signoff/oab_slice.toml
--record``, 19 min 12 s) gives ``SIGNOFF OPEN`` with 25 groups passing and
the slack and electrical groups on their pending rows. The lines below are
from it.

::

  fail setup/func/SS: -0.019774 ns (at least 0), in0_record[78] to u_queue/lane0_item[78]$_DFF_P_/D;
    34 of 17997 endpoints miss, by 0.2468 ns in all
  fail hold/func/FF: -0.000654 ns (at least 0), in1_record[126] to u_queue/lane1_item[126]$_DFF_P_/D;
    1 of 17997 endpoints miss, by 0.000654 ns in all
  fail slew/func/SS: 25 pins over; worst eco_repeater16720/A 0.427 ns (at most 0.32)
  PASS  ir           2 of 2 items passed, 1130 s

The worst setup path runs from the port through three hold cells
(hold16342, the HB4xp67 hold10201 at 128.4 ps, and hold16343) and the
input buffer, 240.9 ps in all. Its capture register's clock arrives at
327.2 ps, 17.5 ps before the mean of 344.7 ps at the slow corner, while
the port budget counts from a reference register whose late arrival is
368.4 ps. The clocks group passes, with 46.6 ps of clock slew at the
typical corner and the port registers within 26.0 ps of the mean. The
static drop is 0.66% on VDD_AGG (4.63 mV) and 0.63% on VSS (4.43 mV),
against the slice's 0.8% share, at 84.55 mW. The routed slice and its drop
maps (``make ir-maps``) are shown below. The worst VDD_AGG terminal is the
clock buffer clkbuf_leaf_6_clk_root and the worst VSS terminal the
descriptor register file of bank 0, as on slice 16.

.. image:: ../doc/images/oab_slice_routed_17.png
   :width: 360
   :alt: Slice 17 routed after its ECO stage

.. image:: ../doc/images/oab_slice_17_ir_VDD_AGG.png
   :width: 300
   :alt: Slice 17 static drop on VDD_AGG, 4.63 mV worst

.. image:: ../doc/images/oab_slice_17_ir_VSS.png
   :width: 300
   :alt: Slice 17 static drop on VSS, 4.43 mV worst

3. Top 25
=========

The top's stages are listed below with their closing figures, from the
repairs' own reports.

===========================  ==================  ==================
Stage                        Setup, hold         Time
===========================  ==================  ==================
Synthesis to placement       +1.9 ps, n/a        22 min
Clock tree                   -49.0 ps, +19.8 ps  17 min
Global route                 +0.1 ps, +19.0 ps   16 min
===========================  ==================  ==================

The clock tree stage ended at -48.9 ps on one endpoint, the retime flop of
``scan_in[5]``, which its global route repair closed. The global route had
no overflow, with 7.5% of M7 in use.

The top's detailed route, ECO stage and sign-off on slice 17's final
views are not part of this record yet.

4. What failed or was not run
=============================

``make signoff`` did not run in one piece, as section 1 gives. Where the
two ECO stages of the slice part was not traced. The top's IR drop with
the slices drawing current, its timing after the ECO stage and the
project's checks on the new netlists have not been read yet.
