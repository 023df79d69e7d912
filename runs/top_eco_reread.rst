=================================================
Top 30: ECO repairs read again after the route
=================================================

1. Scope
========

Top 29's ECO stage closed its repairs with setup and hold met in its own
timing, but its read after the route and its sign-off found setup -40.3
ps at the egress FIFO write data, hold -59.0 ps at three scan input
retime flops and 64 pins over the slew limit (*Top 29: lock-up latches at
their loads and gate copy balance*, section 5). This record traces where
the stage's figures part from its read after the route, gives the mends
made to the stage, and gives top 30, the top laid out again at the RTL of
commit 36b57d0 with them, with its sign-off and the project's checks.

The build machine was replaced before this run, and top 29's databases
went with it. Both levels were built again from a clean build folder at
commit 0154c0f. The slice is slice 18, slice 17's flow run again, and the
top is top 30.

2. Where the stage's figures part from the route
================================================

2.1 Probe
---------

A probe outside the repository ran the stage's steps on top 30's routed
database with its extracted parasitics, in the stage's order and with its
margins. After each step it read the worst slack, the pins over the slew
limit, the slack and clock arrival of each tracked endpoint, the arrival
at the reference register that the port budgets count from, and the wire
capacitance of every clock net and of every net on the tracked paths. The
tracked endpoints were the eight worst of each kind, the 16 scan input
retime flops and the write data flops of bit 1 of the egress FIFO. The
figures below are that probe's, with the slow and fast corners loaded.

=====================  ===========  ==========  ==========  ====================  ====================
Step                   Setup        Hold        Slew pins   scan_retime_in[8]     write_data[1]
                                                            hold                  setup
=====================  ===========  ==========  ==========  ====================  ====================
Read, routed           -68.5 ps     -40.5 ps    153         -40.5 ps              -33.7 ps
Wire repeaters         -65.6 ps     -40.5 ps    125         -40.5 ps              -33.7 ps
Far clock sinks        -65.6 ps     -40.5 ps    125         -40.5 ps              -33.7 ps
Design repair          -65.6 ps     -40.5 ps    50          -40.5 ps              -33.7 ps
Setup repair           +26.8 ps     -40.5 ps    50          -40.5 ps              +48.0 ps
Hold repair            +26.8 ps     +10.0 ps    50          +29.8 ps              +48.0 ps
=====================  ===========  ==========  ==========  ====================  ====================

2.2 Clock arrivals and untouched nets
-------------------------------------

No clock net changed its wire capacitance at any step, and the clock
arrival of every tracked endpoint and of the reference register stayed
as read on the routed wires (648 ps at scan_retime_in[8], 641 ps at the
reference register, slow corner). A second probe on a small sample
design of the flow repaired a routed database with its extracted
parasitics loaded and read the wire capacitance of all 443 nets before
and after the design repair, and of 93 nets on the worst setup paths and
the clock nets before and after the setup and hold repairs. Only the nets
with a pin on a resized or new cell changed there. On the top the repairs
also left some nets without a changed pin on their estimate
(section 2.3). No clock side cause was found.

2.3 Hold at the scan input retime flops
---------------------------------------

In the probe the hold repair took scan_retime_in[8] from -40.5 ps to
+29.8 ps, with no clock arrival moved. Top 30's first ECO round then came
out of its route at -36.8 ps, and a read of its database in a new session
gave -38.1 ps at scan_retime_in[8], -37.5 ps at scan_retime_in[10] and
-35.1 ps at scan_retime_in[11], the three paths of top 29's miss. Neither
the round's placed nor its routed database has a buffer on those paths.
The round's hold buffers went on the port nets of scan_in[1], scan_in[3]
and scan_in[9] and on record inputs.

A third probe ran the hold repair alone on the routed database and read
the two port nets and their paths before and after it. The figures below
are at the slow corner.

==============================  ==============  ==============  ==============
Figure                          Routed          After the       Extraction
                                                hold repair     put back
==============================  ==============  ==============  ==============
scan_in[8] port net wire        11.5 fF         27.0 fF         11.5 fF
scan_in[10] port net wire       11.5 fF         26.9 fF         11.5 fF
Port to input buffer delay      39.2 ps         85.6 ps         39.2 ps
Input buffer delay              36.4 ps         51.1 ps         36.4 ps
scan_retime_in[8] hold          -40.5 ps        +20.9 ps        -40.5 ps
scan_retime_in[10] hold         -39.9 ps        +21.2 ps        -39.9 ps
==============================  ==============  ==============  ==============

