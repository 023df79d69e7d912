=========================
diorite-oab specification
=========================

The ordered-delivery aggregation buffer (OAB) of the PGAS SmartNIC takes 16-byte puts from two
command processors, gathers them by destination PE into batches of up to eight records, and hands
each batch to the packet builder as one or two 512-bit beats with a 64-bit header. Records of one
source to one destination leave in the order in which they were accepted. A fence or a quiet from
a source seals every buffer that holds records of that source. A fence completes when those
records have entered the egress FIFO, and a quiet completes when they have been acknowledged.

The RTL is not frozen yet (section 17). Cell counts and the slice outline are measured from
synthesis and placement runs, and figures that rest on the typical-only SRAM views are marked as
estimates. The signals and registers seen from outside are specified in *diorite-oab interface*.

1. Design
=========

The block is built in the ASAP7 kit at 1.125 GHz (period 888.9 ps) as two levels. ``oab_slice``
is a hardened partition placed four times on the switched rail VDD_AGG. ``oab_top`` is the
always-on top level on VDD. It holds ingress, fence tracking, egress and control, and places the
four slices. The sizes of both levels are given in the table below. The estimate is the
requirements' figure, and the planned size is the placed count measured before the clock tree and
hold buffers.

==============  ======  ===========  ===========  ===========  ===================================
Level           Copies  Estimate     Planned      First        SRAM macros
                                     (placed)     synthesis
==============  ======  ===========  ===========  ===========  ===================================
``oab_slice``   4       22,000 each  38,000 each  36,321 each  8 fakeram_256x128,
                                                               4 fakeregfile_64x64
``oab_top``     1       16,000       38,000       36,048       4 fakeram_256x64, 4 fakeram7_64x256,
                                                               1 fakeregfile_64x64
Total                   104,000      190,000                   57
==============  ======  ===========  ===========  ===========  ===================================

The planned size is the measured one, about 38,000 placed cells for a slice and 38,000 for the
top, or 190,000 for the block. The slice's detailed placement holds 38,008 standard cells (section
12.1) and the top's latest placement 38,348 (*Top placement, second*, run 7). The first
synthesized slice holds 12 macros and about 7,990 flops, and the first synthesized top holds the
four slice instances and the nine macros. The requirements' estimate of 22,000 and 16,000 is
exceeded mainly by the units below, whose counts are those of *First synthesis and DESC_BANKS*.
Each size follows from the function that the unit carries.

=================  =====  =====  ================================================================
Unit               Level  Cells  Reason
=================  =====  =====  ================================================================
Append             slice  9,300  Two appends a cycle on the 256 x 4 fill flops, with write data
                                 and masks for the eight record macros and the descriptor banks
Seal               slice  6,800  Two 1,024-bit gather registers and the 578-bit output register
Sweep              slice  6,300  Slot sources of four descriptors a cycle decoded against the
                                 sweep set, with their age compares
Input queue        slice  4,800  2,272 flops of records waiting for the append pipeline
BIST multiplexers  slice  3,200  A multiplexer on every input of the twelve macros
Per-source counts  top    5,100  32 counts of 14 bits, each updated in every cycle by two
                                 accepted records and the eight slots of a committed batch
Clamps             top    2,300  A kit AND cell on each of the 569 batch bits of every slice
=================  =====  =====  ================================================================

The clock tree and hold buffers come on top of the planned size. The slice reaches 52,248 cells
after clock tree synthesis and hold repair (section 12.1), and the top has not reached its clock
tree yet. Every run record gives each level's placed count with its clock tree and hold buffers,
against the requirements' estimate of 104,000 for the block. No logic is added or removed to
approach either figure, and the floorplan of section 12 is derived from the measured slice.

The ``cells`` figure of each level's limits (44,000 for a slice and 32,000 for the top) is a
ceiling on the synthesized netlist, not the planned size. The sign-off size check allows a
netlist of up to 1.5 times that figure, which is 66,000 cells for a slice and 48,000 for the top,
and both levels lie inside it.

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
``scan_``           42     south  both    100 ps, 4.0 ns in ``shift``
clk, rst_n          2      west   clk     at the spine
pclk, prst_n        2      north  pclk
==================  =====  =====  ======  =====================================

The scan ports take only 100 ps outside in ``func`` and ``func_iso``, because the chip holds
``scan_en`` and ``scan_mode`` at 0 there, keeps ``scan_in`` steady and leaves ``scan_out`` unread.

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
spare [9:0] = 0. In the internal beat, slots at or above the record count are zero and their slot
sources are free. Every slice fills destination bits [1:0] as slice 0 would, so all four copies
are identical, and the top XORs the slice index into those bits when the batch lands.

4. Steering
===========

Each destination d is steered to exactly one buffer in one slice, so that the order of each
source and destination pair follows from the order of the buffer's slots. The slice index is the
XOR of the five two-bit fields of d, so strided destinations spread over the four slices.

* slice = d[1:0] ^ d[3:2] ^ d[5:4] ^ d[7:6] ^ d[9:8]
* buffer = d[9:2]
* the destination is rebuilt with d[1:0] = slice ^ d[3:2] ^ d[5:4] ^ d[7:6] ^ d[9:8]

Within one cycle the item of stream 0 is ordered before the item of stream 1. Each stream has an
input buffer of two items and a decode stage. An item in the decode stage waits while an older
item of its own source is still in the other stream's input buffer, so the items of one source
leave ingress in acceptance order across both streams. Items of different sources may leave in
either order.

Both record lanes are sent to every slice, with a valid bit for each slice. An item is one lane's
record or seal token, and an entry is one cycle's transfer on both lanes. Each slice returns a
credit for every entry that its input queue frees. The queue holds ``SLICE_QUEUE_DEPTH`` = 8
entries, or 16 items, which covers the credit round trip of about six cycles (top lane register,
slice input register, queue, credit register, clamp and counter). With aggregation off, every
record bypasses the slices and leaves as a batch of one.

5. Slice
========

The ports of ``oab_slice`` are listed in the following table. N is 0 or 1, and the two lanes have
the same ports. Every port is on clk.

==============  ===  =====  =================================================================
Port            Dir  Width  Meaning
==============  ===  =====  =================================================================
clk             in   1      888.9 ps clock
rst_n           in   1      reset, active low, from the top's power sequencer
inN_valid       in   1      item present on lane N
inN_seal        in   1      the item is a seal token
inN_source      in   5      source of the item
inN_buffer      in   8      buffer of the record, destination bits [9:2]
inN_record      in   128    record payload, bits [127:0] of the record
in_credit       out  1      one input queue entry freed
flush           in   1      seal every buffer that holds records
age_limit       in   11     AGE_LIMIT in ticks, 0 disables
out_request     out  1      a batch is ready for a grant
out_grant       in   1      one-cycle grant of the oldest ungranted batch
out_valid       out  1      beat present
out_last        out  1      final beat of the batch
out_header      out  64     internal header, section 3
out_data        out  512    four record slots
bist_start      in   1      start of the march, a level
bist_done       out  1      the march has ended
bist_fail       out  1      a slice macro failed
scan_en         in   1      scan shift enable
scan_in         in   4      chain inputs
scan_out        out  4      chain outputs, tied to 0 until the chains are stitched
==============  ===  =====  =================================================================

The ports follow the rules below, with the grant timing of section 5.4.

* A record or a seal token is ``inN_valid`` high, and a token also has ``inN_seal`` high, with
  buffer and record ignored. The top sends an entry only while it holds a credit for the slice.
* ``in_credit`` is high for one cycle for each freed entry (section 4).
* ``out_request`` is high while a batch is ready for a grant. It may stay high for one cycle after
  the grant of the last one, and it may rise one cycle early for a batch whose record read waited
  for an append's write. A grant in such a cycle brings no beat.
* ``bist_start`` is a level whose rising edge starts the march. ``bist_done`` is high from its end
  until ``bist_start`` falls, with ``bist_fail`` valid with it, and it does not rise when
  ``bist_start`` falls before the end.
* ``out_valid``, ``out_request`` and ``in_credit`` take their idle values at the second clk edge
  after ``rst_n`` falls and stay idle until reset ends.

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

* A0 takes up to two items from the input queue.
* A1 reads the fill flops. Two appends to one buffer take consecutive slots in the same cycle and
  share one descriptor write. A1 holds back the second append when the two need one record macro
  or one descriptor bank at different addresses. It holds every append to a buffer whose fill is
  eight or whose seal has not yet gathered all its slots.
* A2 writes the record macro and a masked descriptor word (the slot source, and the age on the
  first record) and raises a seal when the fill reaches eight, unless the buffer is already
  sealed.

A1 holds the two oldest items of the queue and works in order, so a held item holds every later
item. A0 refills A1 with as many items as A1 takes in each cycle. Two appends to one buffer take
consecutive slots, and the second is held when the first fills the buffer. A1 also holds an append
that would fill a buffer when the seal queue has no room left after this cycle's sweep seals, so a
fill seal always finds room and only the sweep ever waits for the seal queue. Appends never read
the descriptors, so each bank's read port belongs to the sweep.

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
The sweep never seals a buffer whose fill is eight, because that buffer's fill seal comes from A2.

The sweep reads a row in cycle t and decides in cycle t+1. Every A2 write that lands in the read
cycle or in any later cycle up to the decision is forwarded into the sweep's read register, and
writes are also forwarded into queued seals and into the gather's slot sources. A token joins in
A1, and its pass is 256 / ``DESC_BANKS`` decisions in each bank from the next cycle.

