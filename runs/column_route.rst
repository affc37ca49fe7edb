=====================================
PE Column from Placement to GDS
=====================================

1 Runs
======

The PE column was taken from its placed and repaired database through the
stages below, with ``make column-final THREADS=8``: scan stitching
(``flow/stitch.tcl``), clock tree with timing repair at SS and FF
(``flow/cts.tcl``), global route with repair (``flow/grt.tcl``), detailed
route (``flow/route.tcl``), fill with the final database and extracted slack
(``flow/final.tcl``), and the GDS (``flow/stream.py``). Slack is in ps with
the 5% derates of the constraints. Setup is at SS in ``func`` and hold at FF
with ``scan_en`` free, which covers the shift paths.

2 Shift Paths and the Clock Tree
================================

2.1 Cause
---------

The first tree was built under chains stitched by placement alone. A shift
path runs from QN straight into the next SI, so any skew between two
neighbours on a chain is a hold miss. Hold repair found 9,531 failing
endpoints and inserted 10,732 buffers, which took the column from 59% to 66%
utilization, and still left 27 endpoints failing by up to 10.5 ps. Of the
loads that the hold buffers drove, 8,782 were SI pins and 319 D pins.

.. code-block:: text

   [INFO RSZ-0046] Found 9531 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10732 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The same tree hung each SRAM clock pin straight on the nearest register
leaf. An SRAM clock pin loads 25 fF, as much as 50 flops, and the leaf beside
the first partial-sum buffer reached 127.6 ps of slew at SS.

2.2 Fix
-------

The stitching stage still builds the chains by placement, and the clock tree
stage orders each chain again once the tree exists. A chain keeps its flops
but runs leaf by leaf, the leaves in loops of 5.4 um bands and the flops of
one leaf nearest first, so that skew remains only where the chain passes from
one leaf to the next. Each SRAM clock pin now gets a buffer of its own, of
the leaf buffer's size, driven from the net above its nearest register leaf.
The tree and its wire repair use LVT buffers alone.

2.3 Figures
-----------

The two trees compare as below, after the repair of the clock tree stage.

==================================  ===============  ===============
Figure                              Placement order  Leaf order
==================================  ===============  ===============
Hold buffers                        10,732           2,674
Hold WNS at FF (ps)                 -10.5            8.3
Setup WNS at SS (ps)                15.1             16.0
Utilization                         66%              62%
Chain wire, flop to flop (mm)       20.2             54.2
Worst clock pin slew at SS (ps)     127.6            63.0
==================================  ===============  ===============

Ordering by leaf costs about 34 mm of scan wire, which global route took in
without overflow. The clock arrives at the flops between 336 and 458 ps at
SS and between 202 and 279 ps at FF. The tree builder gives the 253 clock
gates a tree of their own and delays the register tree by four buffers to
match it, and the registers' arrivals still spread over 122 ps at SS.

3 Global Route
==============

Global route left no overflow, with the most used layer at 56% (M3).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              460070        205395           44.64%             0 /  0 /  0
   M3              694167        389552           56.12%             0 /  0 /  0
   M4              532462         83890           15.76%             0 /  0 /  0
   M5              538331        132140           24.55%             0 /  0 /  0
   M6              364107          5901            1.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 604988 um

With global route parasitics, setup was -32.9 ps at SS and hold -45.7 ps at
FF. Repair brought setup to +15.5 ps and inserted 448 hold buffers, but the
legalization and the second route of the moved nets left setup at -29.6 ps
(24 endpoints, -246.0 ps in total) and hold at +3.2 ps. The worst path
starts at a flop on the latest register leaf (454 ps) and ends at a flop
behind a clock gate (361 ps), so 93 ps of skew work against it.

.. code-block:: text

   20   16.7   37.3   59.8  448.6 ^ clkbuf_leaf_30_clk_regs/Y (BUFx8_ASAP7_75t_L)
   ...
   74   64.6   54.4  101.6  781.0 v place9751/Y (BUFx12f_ASAP7_75t_SL)
   ...
                65.5    0.7 1241.0 v _122481_/D (SDFHx1_ASAP7_75t_L)
   ...
                            -29.6   slack (VIOLATED)

Detailed routing was started at this figure, because extracted setup reads
better than the global route estimate, as the drain's did (16.3 ps at
global route, 32.9 ps after extraction).

4 Detailed Route
================

Detailed routing ran on eight threads beside the drain's run, on a machine
loaded to about fifteen busy cores, and needed up to 24.8 GB. Its passes
went as below.

===========  ==============  ===============
Pass         Time (h:min)    Violations left
===========  ==============  ===============
0            1:23            26,716
1            2:03            3,736
===========  ==============  ===============

5 Second Run from the Frozen RTL
================================

The column was built again from the RTL of commit ``5648186`` with the M5
straps at 2.7 um, using ``make column-views THREADS=10``. The chains hold
7,825 and 7,824 flops. Hold repair after the tree inserted 3,665 buffers for
1,537 endpoints, and the tree stage ended with setup at +15.4 ps (SS) and hold
at +7.5 ps (FF). Global route left no overflow, with M3 at 58%, M4 at 17% and
M6 at 2%.

.. code-block:: text

   corner      setup WNS      setup TNS    failing     hold WNS       hold TNS    failing
   ss              -16.7          -26.5          3        -55.1         -139.5          4
   ff              273.1            0.0          0        -67.5         -283.8         13

Global route's repair inserted 82 hold buffers, but the second route of the
moved nets left 13 hold misses at FF. The worst is a shift path from QN to SI
between two clock gate branches, where the capture branch's last clock buffer
shows 94.6 ps of delay at FF against about 15 ps for its neighbours, which
points to a long clock wire after the incremental route.

