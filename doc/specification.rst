=========================
diorite-oab specification
=========================

The ordered-delivery aggregation buffer (OAB) of the PGAS SmartNIC takes 16-byte puts from two
command processors, gathers them by destination PE into batches of up to eight records, and hands
each batch to the packet builder as one or two 512-bit beats with a 64-bit header. Records of one
source to one destination leave in the order in which they were accepted. A fence or a quiet from
a source seals every buffer that holds records of that source. A fence completes when those
records have entered the egress FIFO, and a quiet completes when they have been acknowledged.

The RTL is not frozen yet. Figures marked as estimates rest on the cell-area basis of section
12.1 or on the typical-only SRAM views, and the outline is set again at RTL freeze from measured
areas. The signals and registers seen from outside are specified in *diorite-oab interface*.

1. Design
=========

The block is built in the ASAP7 kit at 1.125 GHz (period 888.9 ps) as two levels. ``oab_slice``
is a hardened partition placed four times on the switched rail VDD_AGG. ``oab_top`` is the
always-on top level on VDD. It holds ingress, fence tracking, egress and control, and places the
four slices. The planned size is given in the table below.

==============  ======  ============  ==============================================
Level           Copies  Placed cells  SRAM macros
==============  ======  ============  ==============================================
``oab_slice``   4       22,000 each   8 fakeram_256x128, 4 fakeregfile_64x64
``oab_top``     1       16,000        4 fakeram_256x64, 4 fakeram7_64x256,
                                      1 fakeregfile_64x64
Total                   104,000       57
==============  ======  ============  ==============================================

The units are listed in the following table. Every unit is a module of its own. Every macro sits
behind a wrapper that holds its BIST multiplexer, and clock gates (ICGx1), synchronizers and the
isolation clamps (kit AND2 cells kept through synthesis) are wrapper modules too.

====================  =====  =====================================================
Unit                  Level  Function
====================  =====  =====================================================
``oab_ingress``       top    Skid registers, steering, credits, bypass, fence stall
``oab_fence``         top    Source counts, fences and quiets, completions, acks
``oab_egress``        top    Clamps, arbiter, sequence lookup, FIFO, output stage
``oab_regs``          top    APB slave on pclk, handshake to the clk registers
``oab_power``         top    Power sequencer, clamp and slice reset registers
``oab_bist``          top    March C- of the nine top macros, slice start
``oab_slice_append``  slice  Input queue, fill flops, record and descriptor writes
``oab_slice_sweep``   slice  Descriptor reads and seal decisions
``oab_slice_seal``    slice  Seal queue, gather, two-beat output
``oab_slice_bist``    slice  March C- of the twelve slice macros
====================  =====  =====================================================

2. Ports
========

The ports of ``oab_top`` are grouped by interface and die edge as summarized in the following
table. Every port of one group shares its prefix, because the port budgets are set by prefix. The
full port list, with widths and rules, is in *diorite-oab interface*, section 2.

==================  =====  =====  ======  =====================================
Group               Pins   Edge   Clock   Budget in ``func`` and ``func_iso``
==================  =====  =====  ======  =====================================
``rec0_, rec1_``    308    west   clk     inputs 356 ps, outputs 445 ps
``egr_``            579    east   clk     inputs 400 ps, outputs 445 ps
``ack_``            17     east   clk     inputs 400 ps
``apb_``            81     north  pclk    4.5 ns both ways
``pwr_``            2      north  clk     asynchronous, bounded as a crossing
``scan_``           42     south  both    4.0 ns in ``shift``
clk, rst_n          2      west   clk     at the spine
pclk, prst_n        2      north  pclk
==================  =====  =====  ======  =====================================

3. Record and header formats
============================

A record on ``recN_data`` has the fields below. Bit 143 set marks a command record, which carries
no put. Its opcode bit 0 selects quiet (1) or fence (0), and its other fields are ignored. The
payload that is stored and sent on egress is bits [127:0].

==========  ==================  ========================================
Bits        Field               Notes
==========  ==================  ========================================
[143]       command             1 for a fence or quiet
[142:138]   source              32 source contexts
[137:128]   destination         1,024 destination PEs
[127:120]   opcode              bit 0 selects quiet for a command
[119:64]    remote address      56 bits
[63:0]      value               8 bytes
==========  ==================  ========================================

