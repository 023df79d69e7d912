===========================
Slice routing, first trial
===========================

1. Runs
=======

The slice was taken from synthesis through the clock tree, global route and
detailed route with the stages of ``flow/oab_slice/backend.mk`` in a build
folder of its own, on 8 threads, with the RTL of commit b32b22c. The
sign-off tool then ran on the globally routed database.

2. Results
==========

The table below lists the stages.

=========================  ==========  ==============================================
Stage                      Time        Result
=========================  ==========  ==============================================
Synthesis to placement     10 min 18   setup WNS -19.0 ps, TNS -221.5 ps
Clock tree, third trial    3 min 34    setup WNS -10.6 ps, hold WNS -24.1 ps,
                                       12,796 hold buffers
Global route               16 min 47   0 overflow, 35.2% usage, 736,807 um of wire,
                                       setup WNS -4.4 ps, hold WNS -9.8 ps
Detailed route, trial 1    4 min 47    DRT-0255 on record macros 2 and 3
Detailed route, trial 2    14 min 22   record macros clean, 4 nets of descriptor
                                       bank 1 without a path
=========================  ==========  ==============================================

The first two clock tree trials failed, one on EST-0104 in insert_buffer and
one on the hold repair's buffer cap (RSZ-0060 at 9,441 buffers). The record
macros are clocked late, with a hold skew of -190 ps at their pins, which
costs most of the hold buffers, and their five clock buffers see 354 to
413 ps of input slew against 320 ps.

3. Cause
========

The macros sit on the row grid, so the record macros' pins lie 12 nm off
the M4 tracks and the descriptor macros' pins 18 nm off, and the descriptor
pins are only 96 nm apart. Trial 2 moved the M4 tracks up by 12 nm, which
cleared the record macros but not descriptor bank 1. The fix for the next
run moves the record row two rows lower (-0.54 um) and the descriptor
macros one row higher (+0.27 um), which puts every macro pin on the
platform's M4 tracks. It has not been run.

4. Sign-off on the global route
===============================

The verdict was SIGNOFF FAIL. Lock, design, bench, coverage, size,
placement, macros, crossings, equiv and rtl passed on that run's RTL and
bench. These failed:

* gatesim, on the synthesized and the placed netlists from two random
  starts and all ones, with a done port valid while rst_n is low in
  cycle 2.
* structure, on ten constant outputs (``out_header[9:0]``) not listed.
* grid, on 29,792 supply pins of cells added after the clock tree, which
  the clock tree stage now connects.
* mutants of the slice alone, 18 of 30 and 10 of 20 control.
* every check that needs wires, parasitics or a GDS.

No DRC, LVS, final timing or GDS figure exists yet.
