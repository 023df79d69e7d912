=====================================
APB handshake across a clk reset
=====================================

1. Fault
========

A sweep of rst_n over the APB handshake was added to the testbench's
``reset_clk`` run. rst_n falls from 4 ns to 64 ns after the pclk edge that
registers the setup phase, in 1 ns steps, once held for 200 ns and once as
a pulse of 1.5, 2.5, 3.5 or 4.0 ns. Each point is run for a read of ID and
for a write of 0x2A5 to AGE_LIMIT from zero, 244 transfers in all, with
aggregation off. On the RTL of commit a731afb the run fails with 32 misses
of two kinds, as in the lines below (Verilator, ``+test=reset_clk``).

::

  reset_clk: miss: write of AGE_LIMIT with rst_n low 6.0 ns after its setup edge for 3.5 ns
    ended with PSLVERR 1, and AGE_LIMIT then reads 0x2a5
  reset_clk: miss: read of ID with rst_n low 30.0 ns after its setup edge for 200.0 ns
    returned 0x00000000 without PSLVERR
  BENCH FAIL run reset_clk at 79441.300 ns (cycle 89360): 32 transfers of the rst_n sweep
    over the APB handshake missed

The read misses cover rst_n falling from 30 ns to 49 ns, after the clk side
has raised its acknowledge and before the pclk side loads the response at
edge 5. rst_n cleared the response registers to a good response with zero
data while the synchronized acknowledge was already on its way, so the
pclk side completed the read without an error. A write in that window
completed normally while the reset undid it. The write misses come from a
pulse at 6 ns to 9 ns that ended before the request rose. The pclk side's
``clk_ready`` sample of edge 1 showed the reset, and WAIT ended the
transfer with an error at edge 3, although the clk side had left reset,
armed itself and written the register.

2. Fix
======

Three changes were made (commits 5ca1a28 and 59bc4be).

* rst_n sets ``response_error`` and leaves ``response_data``, which loads
  only on the edge that raises the acknowledge. A response that the reset
  discards then completes with an error, and only that one bit can change
  while the pclk side loads it.
* WAIT ends a transfer on a low ``clk_ready`` only from its third cycle,
  whose sample was taken one pclk cycle after the request rose. A clk side
  that is in reset at that sample cannot take the request any more.
* ``apb_prdata`` is zero while ``apb_pslverr`` is high, gated after the
  read data register. With the data held through the reset, the run's
  older pulse sweep had read the register's value with the error
  (``APB read of 0x000 (PSLVERR 1) returned prdata 0x0ab00001, expected
  zero``).

A check of the new rule of *diorite-oab interface*, section 11.1, was then
added. A write that completes normally after rst_n fell more than one clk
period before the edge that registered its ``apb_pready`` must keep its
value. On the RTL of a731afb that check adds 28 misses of its own, such as
the line below.

::

  reset_clk: miss: write of AGE_LIMIT with rst_n low 30.0 ns after its setup edge for 200.0 ns
    completed normally, but rst_n fell at 36286.300 ns, 20.000 ns before the pclk edge at
    36306.300 ns that registered apb_pready, and AGE_LIMIT then reads 0x000, expected 0x2a5

3. Results
==========

The outcomes of the sweep before and after the fix are listed below.

====================================  ==================  ==================
Transfers, normal and with PSLVERR    RTL of a731afb      RTL of 59bc4be
====================================  ==================  ==================
Reads of ID, rst_n held               35 and 26           15 and 46
Reads of ID, rst_n pulsed             30 and 31           27 and 34
Writes of AGE_LIMIT, rst_n held       35 and 26           15 and 46
Writes of AGE_LIMIT, rst_n pulsed     31 and 30           27 and 34
Misses                                60                  0
Run result                            BENCH FAIL          BENCH PASS
====================================  ==================  ==================

After the fix every held transfer whose ``apb_pready`` was registered
after rst_n fell completes with an error, and the 15 normal ones each had
rst_n fall at or after that edge (t of 50 ns or more). Of the pulsed
writes, 15 completed normally and were undone by a later pulse, and 12
were judged by the new rule and kept their value. The whole bench of the
sign-off command passes with 16 of 16 items, and ``reset_clk`` takes about
5 s of wall time there.

4. What the sweep does not show
===============================

The simulation has no metastability, so a reset whose clk edge meets the
pclk load is not shown. The start points land on a grid of about 111 ps
against clk, so a narrower window could be missed. The streams are idle
during the sweep. The repeat of a first read after a release that ends
with an error was never reached on either RTL.