The egress header is the same on every beat of a batch and has the fields below. Beat 0 carries
slots 0 to 3 and beat 1 slots 4 to 7, with slot i at ``egr_data[128*i +: 128]`` and unused slots
zero. A batch of one to four records takes one beat and a batch of five to eight takes two.

==========  ==================  ========================================
Bits        Field               Notes
==========  ==================  ========================================
[63:54]     destination         rebuilt from slice and buffer
[53:50]     record count        1 to 8
[49:18]     batch sequence      per destination, from zero after rst_n
[17:2]      batch tag           egress order, from zero after rst_n
[1]         bypass flag         one record sent with aggregation off
[0]         spare               0
==========  ==================  ========================================

A slice sends its batches to the top with an internal header that carries the source of every
slot in place of the sequence and tag, because the top's record counts need them. Its fields are
destination [63:54], record count [53:50], slot sources [49:10] (slot k at [10+5k +: 5]) and
spare [9:0] = 0.

4. Steering
===========

Each destination d is steered to exactly one buffer in one slice, so that the order of each
source and destination pair follows from the order of the buffer's slots. The slice index is the
XOR of the five two-bit fields of d, so strided destinations spread over the four slices.

* slice = d[1:0] ^ d[3:2] ^ d[5:4] ^ d[7:6] ^ d[9:8]
* buffer = d[9:2]
* the destination is rebuilt with d[1:0] = slice ^ d[3:2] ^ d[5:4] ^ d[7:6] ^ d[9:8]

Within one cycle the item of stream 0 is ordered before the item of stream 1. Both record lanes
are sent to every slice, with a valid bit for each slice, and each slice returns a credit for every
input queue entry it frees. The queue holds ``SLICE_QUEUE_DEPTH`` = 8 entries, which covers the
credit round trip of about six cycles (top lane register, slice input register, queue, credit
register, clamp and counter). With aggregation off, every record bypasses the slices and leaves as
a batch of one.

5. Slice
========

5.1 Memories and fill flops
---------------------------

Slot k of buffer b is held at address b of record macro k, so a batch is spread over the eight
fakeram_256x128 macros and one address of each. The descriptors of the 256 buffers are held in
``DESC_BANKS`` two-port register files, with bank = buffer[1:0] and row = buffer[7:2]. The
descriptor word holds the slot sources at [39:0] (slot k at [5k +: 5]) and the age at [51:40], the
coarse time of the first append in ticks. Bits [63:52] are unused.

The fill count of each buffer lives in flops (256 x 4 bits), which reset to zero and are cleared by
a seal, because back-to-back appends to one buffer must update the fill in one cycle. Every sweep
and seal decision is qualified by the fill flops, so descriptor contents left from power-up or from
an earlier batch are never used. The source mask is decoded from the slot sources in the sweep.
The descriptor keeps no epoch, because later records of a fenced source wait at ingress until its
fence completes (section 7).

5.2 Append pipeline
-------------------

The append pipeline has three stages.

* A0 takes up to two entries from the input queue.
* A1 reads the fill flops. Two appends to one buffer take consecutive slots in the same cycle and
  share one descriptor write. A1 holds back the second append when the two need one record macro
  or one descriptor bank at different addresses. It holds every append to a buffer whose fill is
  eight or whose seal has not yet gathered all its slots.
* A2 writes the record macro and a masked descriptor word (the slot source, and the age on the
  first record) and raises a seal when the fill reaches eight.

Appends never read the descriptors, so each bank's read port belongs to the sweep.

5.3 Sweep
---------

The sweep reads one descriptor per bank per cycle, so it passes all 256 buffers in 256 /
``DESC_BANKS`` cycles while appends continue. A buffer is sealed when its fill is nonzero and any
of the following holds.

* A source in the sweep set has a slot in the buffer.
* The age limit is nonzero and the buffer's first record is at least that many ticks old (a tick
  is 16 cycles).
* The ``flush`` input is high.

A seal token for source s adds s to the sweep set. The token gets one full pass of its own, from
the row where it joins, and a token for a source already in the set restarts that source's pass
from the current row, so that back-to-back fences within one pass cannot leave a buffer unswept.
A sweep that finds more buffers to seal than the seal queue holds waits rather than skipping.

The age field holds 12 bits of a tick counter and the limit at most 2,047 ticks (32,752 cycles).
The age is compared modulo 4,096 ticks. This stays unambiguous because every buffer is read once
per pass of 64 or 128 cycles (4 or 8 ticks), far inside the 2,048 ticks of margin.

