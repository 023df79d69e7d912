===============================
First synthesis and DESC_BANKS
===============================

1. Runs
=======

Each unit was synthesized as soon as its RTL elaborated, with Yosys
(read_slang, synth, dfflibmap and abc on the ASAP7 RVT slow-corner
libraries, macros as black boxes), and both levels were then synthesized
by the project flow (``make slice-synth``, ``make top-synth``), which maps
to LVT, RVT and SLVT cells with scan-capable flops. Hold buffers, clock
tree buffers and placement repair are not in these counts.

2. Results
==========

The table below gives the counts of the first complete RTL.

==============================  ==================  ========  ==================
Netlist                         Cells               Flops     Tool
==============================  ==================  ========  ==================
Slice, DESC_BANKS = 4           28,097              7,959     Yosys, RVT
Slice, DESC_BANKS = 2           26,039              7,655     Yosys, RVT
Slice, project flow             36,321 (12 macros)  7,989     ``make slice-synth``
Top units without egress        13,445              3,414     Yosys, RVT
Egress and top BIST             12,455              3,792     Yosys, RVT
Top, slices as black boxes      26,549              7,264     Yosys, RVT
Top, project flow               36,048 (4 slices,   not       ``make top-synth``
                                9 macros)           counted
==============================  ==================  ========  ==================

The slice's cells split into append 9,304, seal 6,831, sweep 6,286, input
queue 4,832, the wrappers' BIST multiplexers 3,248 and BIST 975. The queue
(2,272 flops), the two gather registers (2,048) and the output register
(578) hold most of the flops. In the top, the per-source counts take 5,100
cells and the egress clamps 2,276.

3. Decision
===========

DESC_BANKS stays at 4. Two banks save about 2,000 of 28,000 cells for each
slice, which leaves the slice far above the planned 22,000 either way, and
cost the planned 57 macros and the 64-cycle sweep. The planned sizes of
22,000 cells for each slice and 16,000 for the top are not met, and
nothing was padded or cut to approach them. The locked size limits
(44,000 and 32,000 planned cells, 1.5 times that for the synthesized
netlist) are met.

4. Unchecked
============

The counts after hold repair and after the clock tree were not taken,
because no level has reached the clock tree yet.
