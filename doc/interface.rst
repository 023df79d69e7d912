=====================
diorite-oab interface
=====================

This document specifies what is seen at every port of ``oab_top`` and in every register that
software can reach, fully enough to verify the block from outside. The design itself is described
in *diorite-oab specification*. Unless stated otherwise, a cycle is a clk cycle and an event at
cycle t is sampled at the rising clk edge t.

1. Conventions
==============

A transfer on a valid and ready pair takes place at a rising edge where both are high. An item is
accepted at that edge. Where this document says that an order is free, the testbench must accept
every order that the rule allows, and it must still check every rule that does not depend on that
order.

2. Ports
========

The ports of ``oab_top`` are listed in the following table. The value in reset is the value while
the logic behind the port is in reset. An output marked as free carries no meaning unless its
qualifier is high. N is 0 or 1, and the two streams have the same ports and rules.

==================  ===  =====  ======  ===========  ===========================================
Port                Dir  Width  Clock   In reset     Meaning
==================  ===  =====  ======  ===========  ===========================================
clk                 in   1                           888.9 ps clock, west at the spine
rst_n               in   1      async                clk-domain reset, active low
pclk                in   1                           10 ns APB clock, asynchronous to clk
prst_n              in   1      async                APB reset, active low
recN_valid          in   1      clk                  record or command present
recN_ready          out  1      clk     0            the stream can take an item
recN_data           in   144    clk                  record, section 4
recN_done_valid     out  1      clk     0            one-cycle completion of a command
recN_done_src       out  5      clk     free         source of the completed command
recN_done_quiet     out  1      clk     free         1 quiet, 0 fence
recN_done_error     out  1      clk     free         the source is marked failed
egr_valid           out  1      clk     0            egress beat present
egr_ready           in   1      clk                  the packet builder takes the beat
egr_data            out  512    clk     free         four record slots, section 5
egr_header          out  64     clk     free         batch header, section 5
egr_last            out  1      clk     free         final beat of the batch
ack_valid           in   1      clk                  ack present, ignored in reset
ack_tag             in   16     clk                  tag of the acknowledged batch
apb_psel            in   1      pclk                 APB select
apb_penable         in   1      pclk                 APB access phase
apb_pwrite          in   1      pclk                 1 write, 0 read
apb_paddr           in   12     pclk                 byte address, bits [1:0] ignored
apb_pwdata          in   32     pclk                 write data
apb_prdata          out  32     pclk    0            read data
apb_pready          out  1      pclk    0            transfer complete
apb_pslverr         out  1      pclk    0            transfer failed
pwr_agg_req         out  1      clk     0            request VDD_AGG from the board regulator
pwr_agg_ok          in   1      async                power-good of VDD_AGG
scan_en             in   1      async                scan shift enable
scan_mode           in   1      async                test mode, 0 in functional operation
scan_in             in   20     shift                chain inputs, section 10
scan_out            out  20     shift   free         chain outputs, section 10
==================  ===  =====  ======  ===========  ===========================================

The external delays that the block is timed against are listed in the following table. An external
delay is the part of the cycle spent outside the block, and the rest of the cycle, less 27 ps of
setup uncertainty, is the block's own.

==============================================  ======  ==================  ==================
Ports                                           Clock   ``func``,           ``shift``
                                                        ``func_iso``
==============================================  ======  ==================  ==================
``recN_valid``, ``recN_data``                   clk     356 ps              4.0 ns
``recN_ready``, ``recN_done_*``                 clk     445 ps              4.0 ns
``egr_ready``, ``ack_valid``, ``ack_tag``       clk     400 ps              4.0 ns
``egr_*`` outputs                               clk     445 ps              4.0 ns
``apb_*``                                       pclk    4.5 ns              4.5 ns
``scan_in[18:0]``, ``scan_out[18:0]``           clk     100 ps              4.0 ns
``scan_in[19]``, ``scan_out[19]``               pclk    100 ps              4.0 ns
rst_n, prst_n                                   async   synchronized        4.0 ns
``pwr_agg_ok``, ``pwr_agg_req``                 async   crossing, 888.9 ps  crossing, 888.9 ps
``scan_en``, ``scan_mode``                      static  held at 0           held at 1
==============================================  ======  ==================  ==================