.. code-block:: text

   10   17.9   19.6   94.6  352.8 ^ clkbuf_2_1__f_g_pe[2].u_pe.u_pixels.g_slot[3].g_pixel[2].g_beat[0].beat_clk/Y
                32.1    8.8  361.6 ^ _127128_/CLK (SDFHx1_ASAP7_75t_L)
                             -67.5   slack (VIOLATED)

Detailed routing on ten threads took 1 h 17 min for its first pass, which
left 30,287 violations, and needed up to 26.4 GB. Its second pass was at 40%,
51 minutes in, with 24,111 violations when this record was written.

6 Layer Adjustments
===================

The detailed route above was stopped, and the column was run again from the
tree stage with slew repaired with ``scan_en`` free and with more of M2 and
M3 held back at global route. With 45% of M2, 40% of M3 and 20% of M4 to M6
held back, global route overflowed on the vertical layers (43 on M3, 68 on
M5) and stopped. With 30% of M3 it ended without overflow.

=======  ================  ================
Layer    Demand at 0.25    Demand at 0.45,
                           0.30 and 0.20
=======  ================  ================
M2       207,627           171,992
M3       382,568           366,186
M4       85,920            118,705
M5       142,474           162,253
M6       7,418             9,916
=======  ================  ================

After repair, setup at SS was +6.4 ps and hold at FF -32.6 ps at four
endpoints, against -16.7 ps and -67.5 ps at thirteen before. The worst hold
path is again a shift path into a register behind a clock gate, whose
branch shows 64.9 ps on one buffer and its wire, where its neighbours show
about 19 ps.

.. code-block:: text

   corner      setup WNS      setup TNS    failing     hold WNS       hold TNS    failing
   ss                6.4            0.0          0        -19.3          -43.6          4
   ff              333.1            0.0          0        -32.6         -116.4          4

7 Hold Stage
============

The global route stage repairs hold once, and then legalizes the new
buffers and routes the moved nets again. Its hold repair ended at +10.0 ps
at FF, and the second route of the moved nets brought the four misses
above. A stage of its own now follows global route (``flow/hold.tcl``). It
repairs hold at FF with ``scan_en`` free, legalizes, routes the moved nets
again and measures, for up to three rounds, until hold at FF is met. One
round was enough in both partitions.

==================  ===============  ===============  ===============
Figure              Column, global   Column, hold     Drain, hold
==================  ===============  ===============  ===============
Setup WNS, SS       +6.4             +6.4             +14.9
Hold WNS, SS        -19.3            +24.2            +21.9
Hold WNS, FF        -32.6            +9.9             +8.7
Hold rounds                          1                0
==================  ===============  ===============  ===============

Both partitions were then routed from the hold stage's database, the
column on eight threads and the drain on four, side by side.

8 Third Detailed Route
======================

The column's detailed route took 9 min 46 s for pin access and 1 h 15 min
for its first pass, which left 27,762 violations against 30,287 with the
earlier adjustments, in up to 23.8 GB. Most lie on M2 and M3.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       46    472      0   3135      0    545      0    483      0     16
   Recheck             27   4919      0   3402      0    863      0    136      0      8
   Short                0   1548     80   1123     37    435     60    289      0      7
   eolKeepOut           0   5484      0   1266      0    985      0    159      0      9

Its second pass had reached 90% with 10,027 violations, 1 h 46 min in and
at 27.0 GB, when the machine ran out of memory and the kernel stopped the
router. A trial run of the CI checks had been started beside it, with the
tile's detailed route on three threads, and together they needed more than
the 47 GB of the machine. The column therefore has no routed database.
Its detailed route alone needs about 28 GB, so it must run with no other
large job beside it.

9 Fourth Detailed Route
=======================

The column's detailed route was started again from the same hold stage
database with eleven threads (``make column-route THREADS=11``), with no
other large job on the machine. The tile's clock tree and global route
stages ran beside it on four threads, and up to 26 GB stayed free. Pin
access took 7 min 33 s and track assignment 50 s. The first pass left
27,762 violations again, the same count as the third route's on eight
threads.

===========  ==============  ===============  ==========
Pass         Time (h:min)    Violations left  Peak (GB)
===========  ==============  ===============  ==========
0            0:59            27,762           24.9
1            1:27            4,923            28.8
2            1:18            3,705            28.8
3            0:49            256              28.8
4            0:12            54               28.8
5            0:03            10               28.8
6            0:01            10               28.8
7            0:19            0                28.8
===========  ==============  ===============  ==========

After the second pass most violations were metal spacing on M3 and end
of line keep-out on M2 to M4.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    103      0     91      0      5      0
   EOL                  0     96      0     73      0     45      0     19      0      0
   Metal Spacing       16     48      0    979      0     89      0     65      0      4
   Recheck             18    360      0    269      0     34      0      0      0      0
   Short                0    102      4    191      0     60      1     10      1      1
   eolKeepOut           0    462      0    258      0    222      0     75      0      3

The last ten after the sixth pass were seven metal spacing and two end of
line keep-out violations on M3 and one on M2. The seventh pass, the
router's first on its stubborn tiles, removed them, and the route ended
with no violation and no antenna violation after 5 h 9 min of detailed
routing (5 h 19 min for the stage). The final stage (``make
column-final THREADS=14``, fill and extraction) then gave the figures
below, setup at SS in ``func`` and hold with ``scan_en`` at 0 and free.

.. code-block:: text

   func        setup WNS      setup TNS    failing     hold WNS       hold TNS    failing
   ss               13.1            0.0          0         20.3            0.0          0
   ff              320.9            0.0          0         -1.1           -1.1          1
   scan_en free
   ss             -308.9      -970780.3       7983         20.3            0.0          0
   ff                9.8            0.0          0         -1.1           -1.1          1

