==========
Run table
==========

Each deciding run of the flow is listed below with the stage it reached.
Timing is at the slow corner with ideal clocks and placement parasitics,
and hold is at the fast corner where the run reported it (n/a where it was
not read). Cells are the placed standard cells without taps, fill and macros, with the clock tree and hold buffers from run top 9 on, and hold buf counts the hold buffers of the clock tree and global route stages.
The slice runs are described in *Slice placement timing closure* and the
top run in *Top placement, first*. Slice run 6 is in *Slice routing, first trial*, where its detailed route
stopped on unroutable macro pins. Slice run 7 is the placement of the
full pass in *First full pass*, and top runs 2 to 5 are in *Top
placement, second*. Top run 9 and slice runs 9 and 10 are in *First routed top*, and
the column of top run 9 in *Egress column redesign*. Slice run 11 is the
stock tree with the boundary hold budgets (*Slice rebuilt with the boundary
hold budgets*, sign-off figures after the ECO stage, DRC the router's count,
which the sign-off deck did not find), top run 10 is run F of *Clock
structure at the top's clock tree stage* on slice 11's views, and slice run
12 is the tree of *Slice clock tree, gate copies and balance* with its
output registers moved to their pins (section 6 there), and slice run 13
the same tree without that move, at commit a1603c7. Top run 11 is the top
rebuilt on slice 11's routed views. Its global route had no overflow, and
its repair stood at -169.7 ps of setup after the setup pass and -187.8 ps
of hold at the egress FIFO memory inputs during the hold pass when the
session ended, so the stage has no result. Slice run 13's detailed route
ended with no violation (602,601 um, 627,596 vias, 71 min 52 s on 8
threads, 22.7 GB); its timing was not read. Hold buf counts the instances named
hold* in the stage's database from slice 11 on; the repair's closing line
counts only its last pass, and top run 10's database was not kept. Slice run 14 is slice 13's flow rebuilt from a clean build folder at
commit 69d59f1 on this machine, and it gave the same figures through global
route. Its routed row is read on extracted parasitics before the ECO
stage, and its detailed route took 93 min 38 s at 23.0 GB beside other
runs. Its sign-off row is the full sign-off of the database after the ECO
stage (*Slice rebuilt on its new tree*), with the router's count in the
DRC column, which the sign-off deck did not find. Top runs 12 to 15 are in *Top port registers on the trunk*, on slice
14's views from its clock tree stage. Their global route rows give the
repair's own closing figures with global route parasitics. The repair
works to a 20 ps hold margin, and whether its closing hold figure counts
that margin was not checked. Top 15's routed row is read on extracted
parasitics before its ECO stage (detailed route 74 min 29 s, 20.8 GB, no
violation), and its final row is a sign-off run of the routed database
without the ECO stage, with slice 14's routed views put in place (section 5
of that record). Top runs 16 and 17 are in *Top rebuilt on the routed slice's views*,
on slice 14's routed views after its ECO stage. Top 16 is the flow of
commit 04eec8d, and top 17 is top 16's placement with the clock tree stage
of commit d339d20. Their placement row gives the repair's closing setup
figure. Top 16's ECO row is the ECO stage's own report on extracted
parasitics with the router's count in the DRC column, and its sign-off row
is the sign-off run of the routed database without the ECO stage, with the
routed row's TNS and counts. Slice run 15 is in *Slice 15: tree on the
straps, late gates hopped*, the flow of branch ``slice-tree-straps`` at
commit 82c9314 through global route; its global route row gives the
repair's closing figures. Top run 18 is in *Top 18 at the RTL of commit
8cbc53b*, the flow of main with the RTL change made for the sign-off rtl
group, on slice 14's routed views; its placement and global route rows give
the repair's closing figures. Slice 15's routed row is the final stage's
report on the routed database without an ECO stage, and its sign-off row
the sign-off of that database in ``--only`` runs (*Slice 15: tree on the
straps, late gates hopped*, section 4). Slice 15's and top 18's ECO rows
are in *ECO stage on the global-routed database*. The ECO row is the stage's own
report on extracted parasitics with the router's count in the DRC column,
and the ECO s-o row the sign-off of the ECO database in ``--only`` runs,
with the sign-off deck's marker count. Slice run 16 is slice 15's placement
with the hold cells of *Slice 16: hold cells at the pin edge*, and its
global route row gives the repair's closing figures, its routed row the
final stage's report on the routed database and its sign-off row the
sign-off of that database in ``--only`` runs. Its ECO stage's route was
stopped after five passes, with the router's count in the DRC column. Top
run 19 is the top's hold cells on slice 16's views, in section 7 of the
same record, and its global route row gives the repair's closing figures.
Top 18's ECO 2 rows
are the ECO stage of commit 7c5ad31 on the same databases, in section 7
of *ECO stage on the global-routed database*. Slice 16's ECO 2 and ECO 3
rows and tops 20 to 22 are in *ECO stage on a filled routing grid*. ECO 2
is the stage with the full global route of commit fb37b04, stopped after
six passes of its detailed route, and ECO 3 adds the slice margins of
commit 59eb0ab; its DRC column is the router's count after 45 passes, with
the stage still routing. The global route rows of tops 20 to 22 give the repair's
own setup figures. Top 20's stage stopped with GRT-0232 after its hold
repair, and top 21's was stopped by hand in its hold repair. Slice 16's
ECO 4 row and top 23 are in *ECO on the routed level and top 23*. ECO 4
is the stage of commit a6a2c17 with a pass limit of 36, and its row is
the stage's own report on extracted parasitics with the router's count.
Top 23 is top 22's placement with the clock tree stage of commit
0b56733. Its global route row gives the repair's own figures, its routed
row the final stage's report on the routed database, and its sign-off
row the sign-off of that database without the ECO stage in ``--only``
runs, with drc not run. Slice 16's ECO 5 rows are the stage of commit
af1884a on the routed database, the stage's own report and the sign-off
of its database in ``--only`` runs, both with the router's count in the
DRC column, which the sign-off deck did not find on the 72 of 360
windows that it ran. Slice 16's ECO 6 and ECO 8 rows and top 24 are in
*ECO route rounds and top 24*. ECO 6 is the stage with every clock net
on the default routing rule (commit f0e27af), and ECO 8 the stage with
route rounds over the nets around the markers (commit 4848487). ECO 9
is the stage that routes every net again from its guides (branch
``eco-whole-route``), and its DRC column is the router's count, with the
sign-off deck clean on the 72 of 360 windows that it ran. Their
rows are the stage's own reports with the router's count, and the ECO 8
sign-off row is the sign-off of its database in ``--only`` runs. Top 24
is top 23's routed database through the stage of commit 4848487 on
slice 16 ECO 8's views. Its ECO row is the stage's own report, and its
sign-off row the sign-off of its database in ``--only`` runs, with the
drc group's count in the DRC column, the 225 markers on the slice memory
rails of the ``tool:`` row. Slice 17 and top 25 are both levels rebuilt
from a clean build folder at the RTL of commit 59bc4be (*Clean rebuild
at the APB handshake mend*). Slice 17 is slice 16 ECO 9's flow, and top
25 was placed and routed on slice 17's views of its global route stage.
Their rows give the repairs' closing figures as the earlier rows do.
Top 26 is the flow of commit 2fa5483, the header register file's grid of
*Top 26: header register file grid, stopped at route*, placed on slice
17's final views. Its global route row gives the setup repair's closing
figures and the hold repair's last figure, since the stage stopped at
detailed placement (``DPL-0036``) and wrote no database. Its clock tree
stage's total was not kept before top 27 ran in the same folder. Top 27
is the flow of commit 047f386 run as top 25 was, placed and routed on
slice 17's views of its global route stage, with its ECO stage and
sign-off on the final views. Top 28 is the flow of commit 36b57d0 run as
top 27 was, with the LEF of slice 17's final views from its floorplan on
(*Top 28: held empty fence and BIST start mends*). Top 29 is the flow of
commit 0ffd477 from top 28's placement, and top 29 A and top 29 B are
its two trial trees from the same placement, the second of them the flow
of commit 2efa2f6 (*Top 29: lock-up latches at their loads and gate copy
balance*). Their global route rows give the repair's own closing
figures, and top 29's routed row is the ECO stage's read before its
repair. Slice 18 and top 30 are in *Top 30: ECO repairs read again after
the route*. Slice 18 is slice 17's flow rebuilt from a clean build folder
at commit 0154c0f on a new machine, and top 30 is the top's flow from
synthesis on slice 18's global route views, with its ECO stage and
sign-off on the final views. Top 30's routed row is its first ECO
round's read before its repair, and its ECO 1 and ECO 2 rows are each
round's read after its route.
Slice 19 and top 31 are in *Top 31: bypass admission off the FIFO
data*. Slice 19 is the slice's flow of commit 7259f67, and its routed row
is its ECO stage's read before its repair. Top 31 A, top 31 B and top 31
are the top at the RTL of commits c4fac27, acf3595 and 6e64471 on slice
19's global route views. Their placed rows give the repair's closing
figure, their clock tree rows the stage's closing report, and their global
route rows ``make top-timing TIMING_STAGE=5_1_grt`` on the stage's
database with its guides. Top 31's routed row is its first ECO round's
read before its repair, with the router's count in the DRC column.
Synthesis counts are in *First synthesis
and DESC_BANKS*, and bench, coverage and mutant figures in *Bench coverage
and mutants*.