In ``func`` and ``func_iso`` the chip holds ``scan_en`` and ``scan_mode`` at 0, keeps ``scan_in``
steady and leaves ``scan_out`` unread, so the scan ports take only 100 ps outside. Every path
to or from them still fits one cycle of its clock inside the block. In ``shift`` the tester drives
and samples the record, egress and ack ports at 100 MHz as well, so they take the 4.0 ns scan
budget in place of their functional one. The resets are asserted asynchronously and released
through a synchronizer in the functional modes, and they pass straight to the flops in shift.

3. Handshakes
=============

3.1 Record streams
------------------

Each stream carries one item per cycle at most. The rules below apply to both streams.

* Once ``recN_valid`` is high, the sender holds it high and holds ``recN_data`` stable until the
  item is accepted.
* ``recN_ready`` comes from a register and never depends on ``recN_valid`` or ``recN_data`` in the
  same cycle. It can fall without a transfer.
* ``recN_ready`` is low while the clk domain is in reset, for at least 256 cycles after rst_n rises
  (the sequence macros are zeroed), from the start of BIST until the clear after it has ended
  (section 9.4), and while a regulator drop after the slices were released is handled (section
  9.3). It also falls once the stream holds items that cannot leave, as during an enable or
  disable sequence, when the target slice has no credit or when egress is backed up.
* From the acceptance of a fence or quiet for source s until its completion, later items of s on
  either stream are held. Each stream can still accept up to two items into its input buffer, so
  ``recN_ready`` can stay high for a held item, and later items of other sources on that stream
  wait behind it.
* An empty fence or quiet (section 6.2) passes records of other sources that wait in its own
  stream, including records held for a power transition. It never passes an earlier item of its
  own source on either stream.
* Within one cycle the item of stream 0 is ordered before the item of stream 1.

3.2 Completion ports
--------------------

``recN_done_valid`` is high for one cycle for each fence or quiet that was accepted on stream N,
with ``recN_done_src``, ``recN_done_quiet`` and ``recN_done_error`` valid in that cycle. A stream
gives at most one completion per cycle. There is no backpressure, so the command processor must
take every completion.

3.3 Egress
----------

``egr_valid`` rises only with a complete batch in the egress FIFO. Once it is high, ``egr_valid``,
``egr_data``, ``egr_header`` and ``egr_last`` stay stable until the beat is taken. ``egr_ready``
may be low for any number of cycles, and no beat is lost. The beats of one batch are consecutive,
so no beat of another batch comes between them, and ``egr_last`` is high on the final beat.

Every egress output comes from a register. ``egr_data``, ``egr_header`` and ``egr_last`` are
register outputs, and ``egr_valid`` passes one gate after its register, which forces it low at once
while the clk domain is in reset and while BIST runs. ``egr_ready`` reaches only registers, so no
output depends on it in the same cycle. A beat that is at the port when BIST starts is held with
``egr_valid`` low and is shown again, unchanged, when BIST ends.

3.4 Acks
--------

An ack is taken in every cycle in which ``ack_valid`` is high, at most one per cycle, and there is
no backpressure. Acks are ignored while the clk domain is in reset.

3.5 APB
-------

The slave follows the APB protocol with wait states. Every transfer crosses to the clk domain
through a request and acknowledge handshake, so ``apb_pready`` stays low in the access phase for at
least the handshake round trip. It rises within 8 pclk cycles of the start of the access phase
whenever prst_n is high. Outside the reset cases of section 11.1 it rises exactly 5 pclk cycles
after that start, whatever the phase between the clocks, so every transfer has five wait states
(*diorite-oab specification*, section 10.2). ``apb_prdata`` is valid in the cycle in which
``apb_pready`` is high on a read, and is zero on a write or an error.

3.6 Power control
-----------------

``pwr_agg_req`` is a level. The board regulator raises ``pwr_agg_ok`` once VDD_AGG is within
tolerance and lowers it when VDD_AGG is not. ``pwr_agg_ok`` is asynchronous and passes a two-flop
synchronizer. The block never raises ``pwr_agg_req`` while the synchronized ``pwr_agg_ok`` is high,
including the first request after rst_n, so a power-good left from an earlier request is never
taken as the answer to a new one.

4. Records and commands
=======================

A record on ``recN_data`` has the fields below.

