=============================
diorite-oab integration notes
=============================

``oab_top`` is a hard block of 479.52 x 399.60 um in the ASAP7 kit. That outline follows from the
slice outline as *diorite-oab specification*, section 12.2, derives it, and the top floorplan
script sets it from the slice's hardened abstract. It contains four ``oab_slice`` partitions on the
switched rail VDD_AGG and the always-on top logic on VDD, and it is fed from bumps on its own M8
and M9 mesh. These notes give what the chip needs to place, power, clock, test and sign it off. The
function is specified in *diorite-oab specification* and the ports and registers in *diorite-oab
interface*.

1. Ports and budgets
====================

The pins are grouped by die edge as listed below. Their layers and pitches are derived in
*diorite-oab specification*, section 12.5, and every port with its reset value is listed in
*diorite-oab interface*, section 2.

======  ==============================================================  ======  ===============
Edge    Ports                                                           Pins    Layers
======  ==============================================================  ======  ===============
West    ``rec0_*``, ``rec1_*``, clk, rst_n, at the west end of the      310     M4 and M6
        spine
East    ``egr_*``, ``ack_*``, below the keep-out                        596     M4 and M6
North   ``apb_*``, ``pwr_*``, pclk, prst_n, in the north channel        85      M5 and M7
South   ``scan_*``, in the south channel                                42      M5 and M7
======  ==============================================================  ======  ===============

The block is timed against the external delays below. An external delay is the part of the cycle
spent outside the block, and the block keeps the rest less 27 ps of setup uncertainty (*diorite-oab
specification*, section 10.3). The chip's own paths to and from each port must stay within the
external delay.

=====================================  ======  ======  ==============  ==================  ========
Ports                                  Edge    Clock   External,       Internal share,     External,
                                                       func, func_iso  func, func_iso      shift
=====================================  ======  ======  ==============  ==================  ========
``recN_valid``, ``recN_data``          west    clk     356 ps          505.9 ps            4.0 ns
``recN_ready``, ``recN_done_*``        west    clk     445 ps          416.9 ps            4.0 ns
``egr_ready``, ``ack_valid``,          east    clk     400 ps          461.9 ps            4.0 ns
``ack_tag``
``egr_*`` outputs                      east    clk     445 ps          416.9 ps            4.0 ns
``apb_*``                              north   pclk    4.5 ns          5,473 ps            4.5 ns
``pwr_agg_ok``, ``pwr_agg_req``        north   async   crossing        888.9 ps bound      crossing
``scan_in[18:0]``, ``scan_out[18:0]``  south   clk     100 ps          761.9 ps            4.0 ns
``scan_in[19]``, ``scan_out[19]``      south   pclk    100 ps          9,873 ps            4.0 ns
rst_n, prst_n                          west,   async   synchronized    888.9 ps bound      4.0 ns
                                       north
``scan_en``, ``scan_mode``             south   static  held at 0                           held at 1
=====================================  ======  ======  ==============  ==================  ========

Every input was timed with a BUFx4_ASAP7_75t_R driving it and every output with a 10 fF load
(``constraints/oab_top_interfaces.sdc``), so the chip's drivers must be at least that strong and
its loads no larger. The external delays count from the mean clock arrival at the block's
registers, not from the clk pin, as section 3 explains.

2. Clocks and modes
===================

The block has two clocks, listed below. Both are timed with 5% on-chip variation, and the
typical-only SRAM views are derated by 10% each way in its place (*diorite-oab specification*,
section 10.2).

=====  =====  ==========================================  ==================  ==================
Clock  Pin    Period                                      Setup uncertainty   Hold uncertainty
=====  =====  ==========================================  ==================  ==================
clk    west   888.9 ps (1.125 GHz at SS, 0.63 V, 100 C)   27 ps               8 ps
pclk   north  10 ns (100 MHz), asynchronous to clk        27 ps               8 ps
=====  =====  ==========================================  ==================  ==================

Every path between clk and pclk crosses through a two-flop synchronizer or the APB request and
acknowledge handshake and is bounded to one clk period (888.9 ps). The chip needs no relation
between the two clocks. pclk may stop between APB transfers while prst_n is high, and must run
while prst_n is low.

The block is signed off in the three modes below. Each has an SDC of its own in the hand-off
(section 12).

============  ======  ======  =========  ===========  ===============  ===================  ===================
Mode          clk     pclk    scan_en    scan_mode    Clamp enable     VDD_AGG              Timed
============  ======  ======  =========  ===========  ===============  ===================  ===================
``func``      888.9   10 ns   0          0            from its         on or off, as        top and slices
              ps                                      register         CONTROL.aggregate
                                                                       sets
``func_iso``  888.9   10 ns   0          0            held at 1        off                  top only
              ps
``shift``     10 ns   10 ns   1          1            forced to 0      on                   top and slices
============  ======  ======  =========  ===========  ===============  ===================  ===================