5.4 Seal and gather
-------------------

A seal takes its record count from the fill flops. It takes the slot sources from the table of
recently opened buffers when the buffer filled inside that window, as a buffer fed by both streams
does, and otherwise from one descriptor read, which lengthens that bank's pass by one cycle. Writes
that land between the sweep's read and the seal are forwarded. The gather reads each record macro
at the buffer's address in a cycle in which that macro has no write, starting in the cycle of the
final appends. It takes one or two cycles, so a hot destination still takes two records every
cycle. Only an append that needs a macro not yet read waits.

The slice presents a batch under a fixed-latency grant. A grant registered at the slice input in
cycle t brings the first beat of the oldest ungranted batch in cycle t+2 and the second beat, if
any, in cycle t+3. The top reserves two arrival cycles and two beats of downstream room for every
grant, never grants both slices of a pair for overlapping cycles, and tolerates a wasted grant.

5.5 Descriptor banks
--------------------

The parameter ``DESC_BANKS`` sets the descriptor banks as shown in the following table. It is set
after the first synthesis to come nearest the planned size, and is planned at 4.

==========  ========================  ========  ========  ==========  =======
DESC_BANKS  Macros                    Bank      Sweep     Macro area  Design
                                                                      macros
==========  ========================  ========  ========  ==========  =======
4           4 x fakeregfile_64x64     b[1:0]    64 cy     936.3 um²   57
2           2 x fakeregfile_128x64    b[0]      128 cy    561.8 um²   49
==========  ========================  ========  ========  ==========  =======

6. Top
======

The egress path has a clamp on each slice output and an arbiter in two levels. The first level is
a 2:1 stage at each north and south slice pin pair (NW with SW, NE with SE), and the second level
takes the two pairs and the bypass path. The batch sequence of each destination is read and
written in the four fakeram_256x64 macros for every batch. The last three lookups are held in
flops and forwarded to a batch for the same destination, and the arbiter waits one cycle when a
read would meet a write on one macro.

The egress FIFO holds 64 batches. The four fakeram7_64x256 macros form two banks of 64 x 512 bits,
one for each beat, and the fakeregfile_64x64 holds the header of each entry. An entry is committed
only at its last beat, so a partial batch is never sent. The batch tag is assigned in the order in
which batches enter the FIFO.

Egress carries one beat per cycle, which is four records per cycle for full batches. A batch of
k records occupies ceil(k/4) beats, so egress alone holds the accepted rate below 2 records per
cycle only when batches average fewer than two records per beat, as they do when most batches
hold one record.

7. Ordering, fences and quiets
==============================

Order for each source and destination pair follows from steering. One destination maps to one
buffer in one slice, slots fill in arrival order, and a slice emits a buffer's batches in seal
order. Every batch carries the next batch sequence of its destination, and bypass and aggregated
batches share that counter.

The top counts the records of each source from acceptance until their batch enters the egress FIFO,
using the slot sources of the internal header. A fence or quiet for source s stalls the later items
of s on its own stream until it completes. A conforming command processor sends nothing more for s
until the completion arrives, so the stall is a safeguard.

If the count for s is zero when the fence is accepted, the fence completes within 7 cycles,
because empty fences have fixed priority on the completion port. Otherwise the top sends a seal
token for s to all four slices, in order behind the records already sent to them, and the fence
completes when the count reaches zero. At that point the last batch tag recorded for s is the tag
of the last batch that held s.

A quiet completes when the count for s is zero and the last batch that held s has been
acknowledged. Acks return tags in egress order. An ack whose tag lies inside the window of
unacknowledged tags acknowledges that batch and every older one, and the tags it skips are counted
as errors. An ack outside the window is counted and dropped. At most 2^15 batches are
unacknowledged at a time, which keeps the 16-bit tag comparison unambiguous.

8. Resets
=========

Each reset is asserted asynchronously and released through ``oab_reset_sync``, a two-stage
synchronizer, which holds the only asynchronous-reset flops of the design. Every other flop has a
synchronous reset, because the kit's scan flop (SDFHx1) has no reset pin.

``rst_n`` resets all clk-domain logic, the slices included, through the slice reset of the power
sequencer. While it is asserted the streams are not ready, nothing leaves on egress, and APB
transfers complete with PSLVERR and no effect. After its release the sequence macros are zeroed in
256 cycles before either stream becomes ready. ``prst_n`` resets only the APB interface and its
handshake, so traffic continues and the control registers keep their values.