==========  ===============  ==================================================
Bits        Field            Use
==========  ===============  ==================================================
[143]       command          0 for a put, 1 for a fence or quiet
[142:138]   source           source context, 0 to 31
[137:128]   destination      destination PE, 0 to 1,023, ignored in a command
[127:120]   opcode           in a command, bit 0 is 1 for quiet and 0 for fence
[119:64]    remote address   ignored in a command
[63:0]      value            ignored in a command
==========  ===============  ==================================================

Bits [127:0] of a put are its payload, which appears unchanged in an egress slot. A command is
accepted like a record. It carries no put and never appears on egress.

5. Egress batches
=================

A batch holds one to eight puts of one destination. The header is the same on every beat of a
batch and has the fields below.

==========  ===============  ==================================================
Bits        Field            Rule
==========  ===============  ==================================================
[63:54]     destination      the destination of every put in the batch
[53:50]     record count     1 to 8
[49:18]     batch sequence   per destination, section 5.1
[17:2]      batch tag        egress order, section 5.1
[1]         bypass           1 for a batch sent with aggregation off
[0]         spare            0
==========  ===============  ==================================================

A batch of one to four puts is one beat and a batch of five to eight is two. Beat 0 carries slots 0
to 3 and beat 1 carries slots 4 to 7. Slot i of a beat is ``egr_data[128*i +: 128]``. The slots
hold a batch's puts in the order in which they reach its buffer, which keeps the order of section
6.1, and every slot at or above the record count is zero. A bypass batch is one put in one beat,
with count 1 and the bypass flag set.

5.1 Sequence and tag
--------------------

The batch sequence is a 32-bit count for each destination. After every rst_n it is zero for the
first batch of every destination, and it rises by one for each batch of that destination, bypass
and aggregated batches alike. Consecutive batches of one destination on egress therefore carry
consecutive sequences, with no repeat and no gap.

The batch tag is 16 bits, zero for the first batch after rst_n, and rises by one for each batch in
egress order, wrapping from 65,535 to 0. Consecutive batches on egress carry consecutive tags.

6. Order, fences and quiets
===========================

6.1 Order
---------

The puts of one source to one destination leave in the order in which they were accepted, counting
stream 0 before stream 1 within a cycle. The order of puts of different sources, or of different
destinations, is free. No put is lost, duplicated or changed, except as section 9.3 states for a
regulator drop.

6.2 Fences
----------

A fence for source s covers every put of s that was accepted before it, on either stream, where a
put on stream 0 in the fence's own cycle counts as before a fence on stream 1. The fence completes
once every covered put has entered the egress FIFO. Puts of s accepted after it are held until it
completes (section 3.1), so it never waits for them. Puts that enter the FIFO are sent in FIFO
order, so every covered put leaves on egress before any batch that enters the FIFO after the
completion.

A fence is empty when no put of s is outstanding at its acceptance and no other fence or quiet of
s is pending. An empty fence accepted at
cycle t completes with ``recN_done_valid`` high in one of the cycles t+1 to t+7, because empty
fences have fixed priority on the completion port. Any other completion has no upper bound in
this document, since it depends on the sweep, egress backpressure and acks.

Back-to-back fences of one source complete every time. Each fence for s restarts the sweep pass
for s in every slice, even when s is already being swept, so no buffer that holds s is skipped.

6.3 Quiets
----------

A quiet for source s covers the same puts as a fence and completes once every covered put has
been acknowledged, which is when the last batch that held a put of s has been acknowledged.

A quiet with no put of s outstanding, and no other fence or quiet of s pending, completes within 7
cycles when the ack that covers its last batch was taken at least 32 cycles before the quiet, and
otherwise within 36 cycles of that ack when no other completion is due on its stream. A source
with no batch since rst_n counts as acknowledged. Any other quiet completes after that ack by the
rules of section 3.2.

6.4 Failed sources
------------------

A source that loses puts in a regulator drop, in a slice or discarded from ingress, is marked failed
(section 9.3). Every pending and later fence or quiet of a failed source completes with
``recN_done_error`` set, by the same rules of coverage and timing, until software clears the
source's bit in FAILED.

7. Ack window
=============

The window of unacknowledged tags is [oldest, next), where next is the tag of the next batch to
enter the egress FIFO and oldest is the oldest tag not yet acknowledged. Both are zero after
rst_n. A tag t is inside the window when (t - oldest) mod 2^16 < (next - oldest) mod 2^16.

* An ack inside the window acknowledges batch t and every older one. Oldest becomes t + 1, and the
  (t - oldest) mod 2^16 tags that were skipped are added to ACK_SKIPPED.