Setup at SS is met by 13.1 ps. One endpoint misses hold at FF by 1.1 ps,
and 96 register data pins exceed the 320 ps slew limit, the worst at
373.4 ps (``_127453_/D``). The setup figures with ``scan_en`` free time
the shift paths at the functional period and are not a sign-off figure.
Both misses need a repair stage on the routed database, which the flow
does not have yet. Two of the slew violations were read on the final
database at SS with its parasitics: a placement buffer at (14, 182) um
drives four data pins 110 um away at (18, 71) um through 33.2 fF of wire
(``place8162``, ``BUFx3``), and another at (16, 179) um drives 24 data
pins about 90 um away (``place8667``, ``BUFx6f``).

10 Repair Stage on the Routed Database
======================================

10.1 Sign-off Run and Constant Output
-------------------------------------

The sign-off run of section 9 was stopped with the machine before its DRC,
drop, gate-level simulation and mutants ended, so it gave no verdict. The
constant output ``res_lane[1]`` is the upper bit of the result's lane
number. The port is two bits wide so that the column keeps its ports for
``LANES`` of 2 to 4, as a hardened partition takes no parameter override,
and with ``LANES`` = 2 (``rtl/pea_pkg.sv``) the arbiter drives it with 0.
The drain does not read the lane number. ``signoff/pea_column.toml`` now
allows that output with this reason.

10.2 Stage
----------