9. Power sequencing and isolation
=================================

9.1 Sequences
-------------

The power sequencer in ``oab_power`` is always on. After rst_n the slices are off, clamped and held
in reset, ``pwr_agg_req`` is low, and records bypass to egress. Setting CONTROL.aggregate runs the
enable sequence below.

#. Both streams are stalled until every source count is zero, so every bypass record is in the
   egress FIFO before any batch can leave a slice.
#. The sequencer waits until the synchronized ``pwr_agg_ok`` is low. A power-good left from an
   earlier request is never trusted, and this holds for the first request after rst_n too.
#. ``pwr_agg_req`` is raised, and the sequencer waits for the synchronized ``pwr_agg_ok`` to rise.
#. The slice reset is held for 16 cycles with the clamps on, and the slice credit counters are
   reloaded.
#. The clamps and the slice reset are released, and the streams go to the slices.

Clearing CONTROL.aggregate stalls both streams, raises ``flush`` to every slice, waits until every
count is zero and no batch is in flight in the top, turns the clamps on, asserts the slice reset
and drops ``pwr_agg_req``. Records then bypass, one record a beat.

9.2 Regulator drop
------------------

A fall of the synchronized ``pwr_agg_ok`` while the slices are on, or after step 3 of the enable
sequence, is handled in the following order, so that no count can go below zero.

#. The clamps are turned on at once and the slice reset is asserted.
#. Acceptance of records bound for slices stops, and records in ingress bound for slices are
   discarded.
#. Complete batches already in the top enter the FIFO, and their commits decrement the counts.
   Partial batches (first beat only) are discarded.
#. Every source with a nonzero count is then marked failed in FAILED, its count is cleared, and
   its pending fence or quiet completes with ``_done_error``.

Later fences and quiets of a failed source complete with ``_done_error`` until software clears the
flag. Records then bypass and ``pwr_agg_req`` falls. The drop clears CONTROL.aggregate, so a new
enable waits for software and follows the enable sequence.

9.3 Isolation
-------------

Each slice output passes through a kit AND2 cell in the top whose other input is the inverted clamp
enable, a register in ``oab_power``. A clamped slice therefore shows valid low, zero data, no
credit, no request and no BIST done. The 576-bit output buses are clamped inside ``oab_egress`` and
the other slice outputs in ``oab_top``. During scan, ``scan_mode`` forces the clamp enable to 0,
``pwr_agg_req`` to 1 and the slice reset to its inactive level through gates after their
registers, and these registers are kept off the scan chains. VDD_AGG is then on, the slices are
out of reset and the slice chains pass through the clamps.

10. Modes and clocking
======================

10.1 Modes
----------

The design is timed in three modes.

* ``func`` is functional operation, with clk at 888.9 ps and pclk at 10 ns.
* ``func_iso`` is functional with the slices isolated. The clamp enable is held at 1 by case
  analysis on the clamp register's output, and only the top is timed.
* ``shift`` is scan shift, with ``scan_mode`` and ``scan_en`` at 1 and both clocks at 10 ns.

10.2 Clocks
-----------

``clk`` is 1.125 GHz at the SS corner (0.63 V, 100 C) and ``pclk`` is 100 MHz, asynchronous to clk.
Setup uncertainty is 27 ps and hold uncertainty 8 ps, with 5% on-chip variation and a 10% derate
on the typical-only SRAM views. The clk pin enters at the west end of the spine. Each slice has a
tree of its own, and the top's tree drives the four slice clock pins so that the slice boundary
registers are balanced with the top registers they talk to. The SRAM clock pins are hung on the
register tree after clock tree synthesis, which reduces the hold buffers at SRAM inputs. APB
transfers reach the clk-domain registers through a request and acknowledge handshake with
two-flop synchronizers, ``pwr_agg_ok`` passes a two-flop synchronizer (``oab_sync``), and both
resets are asserted asynchronously and released through two stages.

10.3 Port budgets
-----------------

The internal share of each port budget follows from the period, the external delay and the 27 ps
setup uncertainty, as derived below.

