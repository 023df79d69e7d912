=============================
Bench coverage and mutants
=============================

1. Runs
=======

The bench was run on the RTL through the sign-off tool with
``signoff run signoff/oab_top.toml --only coverage,mutants``. The first run
used the RTL and bench of commit 2762bdb, and the second the RTL and bench of
commit 3af68ca, whose bench adds short clk resets across APB reads, empty
fences behind records in a full input buffer and a mixed-source fence phase.

2. Results
==========

The table below gives the figures of both runs. Coverage passed in both.

==========================  ==============  ==============
Figure                      2762bdb         3af68ca
==========================  ==============  ==============
Mutants caught, all         23 of 30        25 of 30
Mutants caught, control     16 of 20        18 of 20
Bar, all                    26 of 30        26 of 30
Coverage                    pass            pass
==========================  ==============  ==============

3. Survivors
============

The second run left five survivors in the draw over all modules. Each was
traced to the behaviour it changes at the ports.

===  ============================================  =========================================
No.  Mutant                                        Why no run sees it
===  ============================================  =========================================
10   APB enable input register stuck at 1          It matters only when a setup phase is
                                                   sampled in the cycle of a ready pulse,
                                                   which a conforming APB master never does.
12   Count decrement not cleared by reset or       It needs a commit in the cycle that marks
     by the drop's count clear                     sources failed. The drop sequence waits
                                                   8 cycles after the last batch first.
19   One AND gate of slice 3's clamp left open     The open data bit reaches the landing
     (bit 107)                                     register only with the clamped valid bit.
20   FIFO header read enable not reset             It adds one header read during reset,
                                                   which no output register captures.
21   One top BIST fail bit stuck at 0              It shows only with a faulty macro, which
                                                   the bench cannot make.
===  ============================================  =========================================

The miss stands in the bench's pending list. A run that can reach survivors
10, 12 and 20 would need a non-conforming APB master, a forced commit
during the drop sequence, or a look inside the design, and none of these is
allowed in the bench.

4. Bench failures found on the way
==================================

Two runs failed on the RTL and led to RTL fixes. The backpressure run
(seed 1, cycle 4918) saw an empty fence of source 15 complete 8 cycles after
acceptance, behind a fence of source 0 that held the decode stage while it
waited for slice credits. The early path now takes an empty command unless
the decode stage sends a command in the same cycle (commit c100e6c). The
fences run saw record 133 (stream 1) leave egress before record 132
(stream 0), both of source 2 for destination 725 and accepted in one cycle,
because a pending quiet of source 3 held stream 0's decode stage. A
decode-stage item now also waits for an older item of its source in the
other stream's input buffer (commit 3af68ca). All twelve runs passed after
each fix.
