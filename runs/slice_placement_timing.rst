==============================
Slice placement timing closure
==============================

1. Runs
=======

Each run took the slice from synthesis to detailed placement with
``make slice-place slice-timing NUM_CORES=4`` in a build folder of its own,
at 888.9 ps on the slow corner with scan flops, 27 ps of uncertainty, 5% OCV
and the 10% derate on the SRAM views. Clocks were ideal and no setup repair
had run after placement. Cells are the standard cells of the placed
database without the 7,469 tap cells and the 12 macros.

2. Cause and fix
================

The first run had 1,070 failing endpoints, and its worst paths started at
the ``rst_n`` pin. That pin already spends 65% of the period outside the
slice, and it fanned out to about 1,000 flops. It now feeds one register,
and only the lane input registers take the pin directly, so an item sent in
the first cycle after reset is still kept.

The remaining paths were in the append decision. The path from the queue
count through the buffer compare and the 256:1 fill multiplexer into the
slot registers reached -153 ps in run 1. The pair flag and the second slot
are now registered when the window loads, one-hot copies of both slots feed
the hold check and the macro targets, buffer compares are made on every
candidate (lane 0, lane 1 and the third and fourth queued items) before
registered flags select among them, and the queue's next state and the next
append window are prepared for 0, 1 and 2 taken items. The output registers
store the inverted value, because the kit's scan flop has only the inverted
output and the undersized inverter on each pin cost 60 ps.

3. Results
==========

The table below lists the runs in order.

===  ==========================================  =========  ===========  =========  ======
Run  RTL                                         WNS (ps)   TNS (ps)     Failing    Cells
===  ==========================================  =========  ===========  =========  ======
0    first complete slice RTL                    -140.8     -77,943.7    1,070      39,415
1    reset register, pair flag registered        -152.9     -2,485.3     100        40,090
2    one-hot slots, part of the candidate        -92.4      -2,546.8     64         38,893
     lookup
3    prepared queue states, registered third     -60.3      -838.6       48         38,610
     and fourth items
4    lane candidates, inverted output            -134.3     -8,112.8     240        37,697
     registers
5    next window prepared for each outcome       -18.3      -123.3       11         37,808
===  ==========================================  =========  ===========  =========  ======

Run 5 is the RTL of commit b32b22c. Its placed hold slack with ideal clocks
is +0.8 ps, input paths keep at least 82 ps and output paths at least 17 ps.
The worst ten endpoints (-18 to -7 ps) run from ``u_queue/count_small``
through the lookup select, the fill multiplexer and the one-hot decode into
``first_slot_select`` and ``second_slot_select``.

4. Open
=======

The margin to the milestone's -44 ps was seen in one run only, and the
consume loop moved by about 100 ps between runs 3 and 4 with placement
alone. Nothing past placement was run. The cell count stays well above the
planned 22,000 for each slice.