================================  ==========  ===========  ==========================
Port group                        Period      External     Internal share
================================  ==========  ===========  ==========================
``rec*`` inputs                   888.9 ps    356 ps       505.9 ps to the register
``rec*`` outputs                  888.9 ps    445 ps       416.9 ps from the register
``egr_ready``, ``ack_*``          888.9 ps    400 ps       461.9 ps to the register
``egr_*`` outputs                 888.9 ps    445 ps       416.9 ps from the register
``apb_*``                         10 ns       4.5 ns       5,473 ps
``scan_*`` in ``shift``           10 ns       4.0 ns       5,973 ps
================================  ==========  ===========  ==========================

10.4 Slice boundary
-------------------

Every path between a slice and the top is registered on both sides. The slice keeps 35% of the
period (311.1 ps) from its output register to its pin and from its pin to its first register,
which leaves 311.1 - 27 = 284.1 ps after its own uncertainty. The top side then has
888.9 - 311.1 - 27 = 550.8 ps. The table below shows how the top side of the output path is spent,
with delays taken from the kit's SS RVT Liberty at a 2 fF load (estimates that leave out wire).

==================================  ==========
Item                                Delay
==================================  ==========
Top share of the period             550.8 ps
Clamp, AND2x2                       43 ps
First arbiter stage, AO22x1         49 ps
Capture register setup, DFFHQNx1    30 ps
Left for wire, repeaters and OCV    428.8 ps
==================================  ==========

The clamp and the first arbiter stage sit within about 25 um of both pins of a pair. The lane
path to a slice leaves a top register (83 ps at SS) and has 467.8 ps for the wire along the spine.

10.5 SRAM timing
----------------

The SRAM views give 218 ps from clock to output and 50 ps of setup and hold, and they carry a 10%
derate because they are typical-only. Every macro output is therefore registered after at most
one multiplexer level, and every macro input comes from a register through at most the BIST
multiplexer. The margins are derived below.

==========================  ============================================  ============
Path                        Derivation                                    Margin
==========================  ============================================  ============
Read to capture register    888.9 - 27 - 218 x 1.1 - 30 setup             591.8 ps
Register to SRAM input      888.9 - 27 - 50 x 1.1                         806.9 ps
SRAM hold at FF             needs 50 x 1.1 + 8 = 63, gets 39 clock to     about 0 ps
                            output and about 25 of BIST multiplexer
==========================  ============================================  ============

Every SRAM input therefore needs hold buffers, about 24 ps each (HB1xp67 at FF). The cell budgets
allow about five on each of the 1,672 slice and 1,430 top SRAM inputs (the header register file's
write mask is tied).

11. Throughput
==============

Sustained input is 2 records per cycle for traffic spread over the slices and for one destination
fed by both streams. Two appends to different buffers of one slice can still meet on a record
macro or a descriptor bank and wait a cycle, so traffic aimed at one slice alone runs below 2
records per cycle. Its figure is measured by the testbench and given in the README once the RTL is
frozen. Under a fence storm (both inputs at full rate, one item in sixteen a fence) the storm
destinations are chosen one per slice, so that batches stay large and egress is not the limit,
and the storm must accept 2 items per cycle.

12. Floorplan
=============

12.1 Areas
----------

The macro areas are taken from the kit's LEF abstracts. The standard-cell area is an estimate. Its
basis is about 8,000 SDFHx1 scan flops per slice at 0.3645 um² (1.35 x 0.27 um) and 14,000 other
cells at an average of 0.080 um², which is a cell about 0.30 um wide (between an HB1xp67 hold
buffer at 0.216 um and an AO22x1 at 0.486 um). The flop count follows from the input queue
(2,288), fill flops (1,024), record write registers (1,088), gather registers (1,024), output
registers (578) and the descriptor, seal queue and pipeline registers. The top is estimated the
same way with 7,300 flops and 8,700 other cells.

===================  =====================  ==========  =============
Item                 Size                   Count       Area
===================  =====================  ==========  =============
fakeram_256x128      16.72 x 84.0 um        8           11,235.8 um²
fakeregfile_64x64    8.36 x 28.0 um         4           936.3 um²
Slice cells (est.)   22,000 cells                       4,036 um²
Slice total                                             16,208 um²
fakeram_256x64       16.72 x 42.0 um        4           2,809.0 um²
fakeram7_64x256      33.25 x 46.8 um        4           6,224.4 um²
fakeregfile_64x64    8.36 x 28.0 um         1           234.1 um²
Top cells (est.)     16,000 cells                       3,357 um²
Top total                                               12,624 um²
===================  =====================  ==========  =============