``scan_mode`` = 1 opens the clamps, raises ``pwr_agg_req``, releases the slice reset and passes
each reset pin straight to its flops. ``scan_en`` = 1 selects every scan input and opens every
clock gate. Both must be 0 in functional operation.

3. Clock structure across the levels
====================================

3.1 Structure
-------------

The clock structure is designed at the top and not left to the tree builder. In the first routed
top the tree builder balanced the top's registers to the slice views' 299 to 431 ps of insertion
with delay chains at the root and the leaves, which put them about 950 ps down the tree (*First
routed top*, section 2). The structure has the parts below.

* clk enters at the west end of the spine. A trunk of placed clock buffers runs from the pin along
  the spine's centre line to the split, where the spine's centre line meets the centre line of the
  channels between the slices. For the outline of *diorite-oab specification*, section 12.2, the
  split lies at (205.57, 199.80) um, the middle of the 11.968 um channel on the spine's centre
  line.
* At the split the trunk divides into four equal branches, one to each slice clock pin. The slice
  clock pins face the split in mirror positions, and they are not sinks of the tree builder.
* A fifth branch from the split feeds the top's register tree. Where the top is early, one delay at
  its root, which every top register shares, sets the top's mean register latency equal to the
  slice pin latency plus the slices' mean insertion. In the current build the register tree alone
  is the deeper side, so an equal delay sits on each of the four slice branches instead
  (*diorite-oab specification*, section 10.6). No delay is added at the leaves, and the memories
  join the register tree after it is built.
* The top registers that capture slice outputs hang from a tree of their own on the fifth branch,
  set 20 ps early against the register mean, the hold shortfall of the short path from a slice's
  output register through the clamp and the first arbiter stage at the fast corner.

Each slice has its own tree below its clock pin, and its insertion is carried by its timing views.
The slice's port budgets of 35% of the period each way count from the slice's mean clock arrival,
which is the top's register latency under this structure. The skew at the slice boundary is the
spread of the two trees plus the 5% on-chip variation of the clock below the split, which the two
sides do not share.

3.2 Figures
-----------

The figures of the structure are listed below at the slow and fast corners. They are taken from
the top's clock tree stage with placement parasitics, run F of *Clock structure at the top's clock
tree stage* (run table top 10), on the slice's views from its clock tree stage (slice 11). No
routed top on this structure exists yet.

=====================================================  ================================  ================================
Figure                                                 Slow                              Fast
=====================================================  ================================  ================================
Trunk delay, clk pin to the split                      149.1 ps                          131.0 ps
Trunk delay, clk pin to each slice clock pin           373.9 to 375.4 ps                 222.8 to 223.9 ps
Slice insertion, minimum, mean and maximum             269.8 / 316.0 / 370.8 ps          174.0 / 206.0 / 243.2 ps
Shared root delay of the top's register tree           none, 4 BUFx4 on each branch      none
Top register latency, minimum, mean and maximum        642.3 / 698.4 / 831.5 ps          392.7 / 428.4 / 509.2 ps
Capture registers, minimum, mean and maximum           657.6 / 671.0 / 691.6 ps          390.2 / 401.1 / 418.8 ps
Unshared clock below the split and its 5% term         about 545 ps, 27.3 ps             about 298 ps, 14.9 ps
Top registers driving output ports                     648.2 / 748.1 / 855.1 ps          not read
Top registers fed by input ports                       496.5 / 710.5 / 729.3 ps          not read
Block insertion seen at the clk pin (mean register     698.4 ps                          428.4 ps
latency)
=====================================================  ================================  ================================