The repair put no cell on those port nets, so their estimate came from
a move that it tried on them and gave back. The net then kept the
Steiner estimate of the try, not its extracted parasitics, and with 27 fF on the port net the repair timed the retime
flop's data 61 ps later than routed and counted the path met. After the
route the extraction returned and so did the miss. Top 29's figures fit
the same account, +10.95 ps in the repair against -56.9 ps after the
route on the same three paths without a buffer, but its databases were
lost, so that was not read on them.

The same holds for any net that a setup move tries and gives back, with
an estimate that may lie on either side of the routed wire. Top 29's
write data miss, with a last wire of 66 ps after the stage, is of the
kind that the repair could not see.

2.4 Slew at driver pins
-----------------------

The design repair ended with 50 pins still over the 320 ps limit in the
timer's own read on the extracted wires, every one an output pin. Most
are inverters of the ingress stage, each driving one lane record bit to
the same pin of all four slices. u_ingress/_7124_ is an INVx3 at
(167, 199) um that drives lane_record[242] to in1_record[114] of the four
slices at (105, 174) to (306, 226) um, over 56.9 fF of extracted wire,
with 357.7 ps at its output at the slow corner. The stage's wire
repeaters take only input pins, so nothing after the design repair acted
on these drivers, and their wires kept the slew that sign-off then
reads.

2.5 Slice obstruction band
--------------------------

Top 30 was placed and routed on the slice's global route views, since
the final views came 2 h 36 min after the global route views. Their LEF
obstruction on M1 to M6 ends at 171.203 um, where the final views' ends
at 171.347 um, under a slice edge 172.528 um high. The top's router ran
scan_in[12] on M4 along the bottom edge of u_slice3 inside that band,
over slice 18's M4 wires of net u_append/g_record[4].u_ram/net7790 at
171.324 um in the slice's frame. A scan of the top's routed DEF and the
slice's final DEF found that net alone.

3. Mends in the flow
====================

The ECO stage changes in the places below. Commit 80eb04e holds the
first three and commit 670538b the rest.

* Each driver whose output pin still misses the slew limit after the
  design repair takes the smallest size of its kind and flavour that is
  at least its size times its slew over 256 ps, 80% of the limit, read on
  its extracted load. Registers, clock gates and blocks are left and
  reported.
* The stage writes its read after the route to ``5_4_eco.status``. The
  top runs a second round on the first round's result while setup, hold
  or the slew limit still miss, up to two rounds.
* The stage compares each block's LEF obstructions among the flow's LEFs
  with the database's own. Where the LEF draws more, the difference
  becomes a level obstruction over each instance, and every net whose
  wires enter it is routed again. Where both agree the step changes
  nothing, as on the slice.
* After the design, setup and hold repairs, every net whose pins are as
  routed takes its extracted parasitics again, from a copy of the SPEF
  that holds those nets alone, and every changed net is estimated again,
  since the read clears the nets that it does not name. Each such put
  back took 49 s on the top. The stage reads its figures once more after
  the hold repair.
* The step for hold misses that the repair leaves may put a chain of up
  to three buffers of the largest kind on a pin that one does not cover,
  while setup keeps its floor.
* A round in which no setup path fails no longer stops in the wire delay
  read, which had counted an empty report as unreadable. Top 30's second
  round stopped there when it first ran.

The drive sizing, the put back, the chains and the rounds are set by the
top's ``backend.mk``. The slice's stage runs as before, since the slice
stays as it is. Its stamp changed with the shared script, so a rebuild
reruns its ECO stage.

4. Rebuild and layout stages
============================

Slice 18 repeated slice 17's figures through its detailed route: the
clock tree stage closed at +1.2 ps setup and -36.7 ps hold, the
global route stage at -21.4 ps, and the route ended with the same
579,026 vias in eight passes (1 h 15 min, 22.7 GB). Its ECO stage read
-26.0 ps and -5.8 ps before its repair, as slice 17's did, but its route
from the guides took six passes (15,139, 3,735, 3,191, 174, 5, 0) against
seven, and it closed at -25.1 ps and -0.0 ps against -20.4 ps and -1.2 ps
(1 h 14 min, 24.1 GB).