The age field holds 12 bits of a tick counter and the limit at most 2,047 ticks (32,752 cycles).
The age is compared modulo 4,096 ticks. This stays unambiguous because every buffer is read once
per pass of 64 or 128 cycles (4 or 8 ticks), far inside the 2,048 ticks of margin.

5.4 Seal and gather
-------------------

A seal takes its record count from the fill flops in the gather's first cycle, so an append made
in the cycle of a sweep seal is included. It takes the slot sources from the table of recently
opened buffers when the buffer filled inside that window, as a buffer fed by both streams does. A
table entry is allocated by a buffer's first append in A2 and updated by its later appends. A seal
that misses the table reads the descriptor on the bank's read port in the gather's first cycle,
and that bank's sweep skips its read in that cycle. The gather reads each record macro at the
buffer's address in a cycle in which that macro has no write, starting in the cycle of the final
appends, and ends only when the output register is free. It takes one or two cycles, so a hot
destination still takes two records every cycle. Only an append that needs a macro not yet read
waits.

The slice presents a batch under a fixed-latency grant. A grant registered at the slice input in
cycle t brings the first beat of the oldest ungranted batch in cycle t+2 and the second beat, if
any, in cycle t+3. The top reserves two arrival cycles and two beats of downstream room for every
grant, across both pairs, and tolerates a wasted grant. Aggregated batches of one beat therefore
leave the slices at most one every two cycles (section 11).

The slice registers its reset input before it reaches the slice's logic, so the slice's state
enters and leaves reset one cycle after its ``rst_n`` pin. Only the lane input registers take the
pin directly, so an item sent in the first cycle after the slice reset is still kept.

5.5 Descriptor banks
--------------------

The parameter ``DESC_BANKS`` sets the descriptor banks as shown in the following table. It is set
to 4 for the 64-cycle sweep. At 2 banks the slice would save only about 2,000 of its about 28,000
mapped cells, and it would lose the planned macro count and the 64-cycle sweep.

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

The bypass path reaches the second level through a two-entry queue in the egress arbiter. The
queue's ready is a register (its second entry is empty), and the admission checks (a free arrival
slot, no sequence write on the record's macro, no slice grant on that macro, room in the FIFO, and
no BIST or sequence zeroing) read only the queue's own registers, so no path runs from them back
into ingress. A bypass record therefore waits at least one cycle in the queue. The FIFO's write
register selects its input by two registers that hold the arrival slots, and takes the queue's head
record outside them, and the sequence lookup takes its fields from the queue's head whenever no
first beat is due. The admission decision and the beats' valids therefore reach only the valids,
the FIFO's slot counter and its bank requests. A record in the queue counts as in flight, so the
enable and disable sequences and the handling of a regulator drop wait for the queue to empty
(section 9).

The FIFO is read into two output entries, which feed a port register. Every egress output comes
from a register. ``egr_valid`` passes one AND gate after its register, which forces it low at once
when the clk domain enters reset and while BIST runs. A beat reaches the port one cycle after it
enters an output entry when the port is empty or its beat is taken in that cycle. ``egr_ready``
reaches only the load of the port register, and an entry moved to the port is freed one cycle later
from a register, so the FIFO reader and the entry bookkeeping never see ``egr_ready`` in the same
cycle. A beat at the port holds while ``egr_ready`` is low and while BIST runs. A beat left at the
port when BIST starts is therefore shown again when BIST ends, although BIST with traffic in the
design is not supported (section 14).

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

7.1 Counts and the stall
------------------------

The top counts the records of each source from the cycle in which they leave the decode stage to a
slice lane or to the bypass register until their batch enters the egress FIFO, using the slot
sources of the internal header. A record in an input buffer or in the decode stage is not yet
counted, except that the puts discarded from ingress at a regulator drop are reported as sent in the
cycle they are discarded (section 9.2). The ingress order of section 4 keeps every older item of a
source ahead of that source's later items on both streams, so a count read at the decode stage
covers every record of the source accepted before it.

From the acceptance of a fence or quiet for source s until its completion is delivered, every
item of s in the decode stage of either stream waits, records and commands alike, and later items
of other sources on that stream wait behind it. The fence unit holds one command for each source,
so a second fence or quiet of s waits at ingress until the first completes. A conforming command
processor sends nothing more for s until the completion arrives, so the stall is a safeguard.

7.2 Fences
----------

A fence or quiet is empty when the count of its source is zero, no record of the source left the
decode stage in the previous cycle, and no command of the source is pending. An empty command is
taken from the input buffer early, past records of other sources in its own stream, and also
while the streams are held for a power transition. It still waits behind an earlier item of its
own source in its own stream and behind an older item of its source in the other stream, and it
waits behind a command held in the decode stage only when that command leaves in the same cycle.
An empty fence completes within 7 cycles of its acceptance, because empty fences have fixed
priority on the completion port.

For a fence that is not empty, the top sends a seal token for s to all four slices, in order
behind the records already sent to them, and the fence completes when the count reaches zero. At
that point the last batch tag recorded for s is the tag of the last batch that held s.

7.3 Quiets and acks
-------------------

A quiet completes when the count for s is zero and the last batch that held s has been
acknowledged. A quiet whose count is zero waits only for the ack of that tag, and it is taken
early and completes within 7 cycles when its source is already marked as acknowledged. The last
tag of each source is tested against the ack window once every 32 cycles, and the source is marked
as acknowledged when its tag lies outside the window. A new commit of the source clears the mark,
and rst_n sets it. At most one batch enters the FIFO per cycle, so a tag cannot wrap back into the
window between two tests.

The ack register, the oldest-tag update and a test that has just been missed set the mark at most
33 cycles after the edge at which the ack is taken. A quiet reaches the fence unit at least one
cycle after its acceptance, so a quiet accepted 32 or more cycles after that edge finds its source
marked. A pending quiet completes 3 cycles after the mark, at most 36 cycles after the ack, when
no other completion is due on its stream (*diorite-oab interface*, section 6.3).

Acks return tags in egress order. An ack whose tag lies inside the window of unacknowledged tags
acknowledges that batch and every older one, and the tags it skips are counted as errors. An ack
outside the window is counted and dropped. At most 2^15 batches are unacknowledged at a time,
which keeps the 16-bit tag comparison unambiguous. A batch is in the window from the cycle it
enters the FIFO, so a corrupted ack that names a batch still in the FIFO acknowledges it, and a
quiet can then complete before its last batch has left. Only ACK_SKIPPED shows this.

7.4 Failed sources
------------------

A fence or quiet of a failed source waits for its count as usual and then completes with
``_done_error`` set. A pending command whose source is marked failed by a regulator drop
completes with the error at once (section 9.2).

8. Resets
=========

Each reset is asserted asynchronously and released through ``oab_reset_sync``, a two-stage
synchronizer, which holds the only asynchronous-reset flops of the design. Every other flop has a
synchronous reset, because the kit's scan flop (SDFHx1) has no reset pin.

``rst_n`` resets all clk-domain logic, the slices included, through the slice reset of the power
sequencer. While it is asserted the streams are not ready and nothing leaves on egress. APB
transfers that it meets complete as *diorite-oab interface*, section 11.1, states. After its
release the sequence macros are zeroed in 256 cycles before either stream becomes ready.
``prst_n`` resets only the APB interface and its handshake, so traffic continues and the control
registers keep their values.

With ``scan_mode`` at 1 each synchronizer passes its reset pin straight to its output, so the
tester controls every reset in scan. The two stages then reach no flop, and the ``shift``
constraints drop the removal check from the pin to their reset pins. The pin's paths to the flops
keep their checks. ``make reset-bypass`` proves that the output equals the pin in scan mode from any
state of the two stages, and shows that the same proof fails with ``scan_mode`` at 0.

9. Power sequencing and isolation
=================================

9.1 Sequences
-------------

The power sequencer in ``oab_power`` is always on. After rst_n the slices are off, clamped and held
in reset, ``pwr_agg_req`` is low, and records bypass to egress. Setting CONTROL.aggregate runs the
enable sequence below.

#. Both streams are stalled until every source count is zero and the bypass queue of the egress
   arbiter is empty, so every bypass record is in the egress FIFO before any batch can leave a
   slice.
#. The sequencer waits until the synchronized ``pwr_agg_ok`` is low. A power-good left from an
   earlier request is never trusted, and this holds for the first request after rst_n too.
#. ``pwr_agg_req`` is raised, and the sequencer waits for the synchronized ``pwr_agg_ok`` to rise.
#. The slice reset is held for 16 cycles with the clamps on, and the slice credit counters are
   reloaded.
#. The slice reset is released, the clamps open one cycle later, so that the slice outputs leave
   reset behind the clamps, and the streams go to the slices.

Clearing CONTROL.aggregate stalls both streams, raises ``flush`` to every slice, waits until every
count is zero and the egress arbiter has no grant, landing beat, uncommitted batch or bypass queue
entry outstanding, turns the clamps on, asserts the slice reset in the same cycle and drops
``pwr_agg_req``. Records then bypass, one record a beat. An empty fence or quiet still completes
during either sequence (section 7.2).