* An ack outside the window is dropped and adds one to ACK_DROPPED.
* While 2^15 batches are unacknowledged, no further batch enters the egress FIFO, so egress stops
  once the FIFO is empty and the streams stall when the design is full.

A batch is inside the window from the moment it enters the FIFO, so an ack for a batch that has not
yet left on egress is accepted. A corrupted ack can therefore acknowledge batches still in the
FIFO, and a quiet of their source may then complete before its last batch has left. Only
ACK_SKIPPED shows this.

8. Registers
============

8.1 Register map
----------------

The registers are reached over APB at the word offsets below. Bits [1:0] of ``apb_paddr`` are
ignored. Registers live in the clk domain, take their reset values from rst_n, and keep them
through prst_n. Unused bits read zero and ignore writes.

======  ============  ==========  ============  ==================================================
Offset  Name          Access      Reset         Fields
======  ============  ==========  ============  ==================================================
0x000   ID            RO          0x0AB0_0001   identification
0x004   CONTROL       RW          0x0000_0000   [0] aggregate, [1] bist_start
0x008   STATUS        RO          0x0000_0000   [0] aggregating, [1] busy, [2] power_good,
                                                [3] bist_busy, [4] bist_done, [5] bist_fail
0x00C   AGE_LIMIT     RW          0x0000_0000   [10:0] limit in ticks of 16 cycles, 0 disables
0x010   FAILED        RW1C        0x0000_0000   [31:0] failed flag of each source
0x014   ACK_ERRORS    RO, write   0x0000_0000   [15:0] skipped tags, [31:16] dropped acks,
                      clears                    both saturating
0x018   BIST_RESULT   RO          0x0000_0000   [8:0] fail of each top macro, [12:9] fail of
                                                each slice
0x01C   OUTSTANDING   RO          0x0000_0000   [15:0] unacknowledged batches
======  ============  ==========  ============  ==================================================

8.2 Fields
----------

The fields behave as follows.

* CONTROL.aggregate requests aggregation (1) or bypass (0). It reads back the value written, the
  sequences of section 9 follow it, and a regulator drop clears it.
* CONTROL.bist_start is a level. A rising edge of bist_start starts BIST, which ends by itself, and
  clearing the bit clears bist_done and allows the next start. A bit cleared before BIST ends does
  not stop it, and bist_done then stays 0 for that run.
* STATUS.aggregating is 1 from the end of an enable sequence until a disable sequence or a
  regulator drop begins, so it is 0 during the disable flush. STATUS.busy is 1 while the
  sequencer is in a transition. STATUS.power_good is the synchronized ``pwr_agg_ok`` and follows
  the pin after reset.
* STATUS.bist_done is 1 from the end of BIST until bist_start falls, and STATUS.bist_fail is valid
  with it. BIST_RESULT bits 0 to 3 are the sequence macros, 4 to 7 the FIFO data macros and 8 the
  FIFO header macro. Bits 9 to 12 read 1 for slices that were off when BIST started.
* AGE_LIMIT seals a buffer whose first put is at least that many ticks old. A lone put is not sent
  by the age rule earlier than (AGE_LIMIT - 1) x 16 cycles after its acceptance.
* Writing 1 to a FAILED bit clears it, and writing 0 leaves it.
* Any write to ACK_ERRORS clears both counts. Each count stops at 0xFFFF.
* OUTSTANDING is (next - oldest) mod 2^16 of section 7, at most 0x8000.
* A write to ID, STATUS, BIST_RESULT or OUTSTANDING has no effect and completes without error.
* A transfer to any offset not in the table completes with ``apb_pslverr`` high, has no effect and
  reads zero.

9. Power and modes
==================

9.1 Enable and disable
----------------------

After rst_n the slices are off and clamped, ``pwr_agg_req`` is low and every put bypasses. Writing
CONTROL.aggregate = 1 stalls both streams, waits until every put that has left ingress has entered
the egress FIFO, waits for the synchronized ``pwr_agg_ok`` to be low, raises ``pwr_agg_req``, waits
for ``pwr_agg_ok`` to rise, holds the slices in reset for 16 cycles and then lets the streams go to
the slices. STATUS.busy is 1 through the sequence and STATUS.aggregating is 1 at its end.