12.2 Outline
------------

The die is a 1.2:1 rectangle with the slices in a 2 x 2 array around a horizontal spine. The
slice outline follows from 54% utilization, the die from the slices, the spine, the channel and
the egress column. The figures below are estimates through the cell area.

* Slice area = 16,208 / 0.54 = 30,015 um².
* Die width W = 2 x slice width + 12 um channel + 70 um column.
* Die height H = 2 x slice height + 50 um spine.
* W = 1.2 H gives a slice of 184.4 x 162.8 um and a die of 450.8 x 375.6 um (169,320 um²).

The four slices take 120,081 um² (70.9% of the die), the spine (380.8 x 50 um) 19,040 um²
(11.2%), the egress column 24,692 um² (14.6%), the two vertical channels 3,907 um² (2.3%) and the
keep-out 1,600 um² (0.9%). The top's placeable area (spine and column, 43,732 um²) holds
12,624 um², which is 29% utilization, because the top is sized by its wires and not by its cells.
The outline snaps to the 0.27 um row and 0.054 um site of the kit.

12.3 Placement
--------------

NW (``u_slice0``) is placed at R0, NE (``u_slice1``) at MY, SW (``u_slice2``) at MX and SE
(``u_slice3``) at R180, so each slice's pin edge faces the spine and bit i of SW lies directly
below bit i of NW (and SE below NE). Each pair is merged in place by the clamps and the first
arbiter stage. Data flows from west to east. Input registers and steering sit at the west end of
the spine, one 576-bit bus runs east along the spine, and the egress column at the east edge holds
the FIFO and sequence macros.

Inside a slice the eight record macros stand in a row along the edge away from the spine. Their
pins are on the M4 west edge, so the macros are paired face to face (R0 and MY) around four pin
channels. Each channel holds the write and capture registers and about five hold buffers on each
input of two macros, about 274 um² of cells, which is about 6 um wide at 54% over the 84 um edge.
The row is 8 x 16.72 + 4 x 6 = 157.8 um of the 184.4 um slice width. The logic band and the
descriptor macros lie between the macro row and the pin edge.

All macros keep R0, MX, MY or R180, because their pins are M4 shapes on one vertical edge. A
single stack of the nine top macros would be 4 x 46.8 + 4 x 42.0 + 28.0 = 383.2 um high, more than
the 335.6 um of column below the keep-out. The column therefore holds a west stack of the sequence
macros and the header register file (196.0 um) and an east stack of the FIFO macros (187.2 um),
both with pins facing west toward the spine. Its width is the sum of a 4 um pin band, 16.72 um of
macro, a 10.5 um register band, 33.25 um of macro and a 4 um output register band, 68.5 um, which
is rounded to 70 um (estimate).

The 40 x 40 um keep-out for the voltage and temperature monitor sits at the northeast corner, over
the column's east 40 um, 30 um clear of the NE slice. Only M8 and M9 power cross it.

12.4 Spine and channels
-----------------------

Slices route to M6, so the top can cross a slice only on M7, which runs vertically. Every
east-west top wire therefore runs in the spine on M4 and M6. The track count of the 50 um spine is
derived from the technology LEF pitches below, with a 75% derate for routability.

=========  ========  ====================  =============
Layer      Pitch     Tracks in 50 um       Derated 75%
=========  ========  ====================  =============
M4         48 nm     1,041
M6         64 nm     781
Total                1,822                 1,367
=========  ========  ====================  =============

The wires that cross the centre line are the west pair's merged bus (578), the record lanes to the
east pair (288) and about 20 control wires, 886 in all, or 65% of the derated tracks. If the
145-bit bypass path and the 61-bit commit report from egress to the fence unit also cross, the
total is about 1,090, or 80%. The vertical channels between NW and NE and between SW and SE are
12 um wide, the widest plain channel allowed, and carry routing only. Each has 333 M3, 250 M5 and
187 M7 tracks. The north channel brings APB and power control to the spine and the south channel
brings the scan ports.

12.5 Pins
---------

The pin pitch on each edge follows from the port counts and the edge length that the top owns, as
derived below.

======  ======  =================================  ==========  ===========================
Edge    Pins    Span                               Pitch       Layers
======  ======  =================================  ==========  ===========================
West    310     spine end, 50 um                   0.161 um    M4 and M6
East    596     below the keep-out, 335.6 um est.  0.563 um    M4 and M6
North   85      north channel, 12 um               0.141 um    M5 and M7
South   42      south channel, 12 um               0.286 um    M5 and M7
======  ======  =================================  ==========  ===========================