The sequencer reads CONTROL.aggregate only while it is off or on, so a value written during the
enable or the disable sequence is acted on when that sequence ends. An enable withdrawn during its
sequence lets the sequence complete, the slices are on for one cycle, and the disable sequence then
runs. A disable written back to 1 completes, and the enable sequence then runs. No write ends a
wait for ``pwr_agg_ok``, so a regulator that never answers holds the block in the sequence until
rst_n. A regulator drop is not a register write and is handled at once (section 9.2).

9.2 Regulator drop
------------------

A fall of the synchronized ``pwr_agg_ok`` after step 3 of the enable sequence, that is in the
slice reset of step 4, while the slices are on or during the disable sequence, is handled in the
following order, so that no count can go below zero. Edge 1 is the first rising clk edge after the
pin falls. The synchronized value falls at edge 2, or at edge 3 when the first synchronizer stage
misses the fall, which delays every later edge by one.

#. At edge 3 the clamps are turned on, the slice reset is asserted and ``pwr_agg_req`` falls. The
   hardware clears CONTROL.aggregate at edge 4. No put leaves ingress until step 4 is done.
#. Puts sent to a slice, those in the slice lane registers included, are lost. They were counted
   when they left the decode stage, so their sources are marked failed in step 4. At a drop after
   the slices were released, the puts still held in ingress are discarded and counted as well, as
   described below.
#. Complete batches already in the top enter the FIFO, and their commits decrement the counts.
   Partial batches (first beat only) are discarded.
#. Every source with a nonzero count is then marked failed in FAILED, its count is cleared, and
   its pending fence or quiet completes with ``_done_error``.

A register in the sequencer records that the slices have been released. It is set on entering the on
state and cleared on returning to off. When it is set, as it is while the slices are on and during
the disable flush, the sequencer raises ``drop_stall`` at edge 3. Both streams are then not ready
from edge 4 until the cycle after the sequencer returns to off, so the last put is accepted at edge
4. In the next cycle ingress removes every put from the decode stages and input buffers of both
streams and reports it to the fence unit as sent, so its source's count rises. The mark of step 4
comes at least 8 cycles after edge 3, when these counts are in place. Fences and quiets held in
ingress stay in order and complete when the streams run again in bypass, with ``_done_error`` when
their source was marked failed. The held puts are discarded rather than sent on bypass because an
older put of the same source and destination may have been lost in a slice, and a later put sent on
would break the order of that pair.

At a drop during the enable sequence that register is clear. The slices hold no put and every count
is zero, so no source is marked failed. The puts held in ingress stay there and leave on bypass once
the drop is handled, in order for each pair.

Later fences and quiets of a failed source complete with ``_done_error`` until software clears the
flag (section 7.4). Because the drop clears CONTROL.aggregate, software must write it again to
enable aggregation, and that enable follows the enable sequence. The clear at edge 4 overrides a
write that takes effect in the same cycle, and a write after edge 4 is acted on once the drop has
been handled.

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
Setup uncertainty is 27 ps and hold uncertainty 8 ps, with 5% on-chip variation and a 10% derate on
the typical-only SRAM views. The clk pin enters at the west end of the spine. Each slice has a tree
of its own. A trunk carries clk to the four slice clock pins and to the top's register trees, so that
the slice boundary registers arrive with the top registers they talk to (section 10.6). The SRAM clock pins are hung on the register tree
after clock tree synthesis, which reduces the hold buffers at SRAM inputs. A memory whose inputs
come mostly from registers behind one clock gate, as the record macros' write data does, is clocked
through a buffer from that gate's clock input, so it is clocked with those registers and not about
40 ps after them. The tree is characterized to the specification's clock slew limit of 60 ps. The
tree builder takes no skew target, so the skew between clock gate groups is taken off the scan
chains by the lock-up latches of section 14, and hold buffers repair the functional paths (*Hold
classes at the clock tree stage*). APB transfers reach the clk-domain registers through a request
and acknowledge handshake with two-flop synchronizers, ``pwr_agg_ok`` passes a two-flop synchronizer
(``oab_sync``), and both resets are asserted asynchronously and released through two stages.

The APB side holds the address, direction and write data in registers from before it raises the
request until the acknowledge returns. The clk side loads them into registers of its own on the
synchronized request and decodes only after them. The response data and error are registered on
the edge that raises the acknowledge and hold until the next request. Every path across the two
clocks therefore runs from flop to flop, and each is bounded to one clk period (888.9 ps) by the
constraints. The steps of a transfer are listed below, with pclk edge 0 as the edge that starts the
access phase.

==========  ====================================================================================
pclk edge   Step
==========  ====================================================================================
0           The setup phase (select, direction, address and write data) is registered.
1           The transfer starts, and the request registers load address, direction and data.
2           The request rises.
2 to 3      The clk side takes 4 clk edges after the request, or 5 when the first synchronizer
            stage misses it. Two synchronize the request, one loads address, direction and
            data, and one registers the acknowledge and the response and performs a write.
3 and 4     The acknowledge passes the two pclk synchronizer stages.
5           ``apb_pready``, ``apb_pslverr`` and the read data are registered.
6           The master samples ``apb_pready`` high and the transfer completes.
==========  ====================================================================================

The first clk edge after the request comes within 888.9 ps, so the acknowledge is registered at
most 5 x 888.9 = 4,444.5 ps after pclk edge 2. That leaves more than 5.5 ns before edge 3, so the
first pclk stage always samples it at edge 3, and ``apb_pready`` rises at edge 5 whatever the phase
between the clocks. The load of address, direction and data adds one clk cycle to the clk side,
which took 3 or 4 edges (at most 3,555.6 ps) without it, and leaves the transfer at five wait
states, within the 8 pclk cycles that *diorite-oab interface* allows. A transfer that follows at
once waits for no acknowledge, because the previous acknowledge has passed the pclk synchronizer
by edge 1 of the next transfer.

A clk-domain reset can meet the handshake at any step. rst_n clears the acknowledge and sets the
response error, and it leaves the response data as they are. An acknowledge that the pclk side
has already synchronized then completes the transfer with ``apb_pslverr`` high, and the reset has
undone its effect. The response data never change under that load, and only the error bit can, so
the transfer completes either normally or with an error whichever way that bit is sampled.
``apb_prdata`` is gated to zero after the read data register while ``apb_pslverr`` is high, so an
error completion reads zero and never a mix of the two. A clk side that leaves reset with the request
still high refuses it and acknowledges it with an error.

The pclk side also ends a transfer with an error when the synchronized ``clk_ready`` is low. In
START this raises no request. In WAIT it counts only from edge 5 (the third cycle of WAIT), whose
sample was taken at edge 3, one pclk cycle after the request rose. A sample taken before the
request rose can show a reset that has already ended, and a clk side that is armed after it still
takes the request. A sample low at edge 3 or later means that the clk side was in reset while the
request was high, so it can no longer act on the request.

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
``scan_*`` on clk, functional     888.9 ps    100 ps       761.9 ps
``scan_*`` on pclk, functional    10 ns       100 ps       9,873 ps
================================  ==========  ===========  ==========================

The scan ports take 100 ps outside in ``func`` and ``func_iso`` (section 2). Every path to or
from them must still fit one cycle inside the block. For chains 0 to 15 these paths start and end
at the retime flops of section 14, so no slice pin lies on them.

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

10.6 Clock structure across the levels
--------------------------------------

The slice clock pins are not sinks of the top's tree builder. A trunk of placed BUFx12 buffers
runs from the clk pin along the spine's centre line to the split, the point where the spine's centre
line crosses the channels' centre line, at (205.57, 199.80) um. The script finds both lines from the
four slice instances. Four branch buffers beside the split drive the slice clock pins, and a fifth
drives the roots of the top's register trees. The registers that capture slice outputs hang from a
root of their own, and the tree builder builds that tree and the register tree from clk in its own
way, because it balances the clock gates' subtrees only when it finds them itself. The trunk then
takes the place of the builder's root wire buffers.

The trunk's steps follow from the wire on M5 at 19.3 ohm/um and 0.172 fF/um. Six buffers at steps
of about 41 um each see 7.1 fF of wire and about 1 fF of the next input, and each stage takes about
26 ps with 18 ps of slew at the slow corner. Each slice pin lies 71.2 + 26.3 = 97.5 um from the
split, where the wire alone has 1.88 kOhm and 16.8 fF, or 16 ps of Elmore delay. The four pins lie
in mirror positions, so the branches are equal by construction.

The top's mean register latency is set equal to the slice pin latency plus the slices' mean
insertion at the slow corner. A chain of BUFx4 buffers, each about 25 ps at the slow corner, goes
ahead of the register tree's root where the top is early, and ahead of each slice pin, equal on all
four, where the top's register tree alone is deeper than the slice side. The capture registers take
their tree from a chain of their own, 20 ps early against the register mean. At the clock tree
stage their slice output paths held +71 ps at the fast corner with a 75.6 ps offset, so the paths'
own shortfall is about 5 ps, while the next stage east missed by up to 87 ps.

The figures below are those of the top's clock tree stage, run F of *Clock structure at the top's
clock tree stage*, on the slice's views from its clock tree stage with placement parasitics.