Writing CONTROL.aggregate = 0 stalls both streams, seals every buffer, waits until every put that
has left ingress has entered the FIFO, clamps the slices and drops ``pwr_agg_req``. Puts then
bypass, one put a batch. In both sequences, puts still held in ingress then take the path of the
new mode.

A value of CONTROL.aggregate written during an enable or a disable sequence is acted on when that
sequence ends, and the value last written is the one acted on. An enable withdrawn during its
sequence lets the sequence complete, with STATUS.aggregating 1 for one cycle, and the disable
sequence above then runs, so ``pwr_agg_req`` falls only at the end of that disable. A disable
written back to 1 completes, and the enable sequence then runs. No write ends a wait for
``pwr_agg_ok``, so a regulator that never answers keeps STATUS.busy at 1 until rst_n. A regulator
drop is not a write and is handled at once (section 9.3).

9.2 Traffic across a change
---------------------------

No put is lost across an enable or a disable, and the order of section 6.1 holds across them. In
particular, every bypass batch of a source and destination pair leaves before any aggregated batch
of that pair. Pending fences and quiets complete by the usual rules.

9.3 Regulator drop
------------------

A fall of the synchronized ``pwr_agg_ok`` after it has risen for the current request is a
regulator drop. This covers the slice reset of the enable sequence, the time the slices are on and
the disable sequence. Counting the first rising clk edge after the pin falls as edge 1, the
synchronized value (STATUS.power_good) falls at edge 2, or at edge 3 when the first synchronizer
stage misses the fall, which delays every edge below by one. The drop is handled in this order.

#. At edge 3 the slices are clamped and reset and ``pwr_agg_req`` falls. CONTROL.aggregate is
   cleared at edge 4. No put leaves ingress until step 3 is done.
#. Complete batches already in the top enter the FIFO and leave on egress as usual. A batch whose
   second beat had not arrived is discarded. Puts already sent to a slice are lost.
#. Every source with puts still outstanding is then marked failed in FAILED, its count is cleared,
   and its pending fence or quiet completes with ``recN_done_error`` set.

At a drop after the slices were released, while they are on or during the disable sequence, every
put that was accepted but not yet sent to a slice is discarded too, because an older put of the
same pair may have been lost in a slice. Each such put counts as outstanding in step 3, so its
source is marked failed. ``recN_ready`` falls at edge 4 and stays low until step 3 is done, so the
puts discarded are all those accepted at edge 4 or earlier that had not left for a slice. None of
them appears on egress. Fences and quiets held in ingress are kept. Each completes after step 3 by
the usual rules, with ``recN_done_error`` set when its source has been marked failed (section 6.4).

At a drop during the enable sequence the slices hold no put, so no source is marked failed. Puts
held in ingress are kept and leave on bypass after step 3, in order for each pair.

No count goes below zero. The block stays in bypass until software writes CONTROL.aggregate = 1
again, and that enable follows section 9.1. A write of CONTROL.aggregate that takes effect at edge
4 is overridden by the clear, and a write after edge 4 is acted on once step 3 is done.

9.4 BIST
--------

BIST writes every macro, so software starts it only when the design holds no put (OUTSTANDING may
be nonzero). BIST with traffic in the design is not supported. BIST takes about 2,600 cycles, and
egress sends nothing while it runs. The sequence macros are then zeroed in 256 cycles, as after
rst_n, starting in the first cycle after BIST ends. Both streams are not ready from the start of
BIST until that clear has ended, with no ready cycle between the two. The sequence of every
destination then restarts at zero, and the batch tag continues.

9.5 Isolated and test modes
---------------------------

With the slices clamped (aggregation off, or the ``func_iso`` timing mode) no slice output reaches
the top's logic, and no top output becomes unknown when every slice output is unknown.
``scan_mode`` = 1 forces the clamps off, ``pwr_agg_req`` to 1 and the slice reset inactive, so it
must be 0 in functional operation.

10. Scan
========

The 20 chains are allocated as listed below. All chains shift at 10 ns on their own clock with
``scan_mode`` and ``scan_en`` at 1. The lengths are counted in flops between the ports.

========  ================  =======  ==============================  ==========================
Chains    Owner             Clock    Domain                          Flops
========  ================  =======  ==============================  ==========================
0 to 3    slice 0 (NW)      clk      VDD_AGG, one VDD flop at        2,013, 2,013, 2,013, 2,014
                                     each end