The top's port registers lie outside the 30 ps window about the mean that sign-off asks, which is
open (*Clock structure at the top's clock tree stage*, section 6). The skew of the boundary path
classes on a routed build and the clock slew at the clk pin with the chip's driver have not been
measured.

3.3 What the chip's tree gives the clk pin
------------------------------------------

The chip's tree ends at the clk pin, and the block's own structure starts there. The block's
Liberty view carries its insertion from the clk pin to its registers as the clock tree path of
each corner. Because every external delay counts from the block's mean register arrival, the
chip's registers that launch into or capture from the block's clk ports must be clocked at the
clk pin's arrival plus that mean latency, within the clock uncertainty above. The pin must be
driven at least as strongly as the BUFx4_ASAP7_75t_R that the block was timed with. pclk crosses
only through synchronizers, so its insertion matters only for the APB ports, whose external delay
of 4.5 ns counts in the same way.

4. Resets
=========

Each reset is asserted asynchronously and released through a two-stage synchronizer. Every flop
other than the synchronizers takes its reset synchronously, because the kit's scan flop has no
reset pin (*diorite-oab specification*, section 8), so clk must run while rst_n is low. A rst_n
pulse of any width above the kit flop's minimum reset pulse width is a full reset of the clk
domain. Either reset can be asserted alone at any time, with the outcomes below (*diorite-oab
interface*, section 11.1).

==========  ======  ===========  =============================================================
Reset       Edge    Domain       Outcome when asserted alone
==========  ======  ===========  =============================================================
rst_n       west    clk          Every clk-domain output takes its reset value, and every put,
                                 batch, count, fence and quiet is discarded without completion.
                                 The slices are clamped, held in reset and switched off
                                 (``pwr_agg_req`` low). APB transfers that it meets complete
                                 normally or with ``apb_pslverr`` and no effect. After release
                                 the streams stay not ready for at least 256 cycles while the
                                 sequence macros are zeroed, and sequences and tags restart at
                                 zero.
prst_n      north   pclk         Only the APB interface and its handshake are reset.
                                 ``apb_pready`` stays low and no transfer completes. Traffic,
                                 completions and the control registers are not affected.
==========  ======  ===========  =============================================================

In ``shift`` both resets pass from their pins straight to the flops, so the tester controls them.

5. Supplies
===========

5.1 Rails and IR budget
-----------------------

The block uses the three supply nets below. VDD_AGG is switched by the board regulator, not by a
switch on the chip, so all three nets enter the block as supply pins on its M9 straps.

==========  ======================================  ===============  ==========================
Net         Feeds                                   Switched by      Bumps
==========  ======================================  ===============  ==========================
VDD         top logic and the nine top macros       always on        12, over the spine and column
VDD_AGG     the four slices and their 48 macros     board regulator  24, over the slices
VSS         both domains, joined in metal           ground           27, interleaved
==========  ======================================  ===============  ==========================

Both rails are nominally 0.70 V, and the block is timed at the slow corner's 0.63 V. The static
drop must stay within 3% per rail at 1.25 times the fence-storm power, which is 3 / 1.25 = 2.4% at
the power that the fence storm produces. The drops of the two levels add, so the budget is shared
as listed below.

=======================  ======  ==========  ============================================
Level                    Share   At 0.70 V   Measured from
=======================  ======  ==========  ============================================
``oab_top``              1.6%    11.2 mV     bumps to the slice pins and top cells
``oab_slice``            0.8%    5.6 mV      slice M6 pins under the top's M7 columns to
                                             its cells
Sum                      2.4%    16.8 mV
=======================  ======  ==========  ============================================

The drop of each rail is measured by sign-off on the routed block with the activity of the fence
storm, and the README gives the figures with the rate at which that power was taken. The SRAM
powers added for it are estimates of 1.6 mW (256x128), 1.0 mW (256x64), 1.4 mW (64x256) and
0.5 mW (64x64) for each instance. They add 4 x (8 x 1.6 + 4 x 0.5) = 59.2 mW on VDD_AGG and
4 x 1.0 + 4 x 1.4 + 0.5 = 10.1 mW on VDD to the power that the macros' views give.

The measured drops are listed below at the fence-storm power, each with its run. The top's figure
counts each slice at the power of the slice's own sign-off run (84.56 mW), and the sum adds the
slice's drop of the same rail. Every rail is within its share, and the sums stay within 2.4%.

=======================  ================  ================  ================  ==========================
Level                    VDD               VDD_AGG           VSS               Run
=======================  ================  ================  ================  ==========================
``oab_slice``            no such rail      0.66%, 4.63 mV    0.63%, 4.43 mV    slice 18 sign-off
``oab_top``              1.05%, 7.37 mV    0.43%, 3.04 mV    1.60%, 11.18 mV   top 30 sign-off
Sum                      1.05%, 7.37 mV    1.09%, 7.67 mV    2.23%, 15.61 mV   top 30 and slice 18
=======================  ================  ================  ================  ==========================

The top's VSS worst lies at the clock buffer ``clkbuf_hop_5`` at (221.29, 191.16) um in the
central channel, one of the buffers that the clock tree stage puts beside a tree driver for a
moved gate copy, at its share. Its VDD worst lies at the clock delay buffer ``delaybuf_5_clk``
at (439.61, 109.35) um.

5.2 Power intent
----------------

The UPF of the block (``upf/oab_top.upf``) holds two power domains, and the slice has one of its
own (``upf/oab_slice.upf``) for its own implementation. Both use the supply names of section 5.1.

========  =====================================  ===========  ===============================
Domain    Elements                               Supply set   Primary supply
========  =====================================  ===========  ===============================
PD_TOP    the top scope and its nine macros      SS_VDD       VDD and VSS
PD_AGG    ``u_slice0`` to ``u_slice3``           SS_AGG       VDD_AGG and VSS
========  =====================================  ===========  ===============================

The legal power states and the modes that use them are listed below. A state with VDD off and
VDD_AGG on is not legal, because the slice outputs would then drive an unpowered top.

=============  ======  ========  ================================================  ======================
State          VDD     VDD_AGG   Operation                                         Modes
=============  ======  ========  ================================================  ======================
aggregating    0.70 V  0.70 V    slices released, records aggregate                ``func``, ``shift``
bypass         0.70 V  off       slices clamped and in reset, records bypass       ``func``, ``func_iso``
block_off      off     off       block unpowered
=============  ======  ========  ================================================  ======================

The isolation strategy ISO_AGG applies to the outputs of PD_AGG, with its cells in the parent on
SS_VDD, a clamp value of 0 and the clamp enable ``clamp`` as an active-high isolation signal. The
cells already stand in the RTL (section 7), so the strategy lists each of them with the slice port
that it isolates, 576 for each slice, and no tool inserts new ones. The ten spare header bits of
each slice are excluded, because nothing reads them. Both rails run at the same voltage, so there
is no level shifter. The slices keep no state while off and return under a synchronous reset that
the always-on sequencer holds for 16 cycles with the clamps on, so nothing is retained.

No installed tool reads these files whole. OpenROAD's ``read_upf`` takes only a subset of the
commands, among them power domains by element, isolation without a supply or an instance list,
level shifters and power switches. It stops at the first line, ``upf_version``, on the
synthesized netlists of both levels, so it is not used. Yosys, Icarus Verilog, Verilator and KLayout read no UPF. The isolation that the UPF
describes is checked instead by ``make four-state``, which simulates the final top netlist in
Icarus Verilog with every slice output unknown and the clamps on. It requires that no flop, latch
or clock gate of the top becomes unknown and that every cell a slice output drives is a clamp. It passed on the netlists of the first routed top (*First routed top*,
section 4). The supply connections are checked by the top's power grid stage, which stops when a
supply pin of any instance is on the wrong net or a slice pin lies outside a column of its net.

6. Power sequences
==================

6.1 Power-up
------------

The chip sees the power sequencer through two pins on the north edge. ``pwr_agg_req`` goes to the
enable of the VDD_AGG regulator, and ``pwr_agg_ok`` comes from its power-good output. The chip
powers the block up in the steps below.

=====  =============================================================================================
Step   Action
=====  =============================================================================================
1      VDD ramps with rst_n and prst_n low, ``scan_mode`` low and VDD_AGG off.
       ``pwr_agg_req`` is a register output with a synchronous reset, so it is not defined until
       clk has run in reset, and the board must keep the regulator off until then. The clamp
       enable has a synchronous reset as well, so until the first clk edge in reset the clamps
       may be open and the top's clamp cells see the unpowered slice outputs as floating inputs.
2      clk and pclk run while rst_n and prst_n are low, so every flop takes its reset. The slices
       are then clamped and held in reset, and ``pwr_agg_req`` is low.
3      rst_n and prst_n rise. The streams stay not ready for at least 256 cycles, after which
       records bypass to egress with VDD_AGG off.
4      Software sets CONTROL.aggregate, and the enable sequence of section 6.2 requests VDD_AGG.
=====  =============================================================================================

The rules for the regulator are the following.

* Raise ``pwr_agg_ok`` only once VDD_AGG is within tolerance after ``pwr_agg_req`` rises, and
  lower it when VDD_AGG leaves tolerance for any reason.
* Lower ``pwr_agg_ok`` after ``pwr_agg_req`` falls. The block does not raise ``pwr_agg_req`` again
  until it sees ``pwr_agg_ok`` low, so a power-good that stays high delays the next enable.
* Keep VDD_AGG off whenever VDD is off, which is the state table of section 5.2.

6.2 Enabling aggregation
------------------------

The enable sequence runs as listed below once software sets CONTROL.aggregate. The times are in
cycles of clk (888.9 ps).

=====  ============================================================  =============================
Step   Action                                                        Time
=====  ============================================================  =============================
1      both streams stall until every source count is zero           until the bypass records
                                                                     have entered the FIFO
2      wait for the synchronized ``pwr_agg_ok`` to be low            none when it is already low
3      raise ``pwr_agg_req`` and wait for ``pwr_agg_ok`` to rise     the regulator's ramp and the
                                                                     2-cycle synchronizer
4      hold the slice reset with the clamps on and reload the        16 cycles (14.2 ns)
       slice credit counters
5      release the slice reset, open the clamps one cycle later      1 cycle
       and let the streams go to the slices
=====  ============================================================  =============================

``pwr_agg_ok`` may change at any time, since it passes a two-flop synchronizer. The block has no
timeout on the regulator, so STATUS.busy stays high until ``pwr_agg_ok`` answers.

6.3 Disabling aggregation and power-down
----------------------------------------

Clearing CONTROL.aggregate stalls both streams, flushes every buffer, waits until every count is
zero, turns the clamps on and asserts the slice reset in the same cycle, and drops
``pwr_agg_req``. VDD_AGG may fall at any time after that, since the slices are then clamped and in
reset. Records then bypass, one record a beat.

The chip powers the block down in the steps below, so that VDD never falls while VDD_AGG is on.

=====  =============================================================================================
Step   Action
=====  =============================================================================================
1      Software clears CONTROL.aggregate and waits until STATUS.aggregating and STATUS.busy are 0,
       or the chip asserts rst_n with clk running, which clamps the slices, holds them in reset
       and drops ``pwr_agg_req`` without draining them.
2      The regulator removes VDD_AGG and lowers ``pwr_agg_ok``.
3      VDD may fall.
=====  =============================================================================================

6.4 Regulator drop
------------------

A loss of ``pwr_agg_ok`` while the slices are on, during their reset or during the disable
sequence is handled in the block (*diorite-oab interface*, section 9.3). Counting the first rising
clk edge after the pin falls as edge 1, the slices are clamped and reset and ``pwr_agg_req`` falls
at edge 3, or at edge 4 when the first synchronizer stage misses the fall. Lost records are reported
in the FAILED register and through ``_done_error``, and records then bypass. The drop clears
CONTROL.aggregate, so software must write it again to return to aggregation, and that enable
waits for ``pwr_agg_ok`` to be low before it raises ``pwr_agg_req``. During scan test
``scan_mode`` forces ``pwr_agg_req`` high, so the board must supply VDD_AGG for the whole test.

7. Isolation clamps
===================

Every slice output that the top reads passes a kit AND2 cell in the top (``oab_clamp``) whose
other input is the inverted clamp enable. The enable is a register in ``oab_power`` on VDD, so
the clamps work while VDD_AGG is off. A clamped slice shows valid low, zero data and header, no
credit, no request, no BIST done or fail, and zero on its scan outputs. The clamps of one slice are
listed below.

=================================================  ======  ============================
Slice outputs                                      Cells   Place
=================================================  ======  ============================
``out_data[511:0]``, ``out_header[63:10]``,        569     ``u_egress``, at the slice's
``out_last``, ``out_valid``, clamped request               pin pair
``in_credit``, ``out_request``,                    8       top, beside the slice pins
``bist_done``, ``bist_fail``, ``scan_out[3:0]``
Total for one slice                                577
=================================================  ======  ============================

The four slices take 4 x 577 = 2,308 clamp cells. ``out_request`` passes two clamps, because the
egress clamp takes the output of the top's clamp. ``out_header[9:0]`` is a spare field that the
top reads nowhere, so it has no clamp. The cells are kept through synthesis, and the floorplan stage
releases them so that the resizer can buffer the clamp enable, which drives all 2,308 of them.
Sizing a clamp keeps its function.

The clamp enable is 1 from reset until the slices have been released, and it rises in the same
cycle as the slice reset on the way down. On the way up it falls one cycle after the slice reset
is released, so the slice outputs leave reset behind the clamps. At a regulator drop it rises at
once (section 6.4). In mode ``func_iso`` the enable is held at 1, and during scan ``scan_mode``
forces it to 0 after its register.

8. Floorplan and keep-out
=========================

The slices sit in a 2 x 2 array around a horizontal spine 52.384 um high, with the egress column
of 68.448 um at the east edge (*diorite-oab specification*, section 12.2). NW (``u_slice0``) is
placed at R0, NE (``u_slice1``) at MY, SW (``u_slice2``) at MX and SE (``u_slice3``) at R180. Slices
route signals up to M6 and the top up to M7. M8 and M9 carry only the three rails.

The 40 x 40 um keep-out at the die's northeast corner (x from 439.52 um, y from 359.60 um) holds
the chip's voltage and temperature monitor. The block places no cell there and draws no shape on
M1 to M7 inside it, and it has no pin on the keep-out's edges. Only the block's M8 and M9 straps and
the V8 vias between them cross it, so the monitor and its wiring may use every layer up to M7
inside the keep-out, and must leave M8 and M9 to the block. The abstract LEF of the hand-off has its
obstructions below M8 cut back to leave the keep-out open (section 12).

9. Bump map and power grid
==========================

9.1 Bump map
------------

The bumps sit on a 50 um grid with one row on the spine's centre line and the columns centred on
the die. Each has a 16 um square pad. The places follow from the floorplan as shown below.

* The spine runs from y = 173.608 um to y = 225.992 um, so its centre line is at y = 199.80 um.
  The rows are at y = 49.80 + 50 j um for j = 0 to 6, because a row at y = -0.20 um or
  y = 399.80 um would put its pad outside the die.
* The die is 479.52 um wide, so its centre is at x = 239.76 um, and the columns are at
  x = 39.76 + 50 k um for k = 0 to 8.
* The keep-out covers x from 439.52 um and y from 359.60 um. The northeast place (439.76, 349.80)
  has its pad's north edge at y = 357.80 um, 1.80 um short of the keep-out, so all 63 places hold a
  bump.

VSS takes every place whose row and column indices sum to an odd number, and the other places
carry VDD_AGG over a slice and VDD elsewhere. The spine row is the exception, with VDD at every
place over the slices' width. The spine's logic is fed through M8 alone, and VDD bumps 100 um apart
along it, as the alternating rule would place them, left 3.7% of drop midway between them in an
estimate with ideal feeds on M9 (section 9.3). Rows are lettered A to G from the south and columns
are numbered 1 to 9 from the west, so bump A1 is at (39.76, 49.80). The places divide as shown
below.

=========================  ======  =========  ======  ======
Region                     Places  VDD_AGG    VDD     VSS
=========================  ======  =========  ======  ======
Over the four slices       48      24         0       24
Spine row D                9       0          8       1
Egress column 9            6       0          4       2
Total                      63      24         12      27
=========================  ======  =========  ======  ======

The bump map (``flow/oab_top/bumps.csv``) is generated from the top's floorplan database by
``scripts/bump_map.py``, and its header gives the command, the die, the slice outlines and the
keep-out. It lists the name, net and centre of each bump. The power grid stage checks every place
against the outline and stops when the map was made for another outline. The picture below is
generated from the map by ``scripts/bump_picture.py``.

.. image:: images/bump_map.png
   :width: 600
   :alt: Bump map of oab_top with VDD_AGG bumps over the four slices, VDD along the spine and in
         the egress column, VSS interleaved and the keep-out at the northeast corner

9.2 Power grid
--------------

Each slice has M6 straps of VDD_AGG and VSS along its full width, 5.4 um apart for each net. Its
supply pins are the pieces of those straps under the top's M7 columns, and no other shape. The top
joins them with those columns and carries all three rails on an M8 and M9 mesh that the bumps
feed. The layers are used as listed below.

=======  =========  ==============  ===================================================
Layer    Width      Pitch           Nets
=======  =========  ==============  ===================================================
M5, M6   0.12 um,   5.4 um a pair   VDD and VSS of the top's cells, at 1.35 and
         0.288 um                   2.7 um a pair over the top macros, and at 0.675
                                    and 1.35 um over the header register file
M7       0.544 um   10.8 um a pair  VDD and VSS outside the slices and on over the
                                    top macros, at 2.7 um a pair over the header
                                    register file
M7       0.544 um   10.8 um a net   Columns over each slice, VDD_AGG at 2.018 um
                                    + 10.8 k from the slice's west edge (k = 0 to
                                    18) and VSS midway between them (k = 0 to 17)
