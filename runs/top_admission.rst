=================================================
Top 31: bypass admission off the FIFO data
=================================================

1. Scope
========

``make signoff`` from a clean checkout of commit 977d69c ends in
``SIGNOFF FAIL`` on the top's setup at the slow corner, in func and in
func_iso. This record gives the cause as the reports show it, the three
RTL changes made for it, slice 19 with two mends to the slice's ECO
stage, and top 31, the top laid out on slice 19's views at the mended
RTL.

The figures of the failing run are those reported for it, from two
machines. Its reports are not in the repository.

::

  fail setup/func/SS: -0.021869 ns, u_egress/u_arbiter.head_macro[0] to u_egress/u_fifo/write_data[84];
    20 of 19213 endpoints miss, by 0.1158 ns in all
  fail setup/func_iso/SS: -0.021869 ns, 20 of 18056 endpoints miss, by 0.1158 ns in all

2. Cause
========

The same admission path was the top's worst on each recent layout. Top
29 missed it by 40.3 ps (``head_destination[2]`` to ``write_data[1]``),
top 30 met it by 0.5 ps (``write_data[1]``), and the clean run missed it
by 21.9 ps. The arbiter decides ``take_bypass`` in the cycle that uses
it, from the head of the bypass queue against the three lookup stages
(``stage_match`` and ``write_clash``) and the grant (``grant_clash``).
Before the change, ``take_bypass`` then left the arbiter and gated each
of the 128 bits of the bypass record in the FIFO's ``second_stage``
select, and chose the sequence lookup's macro, row, destination, count
and sources, 64 bits in all. One decision of three compare levels thus
drove a fan-out tree of about 200 loads across the egress column, and
its slack moved by tens of picoseconds from one layout to the next. The
ECO stage sized and buffered the tree, but it cannot shorten the
decision ahead of it.

3. RTL changes
==============

A slice beat and a bypass record never arrive in one cycle, since a
bypass record is admitted only outside the arrival slots. The FIFO's
write register and the lookup fields therefore need not wait for the
decision. The three commits below take it, and then the landed beats'
valids, off those paths.

=======  ==============================================  ==========================================
Commit   Change                                          Seen before it
=======  ==============================================  ==========================================
c4fac27  The bypass lanes of the write register load     The clean run's miss of section 1
         whenever no slice beat is taken, and its clock
         gate opens on a slice take or a waiting bypass
         record. The lookup fields follow the first
         beat slot registers.
acf3595  The write register selects by the west and      Global route of top 31 A: worst write
         east slots, loads in every slot, and the        data path from
         landed valids reach only the slot counter and   ``u_egress/u_west/landing_valid``, +5.8 ps
         the bank requests.
6e64471  The two slots of that select are registers of   Global route of top 31 B: worst write
         their own, set a cycle ahead from               data path from
         ``grant_delay2`` and the landed beat, so that   ``u_egress/u_arbiter.grant_delay3[3]``,
         placement can put them beside their 640 loads.  +6.2 ps, a 162 ps buffer stage across to
                                                         the FIFO
=======  ==============================================  ==========================================

After each change the admission decision reaches only the valids, the
FIFO's slot counter and its bank requests. A write register load that
nothing takes writes no bank, since a bank writes the register only in
the cycle after its write request, and the register is loaded again
before any later request.

The top's bench passed 16 of 16 items on each commit, with 2 records and
2 items a cycle and the same 4,354 cycles as before. On commit acf3595
the landing checks of the top passed (lock, design, bench, coverage at
99.35% of lines and 98.22% of branches, mutants at 90.0% and control
mutants at 95.0%). No formal equivalence of the old and new egress was
run, so the claim that the ports behave as before rests on the bench and
on the argument above.

4. Slice 19
===========

Slice 17 and slice 18 ran one flow and parted only at the route of the
ECO stage, -19.8 ps against -25.8 ps on the lane port paths. The slice's
ECO stage now runs the two mends that the top's has run since commit
670538b (commit 7259f67). It puts the extracted parasitics back on every
net left as routed after each repair, and sizes a driver still over the
slew limit after the design repair for 256 ps on its extracted load.

Slice 19 is that flow, built from a clean build folder. Its stages up to
the global route were taken from a start of ``make signoff`` at commit
977d69c, whose slice inputs are the same, and its detailed route ended
with the same 579,026 vias as slices 16 to 18, in 70 min 47 s at 21.9
GB. The table below gives the ECO stage and sign-off figures.

==========================  ==================  ==================  ==================
Figure                      Slice 17            Slice 18            Slice 19
==========================  ==================  ==================  ==================
ECO read, before repair     -26.0 ps, -5.8 ps   -26.0 ps, -5.8 ps   -26.0 ps, -5.8 ps
ECO repair, own report      n/a                 n/a                 -19.9 ps, -2.1 ps
ECO route passes            7                   6                   6
ECO after route             -20.4 ps, -1.2 ps   -25.1 ps, -0.0 ps   -20.3 ps, -0.5 ps
Sign-off setup, slow        -19.8 ps on 34      -25.8 ps on 44      -20.7 ps on 35
Sign-off hold, fast         -0.7 ps on 1        -0.4 ps on 1        -0.8 ps on 2
Sign-off slew pins, slow    25                  24                  26
==========================  ==================  ==================  ==================