4 to 7    slice 1 (NE)      clk      as chains 0 to 3                as chains 0 to 3
8 to 11   slice 2 (SW)      clk      as chains 0 to 3                as chains 0 to 3
12 to 15  slice 3 (SE)      clk      as chains 0 to 3                as chains 0 to 3
16 to 18  top               clk      VDD                             equal to within one flop
19        top               pclk     VDD                             every pclk scan flop
========  ================  =======  ==============================  ==========================

The slice's netlist holds 8,045 scan flops (*diorite-oab specification*, section 14), and the
stitcher splits them into four chains of 2,011, 2,011, 2,011 and 2,012 flops. Each slice chain then
has one plain clk flop in the top at each end. ``scan_retime_in`` takes ``scan_in[k]`` to the
slice's scan input, and ``scan_retime_out`` takes the clamped slice scan output to ``scan_out[k]``.
A slice chain is therefore two flops longer at the ports than inside the slice, and
``scan_out[15:0]`` follows the slice's scan output one shift later. The top's chains 16 to 18 share
its clk scan flops and chain 19 holds all its pclk scan flops. Their lengths follow the top's
netlist and are reported when the chains are stitched after placement.

The retime flops sit on VDD at the ends of chains whose other flops are on VDD_AGG. A chain still
never mixes power domains, because the retime flops are outside the slice's chain, in the top with
the clamp that already sits on the same path, and hold no state that must survive a power-down of
the slices. In shift ``scan_mode`` keeps VDD_AGG on, and in the functional modes these flops only
follow the steady ``scan_in``.

The power-control registers, the reset synchronizers, the first stage of every synchronizer and
the retime flops are not scan flops. The slice chains pass through the clamps, which ``scan_mode``
holds open.

11. Resets and requests that meet
=================================

11.1 Each reset alone
---------------------

The outcome of each reset, asserted alone at any time and in mid-traffic, is given below.

* ``egr_valid`` and ``recN_ready`` fall at once when rst_n falls. The other clk-domain outputs
  take their reset values at the first clk edge after it, so a completion registered before that
  edge is still delivered. Every put, batch, count, fence and quiet in the design is discarded
  without completion, and the slices are switched off.
* An APB transfer that rst_n meets completes either normally (a read with its register's value, a
  write with its effect) or with ``apb_pslverr`` high and no effect. A transfer whose response the
  clk reset discards completes with ``apb_pslverr`` high, and so does a transfer made wholly while
  rst_n is low. When rst_n falls more than one clk period before the pclk edge that registers
  ``apb_pready``, a write that completes normally took effect after rst_n rose and keeps its value.
  An error completion reads zero. The registers hold their reset values when rst_n rises,
  whatever transfer was in progress.
* After rst_n rises the streams stay not ready for at least 256 cycles, and sequences and tags
  restart at zero. An ack in the first two cycles is ignored or counted in ACK_DROPPED, which is
  free, and a later ack before the first batch is outside the window. An APB transfer that starts
  within 4 pclk cycles after rst_n rises completes either normally or with ``apb_pslverr`` high and
  no effect. Later transfers complete normally.
* From the first pclk edge after prst_n falls until prst_n rises, ``apb_pready`` is low and no
  transfer completes. A transfer whose ``apb_pready`` was registered before that edge completes at
  it. Traffic, completions and the registers are not affected. A write in progress when prst_n
  falls takes effect once or not at all, which is free.
* A transfer that starts in the first pclk cycle after prst_n rises is held with ``apb_pready``
  low until the interface leaves reset, and then completes normally.

11.2 Requests that meet
-----------------------