=========  =======  ========  ==========  ===========  ==========  =========  =========  ========  =======
Run        Level    Stage     WNS (ps)    TNS (ps)     Hold (ps)   Hold buf   Overflow   DRC       Cells
=========  =======  ========  ==========  ===========  ==========  =========  =========  ========  =======
slice 0    slice    placed    -140.8      -77,943.7    n/a         n/a        not run    not run   39,415
slice 1    slice    placed    -152.9      -2,485.3     n/a         n/a        not run    not run   40,090
slice 2    slice    placed    -92.4       -2,546.8     +0.3        n/a        not run    not run   38,893
slice 3    slice    placed    -60.3       -838.6       n/a         n/a        not run    not run   38,610
slice 4    slice    placed    -134.3      -8,112.8     n/a         n/a        not run    not run   37,697
slice 5    slice    placed    -18.3       -123.3       +0.8        n/a        not run    not run   37,808
top 1      top      placed    -596.8      -76,498.7    -8.8        n/a        not run    not run   38,878
slice 6    slice    GRT       -4.4        n/a          -9.8        n/a        0          not run   n/a
slice 7    slice    placed    -47.0       -315.9       +0.1        n/a        not run    not run   38,008
top 2      top      placed    -145.1      -317.9       -7.6        n/a        not run    not run   n/a
top 3      top      placed    -230.2      -494.4       -7.5        n/a        not run    not run   n/a
top 4      top      placed    -251.0      -255.0       -8.4        n/a        not run    not run   n/a
top 5      top      placed    -69.6       -4,757.0     -8.9        n/a        not run    not run   38,518
slice 7    slice    routed    -64.0       -330.5       -3.5        12,298     0          0         n/a
top 6      top      placed    -47.1       -1,450.7     n/a         n/a        not run    not run   n/a
slice 8    slice    placed    -13.7       -66.2        0.0         n/a        not run    not run   38,274
top 7      top      placed    -29.9       -178.5       -7.3        n/a        not run    not run   38,348
slice 8    slice    routed    -28.3       -370.5       +1.7        14,044     0          0         n/a
top 8      top      CTS       -49.4       -281.9       -104.1      5,202      not run    not run   n/a
top 8      top      GRT       n/a         n/a          n/a         n/a        410        not run   n/a
top 9      top      CTS       -206.1      -5,991.9     -142.1      15,638     not run    not run   n/a
top 9      top      GRT       n/a         n/a          n/a         0          0          not run   n/a
top 9      top      routed    -323.3      -145,508.5   -150.6      15,638     0          0         56,933
slice 9    slice    CTS       -0.9        -1.1         -2.6        12,423     not run    not run   n/a
slice 9    slice    routed    -61.9       -1,985.0     +8.4        12,517     0          0         56,209
slice 10   slice    CTS       +2.2        0.0          +14.6       7,138      not run    not run   n/a
slice 10   slice    GRT       n/a         n/a          n/a         7,512      0          not run   n/a
slice 11   slice    CTS       -21.9       -252.7       +14.6       7,319      not run    not run   n/a
slice 11   slice    GRT       +0.1        n/a          +10.1       7,937      0          not run   n/a
slice 11   slice    routed    -41.9       -570         +7.9        7,937      0          4,033     49,054
top 10     top      CTS       -22.2       -112.9       -32.9       n/a        not run    not run   n/a
slice 12   slice    CTS       -1.5        -2.6         +7.3        n/a        not run    not run   n/a
slice 12   slice    GRT       n/a         n/a          n/a         n/a        133        not run   n/a
slice 13   slice    CTS       -2.3        -5.6         -14.8       7,297      not run    not run   n/a
slice 13   slice    GRT       +0.1        n/a          +1.2        9,079      0          not run   n/a
top 11     top      CTS       -55.5       -4,162.1     -5.9        7,745      not run    not run   n/a
top 11     top      GRT       n/a         n/a          n/a         n/a        0          not run   n/a
slice 13   slice    routed    n/a         n/a          n/a         9,079      0          0         n/a
slice 14   slice    CTS       -2.3        -5.6         -14.8       7,297      not run    not run   n/a
slice 14   slice    GRT       +0.1        n/a          +1.2        9,079      0          not run   n/a
slice 14   slice    routed    -76.2       -2,138.0     -17.1       9,079      0          0         n/a
slice 14   slice    sign-off  -29.4       -307.8       -18.6       9,102      0          4,077     n/a
top 12     top      CTS       -14.7       -44.0        -34.5       9,401      not run    not run   n/a
top 13     top      CTS       stopped     n/a          n/a         n/a        not run    not run   n/a
top 14     top      CTS       -0.8        -1.0         -34.5       8,869      not run    not run   n/a
top 14     top      GRT       0.0         n/a          +20.0       9,564      0          not run   n/a
top 15     top      CTS       -6.8        -34.0        -34.5       8,794      not run    not run   n/a
top 15     top      GRT       -24.4       -30.6        +20.0       9,660      0          not run   n/a
top 15     top      routed    -88.2       -14,873.8    -16.7       9,660      0          0         n/a
top 15     top      final     -88.2       -14,870      -17.4       9,660      0          not read  n/a
top 16     top      placed    +8.1        n/a          n/a         n/a        not run    not run   41,374
top 16     top      CTS       -34.0       -62.6        +1.4        8,256      not run    not run   53,901
top 16     top      GRT       -357.3      -457.4       +17.2       8,814      0          not run   55,209
top 16     top      routed    -31.4       -529.3       -28.4       8,814      0          0         55,209
top 16     top      ECO       -36.4       -94.6        -29.5       n/a        0          708       n/a
top 16     top      sign-off  -31.4       -529.3       -28.4       8,814      0          225       55,209
top 17     top      CTS       0.0         0.0          +1.4        8,297      not run    not run   53,939
top 17     top      GRT       -267.2      -349.5       +19.1       9,568      0          not run   56,405
slice 15   slice    CTS       -3.8        -19.2        -10.0       7,344      not run    not run   47,483
slice 15   slice    GRT       +0.2        0.0          -23.7       7,577      0          not run   47,886
top 18     top      placed    +1.0        n/a          n/a         0          not run    not run   41,260
top 18     top      CTS       -23.5       -78.5        -0.9        9,928      not run    not run   56,513
top 18     top      GRT       -58.9       -416.5       +20.0       10,677     0          not run   57,816
top 18     top      routed    -48.7       -361.1       -33.5       10,677     0          0         57,816
top 18     top      sign-off  -48.7       -288.6       -31.8       10,677     0          225       57,816
slice 15   slice    routed    -339.7      -129,869.2   -21.5       7,577      0          0         n/a
slice 15   slice    sign-off  -339.7      -130,500     -17.7       7,577      0          0         n/a
slice 15   slice    ECO       -243.4      -872.2       -6.3        n/a        0          0         n/a
slice 15   slice    ECO s-o   -243.4      -878.5       -7.4        n/a        0          0         n/a
top 18     top      ECO       -169.8      -691.8       -30.3       10,702     0          0         n/a
top 18     top      ECO s-o   -169.8      -612.4       -31.5       10,702     0          225       n/a
top 18     top      ECO 2     -56.1       -454.1       -30.5       10,702     0          0         n/a
top 18     top      ECO2 s-o  -56.1       -359.9       -29.2       10,702     0          225       n/a
slice 16   slice    CTS       +1.2        0.0          -36.7       5,823      not run    not run   45,661
slice 16   slice    GRT       0.0         0.0          -9.4        6,357      0          not run   46,267
slice 16   slice    routed    -28.9       -1,045.3     -5.3        6,357      0          0         n/a
slice 16   slice    sign-off  -26.3       -843.6       -6.4        6,357      0          0         n/a
slice 16   slice    ECO       stopped     n/a          n/a         n/a        0          6,141     n/a
top 19     top      CTS       -50.7       -2,174.9     -2.2        6,676      not run    not run   51,086
top 19     top      GRT       -106.9      -1,211.1     +20.0       7,317      0          not run   53,021
slice 16   slice    ECO 2     stopped     n/a          n/a         n/a        0          2,397     n/a
slice 16   slice    ECO 3     n/a         n/a          n/a         n/a        0          1         n/a
top 20     top      CTS       -39.0       -332.8       -3.1        8,596      not run    not run   55,273
top 20     top      GRT       -137.2      -1,639.3     failed      n/a        0          not run   n/a
top 21     top      CTS       -63.5       -578.2       -3.1        8,673      not run    not run   55,351
top 21     top      GRT       -151.1      -2,008.0     stopped     n/a        0          not run   n/a
top 22     top      CTS       -9.6        -21.9        -3.2        6,797      not run    not run   51,268
top 22     top      GRT       -27.2       -35.8        +20.0       7,337      0          not run   53,140
slice 16   slice    ECO 4     -68.3       -4,194.4     -4.9        n/a        0          7         n/a
top 23     top      CTS       -8.3        -83.8        +1.0        6,745      not run    not run   51,198
top 23     top      GRT       -19.1       -44.0        +19.7       7,199      0          not run   52,745
top 23     top      routed    -30.4       -753.2       -26.0       7,199      0          0         52,745
top 23     top      sign-off  -30.4       -739.4       -36.2       7,199      0          not run   52,745
slice 16   slice    ECO 5     -21.1       -270.5       -1.6        n/a        0          1,192     n/a
slice 16   slice    ECO5 s-o  -22.6       -319.3       -1.4        n/a        0          1,192     n/a
slice 16   slice    ECO 6     -19.2       -233.9       -3.4        n/a        0          325       n/a
slice 16   slice    ECO 8     -19.8       -171.9       -7.3        n/a        0          316       n/a
slice 16   slice    ECO8 s-o  -19.8       -205.4       -6.4        n/a        0          316       n/a
slice 16   slice    ECO 9     -20.6       -258.8       -2.3        n/a        0          0         n/a
slice 16   slice    ECO9 s-o  -21.6       -289.9       -2.5        n/a        0          0         n/a
top 24     top      ECO       +0.7        0.0          -39.1       n/a        0          0         n/a
top 24     top      sign-off  +0.7        0.0          -37.1       n/a        0          225       n/a
slice 17   slice    CTS       +1.2        0.0          -36.7       5,823      not run    not run   45,661
slice 17   slice    GRT       0.0         0.0          -9.4        6,357      0          not run   46,267
top 25     top      placed    +1.9        n/a          n/a         0          not run    not run   41,094
top 25     top      CTS       -49.0       -212.5       +19.8       6,605      not run    not run   50,580
top 25     top      GRT       +0.1        n/a          +19.0       6,866      0          not run   51,177
slice 17   slice    routed    -26.0       -817.9       -5.8        6,357      0          0         n/a
slice 17   slice    ECO       -20.4       -264.0       -1.2        n/a        0          0         n/a
slice 17   slice    sign-off  -19.8       -246.8       -0.7        6,358      0          0         46,339
top 25     top      routed    -58.1       -2,767.9     -10.8       6,866      0          0         51,177
top 25     top      ECO       +8.5        0.0          +5.5        6,976      0          0         51,500
top 25     top      sign-off  +8.5        0.0          +3.5        6,976      0          225       51,500
top 26     top      placed    +3.1        n/a          n/a         0          not run    not run   41,113
top 26     top      CTS       -72.0       n/a          +19.6       6,680      not run    not run   50,718
top 26     top      GRT       -105.5      n/a          -27.2       n/a        0          not run   n/a
top 27     top      placed    +1.9        n/a          n/a         0          not run    not run   41,094
top 27     top      CTS       -49.0       -212.5       +19.8       6,605      not run    not run   50,580
top 27     top      GRT       +0.3        n/a          +20.0       6,852      0          not run   51,155
top 27     top      routed    -19.9       -255.2       -12.1       6,852      0          0         51,155
top 27     top      ECO       +6.7        0.0          -3.0        6,939      0          0         51,367
top 28     top      placed    +7.7        n/a          n/a         0          not run    not run   41,060
top 28     top      CTS       -26.6       -2,407.4     +15.3       6,806      not run    not run   50,556
top 28     top      GRT       -23.4       n/a          +20.0       7,005      0          not run   51,057
top 28     top      routed    -67.6       -848.1       -15.1       7,005      0          0         51,057
top 28     top      ECO       -25.2       -27.5        -0.4        7,028      0          0         51,222
top 29 A   top      CTS       -0.2        -0.2         +14.8       6,524      not run    not run   50,549
top 29 A   top      GRT       -12.4       n/a          +16.2       7,043      0          not run   51,582
top 29 B   top      CTS       -4.7        -18.3        +19.8       6,463      not run    not run   50,287
top 29 B   top      GRT       -0.8        n/a          +18.5       6,642      0          not run   51,068
top 29     top      CTS       -3.5        -4.0         +19.7       6,571      not run    not run   50,436
top 29     top      GRT       +0.1        n/a          +20.0       6,735      0          not run   51,232
top 29     top      routed    -62.7       -2,785.0     -56.7       6,735      0          0         51,232
top 29     top      ECO       -40.3       -73.1        -56.9       6,756      0          0         51,420
slice 18   slice    CTS       +1.2        n/a          -36.7       5,823      not run    not run   45,661
slice 18   slice    GRT       -21.4       n/a          n/a         6,357      0          not run   46,267
slice 18   slice    routed    -26.0       -817.9       -5.8        6,357      0          0         46,267
slice 18   slice    ECO       -25.1       -357.0       -0.0        n/a        0          0         n/a
slice 18   slice    sign-off  -25.8       -379.7       -0.4        6,358      0          0         46,339
top 30     top      placed    +7.7        n/a          n/a         0          not run    not run   41,060
top 30     top      CTS       -3.5        -4.0         +19.7       6,571      not run    not run   50,436
top 30     top      GRT       -6.7        n/a          +20.0       6,788      0          not run   51,310
top 30     top      routed    -68.5       -1,416.6     -40.5       6,788      0          0         51,310
top 30     top      ECO 1     +5.4        0.0          -36.8       6,805      0          0         51,459
top 30     top      ECO 2     +0.5        0.0          +8.4        6,823      0          0         51,504
top 30     top      sign-off  +0.5        0.0          +9.6        6,823      0          225       51,504
slice 19   slice    routed    -26.0       -817.9       -5.8        n/a        0          0         n/a
slice 19   slice    ECO       -20.3       -260.6       -0.5        n/a        0          0         n/a
slice 19   slice    sign-off  -20.7       -274.6       -0.8        n/a        0          0         46,339
top 31 A   top      placed    +3.3        n/a          n/a         0          not run    not run   n/a
top 31 A   top      CTS       -70.9       -75.4        +8.9        n/a        not run    not run   n/a
top 31 A   top      GRT       +0.1        0.0          +16.0       n/a        0          not run   n/a
top 31 B   top      placed    -10.8       n/a          n/a         0          not run    not run   n/a
top 31 B   top      CTS       -19.9       -98.0        +18.6       n/a        not run    not run   n/a
top 31 B   top      GRT       0.0         0.0          +14.6       n/a        0          not run   n/a
top 31     top      placed    -55.4       n/a          n/a         0          not run    not run   n/a
top 31     top      CTS       -44.3       -1,101.6     -9.4        n/a        not run    not run   n/a
top 31     top      GRT       -2.3        -2.3         +2.8        n/a        0          not run   n/a
top 31     top      routed    -52.1       -2,271.5     -25.2       n/a        0          1         n/a
=========  =======  ========  ==========  ===========  ==========  =========  =========  ========  =======