The route of slice 19's ECO stage took six passes (20,492, 4,086,
3,295, 159, 17, 0) in 65 min 28 s at 24.7 GB, and the whole stage 73
min. The drive sizing found no output pin over the limit. All 26 pins
over it are inputs at the far end of a wire, the worst
eco_repeater16718/A at 426.6 ps, so the second mend changed nothing. The
sign-off run (``signoff run signoff/oab_slice.toml --record``, 12 min 43
s) gives ``SIGNOFF OPEN`` with 25 groups passing, clocks, IR drop,
gate-level simulation, DRC, LVS and routing among them.

::

  fail setup/func/SS: -0.020733 ns (at least 0), in0_record[78] to u_queue/lane0_item[78]$_DFF_P_/D;
    35 of 17997 endpoints miss, by 0.2746 ns in all
  fail hold/func/FF: -0.000814 ns (at least 0), in1_record[126] to u_queue/lane1_item[126]$_DFF_P_/D;
    2 of 17997 endpoints miss, by 0.001454 ns in all
  fail slew/func/SS: 26 pins over; worst eco_repeater16718/A 0.4266 ns (at most 0.32)

Slice 19 misses the figures asked of it by 0.9 ps of setup, 0.1 ps of
hold and one slew pin. The lane port paths keep the cause given in
*Top 30: ECO repairs read again after the route*. They carry the hold
buffers that the slice's minimum input delay of -32.3 ps asks for, and a
setup repair that speeds them up breaks their hold.

5. Top 31
=========

Each RTL change was laid out from synthesis through global route on
slice 19's views of its global route stage, which equal slice 18's,
since the slice's stages through global route repeated exactly. The
stages ran on eight threads beside the slice's route and ECO stage. The
table below gives each global route stage as ``make top-timing
TIMING_STAGE=5_1_grt TIMING_PINS='u_egress/u_fifo/write_data*/D'`` read
it with the stage's guides, against top 30 on the RTL before the
changes.

=======================  ================  ================  ================  ================
Figure                   Top 30            Top 31 A          Top 31 B          Top 31
=======================  ================  ================  ================  ================
RTL                      36b57d0           c4fac27           acf3595           6e64471
Setup, worst             -6.7 ps           +0.1 ps           0.0 ps            -2.3 ps
Hold, worst              +20.0 ps          +16.0 ps          +14.6 ps          +2.8 ps
Write data, worst        n/a               +5.8 ps           +6.2 ps           +5.3 ps
Write data start point   n/a               landing_valid     grant_delay3[3]   west_slot
Overflow                 0                 0                 0                 0
=======================  ================  ================  ================  ================

Top 30's figures are its repair's own closing report, and its write data
paths were not read at this stage. The global route repair closes every
path to 0 ps, so these figures show which paths are left near zero, not
how far the changes move them. On top 31 A the bypass lanes (write data
bits 0 to 127) have left the ten worst write data endpoints, and the worst
start at the landed valid. On top 31 the worst write data path runs from
the new west_slot register through a fan-out tree of three buffers
(340 ps) and two hold buffers (150 ps), and the write register's gated
clock arrives 97 ps before the slot register's.

Top 31's global route stage took 44 min, 37 min of them in the repair,
whose hold pass started at -92.8 ps on 18,094 ps in all at the enable of
u_egress/u_fifo/u_data3/u_macro and ended at +20.0 ps with 287 buffers.
Top 31 A's and top 31 B's started at -33.7 ps and -21.9 ps. Top 31's
detailed route started from this database at once.

Top 31's detailed route took 1 h 22 min at 19.2 GB and ended with one
violation left after 64 passes (585,028 vias). Its first ECO round read
the routed top on extracted parasitics and repaired it, with the figures
below from the round's own report.

==============================  ====================  ====================
Figure                          Top 30, round 1       Top 31, round 1
==============================  ====================  ====================
Read, setup worst and total     -68.5 ps, -1,416.6    -52.1 ps, -2,271.5
                                ps                    ps
Read, hold worst                -40.5 ps              -25.2 ps
Setup repair, last worst        n/a                   write_slot[5],
endpoint                                              -12.9 ps
Repaired, setup worst and       n/a                   -27.5 ps, -67.2 ps
total
Repaired, hold worst            n/a                   -7.8 ps
==============================  ====================  ====================

The setup repair ended with ``RSZ-0062`` (unable to repair all setup
violations) at u_egress/u_fifo/write_slot[5], the FIFO's slot counter,
which the admission decision still reaches through ``take_any``. Top 30's
first round ran with the flow of commit 80eb04e, without the put back of
extracted parasitics, and did not read its repaired figures (*Top 30:
ECO repairs read again after the route*, section 5). The round's route of its 1,013 changed nets, its read
after the route, the second round, the final stage and sign-off had not
ended when this record was written.

6. Not done
===========

``make signoff`` was not run from a clean checkout of the changed RTL.
Its stages take about 7.5 h in sequence, and this session could not
hold that and the three RTL changes. Top 31 was laid out on the slice's
global route views, beside the slice's route and ECO stage, as top 30
was, so its figures do not stand for ``make signoff``, which lays the top
out on the final views.

The slice's stages up to its global route were taken from a start of
``make signoff`` at commit 977d69c in a clean build folder, stopped in
the slice's detailed route, whose slice inputs equal those of commit
7259f67 up to the ECO stage. make's stage stamps confirmed this, since
the detailed route ran on them without rerunning an earlier stage.

The admission decision still reaches the FIFO's slot counter and bank
requests, the commit queue's enables and the lookup stage valids, and
the first ECO round of top 31 could not repair the slot counter's path.
Taking it off those paths needs the decision a cycle ahead of its use,
which no change here attempts. No formal equivalence of the egress
before and after the changes was run. The project's gate-level checks
and ``make flat-timing`` were not run on top 31.