M8       1.6 um     2.6 um          VDD_AGG and VSS over the slices, VDD and VSS
                                    elsewhere, one VDD_AGG strap on the spine's
                                    centre line
M9       1.6 um     2.6 to 2.9 um   63 VDD_AGG, 23 VDD and 78 VSS straps, north to
                                    south over the whole die
=======  =========  ==============  ===================================================

The header register file is the one memory narrower than the M7 pair pitch, and it draws 9.6 mA
at the fence storm on about a tenth of a large memory's area. Its own M5, M6 and M7 straps
therefore stand at half the pitch of the other memories' grids.

M8 runs east and west, so only the VDD_AGG strap along the spine joins the west slices to the east
slices. M9 runs over the slices and the spine alike. Over the slices' width its straps alternate
VDD_AGG and VSS, and each of columns 1 to 8 takes one VDD strap on its centre line under its spine
bump, with VDD_AGG and VSS straps 3.7 um and 6.3 to 6.5 um to either side. Over the 12 um channel
and the egress column VDD and VSS alternate. Straps of neighbouring groups stand 2.1 um
apart, because the grid generator keeps twice the wide-metal spacing of 1.0 um between them. Each
pad covers the straps listed below.

=====================================  =============================
Bumps                                  M9 straps under the pad
=====================================  =============================
VDD_AGG and VSS over the slices        2 of the bump's net
VDD in spine row D                     1
VDD and VSS in the egress column       2 or 3 of the bump's net
=====================================  =============================