Wherever two requests can meet on one address or resource, the outcome, or the statement that the
order is free, is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two puts to one destination in one cycle
     - Stream 0's put takes the lower slot when both puts are of one source. If only one slot is
       left, the put that reaches the buffer second opens the next batch of that destination. Order
       and consecutive sequences hold.
   * - Two puts of one slice on one record macro or one descriptor bank
     - The second waits a cycle. Only the rate changes. The order between the two destinations is
       free.
   * - Put against a seal of its buffer
     - A put to a full buffer, or to one whose seal has not gathered its slots, waits and goes into
       the next batch.
   * - Put against a sweep seal of its buffer
     - The put goes into the sealed batch or into the next one, which is free. It is never in both
       or in neither, and a fence that covers it waits for it.
   * - Two batches of one destination back to back
     - Their sequences are consecutive, including a bypass batch next to an aggregated one.
   * - Fence against puts in flight
     - Section 6.2. Puts of s accepted after the fence, on either stream, are held until it
       completes.
   * - Two fences of one source
     - The second, on either stream, is held at ingress until the first completes, and then
       completes on its own stream's port.
   * - Completions due in one cycle on one stream
     - Empty fences go first. The others complete one per cycle, in an order that is free.
   * - Ack against egress
     - An ack for a tag that enters the FIFO in the same cycle is accepted or dropped, which is
       free. Any later ack of that tag is judged by section 7.
   * - Ack against a quiet
     - The quiet completes after the ack that covers its last batch, with no fixed delay.
   * - APB write against an internal update
     - A failure sets its FAILED bit even when a write clears that bit in the same cycle. An ack
       error in the cycle of an ACK_ERRORS write may be counted or not, which is free.
   * - APB against rst_n or prst_n
     - Section 11.1.
   * - CONTROL.aggregate against traffic
     - Section 9.2. The streams stall during the transition and no put is lost.
   * - CONTROL.aggregate during a transition
     - Section 9.1.
   * - Regulator drop against traffic
     - Section 9.3. A put accepted at or before the edge at which ``recN_ready`` falls for the drop
       and not yet sent to a slice is discarded and fails its source. At a drop during the enable
       sequence the held puts are kept and leave on bypass.
   * - AGE_LIMIT change with buffers open
     - Each buffer is judged by the limit at its next sweep read. Which batches close on the old
       limit is free.
   * - BIST start against traffic
     - The streams stall and egress stops. Puts held in the design are corrupted, so software must
       not do this and the testbench does not test it.

12. Testbench runs
==================

The testbench top module is ``oab_tb`` in ``tb/oab_tb.sv``. It drives only the ports of section 2,
overrides no parameter, reads no internal signal, uses no DPI and writes no file. Each run is
selected by a plusarg, has a watchdog, and ends with ``BENCH PASS`` or with ``BENCH FAIL`` and a
reason. The twelve runs together take less than 40 s with Verilator ``--binary --timing``.

=========================  ===================================================================
Plusarg                    Content
=========================  ===================================================================
``+test=workload``         Aggregation on, both streams offered every cycle, then a fence storm
``+test=one_destination``  One destination fed by both streams
``+test=fences``           Fences and quiets, empty fence latency, back-to-back fences
``+test=bypass``           Aggregation off
``+test=power_cycle``      Power-down and power-up with traffic and egress backpressure
``+test=regulator_drop``   Drop of ``pwr_agg_ok`` in mid-traffic with a pending quiet
``+test=isolated``         Slices clamped
``+test=reset_clk``        rst_n alone in mid-traffic, access in the first cycle after it
``+test=reset_apb``        prst_n alone in mid-traffic, access in the first cycle after it
``+test=bist``             BIST of every macro over APB
``+test=ack_errors``       Skipped, corrupted and out-of-window acks
``+test=backpressure``     Egress backpressure
=========================  ===================================================================

The workload run prints ``FIGURE records_per_cycle <value>`` for a sustained aggregating window
with both streams offered every cycle, which must be at least 2.0 up to rounding to the cycle. It
then runs the fence storm, with one item in sixteen a fence and one destination per slice so that
egress is not the limit, and prints ``FIGURE storm_items_per_cycle <value>``,
``FIGURE storm_start_ns <t>`` and ``FIGURE storm_end_ns <t>``. The run fails if the storm accepts
fewer than 2 items per cycle. The storm window is the window for power.

The five runs below go beyond the twelve. The sign-off configuration runs them as well, and the
bist_fault run takes the macros and the cell to hold stuck from further plusargs.

=====================================  =======================================================
Plusarg                                Content
=====================================  =======================================================
``+test=bist_ready_window``            Puts offered across BIST, taken only after the sequence
                                       clear
``+test=aggregate_during_transition``  CONTROL.aggregate written during the enable and disable
                                       sequences
``+test=bist_fault``                   BIST with stuck memory cells, BIST_RESULT naming their
                                       macros
``+test=empty_fence_held``             Empty fence accepted as an older command of another
                                       source leaves its decode stage, with a second fence of
                                       its own source on either stream
``+test=bist_early_clear``             CONTROL.bist_start cleared 100, 1,000 and 2,300 cycles
                                       into BIST, with the slices on and off, then traffic
=====================================  =======================================================