Top 30 ran the top's flow from synthesis on slice 18's global route
views. It repeated top 29 through the clock tree stage (50,436 cells,
6,571 hold buffers, -3.5 ps and +19.7 ps), since top 29 started from top
28's placement of the same flow. Its global route stage closed at -6.7 ps
and +20.0 ps with 51,310 cells, 6,788 hold buffers and no overflow,
where top 29 had +0.1 ps and +20.0 ps on a database that carried the
final views' LEF. The route ended with no violation in seven passes
(11,287, 1,596, 946, 19, 5, 5, 0) in 1 h 13 min at 20.0 GB.

5. ECO rounds
=============

The ECO stage ran two rounds on eight threads. The first ran with the
flow of commit 80eb04e. An earlier start of it, without the obstruction
step, was killed by the kernel for memory at 12.1 GB, 13 min in, while
slice 18's sign-off and a CI trial ran beside it. The second round
stopped at once in the wire delay read, which commit 670538b mends, and
was run alone outside make on the first round's result with the flow of
that commit, as ``make top-eco`` now runs it. The figures below are each round's own, read on extracted
parasitics with the slow and fast corners loaded.

==============================  ======================  ======================
Figure                          Round 1                 Round 2
==============================  ======================  ======================
Before, setup worst and total   -68.5 ps, -1,416.6 ps   +5.4 ps, 0.0 ps
Before, hold worst and total    -40.5 ps, -190.7 ps     -38.1 ps, -110.8 ps
Repeaters, wires                64 on 99                8 on 5
Drivers sized                   59                      4
Setup, hold endpoints repaired  291, 25                 79, 32
Extraction put back             not run                 3 times, 49 s each
After the repairs               not read                +30.2 ps, -38.1 ps
Hold chains                     none                    3 pins, 3 buffers each
Cells legalized, nets rerouted  245, 423                56, 96
Route passes                    4,632, 193, 85, 0       937, 40, 9, 0
After, setup                    +5.4 ps                 +0.5 ps
After, hold                     -36.8 ps                +8.4 ps
After, slew pins                11                      3
Stage time, peak memory         48 min, 27.7 GB         46 min 37 s, 23.7 GB
==============================  ======================  ======================

In the second round the hold repair again left the three retime paths at
-38.1 ps on the extracted wires once they were put back, and the step for
leftover misses covered each with a chain of three BUFx2 in RVT, whose
hold gain the stage counts at 14.1 ps each. The setup repair closed at
its 30 ps margin on the put back figures and came out of the route at
+0.5 ps, so the nets that it changed lost about 30 ps to the route.

6. Sign-off and project checks
==============================

The full sign-off run of top 30 took 34 min 44 s, the drc group 2,076 s
of it. It ends in ``SIGNOFF FAIL`` from two items, with the pending text
cut below (``runs/reports/oab_top_30_signoff.txt``).