The slice columns are centred on the slice and are their own mirror image, so they meet the
slice's pins in all four orientations. A slice pin that does not lie under a column of its net
stops the power grid stage. The derivation of the pitch is in *diorite-oab specification*,
section 13.3.

Only M8, M9 and the vias between them cross the keep-out. The via arrays are cut at wider pitches
than the grid generator's own, as listed below, because the kit's deck wants 45 nm between V6 cuts
and rejects the V8 arrays at the generator's pitch.

=======  ================  ====================  ===================
Via      Joins             Cut pitch (x by y)    Array on a crossing
=======  ================  ====================  ===================
V6       M6 and M7         0.34 by 0.08 um       2 by 3
V7       M7 and M8         0.078 um              7 by 21
V8       M8 and M9         0.114 um              14 by 14
=======  ================  ====================  ===================

Each bump feeds every strap of its net under its pad. For sign-off these feeds are 500 points
(80 on VDD, 192 on VDD_AGG and 228 on VSS), four along each such strap at 4 um steps across the
pad. The power grid stage writes them with its results and stops when the copy that sign-off reads
(``flow/oab_top/bump_sources.toml``) differs.

9.3 Drop estimate
-----------------

The drop was estimated on the top floorplan after a legalized global placement, before any sign-off
run. The power grid solver of the flow ran at the typical corner with sign-off's resistances (0.40
to 1.27 ohm a square, 6.3 to 17.2 ohm a cut) and the feed points of section 9.2. The power is an
estimate with a global activity of 0.1. Each slice draws 80 mW, the figure of the slice's own
clock tree database at that activity with the macros' views. Each top flop draws the 1.5 uW of a
slice flop, since the top's flops read ten times that before its clock tree exists, and the top then
draws 48.7 mW on VDD. The results are listed below.