=========================================  =====================  =====================
Figure                                     Slow corner            Fast corner
=========================================  =====================  =====================
Trunk to the split                         149.1 ps               131.0 ps
Slice pins, earliest to latest             373.9 to 375.4 ps      222.8 to 223.9 ps
Branch below the split                     225.5 ps               92.3 ps
Slice insertion, min / mean / max          269.8 / 316.0 / 370.8  174.0 / 206.0 / 243.2
Top registers, min / mean / max            642.3 / 698.4 / 831.5  392.7 / 428.4 / 509.2
Capture registers, min / mean / max        657.6 / 671.0 / 691.6  390.2 / 401.1 / 418.8
Register root delay                        none                   none
Branch delay, 4 BUFx4 a branch             about 100 ps           about 53 ps
Unshared clock, slice side                 541.5 ps               298.3 ps
Unshared clock, top side                   549.3 ps               297.4 ps
OCV term, 5% of the unshared clock         27.3 ps                14.9 ps
=========================================  =====================  =====================

The top's register tree came out about 100 ps deeper than the slice side, so the delay sits on the
branches and the unshared clock is about 545 ps at the slow corner, against the 370 ps that the plan
assumed. The boundary skew of each path class is then the spread of the two trees about their means
plus the OCV term. The slice's hold budgets at the boundary take 545 ps, 30 ps of register offset
and the 20 ps capture offset, as derived below for the fast corner, where hold binds.

==================================  ============================================  ============
Budget                              Derivation                                    Value
==================================  ============================================  ============
Slice minimum input delay           25 clock to output - 30 offset - 27.3 OCV     -32.3 ps
Slice minimum output delay          10 pin to register + 20 capture offset        -31.3 ps
                                    - 30 offset - 27.3 OCV - 4 hold
Setup left to the top, lanes        888.9 - 311.1 - 27 - 30 offset - 27.3 OCV     493.5 ps
==================================  ============================================  ============

The top's port registers missed the 30 ps window about their mean in that run. The registers
that drive output ports lay 648 to 855 ps and those fed by input ports 497 to 729 ps at the slow
corner, because one gate clocked the 577 egress port registers across 182.5 um of the east edge
and the ingress skid gates sat up to 92 um from their registers. Cloning all of the top's gates by
region made the builder's balancing deeper still (mean 906.6 ps). The flow therefore finds the
gates of the port registers by timing query, scan ports included, and copies only those 8 gates by
region, 35 copies in all. After the root delay each copy is balanced against the mean of all
registers: an early copy takes BUFx4 buffers, and a late one is fed from further up its branch or
sized up (*Top port registers on the trunk*).

The figures below are those of run 15 of that record, at the top's clock tree stage on the slice's
views from its clock tree stage (run table slice 14). The trunk figure is read from the clock path
of one register at the slow corner, and the fast corner's trunk figure was not read.

=========================================  =====================  =====================
Figure                                     Slow corner            Fast corner
=========================================  =====================  =====================
Trunk to the split                         203.7 ps               not read
Slice pins, earliest to latest             323.8 to 325.0 ps      195.1 to 195.9 ps
Branch below the split                     about 121 ps           not read
Slice insertion, min / mean / max          333.2 / 357.9 / 429.1  205.5 / 226.6 / 275.3
Top registers, min / mean / max            627.1 / 684.7 / 810.8  390.4 / 420.6 / 489.9
Capture registers, min / mean / max        634.7 / 650.1 / 667.9  378.0 / 388.9 / 404.5
Port registers, earliest to latest         663.1 to 711.7 ps      not read
Register root delay                        none                   none
Branch delay, 3 BUFx4 a branch             about 75 ps            about 40 ps
Unshared clock, slice side                 about 479 ps           not read
Unshared clock, top side                   about 481 ps           not read
OCV term, 5% of the unshared clock         about 24 ps            not read
=========================================  =====================  =====================

The unshared clock is now about 480 ps at the slow corner. The slice's hold budgets above still
take 545 ps and 27.3 ps of OCV, which asks about 3 ps more hold of the slice's boundary paths than
this tree needs. The slice insertion's maximum of 429.1 ps belongs to the scan lock-up latches, which
clock from 409 to 436 ps. The flops' own maximum was not read apart from them.

11. Throughput
==============

Sustained input is 2 records per cycle for traffic spread over the slices and for one destination
fed by both streams. Two appends to different buffers of one slice can still meet on a record
macro or a descriptor bank and wait a cycle, so traffic aimed at one slice alone runs below 2
records per cycle. Its figure is measured by the testbench and given in the README once the RTL is
frozen.

The top reserves two arrival cycles for every grant across both pairs (section 5.4). A two-beat
batch uses both cycles, but aggregated batches of one beat leave the slices at most one every two
cycles, which carries 2 records per cycle only when every such batch holds four records. Under a
fence storm (both inputs at full rate, one item in sixteen a fence) the storm
destinations are chosen one per slice, so that batches stay large and egress is not the limit,
and the storm must accept 2 items per cycle.

12. Floorplan
=============

12.1 Areas
----------

The outline of both levels follows from the area of the slice's scan netlist at floorplan, so the
slice's standard cell area is the figure that sets the die. The areas below were read from the
databases of ``make slice-place`` (floorplan, global placement, detailed placement) and of the
slice's clock tree stage, built from the slice RTL of commit b32b22c with the flow of commit
3673172. Utilization is taken over the slice core of 196.236 x 170.10 um (33,379.7 um²), and tap
and end cells count from placement on. The slice placement record gives 37,808 placed cells for
the same RTL with an earlier flow, so its figures differ slightly from these.

=================================  =======  ===========  ==========  ===========  =====
Stage                              Cells    Cell area    Tap cells   Utilization  SLVT
=================================  =======  ===========  ==========  ===========  =====
Synthesized netlist                37,086   5,298.9 um²  none                     28.3%
Scan flops swapped, outline set    37,080   5,884.9 um²  none        54.1%
Floorplan, ties and repair         37,188   5,889.7 um²  none        54.1%        28.2%
Global placement                   38,005   6,016.1 um²  218.4 um²   55.1%        20.1%
Detailed placement                 38,008   6,016.6 um²  218.4 um²   55.1%        20.1%
Clock tree and hold repair         52,248   7,333.6 um²  218.4 um²   59.1%        15.2%
=================================  =======  ===========  ==========  ===========  =====

The outline is set on the second line, where the scan flops have replaced the plain flops and the
netlist holds 18,057.1 um² of cells and macros. The 54% target is therefore a floorplan figure.
Placement adds taps and repair buffers, and the floorplan check reads the global placement
database, where 55.1% lies inside its allowed 53% to 58%. The clock tree stage adds about 12,000
hold buffers and takes the slice to 59.1% (section 18). SLVT cells stay within the 28% limit from
global placement on. The synthesized netlist is at 28.3%, just above it, and falls to 20.1% by
global placement.

The macro areas are taken from the kit's LEF abstracts and are listed below. The top's own
standard cells took 5,884 um² at its first placement (*Top placement, first*).

===================  =====================  ==========  =============
Item                 Size                   Count       Area
===================  =====================  ==========  =============
fakeram_256x128      16.72 x 84.0 um        8           11,235.8 um²
fakeregfile_64x64    8.36 x 28.0 um         4           936.3 um²
Slice macros                                12          12,172.2 um²
fakeram_256x64       16.72 x 42.0 um        4           2,809.0 um²
fakeram7_64x256      33.25 x 46.8 um        4           6,224.4 um²
fakeregfile_64x64    8.36 x 28.0 um         1           234.1 um²
Top macros                                  9           9,267.5 um²
===================  =====================  ==========  =============

12.2 Outline
------------

The die is a 1.2:1 rectangle with the slices in a 2 x 2 array around a horizontal spine. Its width
is set by two slices, the 12 um channel and the egress column, its height by the 1.2:1 aspect,
and the spine takes the height left between the slices, which must be at least 50 um. The slice
flow (``CORE_UTILIZATION`` 54, ``CORE_ASPECT_RATIO`` 0.868, ``CORE_MARGIN`` 1.08 um) and the top
floorplan script carry out the steps below. The calculation reproduces the slice outline of the
current build and the die of the first top placement to the nanometre.

The slice outline is derived in the following table. The aspect 0.868 is height over width.

=====  ====================================================  =========================
Step   Derivation                                            Result
=====  ====================================================  =========================
1      Cells and macros, 5,884.9 + 12,172.2                  18,057.1 um²
2      Core area at 54%, 18,057.1 / 0.54                     33,439.1 um²
3      Core width, square root of 33,439.1 / 0.868           196.276 um
4      Core height, 0.868 x 196.276                          170.368 um
5      Slice outline, core plus 2 x 1.08 um                  198.436 x 172.528 um
6      Rows, 170.368 / 0.27 rounded down                     630 rows, 170.100 um
7      Sites, 196.276 / 0.054 rounded down                   3,634 sites, 196.236 um
8      Utilization of the rows, 18,057.1 / 33,379.7          54.1%
=====  ====================================================  =========================

The flow snaps the slice core down to whole rows of 0.27 um and sites of 0.054 um, but not the
outline itself, which is 3,674.7 sites wide and 638.99 rows high. The LEF abstract carries this
unsnapped 198.436 x 172.528 um, and so does every figure below. The outline is not a whole number
of M3 (0.036 um) or M5 (0.048 um) pitches either, and section 18 lists what this means for the
slice pins in the top.

The die follows from the slice outline in the steps below. The top floorplan script snaps the core
up to whole sites and rows and puts the 1.08 um margin around it.