The west pins fit at every third M4 track (0.144 um, 347 places) or on alternate M4 and M6
tracks. The north pins need both layers (437 tracks), and the column's north edge west of the
keep-out (30 um) is spare.

13. Power grid and IR drop
==========================

13.1 Grid and bumps
-------------------

Slices bring VDD_AGG and VSS out on M6 straps. The top routes signals up to M7, joins the slices
with M7 straps, and carries all three rails on an M8 and M9 mesh from bumps on a 50 um grid. The
bump rows are aligned so that one row lies on the spine's centre line (y = 187.8 um), and the
columns are centred on the die (x = 25.4 um to 425.4 um). The 63 grid places of the estimated
outline are assigned as listed below, with VSS on every place whose row and column indices sum to
an odd number.

====================  ======  =========  ======  ======
Region                Places  VDD_AGG    VDD     VSS
====================  ======  =========  ======  ======
Over the four slices  48      24         0       24
Spine row             9       0          4       5
Egress column         5       0          3       2
Total                 62      24         7       31
====================  ======  =========  ======  ======

The 63rd place (x = 425.4 um, y = 337.8 um) lies in the keep-out and has no bump. Each bump feeds
the M9 straps over its pad's footprint.

13.2 IR budget
--------------

Static IR must stay within 3% per rail at 1.25 times fence-storm power, which is 3 / 1.25 = 2.4%
at the fence-storm power that the workload produces. The drops of the two levels add, so the
budget is shared as listed below (millivolts at the 0.7 V typical supply).

=======================  ======  ========  =====================================
Level                    Share   At 0.7 V  Measured from
=======================  ======  ========  =====================================
``oab_slice``            0.4%    2.8 mV    slice M6 pins to its cells
``oab_top``              2.0%    14.0 mV   bumps to slice pins and to top cells
Sum                      2.4%    16.8 mV
=======================  ======  ========  =====================================

The SRAM powers used for IR are estimates of 1.6 mW (256x128), 1.0 mW (256x64), 1.4 mW (64x256)
and 0.5 mW (64x64), added to each instance. They give 59.2 mW on VDD_AGG and 10.1 mW on VDD before
logic power.

14. Scan and BIST
=================

Scan uses 20 chains. Each slice has four on clk (chains 4k to 4k+3 for slice k), and the top has
three on clk (16 to 18) and one on pclk (19). Flops are swapped to SDFH scan flops and stitched
after placement by a project script, because the kit's scan insertion does not work on ASAP7. A
chain never mixes clocks or power domains, and slice scan outputs pass through the clamps. The
power-control registers, the reset synchronizers and the first stages of synchronizers are kept
off the chains. With the flop estimates of section 12.1 a slice chain holds about 2,000 flops and
a top clk chain about 2,400 (estimates).

A March C- test (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) runs on all 57 macros in
parallel. It takes 10 x 256 = 2,560 operations plus pipeline, about 2,600 cycles or 2.3 us, and is
started and read over APB. Macros with 64 rows take part while the high address bits are zero.
While BIST runs, both streams are not ready and egress sends nothing. When the slices are off only
the nine top macros are tested, and the slice result bits read 1.

15. Protocol model
==================

The fence, seal and count protocol is model-checked in Murphi before the fence and slice RTL is
written. ``make model`` runs the models with rumur outside CI, and the results are those that run
reports. A model that runs past five minutes is cut down, and this section then states what it
leaves out. The models are planned to cover the following.

* The message model has two sources, two destinations in two slices, two-slot buffers, seal by
  fill, sweep and age, egress, acks, the ingress stall and a slice power-down. A message that a
  state does not expect is an error.
* The pipeline model follows the slice's append, sweep and seal stages and the top's count
  updates cycle by cycle, with all their tables and only the stalls and bypasses of section 5.

Both check ownership of each slot, record data, order for each source and destination pair, and
freedom from deadlock. Each counterexample becomes a testbench case.

16. Verification
================

The self-checking testbench is written from this specification and *diorite-oab interface*, whose
section 12 lists its runs. *diorite-oab design review* names the run that covers each reviewed
case. The fence-storm window of the workload run gives the activity for power and IR.