==========  ========  ========  ==========================================================
Rail        Drop      Share     Worst place
==========  ========  ========  ==========================================================
VDD         23.6 mV   3.4%      rows in the 2.9 um gap between two FIFO macros
VSS         23.4 mV   3.3%      east end of the spine, beside the egress column
VDD_AGG     10.5 mV   1.5%      slice supply pins, each slice taken at one point
==========  ========  ========  ==========================================================

Along the spine VDD drops about 11 mV (1.6%). With VDD bumps only at every second place of the
spine row, the drop midway between them was 26 mV (3.7%) even with every M9 VDD strap held at the
supply, which is why the spine row is all VDD. These figures are estimates on typical-only SRAM
views and an assumed activity, and the limit of 1.6% is judged by sign-off on the routed block at
the fence storm's power. The VDD_AGG estimate took each slice's current at one point, before the
slices drew it at their pins under the M7 columns.

10. Scan
========

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, allocated as listed
below (*diorite-oab interface*, section 10). Chain k of slice s is chain 4s + k. The lengths are
counted in flops between the ports, for the slice netlist of 8,045 scan flops that *diorite-oab
specification*, section 14, counts.

========  ===================  =======  ==============================  ==========================
Chains    Owner                Clock    Domain                          Flops
========  ===================  =======  ==============================  ==========================
0 to 3    ``u_slice0`` (NW)    clk      VDD_AGG, one VDD flop at        2,013, 2,013, 2,013, 2,014
                                        each end