=====  ====================================================  =========================
Step   Derivation                                            Result
=====  ====================================================  =========================
1      Egress column, 4.0 + 16.72 + 10.5 + 33.25 + 4.0       68.47 um
2      Slices and channel, 2 x 198.436 + 12                  408.872 um
3      Core width, 408.872 + 68.47                           477.342 um
4      Die width, 477.342 + 2 x 1.08                         479.502 um
5      Die height at 1.2:1, 479.502 / 1.2                    399.585 um
6      Core height, 399.585 - 2 x 1.08                       397.425 um
7      Spine, 397.425 - 2 x 172.528                          52.369 um, at least 50 um
8      Core width up to whole sites, 477.342 / 0.054         8,840 sites, 477.360 um
9      Core height up to whole rows, 397.425 / 0.27          1,472 rows, 397.440 um
10     Die, core plus 2 x 1.08 um                            479.520 x 399.600 um
11     Spine after snapping, 397.440 - 2 x 172.528           52.384 um
12     Column after snapping, 477.360 - 408.872              68.488 um
13     Slice origins on the pin tracks (section 12.5)        x = 1.152 and 211.556 um
14     Channel, 211.556 - (1.152 + 198.436)                  11.968 um, at most 12 um
15     Column, 478.440 - (211.556 + 198.436)                 68.448 um
16     Aspect, 479.520 / 399.600                             1.2000:1
17     Die area, 479.520 x 399.600                           191,616 um²
=====  ====================================================  =========================

The regions between the slices are sized as listed below, with the reason for each.

==============  ====================  ==============================================================
Region          Size                  Reason
==============  ====================  ==============================================================
Channels        11.968 um wide, two   The east slices take the origin at most 12 um, the widest
                                      plain channel allowed, beyond the west pair that keeps their
                                      M5 pins on the top's tracks. The channels carry routing
                                      between NW and NE and between SW and SE, and the north and
                                      south ports.
Spine           52.384 um high        The height left between the slices at 1.2:1. The 886 wires
                                      that cross the centre line need 50 um (section 12.4), so
                                      2.38 um is spare. A slice taller than 173.71 um would bring
                                      the spine below 50 um.
Egress column   68.448 um wide        Two macro stacks side by side, 16.72 um of sequence macros and
                                      33.25 um of FIFO macros, because one stack would not fit below
                                      the keep-out (section 12.3). A 4 um pin band lies west of the
                                      sequence macros, a 10.5 um register band between the stacks
                                      and a 3.98 um band for the output registers at the east pins.
                                      Neither stack has a macro in the spine's height. The pin and
                                      wire counts of section 12.6 need no wider band.
Keep-out        40 x 40 um            At the die's northeast corner. It covers the column's east
                                      40 um, 29.53 um clear of the NE slice, and its south edge at
                                      y = 359.6 um lies 34.16 um above the east macro stack, so it
                                      sets no dimension of the die.
Core margin     1.08 um               Four rows, the flow's ``CORE_MARGIN`` at both levels.
==============  ====================  ==============================================================

The die area is shared out as listed below.

=============================================  =============  =======
Region                                         Area           Share
=============================================  =============  =======
Four slices, 4 x 198.436 x 172.528             136,943.1 um²  71.5%
Spine, 52.384 x 408.912                        21,420.4 um²   11.2%
Egress column, 68.448 x 397.440                27,204.0 um²   14.2%
Channels, 2 x 11.968 x 172.528                 4,129.6 um²    2.2%
Strip west of NW and SW, 2 x 0.072 x 172.528   24.8 um²       0.0%
Core margin ring                               1,894.2 um²    1.0%
Die                                            191,616.2 um²  100%
=============================================  =============  =======

The top's own region is the spine and the column less the 1,600 um² of the keep-out, 47,038 um².
Its 5,884 um² of placed cells and 9,267.5 um² of macros fill 32.2% of it, so the top is sized by
its slices and wires, not by its cells.

The die outline is 479.52 x 399.60 um, an area of 191,616 um² at 1.2000:1. This area is the
``die_area_um2`` target that joins the sign-off limits at the RTL freeze (section 17). It moves
with the slice's area. Every 100 um² of slice standard cells (1.7%) widens the slice by 0.54 um
and adds about 0.5% to the die, and the first top placement, on an earlier slice abstract of
198.187 x 172.311 um, built 479.034 x 399.330 um by the same steps.

12.3 Placement
--------------

NW (``u_slice0``) is placed at R0, NE (``u_slice1``) at MY, SW (``u_slice2``) at MX and SE
(``u_slice3``) at R180, so each slice's pin edge faces the spine and bit i of SW lies directly
below bit i of NW (and SE below NE). Each pair is merged in place by the clamps and the first
arbiter stage. Data flows from west to east. Input registers and steering sit at the west end of
the spine, one 576-bit bus runs east along the spine, and the egress column at the east edge holds
the FIFO and sequence macros.

Inside a slice the eight record macros stand in a row against the north edge, away from the spine,
in slot order from west to east. Every record macro keeps R0 with its M4 pins on its west edge, and
each has a channel of its own on that side. The channel holds the macro's write and capture
registers and about five hold buffers on each input, about 137 um² of cells, which need about 3 um
at 54% over the 84 um edge. The flow shares the core width out equally, so each channel is
(196.236 - 8 x 16.72) / 8 = 7.81 um wide. The four descriptor macros stand midway up the logic band
between the record row and the pin edge, one in each quarter of the width.

Every memory keeps R0 or MX, because its pins are M4 shapes on its west edge and must face the
logic that serves them. A single stack of the nine top macros would be 4 x 46.8 + 4 x 42.0 + 28.0 =
383.2 um high, more than the 358.52 um of column core below the keep-out. The column therefore
holds a west stack of the four sequence macros and an east stack of the four FIFO macros and the
header register file, both with their pins facing west toward the spine. Neither stack has a
macro in the spine's height, so the spine continues through the column as a channel, and the bus
from the spine enters the column on every layer. Section 12.6 derives the column from its pin and
wire counts.

The 40 x 40 um keep-out for the voltage and temperature monitor sits at the northeast corner of the
die, over the column's east 40 um and 29.53 um clear of the NE slice. The flow blocks placement and
M1 to M7 under it, so only M8 and M9 power cross it.

12.4 Spine and channels
-----------------------

Slices route to M6, so the top can cross a slice only on M7, which runs vertically. Every
east-west top wire therefore runs in the spine on M4 and M6. The track count of the spine at its
50 um minimum is derived from the technology LEF pitches below, with a 75% derate for routability.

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
West    310     spine end, 52.38 um                0.169 um    M4 and M6
East    256     bits 255 to 0, south of the spine  0.670 um    M4 and M6
East    84      header, handshake, acks, spine     0.624 um    M4 and M6
East    256     bits 511 to 256, north of spine    0.518 um    M4 and M6
North   85      north channel, 12 um               0.141 um    M5 and M7
South   42      south channel, 12 um               0.286 um    M5 and M7
======  ======  =================================  ==========  ===========================

The west pins fit at every third M4 track (0.144 um, 363 places) or on alternate M4 and M6
tracks. The north pins need both layers (437 tracks), and the column's north edge west of the
keep-out (29.53 um) is spare.

Every slice pin lies on the slice's own M5 tracks. A copy at R0 or MX keeps them on the top's M5
tracks when its x origin is a whole number of M5 pitches, and a copy at MY or R180 when its origin
plus the slice width is. The west copies sit at x = 1.152 um, a whole number of both M3 and M5
pitches (8 x 0.144 um). The east copies sit at x = 211.556 um, the origin within 12 um of the west
pair's east edge whose mirrored pins land on the tracks. The floorplan stops on any slice pin off
its tracks.

12.6 Egress column
------------------

The first column placed the header register file at the spine's centre line, between the two
sequence macros nearest the spine. The macros block M1 to M4, so the spine's 52.384 um met the
west stack as two 2 um gaps on M2 and M4 and as M6 over the macros. About 984 nets cross the
column's west edge at that height, against about 740 tracks left to them, and global route ended
with 410 overflowed edges there (*First full pass*). The column is therefore laid out
from its pin and wire counts as below.

The pins on each macro edge are listed below. Every pin is an M4 shape on the macro's west edge,
and the M4 tracks count at the 48 nm pitch over the edge's height.

===================  ======  ======  =======  ===========  ==========
Macro                Count   Inputs  Outputs  Edge         M4 use
===================  ======  ======  =======  ===========  ==========
fakeram_256x64       4       75      64       42.0 um      16%
fakeregfile_64x64    1       144     64       28.0 um      36%
fakeram7_64x256      4       265     256      46.8 um      53%
===================  ======  ======  =======  ===========  ==========

The tracks that each band offers are derived below from the layer pitches and the global route's
reserve on each layer (M2 40%, M3 25%, M4 to M6 20%, M7 30%). Over a macro only M5, M6 and M7 are
free.

==========  ========  ========  =====================  ======================
Layer       Pitch     Reserve   Tracks per um, free    Tracks per um, macro
==========  ========  ========  =====================  ======================
M2 (H)      36 nm     40%       16.7
M3 (V)      36 nm     25%       20.8
M4 (H)      48 nm     20%       16.7
M5 (V)      48 nm     20%       16.7                   16.7
M6 (H)      64 nm     20%       12.5                   12.5
M7 (V)      64 nm     30%       10.9                   10.9
==========  ========  ========  =====================  ======================

