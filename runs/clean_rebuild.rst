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

Slice 17's final views put its registers earlier than the views of its
global route stage that the top was built on. The mean insertion at the
slow corner is 338.0 ps against 370.0 ps. Read on the top's global route
database, the final views left setup at -0.8 ps on one endpoint and hold
at +1.6 ps, so the top was not built again on them.

The detailed route took 75 min 9 s in seven passes (17,709, 2,242,
1,131, 26, 3, 3, 0) at 18.9 GB. Read by the ECO stage on extracted
parasitics with the final slice views, the routed top stood at -58.1 ps
of setup (the egress FIFO write data) and -10.8 ps of hold. The stage put
93 repeaters on 41 wires and 6 clock buffers at 12 far sinks, resized 134
cells (93 threshold swaps), added 72 buffers and 3 hold buffers, and
closed its own report at +8.5 ps and +5.5 ps. Its route of the 655
changed nets was clean in six passes (3,649, 134, 78, 9, 9, 0) in
32 min 13 s at 24.7 GB, and the stage took 43 min 17 s.

The sign-off run of top 25 (``signoff run signoff/oab_top.toml
--record``, run alone after a first run was killed for memory) passes
setup and hold in every mode at every corner, with the lines below.

::

  PASS  slack        63 of 63 items passed, 292 s
  fail drop/VSS: 1.6179 % (at most 1.6), 11.3 mV at u_egress/u_fifo/u_header/u_macro (445.36, 156.48)
  fail port_skew/func/SS/clk: 0.05505 ns (at most 0.044445), u_egress/u_east/landing_data[436]$_DFF_P_/CLK
    at 0.6485, mean 0.7036; 174 of 1243 port registers over
  fail slew/func/TT: 68.271 ps (at most 60), u_egress/u_commit.header_tag[9]$_SDFFE_PN0P_/CLK; 2 of 8300 pins over
  fail slew/func/SS: 81 pins over; worst u_ingress/_7090_/Y 0.3678 ns (at most 0.32)
  fail lef/oab_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...

The worst hold is +3.5 ps at the fast corner, at the ingress skid buffer
from ``rec1_data[3]``, and +19.3 ps at the slow corner, at the retime
flop of ``scan_in[2]``. The hold miss of top 24 at the retime flop of
``scan_in[10]`` is gone. The worst setup is +8.5 ps at the slow corner, from
u_power.clamp_register to u_egress/u_west/landing_data[478]. The run gives
``SIGNOFF FAIL``, since the LEF check of the slice failed with no pending
row (its row was written after the run), and the drc, ir, clocks,
electrical and levels groups stay open on their rows. The drc group finds
the same 225 M4.W.3 markers on the register file rails inside the slice
GDS as on top 23 and top 24, and ``make black-box-markers`` finds 225 of
225 on those rails. The block's power at the fence storm is 413.6 mW, with
each slice counted at 84.55 mW, where top 24's run had read 75.8 mW.

With each slice counted at the 84.55 mW of slice 17's run, the static
drop is listed below per rail, with the slice's drop added.

==========  ==================  ==================  ==================
Rail        Top 25              Slice 17            Sum
==========  ==================  ==================  ==================
VDD         1.05%, 7.37 mV      no such rail        1.05%
VDD_AGG     0.43%, 3.04 mV      0.66%, 4.63 mV      1.09%
VSS         1.62%, 11.32 mV     0.63%, 4.43 mV      2.25%
Limit       1.6%                0.8%                2.4%
==========  ==================  ==================  ==================

The VSS worst lies at the header register file of the egress FIFO in the
east column, where top 24 read 11.12 mV with the slices at zero power, so
the slices' return current adds about 0.2 mV there. The miss is local to
the VSS feed of that narrow macro's own M7 straps, and the grid was not
mended in this run. The VDD worst is the sequence macro
u_egress/u_sequence.g_macro[3] at 7.37 mV, as on top 24. The sign-off
reports VDD_AGG at the four slice instances alone, so no drop map of that
rail is drawn.

.. image:: ../doc/images/oab_top_routed_25.png
   :width: 360
   :alt: Top 25 routed after its ECO stage

.. image:: ../doc/images/oab_top_25_ir_VSS.png
   :width: 300
   :alt: Top 25 static drop on VSS, 11.32 mV worst

.. image:: ../doc/images/oab_top_25_ir_VDD.png
   :width: 300
   :alt: Top 25 static drop on VDD, 7.37 mV worst

4. Project checks
=================

The project's checks ran on the final netlists of top 25 and slice 17,
with the results listed below.

=====================  ==========  ==================================================
Check                  Result      Figures
=====================  ==========  ==================================================
``make scan-flush``    pass        20 chains, 0011 through each, none failing
``make scan-capture``  pass        20 chains, 2,677 shifts each way
``make bist-gate``     pass        BIST_RESULT 0x00000000
``make four-state``    fail        12 flops of the header write data unknown
``make flat-timing``   fail        setup -13.9 ps, hold -11.7 ps, 5 of 9 sessions
=====================  ==========  ==================================================

The four-state run starts every flop, latch and macro at a random value.
The 12 unknown flops are bits 1 and 53 to 63 of
``u_egress/u_commit.header_write_data``, all on two leaves of the header
clock gate's tree. That gate's random start was open, so it passed the
first clk edge at 1 ns, and these flops have been unknown since that edge
while the register's flops on the other leaves are known. They have no
reset and are written again before the header macro reads them. The
value at their D pins at that edge was not printed, so the cause is not
settled.

Flat timing fails with setup -13.9 ps on 24 endpoints inside a slice at
the slow corner (u_slice0/u_queue/lane1_item[134] to
u_slice0/u_append/first_slot_select[7]), and hold -11.7 ps on 122
endpoints at the fast corner from ``rec1_data[3]`` into the ingress skid
buffer, which the top's own sign-off passes at +3.5 ps. In the flat
netlist the slice registers, 32 ps earlier than the views of the top's
build, pull down the mean arrival that the port budgets count from.

5. Wall time
============

The stages took the times below on 15 cores, each in the order given in
section 1.

=================================  ==========  ==========
Stage                              Slice 17    Top 25
=================================  ==========  ==========
Synthesis through global route     26 min      55 min
Detailed route                     75 min      79 min
ECO stage                          73 min      43 min
Final stage, GDS and views         7 min       19 min
Sign-off run                       19 min      34 min
=================================  ==========  ==========

In sequence, as ``make signoff`` runs them, the two levels take about
7 h 35 min, with the project's checks (flat timing 14 min) after them.
That does not fit one session of eight hours with room to spare. Run as
here, with the top's early stages beside the slice's route and the
slice's final stage and sign-off beside the top's route, they took
6 h 20 min from the first synthesis to the end of the top's sign-off,
with 20 min lost to the killed run.

6. What failed or was not run
=============================

``make signoff`` did not run in one piece, as section 1 gives. Where the
two ECO stages of the slice part was not traced. The first sign-off run
of top 25 was killed by the kernel for memory after 9 min 30 s, while
``make flat-timing`` (three sessions), ``make four-state`` and the top's
hand-off views ran beside it, and it was run again alone. The cause of
the four-state miss is not settled.
