=============================
diorite-oab integration notes
=============================

``oab_top`` is a hard block of about 478.4 x 398.7 um in the ASAP7 kit. That outline is derived
from the measured slice outline in *diorite-oab specification*, section 12.2, and the top
floorplan script sets the final figure. It contains four ``oab_slice`` partitions on the switched rail VDD_AGG and the always-on top
logic on VDD, and it is fed from bumps on its own M8 and M9 mesh. These notes give what the chip
needs to place, power, clock, test and sign it off. The function is specified in *diorite-oab
specification* and the ports and registers in *diorite-oab interface*.

1. Supplies and UPF
===================

The block uses the three supply nets below. VDD_AGG is switched by the board regulator, not by a
switch on the chip.

==========  ======================================  ==============================
Net         Feeds                                   Switched by
==========  ======================================  ==============================
VDD         top logic and the nine top macros       always on
VDD_AGG     the four slices and their 48 macros     board regulator
VSS         both domains, joined in metal           ground
==========  ======================================  ==============================

The UPF holds two power domains. The top domain is the default domain on VDD and VSS, and the
aggregation domain holds ``u_slice0`` to ``u_slice3`` on VDD_AGG and VSS. Both rails are at the
same voltage, so there are no level shifters, and the slices keep no state while off, so there
is no retention. The isolation of every slice output is done by kit AND2 cells that are part of
the RTL and sit in the top domain. Their enable is the clamp register in ``oab_power``, and a
clamped output is low. No tool inserts isolation cells, and the UPF names these cells and that
enable as the isolation of the aggregation domain. The power states allowed are listed below.

=========  ==========  ==============================================
VDD        VDD_AGG     State
=========  ==========  ==============================================
on         on          aggregating, slices released
on         off         bypass, slices clamped and in reset
off        off         block off
off        on          not allowed, the slice outputs would drive an
                       unpowered top
=========  ==========  ==============================================

2. Bump map
===========

The bumps sit on a 50 um grid with one row on the spine's centre line and the columns centred on
the die. The rules are the following.

* VDD_AGG bumps sit over the slices and VDD bumps over the spine and the egress column.
* VSS is interleaved, on every grid place whose row and column indices sum to an odd number.
* No bump sits over the 40 x 40 um keep-out at the northeast corner, which holds the chip's
  voltage and temperature monitor. Only M8 and M9 power crosses the keep-out.
* Each bump feeds the M9 straps over its pad's footprint.

With the outline of *diorite-oab specification*, section 12.2, the grid has 63 places. The one at
the northeast corner would reach over the keep-out, which leaves 24 VDD_AGG, 7 VDD and 31 VSS
bumps. The places move with the final outline. The bump map hand-off view gives
each bump's position and net.

3. Power sequencing
===================

The chip sees the power sequencer through two pins on the north edge. ``pwr_agg_req`` goes to the
enable of the VDD_AGG regulator, and ``pwr_agg_ok`` comes from its power-good output. The rules
for the regulator are the following.

* Raise ``pwr_agg_ok`` only once VDD_AGG is within tolerance after ``pwr_agg_req`` rises, and
  lower it when VDD_AGG leaves tolerance for any reason.
* Lower ``pwr_agg_ok`` after ``pwr_agg_req`` falls. The block does not raise ``pwr_agg_req`` again
  until it sees ``pwr_agg_ok`` low, so a power-good that stays high delays the next enable.
* Keep VDD_AGG off whenever VDD is off.

``pwr_agg_ok`` may change at any time, since it passes a two-flop synchronizer. The block has no
timeout on the regulator, so STATUS.busy stays high until ``pwr_agg_ok`` answers. A loss of
``pwr_agg_ok`` while the slices are on is handled in the block. The slices are clamped at once,
lost records are reported in the FAILED register and through ``_done_error``, and records then
bypass. The drop clears CONTROL.aggregate, so software must write it again to return to
aggregation. During scan test ``scan_mode`` forces ``pwr_agg_req`` high, so the board must supply
VDD_AGG for the whole test.

4. Clocks and resets
====================

The clocks and resets enter at the pins listed below. The external delays that the block is timed
against are given in *diorite-oab interface*, section 2, and the chip's own paths to and from the
block must stay within them.

==========  ======  ===========================================================
Pin         Edge    Requirement
==========  ======  ===========================================================
clk         west    1.125 GHz (888.9 ps), 27 ps setup and 8 ps hold uncertainty
pclk        north   100 MHz, asynchronous to clk
rst_n       west    active low, asynchronous assertion, clk domain
prst_n      north   active low, asynchronous assertion, APB interface only
==========  ======  ===========================================================

Both resets are released inside the block through two-stage synchronizers. After rst_n the record
streams stay not ready for at least 256 cycles while the sequence macros are zeroed. The two
resets are independent, and either can be asserted alone.

5. Pins
=======

The pins are grouped by edge as shown below. Their layers and pitches are derived in *diorite-oab
specification*, section 12.5.

======  ============================================================  ======
Edge    Ports                                                         Pins
======  ============================================================  ======
West    ``rec0_*``, ``rec1_*``, clk, rst_n, at the west end of spine  310
East    ``egr_*``, ``ack_*``, below the keep-out                      596
North   ``apb_*``, ``pwr_*``, pclk, prst_n, in the north channel      85
South   ``scan_*``, in the south channel                              42
======  ============================================================  ======

6. Scan
=======

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. Chains 0 to 15 are in
the slices, four per slice in order ``u_slice0`` to ``u_slice3``, and chains 16 to 18 are in the
top, all on clk. Chain 19 is in the top on pclk. A chain never mixes clocks or power domains.

For the whole test, ``scan_mode`` is held at 1, which opens the clamps, requests VDD_AGG and
releases the slice reset, and makes each reset synchronizer pass its reset pin straight through.
``scan_en`` is 1 during shift. Both clocks shift at 10 ns, with 4.0 ns of external delay on every
scan port. The chain lengths are set when the chains are stitched after placement and are given in
the README.

7. BIST
=======

A March C- test of all 57 macros is run over APB with no traffic in the block. Software writes
CONTROL.bist_start = 1, waits for STATUS.bist_done, reads STATUS.bist_fail and BIST_RESULT, and
clears bist_start. The test takes about 2,600 clk cycles. BIST with traffic in the block is not
supported, and the streams stall while it runs. Afterwards the sequence macros are zeroed again,
so the batch sequence of every destination restarts at zero. With aggregation off only the nine top
macros are tested and the slice result bits read 1, so the slices should be enabled first for a
full test.

8. Hand-off views
=================

The Makefile builds the following views of ``oab_top`` from the routed database.

=============  ===============================================================
View           Content
=============  ===============================================================
GDS            layout of the block with the four slices merged
LEF            abstract with pins, obstructions up to M7 and supply pins on M9
Liberty        timing model of the block at the slow and fast corners
Netlist        final Verilog netlist of the top and the slices
SPEF           extracted parasitics for each corner
SDC            constraints for each mode (``func``, ``func_iso``, ``shift``)
UPF            power domains, supply nets and isolation of section 1
Bump map       position and net of every bump
=============  ===============================================================

The figures of the block (area, timing, power, IR drop per rail) and its sign-off status are given
in the README. The design is not signed off until the README says so.