Horizontal wires therefore have 45.9 tracks for each um of free height and 12.5 over a macro,
and vertical wires 48.4 for each um of free width and 27.6 over a macro, before the top's own
power straps. Those take about 13% of M2, 8% of M5, 14% of M6 and 16% of M7 (section 13.1), and
the loads below are counted against the tracks left after them.

======================  ==========  ==========================================  ===============
Band                    Width       Load                                        Use of tracks
======================  ==========  ==========================================  ===============
Spine channel           52.384 um   984 nets across the column's west edge,     45% of 2,195
                                    the 145-bit bypass path and the commit
                                    report among them
Pin band                4.0 um      139 pins a sequence macro, 278 wires north  47% of 593
                                    and 278 south of the spine, over the band
                                    and the sequence macros
Register band           10.5 um     265 FIFO inputs a macro, 256 write bits     22% of 1,295
                                    and about 26 controls and BIST lines north
                                    and south of the spine, over the band and
                                    the FIFO macros
Output band             3.98 um     256 read bits a FIFO macro, carried east    51% of 501 M6
                                    over the macro on M6                        tracks a macro
======================  ==========  ==========================================  ===============

Placement needs rows in the bands for the registers, BIST multiplexers and hold buffers that
serve each edge. The top's clock tree stage on the first column (*First full pass*) placed
2,934 hold buffers in the column, none of them on a macro input (the memories' clock pins join the
register tree), 2,812 on scan shift paths and 119 on register inputs. That repair stopped with
hold still missed by up to 104.1 ps on about 9,961 endpoints at its start, 255 of them still
failing in the output registers, so the count is a lower bound. At 0.0729 um² a buffer, even
three times that count (644 um²) leaves each band under half full. Its cells after the clock tree
took 2,004 um² east of the slices (counted by cell centre from the database), against about
5,300 um² of rows in the three bands and at the ends of the stacks. No band needs to widen, so the
column keeps the 68.448 um of section 12.2 and the die its 479.52 x 399.60 um.

The stacks are placed outward from the spine channel with 2 um between macros, each moved away
from the channel onto the M4 pin tracks. The west stack holds two sequence macros north of the
channel at R0 and two south of it at MX. The east stack holds the FIFO macros of bits 511 to 256
north of the channel at R0, and the header register file (R0, since its pins lie on the M4 tracks
only unmirrored) and the FIFO macros of bits 255 to 0 south of it at MX. The header file is then
off the spine's centre line, and its write data and read data stay within 30 um of the channel.
The floorplan places the west stack from y = 83.16 to 316.32 um and the east stack from 42.12 to
325.44 um, 34.16 um below the keep-out.

13. Power grid and IR drop
==========================

13.1 Grid and bumps
-------------------

Each slice brings VDD_AGG and VSS out as pins on its M6 straps, under the top's M7 columns
(section 13.3). The top routes signals up to M7, joins the slices with those M7 columns, and
carries all three rails on an M8 and M9 mesh from bumps on a 50 um grid. The
bump rows are aligned so that one row lies on the spine's centre line (y = 199.8 um for the
outline of section 12.2), and the columns are centred on the die (x = 39.76 um to 439.76 um). The
63 grid places of that outline, 9 columns by 7 rows, are assigned as listed below. Over the
slices and in the egress column VSS takes every place whose row and column indices sum to an odd
number. The spine row carries VDD over the slices' width and VSS only in the column, because a
drop estimate with alternating spine bumps 100 um apart gave 3.7% of VDD midway between them. The
places move with the outline, and the bump map ``flow/oab_top/bumps.csv`` gives them.

====================  ======  =========  ======  ======
Region                Places  VDD_AGG    VDD     VSS
====================  ======  =========  ======  ======
Over the four slices  48      24         0       24
Spine row             9       0          8       1
Egress column         6       0          4       2
Total                 63      24         12      27
====================  ======  =========  ======  ======

The place nearest the keep-out (x = 439.76 um, y = 349.8 um) is 9.8 um south of it, so its 16 um
pad ends 1.8 um short of the keep-out and carries a VDD bump. Each bump feeds the M9 straps over
its pad's footprint.

13.2 IR budget
--------------

Static IR must stay within 3% per rail at 1.25 times fence-storm power. Static drop is linear in
current, so this is 3 / 1.25 = 2.4% at the fence-storm power that the workload produces. The drops
of the two levels add, so the budget is shared as listed below (millivolts at the 0.7 V typical
supply).

=======================  ======  ========  =====================================
Level                    Share   At 0.7 V  Measured from
=======================  ======  ========  =====================================
``oab_slice``            0.8%    5.6 mV    slice M6 pins to its cells
``oab_top``              1.6%    11.2 mV   bumps to slice pins and to top cells
Sum                      2.4%    16.8 mV
=======================  ======  ========  =====================================

The shares were first 0.4% in a slice and 2.0% in the top. The first routed slice measured 1.06%
of VDD_AGG with its M5 and M6 straps at a 5.4 um pitch, worst at the descriptor register files
(*First full pass*). Every further slice strap takes M5 and M6 tracks from the slice's signals,
while the top's M8 and M9 carry only power, so the share moves from the top to the slice. The sum
and the requirement are unchanged. Measured from its supply pins under the top's M7 columns, the
slice's grid of section 13.4 gives an estimated 0.62% of VDD_AGG and 0.63% of VSS.

The SRAM powers used for IR are estimates of 1.6 mW (256x128), 1.0 mW (256x64), 1.4 mW (64x256)
and 0.5 mW (64x64), added to each instance. They give 59.2 mW on VDD_AGG and 10.1 mW on VDD before
logic power.

13.3 Slice supply pins and M7 columns
-------------------------------------

The top crosses each slice with M7 columns of VDD_AGG and VSS. The slice's supply pins are the
pieces of its M6 straps under those columns, 0.544 x 0.288 um each, and no other shape. The
slice's own drop therefore includes its M6 straps between the columns, the top's drop ends at the
V6 vias on those pins, and the two figures add.

The columns are 0.544 um wide. VDD_AGG columns stand every 10.8 um and VSS columns midway between
them. For the slice width W = 198.436 um, n = floor((W - 0.544) / 10.8) = 18 gives the positions
below, measured from the slice's own west edge to the column's centre line.

=========  =======  ==============================  ================
Net        Columns  Centre lines (um)               Pins
=========  =======  ==============================  ================
VDD_AGG    19       (W - 18 x 10.8) / 2 + 10.8 k    608, 32 a column
                    = 2.018 + 10.8 k, k = 0 to 18
VSS        18       7.418 + 10.8 k, k = 0 to 17     576, 32 a column
=========  =======  ==============================  ================

The pattern is its own mirror image, because W - 2.018 = 196.418 and W - 7.418 = 191.018 are
columns of the same nets. MY and R180 mirror the slice about its vertical centre line, which maps
the pattern onto itself, and MX mirrors it only along the columns. The columns therefore land at
the same place on the slice in R0, MY, MX and R180 at any slice origin. The grid generator
counts the offset from the west edge of each copy, so the top uses one offset for all four slices.
Both flows compute the positions from the slice width, the slice flow cuts its pins there, and the
top's power grid stage stops when a slice pin is not under a column of its net. The slice's M6
straps reach both of its edges, so the outer columns find them too.

The pitch follows from the slice's current. At fence-storm power the first routed slice draws
85.0 mW, which is 121.4 mA for each rail at 0.7 V, or 3.55 uA/um² over its 34,236 um². The drops
that the pitch sets are derived below for that mean density.

=============================  ==========================================  =============
Piece                          Derivation                                  At 10.8 um
=============================  ==========================================  =============
M6 strap between two columns   3.55 uA/um² x 5.4 um gives 19.2 uA/um on    0.37 mV
                               each strap, 0.288 um at 0.38 ohm a square   (0.05%)
                               gives 1.32 ohm/um, drop q r P² / 8
M7 column between two M8       121.4 mA over 19 columns is 37 uA/um,       0.09 mV
straps of its net              0.544 um gives 0.74 ohm/um, M8 straps of
                               a net every 5.2 um
V6 array on a pin              121.4 mA over 608 pins through 6 cuts of    0.27 mV
                               8.2 ohm (1.37 ohm)                          (0.04%)
=============================  ==========================================  =============

These mean drops are a small part of either share, so the pitch is set by the descriptor register
files. Each draws 6.7 mW (9.6 mA) from 8.36 x 28 um, twelve times the slice's mean density, and
that current reaches a column along the M6 straps over the macro. At 10.8 um each descriptor macro
of the floorplan of section 12.3 has one column of each net over it, at most 3.5 um from its
centre. At 21.6 um two of the four would have no VDD_AGG column, and their current would run
about 10 um along M6. The 37 columns cover 20.1 um, 10% of the M7 width over a slice, and
they are the only M7 metal that the top puts there.

13.4 Slice grid
---------------

The slice's grid uses the layers listed below. Every strap runs over the whole core unless the
table says otherwise.

=======  ========  ================  ===========================================================
Layer    Width     Pitch of a net    Use
=======  ========  ================  ===========================================================
M1, M2   0.018 um  0.54 um           Rails along the rows
M5       0.12 um   5.4 um            Straps joining the rails, and the record macros' M4 rails
M5       0.216 um  1.35 um           Over each descriptor macro and 1 um around it, joining its
                                     M4 rails