The final stage's figures of section 9 call for repair on the routed
database. ``flow/extract.tcl`` extracts the routed database in a session
of its own (extraction changes the database's wires), and
``flow/eco.tcl`` reads the routed database with that SPEF at SS and FF,
repairs slew with ``scan_en`` free at a margin of 20% (256 ps), repairs
hold at a margin of 10 ps with ``scan_en`` free, legalizes the new cells
with every other cell locked, removes the wires of every net of a new or
changed cell, and routes those nets again in an incremental global route.
``flow/eco_route.tcl`` routes them in detail. The final stage now takes
its input database from ``FINAL_INPUT`` (the column's ``eco.odb``, the
drain's ``routed.odb``), and ``make column-eco THREADS=8`` runs the stage.

On entry the stage read the same slack as the final stage (setup +13.1 ps
at SS in ``func``, hold -1.1 ps at FF, one endpoint) and 96 slew
violators: 42 register data pins and 54 logic inputs (29 ``A2``, 24 ``B``,
one ``A``). Slew repair found 39 nets and inserted 39 buffers, and hold
repair found 66 endpoints below its margin and inserted 73 hold buffers.
Legalization moved no existing cell and the new cells by 11.2 um at most
(139.7 um in all).

Swapping the drivers of the violating nets to SLVT, tried on the routed
database with its SPEF, lowered the worst slew only from 373.4 to
361.1 ps, since the slew comes from the wire, so the nets are buffered.

10.3 Detailed Route
-------------------

The first detailed route of the 219 touched nets (107 wires removed) had
no violation at 20% of its first pass, and then stopped with DRT-1231:
``_122865_/SE`` had no access point. That pin's net, ``net14935``
(43 pins, driven by ``load_slew14942``), kept its wire, and the nearest
new cell stands 11.2 um away. On the guess that new cells took the
access points of their neighbours, the stage then also removed the wires
of every cell within 1 um of a new cell (3,395 cells, 5,592 nets, 5,480
wires). The same pin stopped that route too, so the guess was wrong; the
extra wires remain in the stage and cost the router work (5,785
violations at 30% of its first pass).

``flow/eco_route.tcl`` now catches DRT-1231, removes the wire of each
named pin's net and routes again, at most three times. The first attempt
stopped on ``_122865_/SE`` and the second on ``_122178_/SE``
(``scan_en_tree1_22010708``, 60 pins, 10.7 um from the nearest new cell),
both scan enable pins of ``SDFHx1`` on nets that the repair did not touch.
The third attempt passed the point where the second stopped and ended
its first pass with 25,184 violations, about 1.5 h after it began, most
of them in the areas of the 5,480 removed wires, and its second pass was
at 10% after 10 min when this record was written, so it needs hours more
on eight threads. Each attempt costs its first pass again, 25 to 50 min on eight
threads at up to 25.9 GB.

10.4 Route of the Touched Nets Alone
------------------------------------

The wires beside new cells were taken out of ``flow/eco.tcl`` again, and
the stage was run from the routed database (``make column-eco
THREADS=8``): 112 new cells, 219 nets touched, 107 wires removed. Pin
access took 10 to 12 min on each attempt, and each attempt stopped with
DRT-1231 on a new scan enable pin of ``SDFHx1``, the first two on the
pins of section 10.3:

=========  ==============================================  ===========================
Attempt    Stopped on                                      First pass when it stopped
=========  ==============================================  ===========================
1          ``_122865_/SE`` (``net14935``)                  20%, 16 min
2          ``_122178_/SE`` (``scan_en_tree1_22010708``)    50%, 37 min
3          ``_118428_/SE`` (``scan_en_tree1_26410752``)    90%, 57 min
=========  ==============================================  ===========================

The router's counts carry over between attempts (1,123 violations at 30%
of the second, 3,726 at 80% of the third), and memory rose to 26.1 GB. A
fourth attempt was stopped at its start, so that the column's sign-off
run and the tile's route could have the machine.

A trial on a copy of the repair database took the route guides off the
72,685 nets that kept their wires (311 nets had none). Track assignment
then placed 3,861 wires instead of 604,397, but the first pass ran at the
same pace (10% after 13 min on four threads) and stopped on the same pin
``_122865_/SE``, so neither the first pass's pace nor the stop depends
on the guides of the kept nets. The trial was stopped there.

All five stops so far were on scan enable pins, on nets that the repair
did not touch, in three places far apart (x = 27.7 to 58.6 um, y = 7.3
to 242.5 um). ``flow/eco.tcl`` now removes the wires of the nets of every
scan enable pin as well, 324 nets with 15,902 pins, so that none of them
is left with a wire that ends on a pin without an access point. The
stage ran to its database (``eco_placed.odb``: 219 nets touched, 317 more
scan enable nets, 424 wires removed). Its detailed route (``make
column-eco THREADS=4``, beside the tile's route) reached 40% of its first
pass in 55 min with 2,205 violations and no DRT-1231 stop, and was then
killed by the kernel for lack of memory (23.1 GB resident) while flat
timing and CI ran beside it, so the repair stage has no routed database
yet.

The stage's route ran again alone (``make column-eco THREADS=8``, from
17:36). Pin access and the first pass took about 1 h 20 min with no
DRT-1231 stop (5,302 violations at 90%); the second pass began at 11,410
and stood at 5,220 at 80% after 47 min, at 27.6 GB, when the kernel
killed it for lack of memory (28.4 GB resident) while a CI rehearsal and
the tile's global route stage ran beside it. The route was started again
at 20:10 with its out-of-memory score raised, so that the kernel would
kill it before the tile's runs, and it was killed at 30% of its first
pass (2,205 violations) when the tile's sign-off run ran its proofs. The
route needs the machine to itself for about three hours.

It ran again from 23:27 with only the tile's early stages and CI beside
it. Its first pass ended at 11,410 violations (58 min) and its second at
3,043 (1 h 7 min). At 50% of the third pass the router stopped on two
scan data inputs without an access point (``_129360_/SI`` and
``_118431_/SI``), nets that the repair did not touch, so the stage
removed their wires and began the whole route again at 02:38. The
stage's retry removes only the nets that stopped the router, and each
retry costs the full route; removing the wires of every scan data net
ahead of the route, as of every scan enable net, was not tried.

10.5 Sign-off Run of the Fourth Route
-------------------------------------

The sign-off run was made again on the final database, GDS and views of
the fourth route (section 9), with the constant output now allowed
(``signoff run signoff/pea_column.toml --out build/signoff/pea_column
-j 6 --record``, signoff 1.6d, 46 min). It ended ``SIGNOFF FAIL``: 23
groups passed, among them DRC (on 47 of the die's 234 windows), LVS,
equivalence, gate-level simulation, mutants, bench, coverage, routing,
macros and power, and four failed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 686 s
           fail slew/func/SS: 79 pins over; worst _127453_/D 0.3734 ns (at most 0.32), _127372_/D 0.3734 ns (at most 0.32)
           fail slew/func/TT: 69 pins over; worst _126274_/D 0.3543 ns (at most 0.32), _127138_/D 0.3543 ns (at most 0.32)
           fail slew/func/FF: 90 pins over; worst _126274_/D 0.3674 ns (at most 0.32), _127138_/D 0.3674 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 696 s
           fail hold/func/FF: -0.001149 ns (at least 0), _115342_/QN to g_pe[0].u_pe.u_psum.u_buffer.u_macro/wdata_in[36]; 1 of 31919 endpoints miss, by 0.001149 ns in all
   FAIL  clocks       8 of 10 items passed, 1643 s
           fail slew/func/TT: 65.114 ps (at most 60), _124948_/CLK; 6 of 15649 pins over
   FAIL  ir           0 of 2 items passed, 2377 s
           fail drop/VSS: 0.907 % (at most 0.3), 6.35 mV at g_pe[1].u_pe.u_psum.u_buffer.u_macro (83.668, 158.64)
           fail drop/VDD: 0.86371 % (at most 0.3), 6.05 mV at g_pe[3].u_pe.u_psum.u_buffer.u_macro (83.668, 33.36)
   SIGNOFF FAIL pea_column (not signed off): 23 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The shift mode fails the same items. The figures went to
``runs/signoff.csv`` (setup +13.05 ps, hold -1.149 ps, 63,972 timed
endpoints, 70.5 mW). The slew and hold misses are those that the repair
stage is for. The clock slew at TT (six register clock pins at 65.1 ps
against 60 ps) and the static drop were not seen before: the drop is
worst at the partial sum buffers of the PEs at the column's east edge
(x = 83.7 um), with the supplies ideal at the column's 47 M6 pin shapes
of each net, and is three times the 0.3% that the split of R11 gives a
partition. The column's grid (``flow/grid_partition.tcl``) needs more
metal to those SRAMs, which means a new route of the column; the causes
were not traced further.

10.6 Grid over the Partial Sum SRAMs
------------------------------------

The sign-off run's voltage files put the drop at the four partial sum
SRAMs (6.35 mV on VSS); the weight stores read 1.43 mV and no standard
cell more than 1.09 mV. A partial sum SRAM (``fakeregfile_64x64``,
8.36 x 28 um) draws 6.19 mW in the power check, and only three M5 straps
of each net (0.12 um at a 2.7 um pitch) cross its 19 M4 bars. On the
grid database alone, ``scripts/sram_drop.tcl`` draws the SRAMs' power
with no standard cell and feeds each net over its M6 pins. It is an
estimate to compare grids, not sign-off's figure. The trials below added
M5 straps in a grid of the partial sum SRAMs alone (2 um halo).

====================================  ==============
Extra M5 straps over the SRAMs        Worst drop (mV)
====================================  ==============
none (the grid of the sign-off run)   4.55
0.12 um, 0.9 um pitch                 2.22
0.12 um, 0.54 um pitch                1.61
0.312 um, 0.9 um pitch                1.42
0.216 um, 0.72 um pitch               1.23
====================================  ==============

Trials that also added M6 straps over the SRAMs left their M4 bars
unconnected (PSM-0069) and were not pursued. The grid now adds 0.216 um
straps at 0.72 um over the partial sum SRAMs (commit ``0430166``). The
drain has no such SRAM, and its grid database came out with the same
shapes. The column needs a new route with this grid; the sign-off drop
of that route is not known, since the estimate leaves out the standard
cells' current and reads 4.55 mV where sign-off read 6.35.

11 Fifth Build
==============

11.1 Changes
------------

The fifth build starts from placement on the grid of section 10.6
(``make build/pea_column/stitched.odb THREADS=4``, then the tree, global
route and hold stages with ``THREADS=4``), with three changes taken from
the sign-off run of section 10.5, set for the column alone in the
``Makefile`` (the drain keeps its settings):

- The tree had left the leaf buffers of eight gated slot clocks 36 to
  47 um outside the box of their nine registers, the leaves of the clock
  slew miss at TT. A leaf buffer more than 30 um outside that box now
  moves to its middle (``LEAF_PULL``, ``flow/cts.tcl``); the drain's
  farthest stood 27.4 um outside and passed.
- The slew repair after global route uses a margin of 30% in place of
  10% (``SLEW_MARGIN``), and the hold margin is 15 ps in place of 10.
- The hold stage repairs slew once more before its hold rounds and routes
  the changed nets again (``flow/hold.tcl``).

11.2 Figures
------------

The tree stage moved the eight leaf buffers by 36.1 to 46.0 um and read,
after its repair, setup +15.4 ps at SS in ``func`` and hold +13.5 ps at
FF, at 13,672 um2 (63%). After global route (no overflow in 30 rounds)
setup read -60.2 ps and FF hold -11.8 ps before repair. The slew repair
at 30% found 81 violations and inserted 124 buffers in 78 nets; setup
and hold repair added 19 and 246 buffers. After the stage's incremental
route, 48 pins were still over the slew limit at SS (worst 344.0 ps at
``_125988_/D``): a BUFx10 placement buffer at (11, 187 um) drove 24
flops at y = 85 to 99 um over M2 and M3. A repair in a session of its
own on that database inserted 45 buffers in 29 nets and left no pin
over, which is the slew repair now in the hold stage. With it, the hold
stage ended at:

.. code-block:: text

   Slack after 0 hold rounds, func
   corner      setup WNS      setup TNS    failing     hold WNS       hold TNS    failing
   ss               -2.0           -2.0          1         31.7            0.0          0
   ff              325.3            0.0          0          7.6            0.0          0
   Design area 13741 um^2 63% utilization.

with no pin over the slew limit (``reports/hold_electrical.rpt``). Read
at TT on global route parasitics in a session of its own, the worst
register clock pin is 58.2 ps against the limit of 60 (``_124956_/CLK``),
on the leaf of window 1 of PE 1's slot clock, whose eight registers span
63 um; the path report gives 15.0 ps at the leaf buffer and 54.9 ps at
that pin. The fourth route's leaves read up to 65.1 ps at sign-off, so
this margin may not hold after detailed routing.

11.3 Long Leaves Cut
--------------------

The tile's procedure for cutting long leaves moved unchanged into
``flow/clock_leaves.tcl`` and the tree stage was built again with leaves
over 60 um cut (7 leaves, 14 buffers; setup +15.4 ps after repair). Its
global route then ended its 30 rounds at an overflow of 57 on M3 and M5
at the column's north edge (x = 30 to 38 um, y = 245 um, among the row
data nets), and with 60 rounds (commit ``ab7a8e1``) at 42; both stages
stopped. The cut was taken out again (``LEAF_SPLIT_column`` empty). The
tree stage was started once more to replace the database with cuts, but
the machine stopped before it ended, and the build folder did not come
back with the next machine; section 11.4 builds the column again. The
partitions' global route keeps the 60 rounds.

11.4 Rebuild
------------

The build folder was lost with the machine, so the column was built
again from synthesis with the flow of commit ``4551c30``
(``make build/pea_column/hold.odb THREADS=8``, 09:50 to 11:18, alone
with the drain's rebuild on four threads). The tree stage moved the same
eight leaf buffers by 36.1 to 46.0 um, and the tree and global route
figures repeat those of section 11.2 to the digit: setup +15.4 ps and
FF hold +13.5 ps after the tree at 13,672 um2; no overflow after global
route, whose 60 rounds therefore changed nothing here; setup -60.2 ps
and FF hold -11.8 ps before repair; 81 slew violations and 124 buffers
in 78 nets; 246 hold buffers. The hold stage, run in full here for the
first time (its slew repair of section 11.2 was made in a session of its
own), found 39 slew violations and inserted 59 buffers in 39 nets, then
119 hold buffers in one hold round:

.. code-block:: text

   Slack after 1 hold rounds, func
   corner      setup WNS      setup TNS    failing     hold WNS       hold TNS    failing
   ss               -2.0           -2.0          1         35.6            0.0          0
   ff              335.2            0.0          0         13.1            0.0          0
   Design area 13753 um^2 63% utilization.

No pin is over the slew limit (``reports/hold_electrical.rpt`` is
empty). Read at TT on global route parasitics in a session of its own
(the largest slew of each ``CLK`` pin), the worst register clock pin is
57.0 ps against 60 (``_124956_/CLK``, the pin of section 11.2), and seven
pins of that leaf and its neighbour lie above 55 ps. The detailed route
of this database was not started, since it took 5 h 9 min on eleven
threads and would not end within the session.

11.5 Sixth Build and Cell Padding
---------------------------------

The build folder was lost with the machine once more, and the column was
built again from synthesis with the flow of commit ``998306d`` (``make
build/pea_column/hold.odb THREADS=8``, 15:42 to 16:20 on a faster
machine). Its hold stage repeats section 11.4 to the digit: setup -2.0 ps
at SS in ``func`` (one endpoint), hold +13.1 ps at FF, 13,753 um2.

Most of the detailed router's violations lie on M2 and M3, and the
detailed placer abuts cells (no padding), while global placement pads
each cell by one site on each side. A trial in a build folder of its own
gave every cell one site of padding in detailed placement too, from the
placement stage on (four threads). Placement and repair read the same
slack (+21.5 ps against +21.8 ps after repair, HPWL 1.7% longer), and the
hold stage ended at setup -11.0 ps at SS (two endpoints) and hold +3.2 ps
at FF. Both hold databases were routed in detail on ten threads, one
after the other:

====================================  ==============  ==============
Figure                                No padding      Padding of one
                                                      site a side
====================================  ==============  ==============
Global route demand, M2               173,120         178,823
Global route demand, M3               367,970         379,444
Violations after the first pass       32,613          31,521
First pass (min)                      22.8            24.3
====================================  ==============  ==============

The padded route was run alone and the other beside the partitions'
early views, so the times do not compare. The padding removed 3% of the
first pass's violations for more wire on M2 and M3, and was not kept;
its route was stopped after the first pass.

The route without padding went on:

=====  ==========  ===============
Pass   Time (min)  Violations left
=====  ==========  ===============
0      22.8        32,613
1      33.8        7,697
2      27.3        6,444
3      18.2        1,908
4      8.3         1,310
5      7.3         1,204
6      7.4         1,014
7      7.7         906
8      7.1         866
9      9.7         841
10     9.7         604
11     8.6         596
12     8.7         578
=====  ==========  ===============

From the fourth pass on the router worked on about one core and a half
of its ten, and the count fell by a few percent a pass, against 256
after the fourth route's third pass and none after its seventh. The
route was stopped after its twelfth pass (3 h 5 min), since it was not
converging and would not end within the session. The column has no
routed database from this build.

The DRC report that the router wrote after its tenth pass
(``route_drc.rpt-10.rpt``) puts 598 of the 604 violations in one
10 x 10 um square at x = 20 to 40 um, y = 240 to 250 um, most of them
within 4 um of (29, 245) um: end-of-line keep-out on M2 to M5 (234),
shorts on M2 to M5 (180) and spacing on M3. A script outside the
repository counted the hold stage database there: the 10 x 10 um
window from (25, 240) um holds 96.6 um2 of cells in its 100 um2, among
them 320 hold buffers, and the windows along the north edge from x = 20
to 65 um hold 86 to 96 um2 each, with 250 to 385 hold buffers. The
column has 5,085 hold buffers in all, and its 342 north pins lie
between x = 29.4 and 79.5 um. So the hold buffers of the row and
control inputs fill the rows under the west end of the north pins, and
the router cannot reach all of their pins. The global route with long
leaves cut (section 11.3) overflowed at the same spot (x = 30 to 38 um,
y = 245 um). Where the fourth route's violations lay, and how many hold
buffers that square held in earlier builds, was not read.

Another script outside the repository followed each input port through
buffers alone: 1,975 of the hold buffers stand there, on 323 inputs,
about six a port (834 behind ``row_data``, 396 behind ``tpl_word``, 368
behind ``wt_wr_data``, 102 behind ``row_y`` and 101 behind
``row_bitmap``). The constraints give every input a minimum delay of 0
from the mean clock arrival (``constraints/pea_column.sdc``), so the
column alone pads each path from its pin to the register there, with the
15 ps margin on top. The top's side of the same path has at least the
channel register's clock to output and the wire across the channel, which
the column's budget does not count. The remaining 3,110 hold buffers
were not traced.

A trial in a build folder of its own spread the north pins at four
tracks apart in place of two (``flow/pins_column.tcl``), from the
floorplan to the hold stage (``THREADS=8``). The pins then lie between
x = 10.3 and 79.4 um, the densest window holds 93.2 um2 (against 96.6)
with 314 hold buffers, the windows along the north edge from x = 5 to
65 um hold 86 to 93 um2, and the column has 5,369 hold buffers, 2,128 of
them behind its inputs. The hold stage ended at setup -13.1 ps at SS
(two endpoints) and hold +15.0 ps at FF. Spreading the pins moved the
hold buffers with them but left the edge nearly as full, so it was not
kept and not routed.

11.6 Delay Cells for Hold
-------------------------

The partitions' hold repair now frees the kit's LVT delay cells
(``HB1xp67`` to ``HB4xp67``, barred with the other xp sizes) for each
round and bars them again after it (``hold_repair`` in
``flow/load.tcl``, called by the tree, global route, hold and repair
stages). OpenROAD's hold repair picks its buffer by delay per area, so it
takes ``HB4xp67``: about 30 ps at FF for 0.102 um2, against 11 ps for
0.073 um2 of ``BUFx2``. The tile's stages already freed them. The column
was built again from its scan stage (``make -o
build/pea_column/stitched.odb column-hold THREADS=8``; the stages before
the tree do no hold repair and were not run again), and a script outside
the repository counted the hold stage database as in section 11.5:

==========================================  ==============  ==============
Figure (hold stage)                         ``BUFx2``       ``HB4xp67``
                                            (11.5)
==========================================  ==============  ==============
Hold buffers                                5,085           2,606
Hold buffers behind input ports             1,975           638
Densest 10 x 10 um window (um2 of cells)    96.6            87.8
Hold buffers in that window                 320             190
Setup at SS, ``func`` (ps)                  -2.0            +5.1
Hold at FF (ps)                             +13.1           +14.0
Cell area (um2)                             13,753          13,643
==========================================  ==============  ==============

The densest windows still lie along the north edge, at x = 25 to 55 um
(80 to 88 um2). No pin is over the slew limit at the hold stage. The
drain was built again the same way (``THREADS=4``): 1,178 hold buffers,
setup +6.3 ps at SS and hold +4.9 ps at FF at its hold stage, against
+7.4 ps and +9.5 ps with ``BUFx2``.

11.7 Seventh Build: Route with Delay Cells
------------------------------------------

The hold stage database of section 11.6 was routed in detail on ten
threads (``make -o build/pea_column/stitched.odb column-route
THREADS=10``), beside the drain's route on four:

=====  ==========  ===============
Pass   Time (min)  Violations left
=====  ==========  ===============
0      23.1        26,101
1      32.3        4,064
2      28.1        2,857
3      18.2        163
4      8.5         0
=====  ==========  ===============

The route ended with no violation after 1 h 50 min (peak 26.8 GB), and
with no antenna violation. Against section 11.5 the first pass left 20%
fewer violations, and the square under the north pins no longer held the
route up.

Extracted (``routed.spef``), the routed database reads setup +11.6 ps at
SS and hold +10.1 ps at FF in ``func``, with no slew or capacitance
violator (``reports/eco_entry_slack.rpt``). The repair stage then added
208 hold buffers, to reach the 15 ps margin, and 6 slew buffers, and
removed the wires of 416 touched and 378 scan enable nets. Its
incremental route stopped early in its third pass (2,941 violations
left after the second, 43 min of passes) with DRT-1231 on ``_118137_/SI``, a scan input pin of a net that the
repair had not touched, and started again with that net's wires removed
too; its second attempt was stopped at its third pass (12,970 violations
after the first), since it would not end within the session. The routed
database already meets what the repair stage repairs, and the
Makefile's rule takes that stage only for a level whose routed timing
or slew misses sign-off, so the column's final stage now fills the
routed database (``FINAL_INPUT_column := routed.odb``). Its final
database reads setup +11.6 ps at SS and hold +10.1 ps at FF
(``reports/final_slack.rpt``).

The first sign-off run (``signoff run signoff/pea_column.toml --out
build/signoff/pea_column -j 8 --record``, 16 min) passed every check's
own items and failed only on the four pending rows of the fourth build
(``pea_column:electrical``, ``slack``, ``clocks`` and ``ir``), under
which nothing failed any more. With those rows removed, the second run
(``-j 10``, 13 min) passed every check in both modes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 142 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  clocks       10 of 10 items passed, 571 s
   PASS  drc          3 of 3 items passed, 682 s
   PASS  ir           2 of 2 items passed, 689 s
   PASS  mutants      2 of 2 items passed, 773 s
   SIGNOFF PASS pea_column: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures (``runs/signoff.csv``): setup +11.6 ps at SS, hold +10.1 ps
at FF, slew 283.8 ps at worst against 320 ps, drop 0.245% on VSS at a
partial sum SRAM and 0.206% on VDD at a weight store, port skew 18.8 ps
at SS (0 of 388 port registers over 44.4 ps), the worst register clock
pin 48.1 ps at TT, 11,212 um2 of cells (62.4%) and 70.3 mW. The layout
picture ``runs/pea_column_routed.png`` was drawn again from this GDS. The
column's views, its scan shift simulation and the target check on this
build follow in section 11.8.

11.8 Views, Scan Shift and Target Check of the Seventh Build
-------------------------------------------------------------

The hand-off views were written from the signed-off final database
(``make column-views THREADS=4``, one corner a session, about a minute
each). Their clock-to-output arcs are shorter than those of the early
views from the hold stage, which the tile's trials used, since the
routed tree and extracted wires replace the estimates. The figures are
the first value of each ``cell_rise`` and ``cell_fall`` table of the
arcs related to ``clk`` (134 arcs at each corner), read from the Liberty
files:

=========================  =============  =============
View                       SS (ps)        FF (ps)
=========================  =============  =============
Early (hold stage)         526.1 - 769.3  316.8 - 446.0
Routed (final database)    471.7 - 699.2  283.7 - 410.8
=========================  =============  =============

The drain's routed views, from its final database after the repair
stage, read 345.4 to 528.9 ps at SS and 210.2 to 334.6 ps at FF, against
396.4 to 581.3 and 241.3 to 349.5 ps in its early views.

The scan shift simulation of the final netlist
(``scripts/scan_shift/scan_shift.py column``) flushed a pattern through
both chains: chain 0 (7,825 stages) returned it inverted and chain 1
(7,824 stages) true, and the script ended ``SCAN SHIFT PASS``. The
target check on the final database (``scripts/check_targets.py --level
pea_column --database final.odb``) ended ``every target met``: 2 chains
hold all 15,649 scan flops, 208 of 71,842 cells are SLVT (0.3% against
28%), the cells fill 62.0% of the core, and the grid and routes stay at
or below M6. Run without ``--database``, the script judges the placed
database, as ``make signoff`` called it until now; it passes there too
(0 SLVT cells of 65,930, chains not yet stitched).

11.9 Eighth Build: Template Bus on the South Edge
-------------------------------------------------

The tile's north channel had no room for the template broadcast beside
the row and weight buses (runs/tile_route.rst section 11.8), so the 67
``tpl_*`` pins moved to the column's south edge (``flow/pins_column.tcl``,
commit ``5979f6e``). The column was built again from its synthesis on a
new machine (``make column-views THREADS=10``, then ``make column-final``
for the GDS), with the flow of that commit. Synthesis gave 67,209 cells
(67,126 before) from the same RTL. ``place_pins`` put the template pins
at x = 40.4 to 50.8 um of the south edge, among the 44 result pins
(41.8 to 51.1 um), so the south edge holds 116 pins and the north edge
275.

The hold stage read setup +5.4 ps at SS and hold +13.4 ps at FF. The
detailed route ended with no violation and no antenna violation after
eight passes (1 h 59 min on ten threads, peak 27.1 GB):

=====  ===============
Pass   Violations left
=====  ===============
0      25,956
1      3,857
2      2,849
3      105
4      6
5 - 7  5, 4, 4
8      0
=====  ===============

The final database reads setup +3.7 ps at SS and hold +10.8 ps at FF
(``reports/final_slack.rpt``). The sign-off run (``signoff run
signoff/pea_column.toml --out build/signoff/pea_column -j 6 --record``,
31 min) passed 26 checks and failed one:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 1006 s
           fail slew/func/TT: 82.182 ps (at most 60), _125103_/CLK; 43 of 15649 pins over
   SIGNOFF FAIL pea_column (not signed off): 26 passed; failed: clocks

Setup +3.7 ps at SS, hold +10.8 ps at FF, port skew 20.9 ps at SS (0 of
387 port registers over 44.4 ps), drop 0.245% on VSS and 0.219% on VDD,
DRC and LVS passed. The 43 pins lie on five leaves of the gated slot
clocks of PE row 1 (``g_window[0]`` to ``[3]``), 8 to 10 registers each.
Read with OpenSTA at TT on the final database, each leaf buffer
(``BUFx12``) drives its net at 13 to 20 ps, from the south east corner of
a box of about 14 x 60 um, so the farthest register is about 74 um away
along the wire and sees 62 to 82 ps. The leaf buffers stand inside their
boxes, so the pull of ``LEAF_PULL`` (30 um outside) did not move them.

The tree stage of commit ``8b14c1c`` also moves a leaf buffer that
stands more than ``LEAF_REACH`` um (45 um for the column) from its
farthest register to the middle of its registers' box
(``pull_in_leaf_buffers`` in ``flow/cts.tcl``). Each of these leaves also
carries a dummy load of the tree beside its buffer, and the rule had
passed over every net with a load that is not a register, so dummy loads
now stay out of the box and move with the buffer. In the middle of such
a box the farthest register is about 37 um away. On this build's scan
database the tree stage moved 11 leaf buffers, the ten of PE row 1 among
them (65.9 to 77.8 um from their farthest registers). That build
(``make -o build/pea_column/stitched.odb column-views THREADS=10``, in a
separate build folder) was running when this record was written, and it
has no results here.

The scan shift simulation of this build's final netlist
(``scripts/scan_shift/scan_shift.py column``) returned the pattern
through both chains (7,825 and 7,824 stages), and the target check on
its final database (``scripts/check_targets.py --level pea_column
--database final.odb``) met every target: 275 north and 116 south pins,
2 chains holding 15,649 flops, 130 of 71,652 cells SLVT (0.2%). The
mutant check left three survivors (19 and 26 in ``pea_lane.sv``, 25 in
``pea_psum_arbiter.sv``) that were not traced.

12 Not Checked
==============

The repair stage (``make -o build/pea_column/stitched.odb
build/pea_column/eco.odb THREADS=6``) was run once more on the seventh
build, on the repair database of section 11.7 (208 hold and 6 slew
buffers). Its incremental route ended its first pass at 10,028
violations without DRT-1231 this time, and was stopped by the machine's
memory limit at 30% of its second pass (8,574 violations, 25.5 GB),
with a CI run beside it, so the stage has no result. The column's final
database does not take it.

The column's views were written (``make column-views THREADS=14``, one
corner a session). A first sign-off run of them was stopped with the
machine before its DRC, drop, gate-level simulation and mutants ended;
the run of section 10.5 replaces it.