::

  FAIL  slack        63 of 64 items passed, 549 s
          fail pending/*: nothing fails under the pending row
            oab_top:slack: remove the row
  FAIL  macros       18 of 19 items passed, 614 s
          fail lef/oab_slice: 12 differences from the LEF that the layout
            was made with: the obstructions on LVTN, the obstructions on
            LVTP, the obstructions on RVTN, the obstructions on RVTP, the
            obstructions on SLVTN and 7 more
  OPEN  electrical   16 of 19 items passed, 536 s
          fail slew/func/SS: 3 pins over; worst wire11776/A 0.3504 ns
            (at most 0.32), wire20422/A 0.3219 ns (at most 0.32)
  OPEN  drc          3 of 4 items passed, 2076 s
          fail rule/M4.W.3: 225 of 'M4 vertical width may not be an even
            integer multiple of its minimum width'

The slack row is removed. The LEF difference is that of section 2.5, and
it now stands in a pending row with the clearance of section 3; drc and
lvs read the merged GDS and find nothing beyond the 225 markers of the
``tool:`` row, all on the register file supply rails (``make
black-box-markers``: 225 of 225). The figures compare with top 28 and
top 29 as listed below.

==============================  ==================  ==================  ==================
Figure                          Top 28              Top 29              Top 30
==============================  ==================  ==================  ==================
Setup, worst                    -25.2 ps on 2       -40.3 ps on 12      +0.5 ps
Hold, worst                     -1.9 ps on 3        -59.0 ps on 3       +9.6 ps
Port register skew, func, slow  93.8 ps on 290      41.5 ps (pass)      38.7 ps (pass)
Clock slew, typical             pass                56.9 ps (pass)      57.6 ps (pass)
Slew pins, slow                 56                  64                  3
IR drop VDD, VDD_AGG, VSS       1.11, 0.43, 1.37%   1.05, 0.43, 1.58%   1.05, 0.43, 1.60%
Power, fence storm              413.0 mW            413.3 mW            413.4 mW
DRC                             225 M4.W.3 (tool)   225 M4.W.3 (tool)   225 M4.W.3 (tool)
==============================  ==================  ==================  ==================

The worst setup path is still u_egress/u_arbiter.head_destination[2] to
u_egress/u_fifo/write_data[1], now met at the slow corner, and setup
passes at the typical and fast corners (+118.5 ps and +148.1 ps). The
worst hold is +9.6 ps at the fast corner inside the fence tag registers,
and the scan input retime flops pass (scan_in[1] at +15.4 ps at the
typical corner). Port register skew is 38.7 ps at
u_egress/u_output/egr_data[7] in func; the run's figure of 41.9 ps is
the shift mode's, whose bound is 500 ps. The VSS worst point is the
clock buffer clkbuf_hop_5 at 11.18 mV, 1.60% against the top's share of
1.6%, and the sums with slice 18 are 1.09% on VDD_AGG and 2.23% on VSS,
against 2.4%.

The project's gate-level checks ran on the final netlists of top 30 and
slice 18 with the cell models of commit 30833ae, with the results below.

=====================  ====================================================
Check                  Result
=====================  ====================================================
``make four-state``    ISO PASS, 8,396 flops, latches and clock gates
``make scan-flush``    FLUSH PASS, 20 chains, none failing, 5,618 shift
                       cycles
``make bist-gate``     BIST PASS, BIST_RESULT 0x00000000
``make scan-capture``  CAPTURE PASS, 20 chains, 2,677 shifts each way
``make flat-timing``   FLAT FAIL in 5 of 9 sessions (758 s), setup -19.7
                       ps on 36 endpoints at the slow corner, hold -4.0 ps
                       on 18 at the fast corner
=====================  ====================================================

Flat timing's worst setup path is u_slice0/u_queue/lane1_item[134] to
u_slice0/u_append/first_slot_select[7], inside the slice, which slice
18's own sign-off misses by the same 19.7 ps. Its worst hold is scan_in[1]
into scan_retime_in[1] at the fast corner. Against the targets of the
regression, hold is within top 25's -11.7 ps and setup is not within its
-13.9 ps; both are better than top 28's (-25.2 ps and -21.7 ps) and top
29's (-40.3 ps and -74.0 ps).

7. Not done
===========

``make signoff`` did not run in one piece. The levels ran side by side
as in *Clean rebuild at the APB handshake mend*, the top's layout stages
on the slice's global route views beside the slice's route and ECO
stage, and took 6 h 7 min from the slice's synthesis to the end of the
top's sign-off, with the killed round of section 5 and the probes among
them. The top's stages ran as separate make calls with ``make -o`` on the stamps that
the final views and the changed ECO script would have rerun, among them
the slice's ECO stamp, since the slice's stage runs as before.

The two ECO rounds ran with two commits of the flow (section 5). A
rebuild at commit 670538b runs the put back and the hold chains in its
first round, and was not run, so its figures are not known. The slice's
ECO stage was not probed for moves given back, and its hold repair may
count leftovers met as the top's did. The count line of the leftover
hold step calls a chain that covers its miss a buffer that covers it.

Top 29's databases were lost with the machine, so the cause of its
hold miss was read on top 30 only (section 2.3). The drive target of
256 ps and the chain of three were set from top 30's figures alone. The
probes of section 2 ran outside the repository and are not part of the
flow. The LEF check of the slice fails and stands in a pending row
(section 6); a top placed on the final views' LEF from its floorplan was
not run.