M6       0.288 um  5.4 um            Straps from edge to edge, pins under the M7 columns
=======  ========  ================  ===========================================================

The voltage map of the first routed slice's grid, solved with the kit's resistances and each
instance's power at the fence storm, put the four descriptor macros 7.1 to 7.4 mV below VDD_AGG,
standard cells at most 3.3 mV and the record macros at most 1.0 mV. Only two M5 straps of each
net crossed a descriptor macro. Its 9.6 mA therefore passed through 10 V5 vias (up to 1.0 mA
each) and along each of its eighteen M4 rails for up to 3.3 um, from a strap to the middle of the
rail. Fed only under the M7 columns, the same grid gave 1.30%. The wide M5 straps over each
descriptor macro feed every rail in six places for each net and pass its current to the M6 straps
through 30 V5 vias (at most 0.49 mA each). Straps of a macro grid on M6 were not used, because the
grid generator cuts the cell grid's M6 straps around the macro and the macro's straps would stand
apart from the rest of the grid. M5 tracks are given up only over the four descriptor macros, and
no M6 track is.

The drops below are estimates. Each was solved on a placed slice with the instance powers of the
routed slice's fence storm (missing clock and hold buffer power spread over the cells by area),
the SRAM powers of section 13.2 and the kit's resistances, with the slice fed at its supply pins.
The same method on the routed slice's own grid gave sign-off's figures. The trial grids were
built on the routed slice's placement, and this grid was also built through floorplan and
placement of its own, which gave the same figures within 0.01 mV.

========================================  ==================  =============  =============
Grid                                      Fed at              VDD_AGG        VSS
========================================  ==================  =============  =============
First routed slice (sign-off)             whole M6 straps     1.06%, 7.4 mV  1.01%, 7.0 mV
First routed slice's grid                 M7 columns          1.30%, 9.1 mV  1.27%, 8.9 mV
0.12 um M5 every 1.35 um over             M7 columns          0.75%, 5.2 mV  0.79%, 5.5 mV
descriptor macros
This grid                                 M7 columns          0.62%, 4.3 mV  0.63%, 4.4 mV
========================================  ==================  =============  =============

With this grid the descriptor macros are still the worst places (3.5 to 4.4 mV). The two whose
VSS column lies 3.4 um from their centre give the VSS figure. Standard cells stay within 3.0 mV
and record macros within 1.8 mV. The 0.8% share is judged by sign-off on the routed slice.

14. Scan and BIST
=================

Scan uses 20 chains. Each slice has four on clk (chains 4k to 4k+3 for slice k), and the top has
three on clk (16 to 18) and one on pclk (19). Flops are swapped to SDFH scan flops and stitched
after placement by a project script, because the kit's scan insertion does not work on ASAP7. A
chain never mixes clocks or power domains, and slice scan outputs pass through the clamps. The
power-control registers, the reset synchronizers and the first stages of synchronizers are kept
off the chains.

Each slice chain has one plain clk flop in the top at each end. ``scan_retime_in`` registers
``scan_in[4k+j]`` before scan input j of slice k, and ``scan_retime_out`` registers the clamped
scan output j of slice k before ``scan_out[4k+j]``, so no path runs from a scan port straight to a
slice pin or back, and each slice scan pin sees an ordinary top register. The scan swap skips them
by name, so they are not scan flops and have no reset. A slice chain is therefore two flops longer
at the ports than inside the slice, and ``scan_out[15:0]`` follows the slice's scan output one
shift later.

The retime flops are on VDD at the ends of chains whose scan flops are all on VDD_AGG. This fits
the rule that a chain never mixes power domains, because they are outside the slice's chain, on the
same path as the clamp that already sits in the top between the slice's scan output and the port,
and they hold no state that must survive a power-down of the slices. In shift ``scan_mode`` keeps
VDD_AGG on, and in the functional modes the retime flops only follow the steady ``scan_in`` and the
clamped slice output.

The stitcher takes the scan flops of one clock by clock gate group. The flops behind each clock
gate form one group and the ungated flops form another. Each group is ordered in a serpentine along
the placement rows, the groups follow each other from west to east by their mean position, and the
sequence is cut into chains of equal length. Chain j of n chains on N flops therefore holds
floor((j+1)N/n) - floor(jN/n) flops. The slice's synthesized netlist (slice RTL of commit b32b22c)
holds 8,045 flops in 40 groups (39 clock gates and the ungated flops), all of which the flow swaps,
so the slice chains hold 2,011, 2,011, 2,011 and 2,012 flops. Chains 4k to 4k+3 at the top's ports therefore
hold 2,013, 2,013, 2,013 and 2,014 flops. The top's chains 16 to 18 share its clk scan flops by the
same rule, and chain 19 holds all its pclk scan flops, so their lengths follow the top's netlist
and are reported when the chains are stitched.

After detailed placement, and before the clock tree is built, each chain is ordered again by the
final placement within each of its groups. It keeps its members and its first and last flops, so
the lengths above do not change. Where two neighbours on a chain belong to different groups, a
lock-up latch (DLLx1, open while its clock is low) drives the scan input of the second flop. The
latch is clocked from the clock net of the first flop, so it is a sink of the launching branch and
passes each bit half a shift cycle (5 ns) after the launching edge, far more than any skew between
two branches. It adds no shift cycle and no inversion, and it drives only a scan input, which
capture never selects. In the functional modes, where the scan inputs are timed too, the latch
gives the next flop half a clk period (444.5 ps). A slice has 39 lock-up latches, one fewer than
its groups. At the top, a latch follows each of the 16 clamps on the slice scan outputs, and a
latch drives each of the 16 slice scan inputs. The top's tree clocks its registers about the
slice's insertion delay after the slice clock pins, so once the tree is built each input latch is
clocked from its slice's clock pin net. It then opens half a cycle after the slice's clock, which
leaves the slice its own input share in the functional modes, and closes before the input retime
flop launches the next bit.

A March C- test (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) runs on all 57 macros in
parallel. It takes 10 x 256 = 2,560 operations plus pipeline, about 2,600 cycles or 2.3 us, and is
started and read over APB. Macros with 64 rows take part while the high address bits are zero.
While BIST runs, both streams are not ready and egress sends nothing, and BIST with traffic in the
design is not supported. The top holds the slices' ``bist_start`` high from the start of BIST to
its end, so BIST ends by itself whenever CONTROL.bist_start is cleared. When the slices are off
only the nine top macros are tested, and the slice result bits read 1. BIST overwrites the sequence macros, so after BIST they are zeroed again
in 256 cycles, as after rst_n. The clear is held at its first row while BIST runs and writes that
row in the first cycle after BIST ends, so neither stream accepts a transfer from the start of BIST
until the clear has ended. Every sequence then restarts at zero, and the batch tag continues.

15. Protocol model
==================

15.1 Runs
---------

The fence, seal and count protocol was model-checked in Murphi before the fence and slice RTL was
written. ``make model`` generates each model with rumur 2025.02.02 (the Debian package), compiles
it with ``-O2 -mcx16 -pthread``, and runs it on 4 threads with a limit of 300 s. The target fails
when a model reports an error or passes the limit. Both models pass, as listed below, and the
whole target took 3 min 44 s with generation and compilation.

================  =========  ============  ======  ===================================
Model             States     Rules fired   Time    Result
================  =========  ============  ======  ===================================
``oab_messages``  2,098,872  18,741,825    74 s    no error, liveness holds
``oab_pipeline``  1,415,852  7,605,072     136 s   no error, no deadlock
================  =========  ============  ======  ===================================

Each model keeps the first version of every rule that a counterexample changed as a constant.
The constants are true for the protocol specified here, and setting one false reproduces its
counterexample. The runs below were made outside ``make model`` to choose sizes.

=================================================  ==============================================
Run                                                Result
=================================================  ==============================================
Pipeline, 4 records in flight, bounded to 16       pass, 9,341,052 states in 908 s
cycles
Pipeline, seal queue of 1                          fails with P5, so a queue of 2 is modelled
Messages, 3 records in flight                      11.4 million states in 240 s, liveness not
                                                   finished in 300 s, so cut to 2
Messages, both sources sending fences and quiets   over 10.5 million states, not finished in
                                                   420 s, so cut to one
=================================================  ==============================================

15.2 What the models cover
--------------------------

The message model ``oab_messages`` has one rule for each message or unit decision, and a message
that a state does not expect is an error. It holds two sources on two streams, two destinations
in two slices with one two-slot buffer each, a seal queue of one batch per slice, the top's bypass
and landing registers, tags modulo four with a window of two, and at most two records in flight.
Source 0 sends records, fences and quiets, and source 1 sends records only. It checks slot
ownership, record data, order for each pair, and completion of every fence and quiet. Progress is
a liveness property (from every state a state without a pending fence or quiet is reachable),
checked once the sources and software have stopped while acks, egress and power-good continue.

The pipeline model ``oab_pipeline`` has one rule for each clock cycle of one slice and of the top's
counts. It holds two descriptor banks of two rows (four buffers), two record macros and so two
slots, two sources, an input queue of one entry, a seal queue of two, a recent table of one entry
and at most three records in flight, to buffers 0, 1 and 2, so that appends meet on a macro and
on a bank. Progress is checked as a stuttering deadlock. Once the top stops sending, grants come
every cycle and no age step is taken, so a fence that never completes ends in a state that no
cycle changes.

The models leave out the following, so these parts rest on the testbench alone.