4 to 7    ``u_slice1`` (NE)    clk      as chains 0 to 3                as chains 0 to 3
8 to 11   ``u_slice2`` (SW)    clk      as chains 0 to 3                as chains 0 to 3
12 to 15  ``u_slice3`` (SE)    clk      as chains 0 to 3                as chains 0 to 3
16 to 18  top                  clk      VDD                             equal to within one flop
19        top                  pclk     VDD                             every pclk scan flop
========  ===================  =======  ==============================  ==========================

Each slice chain has a plain clk flop in the top at each end, so ``scan_out[15:0]`` follows the
slice's scan output one shift later. The lengths of chains 16 to 19 follow the top's netlist and
are reported in the flow log when the chains are stitched after placement. A chain never mixes
clocks or power domains. The power-control registers, the reset synchronizers, the first stage of
every synchronizer and the retime flops are not scan flops.

Chains are ordered by placement within each clock gate group. Where two neighbours on a chain
belong to different groups, a lock-up latch (DLLx1, open while its clock is low) clocked from the
first flop's branch drives the scan input of the second, which adds no shift cycle and no
inversion. A slice has 39 lock-up latches. At the top a latch follows each of the 16 clamps on the
slice scan outputs and a latch drives each of the 16 slice scan inputs, and the top's own chains
take a latch at each change of group.

The tester uses the pins as follows.

* ``scan_mode`` is held at 1 for the whole test. It opens the clamps, requests VDD_AGG, releases
  the slice reset and passes each reset pin straight to its flops, so the board must supply
  VDD_AGG throughout.
* ``scan_en`` is 1 during shift and 0 in the capture cycle. It selects every scan input and opens
  every clock gate.
* Both clocks shift at 10 ns, and every scan, record, egress and ack port takes 4.0 ns of external
  delay in ``shift``.

``make scan-flush`` shifts a repeating 0011 through all 20 chains of the final netlists, after a
preamble of ones, and checks each chain's length and inversion against the lengths traced from the
databases. ``make scan-capture`` runs one capture cycle in ``scan_mode`` through every chain. Both
passed on the netlists of the first routed top (*First routed top*, section 4).

11. BIST
========