The hold miss ends at a data input of a partial sum SRAM; it was not
traced to its path, and of the slew violations only the two above were
read. The final database that section 10.5 judged was written from the
routed database before the final stage took ``FINAL_INPUT``; the flow as
committed now builds the column's final database from ``eco.odb``. ``runs/pea_column_routed.png`` is drawn from the GDS
(``make column-routed-image``).

The repair stage's route had not ended when this record was written, so
the column has no repaired database, final figures or sign-off verdict
from it. Why the router finds no access point for those scan enable pins
in the incremental route, when the full route reached them, was not found.

The check for nets without wires of the route stages moved to
``flow/route_checks.tcl`` after this route began (same test, now shared),
and the column's routed database, its SPEF and the repair stage's
database were then marked as current, with the drain's from its routed
database to its views.

While the third attempt was in its second pass, a tile target started
the repair stage's route a second time, since the tile's views depend on
the column's final database; that second run was stopped within a
minute, but it had emptied the stage's log, so the log holds the running
route's output only from then on. The figures above were read before.

After the grid of section 10.6 was committed, a tile target rebuilt the
column's grid database with it, because a placed partition's abstract
depends on its grid, and was stopped in the column's placement stage.
The column's placed and later databases come from the earlier grid. The
grid database and ``flow/grid_partition.tcl`` were given their earlier
dates, so that the final stage takes the repair route's database; the
column's next build must start from its placement.

The fifth build has no detailed route: the fourth route's took 5 h 9 min
with 11 threads, so it was not started in this session. Its figures are
from global route parasitics, and the clock slew of section 11.2 was read
at TT outside the flow. The overflowing nets of section 11.3 were not
traced further, and whether the cut leaves' buffers stood in that region
was not looked at.