* Message model: cycle timing, fences and quiets of a second source and so the latency of empty
  fences, a third record in flight, the slice input queue (folded into the ingress registers), the
  egress FIFO (the tag window blocks commits in its place), a stale last tag that wraps into the
  window, the batch sequence, BIST, APB, a reset of one clock domain, and CONTROL writes during a
  power transition. Two slots stand for eight.
* Pipeline model: the age counter (an age step is an input), the other three slices, the egress
  arbiter (a grant is an input), BIST and scan, and a fourth record except in the bounded run.
  The overflow of P5 with a seal queue of two needs five records and was not reached in 900 s.

Mutants that each remove one rule of the plan fail as expected in both models. They cover the
fixes of review faults D1, D2, D3, D5 and D8 and of cases C1 and C4 in *diorite-oab design
review*, the quiet and fence completion rules, the drop marking and the ack window.

15.3 Counterexamples
--------------------

The models found the counterexamples below in the plan as first written. Each fix is stated in
the section given, and *diorite-oab design review* names the testbench run that covers it.

=====  ====================  ==============================================  ========================
Case   Model constant        Failing case and fix                            Stated in
=====  ====================  ==============================================  ========================
M1     ORDERED_DISPATCH      Two puts of one pair on both streams leave      section 4
                             their skid registers out of acceptance order.
                             Fix: ingress keeps acceptance order across
                             streams.
M2     STALL_EVERY_STREAM    A second fence of a source on the other stream  section 7.1
                             meets a pending one, and a put on the other
                             stream lands behind the sweep so the fence
                             never completes. Fix: the stall covers every
                             item of the source on both streams.
M3     COUNT_AT_PORT         A put waiting in ingress is dropped by a        sections 7.1 and 9.2,
                             regulator drop before it is counted, so its     open item 1
                             source is not marked failed. Fix in the model:
                             count at the port handshake.
M4     COMMIT_BEFORE_CLEAR   Counts cleared at the drop wrap below zero      section 9.2
                             when a complete batch commits later. Fix:
                             commit complete batches, then mark and clear.
P1     FORWARD_WRITES        The sweep reads a row in the cycle an A2 write  section 5.3
                             lands and decides on the old word. Fix:
                             forward in the read cycle and up to the
                             decision, and into queued seals.
P2     RESTART_PASS          A token for a source already in the sweep set   section 5.3
                             is ignored and a buffer filled behind the
                             sweep is never sealed. Fix: every token
                             restarts a full pass.
P3     SWEEP_SKIPS_FULL      The sweep seals a buffer that A2 fill-seals in  section 5.3
                             the same cycle, so the batch is sent twice.
                             Fix: the sweep skips full buffers.
P4     FILL_SEAL_ONCE        A2 fill-seals a buffer that the sweep sealed    sections 5.2 and 5.4
                             a cycle earlier. Fix: a fill seal only for a
                             buffer not yet sealed, with the count taken
                             in the gather's first cycle.
P5     HOLD_FOR_SEAL_ROOM    A fill seal finds the seal queue full of age    section 5.2
                             seals. Fix: A1 holds an append that would
                             fill a buffer without a free queue entry.
=====  ====================  ==============================================  ========================

16. Verification
================

The self-checking testbench is written from this specification and *diorite-oab interface*, whose
section 12 lists its runs. *diorite-oab design review* names the run that covers each reviewed
case and each model counterexample. The fence-storm window of the workload run gives the activity
for power and IR.

17. RTL freeze
==============

The RTL is frozen at commit 1f0f281, the last change that the first full pass called for (the
streams stay not ready from BIST to the end of the sequence clear, and a power sequence completes
before a CONTROL write made during it is acted on). The files under ``rtl/`` are those of that
commit with the changes listed at the end of this section.

After the freeze every change to the RTL needs a reason from one of the following sources, and it
is listed in the table below with its commit and that reason.

* A run record in ``runs/``, quoting the report line that shows the fault
* A finding of *diorite-oab design review*
* A failing testbench run or check

At the freeze the die area of section 12.2 (191,616.2 um²) joins the sign-off configuration of
the top as a goal, and coverage of both levels joins the landing checks. A change asked for as an ECO after that leaves the frozen RTL and scripts as they
are and is applied as a patch to a copy.

The changes made after the freeze are listed below.

=======  ==================================  ==============================================
Commit   Change                              Reason
=======  ==================================  ==============================================
8cbc53b  One register per value in the top,  The sign-off rtl group left 670 registers and
         no inferred memories and no         1,375 macro inputs of the top unpaired (*Top 18
         recoded state machines              at the RTL of commit 8cbc53b*)
5ca1a28  rst_n sets the APB response error   The reset_clk run of the testbench fails its
         and leaves the data. WAIT gives an  sweep of rst_n over the APB handshake. A read
         error on ``clk_ready`` only from    of ID returns 0 without ``apb_pslverr``, and a
         its third cycle (section 10.2)      write that reports ``apb_pslverr`` takes effect
59bc4be  ``apb_prdata`` is zero while        With the data held through rst_n, the reset_clk
         ``apb_pslverr`` is high             run's pulse sweep reads the register's value
                                             with ``apb_pslverr`` and fails
36b57d0  An empty command leaves the input   The empty_fence_held run fails. An empty fence
         buffer past younger commands of     of source 9 accepted at cycle 1073 has not
         its source in the other stream      completed at cycle 1081 (section 7.2)
         (section 7.2)
36b57d0  The slices' ``bist_start`` is held  The bist_early_clear run fails. With the slices
         high from the start of BIST to its  on and bist_start cleared 100 cycles after it
         end (section 14)                    was set, STATUS reads 0x0000000D 2,655 cycles
                                             after the streams fell
c4fac27  The bypass admission decision       The top's sign-off slack group fails at the slow
         reaches the FIFO write register     corner in func and func_iso by 21.9 ps, from
         and the sequence lookup only        ``u_egress/u_arbiter.head_macro[0]`` to
         through their valids (section 6)    ``u_egress/u_fifo/write_data[84]`` (*Top 31:
                                             bypass admission off the FIFO data*)
acf3595  The FIFO write register selects by  At the global route stage of the top on commit
         the arrival slots and loads in      c4fac27 the worst write data paths run from
         each slot, so the landed valids no  ``u_egress/u_west/landing_valid`` through the
         longer reach it (section 6)         beat's take into 512 data bits, +5.8 ps (*Top
                                             31: bypass admission off the FIFO data*)
6e64471  The slots of that select are two    At the global route stage of the top on commit
         registers of their own, each equal  acf3595 the worst write data path runs from
         to the first and second beat slots  ``u_egress/u_arbiter.grant_delay3[3]`` across
         of its side (section 6)             to the FIFO, +6.2 ps (*Top 31: bypass
                                             admission off the FIFO data*)
=======  ==================================  ==============================================

18. Open items
==============

The open points are listed below. Items 1 to 6 are where the RTL differs from the protocol models
or from the plan, and none of those differences has been model-checked.

#. Counts rise when an item leaves the decode stage to a slice lane or to bypass, and not at the
   port handshake that the message model checks (M3). The RTL keeps an item of a source behind
   every older item of that source in the other stream's input buffer, so a count read at the
   decode stage covers every earlier record of the source. At a regulator drop after the slices
   were released it discards every put still in ingress and reports it as sent in that cycle, so
   its source is counted and then marked failed (section 9.2). This gives the outcome of the
   model's fix for M3, but the counting point and the discard cycle are not modelled and rest on
   the regulator_drop run.
#. At a regulator drop the RTL discards the puts held in ingress and marks their sources failed,
   as the message model does, except at a drop in the slice reset of the enable sequence. The model
   takes that reset as one step, so it has no such drop. The slices hold nothing then, so the RTL
   keeps the held puts, sends them on bypass in order once the drop is handled and marks no source
   failed. The RTL also accepts puts up to four clk edges after the pin falls, where the model's
   drop is a single step, and these puts are discarded like the others. It clears
   CONTROL.aggregate, which the model does not hold.
#. The message model lets a record pass an older item of the other stream only when both are
   records for different destinations, and never lets a fence or quiet pass or be passed. The RTL
   keeps order for each source only, and an empty fence or quiet leaves the input buffer past
   records of other sources and during power transitions (section 7.2).
#. The model holds a stream not ready while its offered item belongs to a stalled source. The RTL
   accepts the item into the two-entry input buffer and holds it in the decode stage.
#. The top reserves two arrival cycles for every grant across both pairs, where the plan reserved
   them for each pair. Aggregated one-beat batches therefore leave at most one every two cycles,
   and the fence storm's rate of 2 items per cycle rests on the workload run.
#. The slice pipeline rules of sections 5.2 to 5.4 (P1 and P3 to P5) are checked by the pipeline
   model and by three phases of the one_destination run, which sweep against the final fills of a
   buffer, sweep against a first append, and fill a buffer against a full seal queue. The model
   did not reach the overflow of P5 with a seal queue of two, so that phase is its only check at
   that size.
#. The die of section 12.2 follows the slice's measured area, so it moves with every change to
   the slice netlist or its flow until the RTL freeze.
#. The 54% slice utilization is set at floorplan and checked at global placement. The clock tree
   stage adds about 12,000 hold buffers, most of them for the record macros, whose clock arrives
   late (*Slice routing, first trial*), and takes the slice to 59.1%. No check holds that figure.