A March C- test of all 57 macros runs in parallel and is started and read over APB with no
traffic in the block. It takes about 2,600 clk cycles (*diorite-oab specification*, section 14),
and the gate-level run of ``make bist-gate`` held the streams not ready for 2,824 cycles in all,
the clear of the sequence macros included (*First routed top*, section 4). The steps are listed
below, with the registers of *diorite-oab interface*, section 8.

=====  ======================================================================================
Step   Action
=====  ======================================================================================
1      Enable aggregation (CONTROL.aggregate = 1, wait for STATUS.aggregating), so that the
       slices take part. With the slices off only the nine top macros are tested, BIST_RESULT
       bits 9 to 12 read 1, and STATUS.bist_fail reads 1.
2      Stop traffic, then write CONTROL.bist_start = 1 (offset 0x004, bit 1). Both streams stall
       and egress sends nothing while BIST runs.
3      Poll STATUS (offset 0x008) until bist_done (bit 4) is 1. bist_busy (bit 3) is 1 while the
       test runs.
4      Read bist_fail (STATUS bit 5) and BIST_RESULT (offset 0x018). Bits 0 to 3 are the sequence
       macros, 4 to 7 the FIFO data macros, 8 the FIFO header macro and 9 to 12 the four slices.
5      Write CONTROL.bist_start = 0, which clears bist_done. The sequence clear runs in the 256
       cycles after BIST ends, the streams stay not ready until that clear ends, and the batch
       sequence of every destination restarts at zero while the batch tag continues.
=====  ======================================================================================

12. Hand-off views
==================

The hand-off views of each level are built by ``make handoff`` from that level's final routed
database, after the ECO stage. The top's views are built against the slice's published views, and
the top's GDS has the four slices merged in. The views are listed below with the command that
makes each. No hand-off has yet been built from the ECO databases of the current flow, so the
commit column reads none yet, and the top's hand-off folder holds a ``manifest.txt`` with the
commit that built it and a checksum of each file.

==============================  =====================================  ================================  =========
View                            File                                   Made by                           Commit
==============================  =====================================  ================================  =========
Top GDS, slices merged          ``build/oab_top/handoff/oab_top.gds``  ``make top-handoff``              none yet
Top abstract                    ``oab_top.lef``                        ``make top-handoff``,             none yet
                                                                       ``write_abstract_lef``
Top Liberty, slow, typ, fast    ``oab_top_slow.lib`` and so on         ``make top-handoff``, one         none yet
                                                                       session a corner
Top netlist                     ``oab_top.v``                          ``make top-handoff``              none yet
Top parasitics                  ``oab_top.spef``                       ``make top-handoff``              none yet
Top constraints, every mode     ``oab_top_func.sdc``,                  ``make top-handoff``, one         none yet
                                ``oab_top_func_iso.sdc``,              session a mode
                                ``oab_top_shift.sdc``
Slice GDS, abstract, Liberty,   ``build/oab_slice/handoff/``           ``make slice-signoff-views``      none yet
netlist, parasitics
Power intent                    ``upf/oab_top.upf``,                   written by hand                   committed
                                ``upf/oab_slice.upf``
Bump map and picture            ``flow/oab_top/bumps.csv``,            ``scripts/bump_map.py``,          committed
                                ``doc/images/bump_map.png``            ``scripts/bump_picture.py``
Bump feed points for sign-off   ``flow/oab_top/bump_sources.toml``     the top's power grid stage        committed
==============================  =====================================  ================================  =========

The views are made as follows.

* The Liberty of each corner is written by ``write_timing_model`` in an OpenROAD session that loads
  that corner alone, because with several corners loaded the fast view takes the slow corner's
  clock-to-output. It is written from the ``func`` constraints with the parasitics read, clocks
  propagated, no source latency and no driving cell on the inputs, because the timing model would
  count the clock port's driver into every arc. The slice's Liberty is written the same way.
* The abstract blocks every layer that holds a shape over the whole block, except that the keep-out
  is left open below M8 (section 8). The supply pins are the M9 straps.
* The SDC of each mode is written by ``write_sdc`` after that mode's constraints are read on the
  routed database in a session of its own. Clocks are propagated, and the input and output delays
  are written against the register that lies nearest the mean clock arrival, so they keep the
  meaning of section 1. The slice's hand-off has no SDC, and its constraints are its sign-off files
  ``constraints/oab_slice_func.sdc`` and ``constraints/oab_slice_shift.sdc``.
* The kit's extraction rules hold one corner, so one SPEF of each level serves the slow, typical
  and fast timing corners. A flat analysis reads the top's SPEF and each slice's with the slice
  instance as its path.
* The netlists leave out physical-only cells. The top's netlist instantiates ``oab_slice``, whose
  netlist is the slice's.

The figures of the block (area, timing, power, IR drop per rail) and its sign-off status are given
in the README. The design is not signed off until the README says so.
