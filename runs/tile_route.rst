=====================================
Tile from Placement to GDS
=====================================

1 Port Stages
=============

The placed tile missed setup by 348.8 ps on its ports (``runs/floorplan_aspect.rst``).
With the RTL that drives every tile output straight from a flop, the same
placement flow still left the east output stages far from their pins. The
flops of ``east_res`` landed in the north-east and south-east corners, 120 um
from their pins, and ``east_res_tready`` missed by 1,205 ps on its way to
them. Two causes were found in the layout.

- The east strip had no rows. It is 8.7 um wide between the drain's keep-out
  and the core edge, and the floorplan drops every row shorter than 14 um,
  so the only rows near the east pins were those of the north and south
  channels.
- A flop between its pin and the logic that feeds it lies on a chain whose
  wire length does not depend on where the flop sits, so the placer has no
  reason to pull it to the pin.

``flow/strip_tile.tcl`` now makes the rows of the east strip, and of the
channels between partitions, each with one tap at its east end. The
placement stage (``flow/place_tile.tcl``) finds the port stages by
connectivity: the flops that drive an output, the flops and gates that an
input reaches before its first flop, and nothing inside the partitions or
the reset synchronizers. It packs them into the rows nearest their pins at
half fill, in the order of their pins, and holds them there through global
placement. Fences were tried first, but the global placer diverged with
three fence regions and the legalizer could not fit a repair buffer beside
them (DPL-0017).

==============================  =============  =============
Figure (SS, placed, repaired)   Before         After
==============================  =============  =============
WNS (ps)                        -348.8         -39.1
TNS (ps)                        -23,123.6      -541.1
Failing endpoints               179            31
Failing port endpoints          94             0
==============================  =============  =============

Both columns were taken on the placed abstracts of the partitions. The 31
remaining endpoints are register inputs fed from the core reset stage,
whose net reaches every flop of the top.

2 Clock Trees
=============

``flow/cts_tile.tcl`` builds the trees. The SRAM and partition clock pins
are taken off before the tree. The SRAMs go back on the nearest register
leaf, and the partitions get a branch of their own from the clock port. The
builder's allowance for a hard block's insertion delay put several ns of
delay buffers on the trees, so it is switched off. Instead, buffers ahead of
the register tree or of the partition branch delay the earlier side until the
mean arrival at the top's flops meets that at the partitions' flops (pin
arrival plus the clock tree path of the view). ``axil_clk`` is then delayed
to the same mean. With fixed clusters (20 sinks within 25 um) the top's
arrivals spread from 600 to 1,011 ps. The builder's own clustering spread
them from 601 to 818 ps, and it is used. Clock buffers that the builder
placed over a partition were legalized up to 130 um away while the channels
had no rows, and 55 um away once they had.

The trees were built on the placed abstracts of the partitions, whose views
give the clock pin the bare clock net (2 pF) and a clock tree path of 5.4 ns.
Copies of those views were given a 2 fF clock pin and, as clock tree path,
the latency that the partitions' own clock tree stage reported (column 326
to 467 ps at SS and 199 to 278 ps at FF, drain 300 to 382 ps and 164 to
221 ps), and the copy rule of ``flow/tile.mk`` took them into the abstract
folders (``TILE_VIEWS_FROM`` naming the copies, ``VIEW_CORNERS="ss ff"``).
The figures below are estimates on those views. The register tree reached
the top's flops at a mean of 693.5 ps at SS against 701.6 ps at the
partitions' flops, so no buffer went ahead of either side, and
``axil_clk`` took 24 buffers. A first rule for the chain length, which
divided the gap by the delay of the first buffer, put 107 buffers on
``axil_clk``, because that buffer also relieves the port's weak driver and
shows almost no delay. The chain now grows by seven tenths of the remaining
gap at the delay that the round before measured.

Hold repair with buffers alone stopped at its allowance (RSZ-0060) after
7,337 buffers. With the kit's LVT delay cells freed for hold repair alone,
it inserted 4,537 and left 27 endpoints at FF, the worst at -16.4 ps.

Sign-off holds every register on a port path within 44 ps of its clock's
mean arrival. On the first tree 174 of the 604 port registers of ``clk`` lay
outside that window, from 135 ps before the mean to 113 ps after it. A pass
that gave early leaf groups a buffer and moved late ones up to the net that
feeds their leaf buffer oscillated over four rounds and left hold at FF at
-480.7 ps, so it was taken out again.

3 Channels
==========

3.1 Cause
---------

The first global route of the tile, with three rounds of congestion repair,
ended with an overflow of 72,791 (39,303 on M2, 14,652 on M4, 13,456 on M3),
97% of it in cells of the routing grid over the partitions beside the north
channel. Counting the nets that have a pin on each side of a vertical cut and
a pin in the band gave 656 at the west end of the channel, 595 over column 0,
548 over column 1 and 387 over column 2.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1138565        316188           27.77%            12 /  2 / 39303
   M4             1073954        235328           21.91%             6 /  1 / 14652
   M7             1074187         21087            1.96%             1 /  2 / 95
   Total          6479216       1045165           16.13%            28 / 15 / 72791

The channel registers of each column were meant to sit beside their
column, but the placer spread them, and four causes were found in turn.

- Synthesis merged the four copies of ``u_north_control`` and
  ``u_north_data``. The columns' broadcast pins share one net a bit
  (``column_row_data``, ``column_tpl_word`` and the others), driven by one
  register. Only the return registers, the weight valid bits and the south
  registers stay one copy a column. The merge is left as it is, because
  the broadcast bus runs the full length of the north channel either way,
  so the wire count at its west end does not change.
- With the registers packed above their columns, the placer still spread
  front end logic over the north channel above columns 0 and 1. A first
  route of that placement ended at 83,713.
- The north channel holds about 455 tracks after the quarter held back for
  the detailed router (M2 about 178 between the rails, M4 169 and M6 108
  beside the straps, over the 10.8 um from the columns' top edge to the die
  edge). With every register beside its pins, its west end still needs
  about 530: 310 broadcast bits, 60 returns, 4 weight valid bits and the
  drain's 127 north pins.
- Repair spaces the buffers of a long net along the straight line between
  its ends. Nets from the west region to the east strip and to the drain
  got a buffer over each partition, and the legalizer put every one in the
  channel beside it at mid-height, where no horizontal track leads on.

3.2 Fix
-------

``flow/ports_tile.tcl`` finds the channel registers from the partition
pins, forward from an output and back from an input, as it finds the port
stages from the tile's ports. ``flow/place_tile.tcl`` packs each column's
north and south copies at half fill into the rows right above and below the
column, side by side from the west in the order of the pins they serve, and
holds them there through global placement. Column 0 takes all merged
broadcast registers (678 cells), columns 1 to 3 only their returns (50
cells each) and every south copy 46 cells. The north channel is blocked for
global placement like the channels between partitions. The drain's own
registers (110 cells) stand at the foot of the channel between column 3 and
the drain, so that their inputs come along the south channel and their
outputs climb to the drain's north pins. Before legalization, a cell over
the partitions whose pins lie mostly side by side moves to the middle of
the nearer of the north and south channels (1,596 cells).

3.3 Figures
-----------

Each step was judged by a trial global route of the placed tile, with a
quarter of M2 to M6 held back and 5 or 30 rounds of congestion repair. The cut counts are taken in the north band as above, and the last
column is over column 3. The first row is the full flow's route on the
first tree.

===================================  =====  =====  =====  =====  =====  ========  ===========
Placement                            West   Col 0  Col 1  Col 2  Col 3  Rounds    Overflow
===================================  =====  =====  =====  =====  =====  ========  ===========
first placement, after the tree      656    595    548    387           3         72,791
registers packed by their pins       599    557    528    401    225    30        83,713
north channel blocked                681    429    403    429    291    5         34,630
drain registers at channel 4         362    379    374    363    186    5         12,062
drain registers at channel 4         362    379    374    363    186    30        533
buffers moved off the partitions     384    401    387    366    187    30        734
===================================  =====  =====  =====  =====  =====  ========  ===========

The last two routes leave 227 and 266 on M2, 246 and 99 on M4, 40 and 357
on M6, and no more than 13 on any other layer. What remains lies at the
west end of the north band, where the broadcast registers take their
inputs from the front end past the instruction store, and in a few nets
between the west region and the channel between columns 0 and 1. The south
band then carries 176 nets at its west end and 360 over column 3. The last
row is the placement of the run below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1138268        285424           25.08%             2 /  0 / 266
   M4             1073954        211729           19.71%             4 /  0 / 99
   M6              733404        104934           14.31%             2 /  0 / 357
   Total          6478919        978176           15.10%             8 /  1 / 734

The full flow of that placement (``make tile-grt``) gave the figures below
at SS in ``func`` and for hold at FF with ``scan_en`` free. The placement
slack is before timing repair.

==============================  =============  =============  =============
Figure                          Placement      Repair         Clock tree
==============================  =============  =============  =============
Setup WNS (ps)                  -291.5         -220.3
Setup TNS (ps)                  -9,040.8       -529.7
Hold WNS at FF (ps)                                           -16.4
Hold endpoints failing at FF                                  27
Cells                           26,385         26,440         32,954
Cell area (um2)                 3,942.5        3,987.3        4,770.5
==============================  =============  =============  =============

The worst path after repair ends at the drain's ``rst_n`` (required at
172.4 ps), because the placed drain's view times its unbuffered reset net,
and the next are register inputs of the top at -25.9 ps.

Global route of that tree (``flow/grt.tcl``) was stopped in its first
series of 30 rounds of congestion repair, at round 21 after 25 minutes. A
trial route of the same database with 10 rounds a series ended each series
with overflow, and each time the router took the non-default rule off one
net and began again (GRT-0273), three times before it was stopped. The
first two nets joined buffers of the clock tree stage's setup repair (SLVT,
``BUFx6f``), again one in each channel between partitions at mid-height,
from x 164 to 257 um, and the third was ``clk``. The cells in those channels
away from their ends, clock buffers included, grew from 57 after placement
to 181 after the clock tree stage, which repairs and legalizes without the
move of section 3.2.

4 Global Route
==============

4.1 Cause
---------

A second reading of the trial route that ended at 734 (section 3.3)
found that 500 of its overflow came from three nets alone, each routed
straight across column 0 at mid-height, where the partition leaves no
track. Every one of them joined a cell at mid-height in the west region
to a repair buffer at mid-height in the channel between columns 0 and 1.
Such a net stays within the partitions' height and spans a partition, so
no horizontal path lies inside its bounding box, and the router overflowed
it rather than detour through the north or south channel. The remaining
232 lay in the north band at no more than one track an edge.

The clock tree stage made more of these nets. The builder spans all of
the top's flops with one tree, so its upper levels stood at the centres of
sinks in the north and south channels, that is at mid-height between
partitions. On the tree of run 5, 41 cells were stranded in this way: 16
clock buffers, 6 dummy loads of the tree, 18 buffers of long-wire repair
and one placement buffer. The builder also gave 38 clock nets a
double-spacing rule, and the router took it off one net at a time under
congestion and began its rounds again (GRT-0273).

Finally, the partitions' global route stage holds back 45% of M2 and 20%
of M4 to M6. In the tile, M2 to M6 have tracks only in the channels, the
west region and the east strip, and the trial routes with a quarter held
back already overflowed the north channel by one or two tracks an edge.

4.2 Fix
-------

A cell beside the partitions with a net that stays within their height
and spans one of them now moves to the middle of the nearer of the north
and south channels before it is legalized (``move_stranded_cells`` in
``flow/ports_tile.tcl``). Placement checks the legal positions once more,
the clock tree stage moves such cells before each legalization, and the
new global route stage moves them before the route and after each repair.

Moving the clock buffers of the one tree was tried first (run 6). It
raised the mean arrival at the top's flops at SS from 693.5 to 802.3 ps,
the latest to 1,014.6 ps, and left hold at -414.6 ps at FF after global
route, so the tree was built anew. ``flow/cts_tile.tcl`` now splits the
clock of the top's flops into four regions, the west region, the north
channel, the south channel and the east strip, each with a root buffer of
its own. The channel roots stand at the west ends of their channels, and
the east strip is fed by two buffers along the south channel. The builder
makes a tree below each root alone (``-clk_nets``), and buffers ahead of
the earlier roots bring every region's mean arrival to that of the
latest, before the whole is balanced against the partitions as before.

``flow/grt_tile.tcl`` is the tile's global route stage, with the rule for
``grt.odb`` in ``flow/tile.mk``. It takes the non-default rules off before
the route, reads the constraints again once the routed clock wires have
moved the registers' mean arrival, repairs slew, setup and hold, and then
repairs hold again in up to three rounds, as the partitions' hold stage
does. The rounds may cost setup (section 4.3). The stage fails if the
route leaves any overflow, by the total of the router's own congestion
table. That check was run on the logs of earlier routes. It gave 0 for
the column's global route, 734 and 83,713 for two trial routes of the
tile, and stopped with an error on a log without a table. The layers held back follow from the north
channel's tracks over its 10.8 um height, as listed below. M4 and M6 carry
only long straight wires in the channels, which the detailed router packs
closely, and M2 keeps a quarter for the pins of the packed registers.

=======  ==========  ==========  ===========  ==========
Layer    Pitch (um)  Tracks      Held back    Left
=======  ==========  ==========  ===========  ==========
M2       0.039       237         25%          178
M4       0.048       225         10%          202
M6       0.064       143         10%          129
Total                605                      509
=======  ==========  ==========  ===========  ==========

M2 counts the tracks between the rails, and M6 those beside the straps.
About 400 nets cross the channel at the west end of column 0. M3 keeps a
quarter and M5 a fifth.

4.3 Figures
-----------

Every run below went from the placement of section 3 through
``make tile-grt`` (or ``make tile-route``) on the placed abstracts with
the scratch views of section 2. Placement changed in one cell, which the
new check moved. Its WNS and TNS were -291.5 ps and -9,130.9 ps before
repair (-9,040.8 ps in run 5) and -220.3 ps and -529.7 ps after it, as in
run 5. Run 6 kept one
clock tree and moved its stranded buffers, run 7 built the regional
trees, run 8 read the constraints again after the route, and run 9 let
the hold rounds cost setup. Global route ended without overflow in every
run, after 8 min 35 s in run 6 and about 3 min in the others, with no
restart.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1138255        265100           23.29%             0 /  0 /  0
   M4             1205166        232183           19.27%             0 /  0 /  0
   M6              950735        123635           13.00%             0 /  0 /  0
   Total          6837012        960907           14.05%             0 /  0 /  0

The table gives the global route stage's figures at SS in ``func`` and
for hold at FF with ``scan_en`` free. The stage of run 5 (section 3.3)
did not end, and its overflow is that of the trial route of its
placement. Run 6 was stopped in its setup repair, so its figures are
those right after the route. The second column leaves out
``u_drain/rst_n``, whose required time comes from the placed drain's
unbuffered reset net (section 3.3).

=======  ==========  ==========  ===========  ==========  =========  ==========  ========
Run      WNS (ps)    Next (ps)   TNS (ps)     Failing     Hold (ps)  Overflow    Cells
=======  ==========  ==========  ===========  ==========  =========  ==========  ========
5        not ended                                                   734
6        -568.1                  -274,806.1   2,581       -414.6     0
7        -308.6      -141.2      -45,170.1    832         10.0       0           33,010
8        -281.4      -162.0      -13,456.8    348         -30.9      0           32,877
9        -281.4      -223.6      -43,489.1    416         8.1        0           32,880
=======  ==========  ==========  ===========  ==========  =========  ==========  ========

The regional trees met the partitions' mean arrival within 5 ps at SS
(731.8 ps against 715.1 ps, with one buffer on the partition branch), and
the clock tree stage left hold at -53.7 ps at FF after 4,135 buffers,
against 4,537 buffers and -16.4 ps on the one tree of run 5. After global
route the regions' mean arrivals at SS were 760 ps in the west, 801 ps in
the north channel (913 ps at the latest), 740 ps in the south channel and
722 ps in the east strip, and the partitions' clock pins lay from 248 ps
(column 0) to 428 ps (drain).

Reading the constraints again after the route cut the total of run 7 by
two thirds, because the port budgets count from a register at the mean
arrival, which had been chosen before any wire was known. It also showed
a hold miss at the east strip's input stages. The east strip's trunk is
mostly wire and the other regions' delay chains are cells, so the two
scale apart between corners. The east strip's mean arrival at SS lies
38 ps before the west region's, while its input registers are clocked
77 ps after the west reference register at FF, and hold repair would not
touch those paths without costing setup.

.. code-block:: text

                   11.1    1.0  398.7 ^ _44715_/CLK (SDFHx1_ASAP7_75t_L)
                           0.0  398.7 v input external delay
        1    0.8    5.4    1.2  400.0 v east_pass_tready (in)
                   11.4    0.7  457.6 v _44099_/D (SDFHx1_ASAP7_75t_L)
                   14.9    1.6  475.2 ^ _44099_/CLK (SDFHx1_ASAP7_75t_L)
                                -30.9   slack (VIOLATED)

The rounds of run 9 met hold at FF (8.1 ps) by resizing two cells, and
the total grew back to -43,489.1 ps. The endpoints that miss setup in run
9 are counted below by region and by slack, from the same database with
the constraints read again (385 endpoints, -40,098.9 ps in all).

==============  ==========  ==========  ==========  ==========
Region          Below -200  -200..-100  -100..-44   -44..0
==============  ==========  ==========  ==========  ==========
East strip      90          43          147         1
Partition pins  1                       2           29
West region                             13          43
North channel                                       12
South channel                           4
==============  ==========  ==========  ==========  ==========

Apart from the drain's reset pin, every miss beyond 100 ps lies in the
east strip. The worst of them runs from ``east_pass_tready`` to
``_44148_``. Its budget counts from a register of the west region, which
is clocked 118 ps after the east strip's register at SS, and the input
carries 170 ps of hold delay cells, which hold at FF needs because there
the east strip is clocked 77 ps after that reference. Two more paths were
traced in run 7, one from the east strip through the front end and back
(``_44157_`` to ``_44150_``, -114.4 ps), whose placement buffers take
about 94 ps each, and one from the north channel's latest registers into
the west region (-110.5 ps at ``_45918_``).

.. code-block:: text

                 742.4  742.4   clock network delay (propagated)
                 506.8 1249.2 v input external delay
       1    0.7   77.6 1330.1 v hold19282/Y (HB4xp67_ASAP7_75t_L)
       1    2.3   92.1 1443.4 v hold19283/Y (HB4xp67_ASAP7_75t_L)
                 624.7 1513.5   clock network delay (propagated)
                       -213.5   slack (VIOLATED)

5 Detailed Route
================

The detailed route stage (``flow/route_tile.tcl``) first stopped at once
with DRT-0509, because this version of the router no longer takes
``-bottom_routing_layer``. The flags were removed, and the router takes
M2 to M7 from the layers that the design is loaded with.

Detailed route (``make tile-route``) was then started on the database of
run 9, whose global route had no overflow, with three threads. Pin access
took 8 min 3 s and track assignment 35 s. The first pass had reached 10%
after 7 min 28 s without a violation, but the router's memory had grown
from 1.4 GB to 10.3 GB, above the 8 GB allowed to this run beside the
partitions' routes, so it was stopped there.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:07:28, memory = 10316.03 (MB).

A second start with two threads reached the first pass after 12 min of
pin access and track assignment, and its memory grew from 1.3 GB to
8.1 GB in the next 8 min, before the 10% mark, so it was stopped as well.
The memory grew by about 1.2 GB a minute with three threads and 0.85 GB
a minute with two, so fewer threads only slow its growth. At the pace of
the three-thread start the first pass alone would take about 75 minutes,
so the tile's detailed route needs a machine that the partitions' routes
do not share.

Detailed route was run a third time on the same database with eight
threads, once the partitions' routes had ended (``make tile-route
THREADS=8`` with the scratch views). It ended with no violation and no
antenna violation after seven passes, in 1 h 8 min with pin access, at a
peak of 16.1 GB.

==========  ===============  ===============
Pass        Time (min)       Violations left
==========  ===============  ===============
0           23.3             10,948
1           25.9             1,537
2           8.2              1,014
3           4.6              26
4           1.3              6
5           0.7              6
6           4.6              0
==========  ===============  ===============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:54:09, elapsed time = 01:08:38, memory = 14136.69 (MB), peak = 16088.69 (MB)
   [INFO ANT-0002] Found 0 net violations.

The final database (fill, extraction, ``flow/final.tcl``) gave the slack
below, again on the scratch views. Setup is at SS in ``func``. The misses
lie where the global route left them, and the route added hold misses at
both corners (171 endpoints at FF, 220 at SS).

.. code-block:: text

   corner      setup WNS      setup TNS    failing     hold WNS       hold TNS    failing
   ss             -313.5       -78511.5        687        -36.3        -4238.7        220
   ff                1.6            0.0          0        -11.1         -628.7        171

Read again in a session of its own with the extracted parasitics, the
worst setup endpoints are the east strip's registers (``_44148_/D`` at
-313.5 ps, and the next 29 within 8 ps of it), and the worst hold misses
at FF are the east strip's outputs (``east_res_tdata[8]`` at -11.1 ps,
then other bits of ``east_res_tdata`` and ``east_pass_tdata``). Both point
to the east strip's clock of section 4.3 again.

.. code-block:: text

   _44148_/D (SDFHx1_ASAP7_75t_L)       1400.6 1714.1 -313.5 (VIOLATED)
   _44139_/D (SDFHx1_ASAP7_75t_L)       1400.9 1713.2 -312.3 (VIOLATED)
   east_res_tdata[8] (output)            445.0  433.9  -11.1 (VIOLATED)
   east_pass_tdata[116] (output)         445.0  435.0  -10.0 (VIOLATED)

The GDS of the tile needs the partitions' layouts, and the column has
none, so ``runs/pea_tile_routed.png`` was drawn from a stream of the
tile's own cells and wires, with the partitions and SRAMs left as empty
cells.

6 Clock Spines
==============

6.1 Cause
---------

The extracted arrivals of the routed tile of section 5, by region
(``_clk`` registers of the top, mean at SS and FF, each corner read in a
session of its own with ``final.spef``), show the east strip's clock
scaling apart from the others. The global route figures of the same run
differ from the extracted ones by up to 60 ps in the east strip.

==========  ===========  ===========  ===========  ===========
Region      SS grt (ps)  SS ext (ps)  FF grt (ps)  FF ext (ps)
==========  ===========  ===========  ===========  ===========
West        748.8        730.0        445.5        435.6
South       730.8        717.8        460.4        455.3
East        710.7        651.0        474.9        435.4
North       769.3        779.2        478.9        485.0
==========  ===========  ===========  ===========  ===========

The clock port lies at the north-west corner, and the east strip was fed
by two trunk buffers along the south channel, 766 um of wire in three
spans. A span of 230 um is mostly wire, whose delay stays the same
between corners while the cells of the west region's delay chain speed
up at FF. The tree stage's estimate of the east strip's mean arrival at
SS (728.1 ps) was also 77.1 ps above the extracted one.

6.2 Fix
-------

``flow/cts_tile.tcl`` now feeds the south and east roots from spines of
root buffers (``BUFx12``) placed every 40 um from the clock port: down
the west region to the south channel's west end (7 buffers over 294 um),
and along the north channel to the middle of the east strip (15 buffers
over 631 um), which is shorter than the way along the south channel. A
stage is then about 30 ps of cell and 4 ps of wire at SS. The east root
also stands in the middle of its strip instead of at its south end, where
the legalizer had moved it 79 um. A first trial fed both roots from one
spine along the south channel (19 buffers) and put the east strip's mean
arrival at 960 ps at SS, so the other regions got up to 24 delay
buffers. It was stopped after global route.

6.3 Figures
-----------

Run 10 rebuilt the clock tree and global route stages (``make tile-grt
TILE_VIEWS_FROM=``) from the placement of run 9, on the same placed
abstracts and scratch views. The region means below come from the
databases of each stage, with the clocks propagated, at SS and FF in
sessions of their own (placement estimate for the tree stage, global
route estimate after it).

==========  ==========  ==========  ==========  ==========
Region      SS tree     SS grt      FF tree     FF grt
==========  ==========  ==========  ==========  ==========
West        791.9       811.8       476.8       482.4
South       787.0       819.9       490.4       506.1
East        783.6       853.0       477.6       519.9
North       785.9       830.1       483.9       510.9
==========  ==========  ==========  ==========  ==========

After global route the east strip lies 41.2 ps after the west region at
SS and 37.5 ps after it at FF. In run 9 it lay 38.1 ps before it at SS
and 29.4 ps after it at FF. The gap between corners fell from 67.5 ps to
3.7 ps, and what remains is an offset of the same sign at both corners:
every region arrived 20 to 70 ps later after global route than the tree
stage estimated, the east strip the most. The partitions' clock pins are
reached from 233.2 ps (column 0) to 423.1 ps (drain) at SS on the tree
stage's database, as before.

The tree stage delayed the west region by 17 buffers, the north channel
by 17 and the south channel by 6 to meet the east strip at 783.8 ps, the
partition branch by 3 and ``axil_clk`` by 28. The global route stage
ended without overflow and with hold met at FF (+6.5 ps with
``scan_en`` free) after one round, and with setup at SS in ``func`` at
-297.7 ps and -79,252.5 ps over 681 endpoints, against -281.4 ps and
-43,489.1 ps over 416 endpoints in run 9. The misses at SS, counted on
that database with the constraints read again (670 endpoints), are
listed below.

==============  ==========  ==========  ==========  ==========
Region          Below -200  -200..-100  -100..-44   -44..0
==============  ==========  ==========  ==========  ==========
East strip      264         16          1
Partition pins  1           1           6           57
West region                             33          271
North channel                           3           10
South channel                                       7
==============  ==========  ==========  ==========  ==========

6.4 Stand-in Views
------------------

The worst east strip path runs from ``east_res_tready`` to ``_43787_``
(-273.0 ps) through three of the kit's hold delay cells (332 ps at SS),
which the tree stage put on a gate shared with the path from the drain's
``out_tdata`` outputs. At FF that path leaves the drain 68.6 ps after its
clock pin in the scratch view, which was made from the placed drain,
while the drain's routed view gives 216.8 ps for the same arc, because
it includes the drain's own clock tree. The hold cells on the paths from
the partitions' outputs are therefore an artefact of the scratch views,
and they cost the east strip's input paths their setup. The tile is
to be built again on the routed views of both partitions.

.. code-block:: text

     1   68.6  334.4 ^ u_drain/out_tdata[56] (pea_drain)
     1   32.3  366.6 ^ hold18875/Y (HB4xp67_ASAP7_75t_L)
     1   33.1  399.8 ^ hold16981/Y (HB4xp67_ASAP7_75t_L)
     1   34.1  433.9 ^ hold15192/Y (HB4xp67_ASAP7_75t_L)
     1   33.7  467.6 ^ hold14669/Y (HB4xp67_ASAP7_75t_L)
     2   37.1  504.7 ^ hold15193/Y (HB4xp67_ASAP7_75t_L)

7 Routed Partition Views
========================

7.1 Runs
--------

The tile was built again from its floorplan on the routed views of both
partitions (``make tile-grt THREADS=4``): the column's views of its fourth
route (written at 04:33) and the drain's views of the flow of commit
``acae371``. The placement checks passed (section 8). The clock tree stage
measured the regions' mean arrivals at SS before balancing as below, and
put buffers ahead of the earlier roots.

=======  ==================  ==============  ==================
Region   Mean arrival (ps)   Buffers ahead   After (ps)
=======  ==================  ==============  ==================
west     379.5               17              772.9
north    421.7               16              790.9
south    624.0               7               790.6
east     780.3               0               780.3
=======  ==================  ==============  ==================

The mean arrival at the top's ``clk`` flops was then 776.9 ps against
670.7 ps at the partitions' flops, so five buffers went ahead of the
partition branch (786.3 ps), and 27 ahead of ``axil_clk`` (773.2 ps).
Hold repair in the tree stage found 1,552 endpoints below the margin and
inserted 449 hold buffers. The stage ended at -726.0 ps of setup at SS in
``func`` and -2.1 ps of hold at FF.

The global route stage then stopped with an overflow of 5,916, after 30
rounds of congestion repair in 21 min; run 10 on the placed views had
none.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1091125        276509           25.34%             3 /  0 / 3750
   M3             1339783        257689           19.23%             0 /  2 / 684
   M4             1161296        251729           21.68%             4 /  0 / 1189
   M5             1038754        132311           12.74%             0 /  2 / 82
   M6              920771        127997           13.90%             4 /  0 / 140
   M7             1045264         24220            2.32%             0 /  1 / 71
   Total          6596993       1070455           16.23%            11 /  5 / 5916

   Slack after global route, func
   corner      setup WNS      setup TNS    failing     hold WNS       hold TNS    failing
   ss            -1359.8      -213529.7       1196       -203.8       -31017.5        413
   ff            -1033.9       -51813.3        171       -227.8       -57793.0        749

The slack above comes from wires that cross blocked cells and is not a
figure of the design.

7.2 Cause
---------

The congestion report was counted by place. 4,716 of the overflow is
horizontal in cells over the partitions, where the partitions leave no
track on M2 to M6, and 5,784 of the 5,916 lie between x = 50 and 150 um, that is at the west end of the north channel and over
column 0. 801 nets had an edge in overflow; each of the worst eight appears in 156
to 167 overflowed cells, as the router took them straight across
column 0 when the channel was full.

Counting on the tree's database the nets that cross a vertical cut and
have a pin in the north band (above the partitions' top edge) gave 589 at
x = 60 um, 488 at 80, 427 at 100 and about 390 over columns 1 and 2,
against 509 tracks left after the layers held back (section 4.2) and
about 400 nets at the west end of column 0 on the placed views. Of the
489 at x = 80 um, 194 join front end logic to placement buffers, 77 and
49 join column pins to placement buffers and logic, and 72 join the
sequencer's instruction store (``fakeram_256x64``) to logic. Between x = 50 and 150 um the north band
holds 516 logic cells, 376 flops, 281 placement buffers and 227 hold
buffers; 360 of the 449 hold buffers of the tree stage stand in the north
band west of x = 150 um. Traced forward through their chains, the hold
buffers feed the top's own flops and logic (565 flops, 803 logic inputs)
and the sequencer SRAM's write data (49), not the partitions.

The column's placed abstract (``flow/abstract.tcl`` on its placement
database, written again for this comparison) and its routed view block
M1 to M6 over the whole partition alike; only the margin at the west and
east edges differs (0.864 um against 0.133 um), and the pins are the
same. So the views' own shapes do not explain the overflow; the routed
views' timing does, through the hold repair and the placement that it
drove into the north band.

The tree's timing was read at SS from the tree database, with the
constraints read again once the clocks were propagated, as the stages
do. The worst setup path (-254.4 ps) runs from a north channel register
clocked at 981.6 ps to a west region register clocked at 695.9 ps: that
north leaf carries a long-wire buffer of the repair (75.4 ps) and its
leaf buffer drives 35.2 fF (152.5 ps). The drain's reset input misses by
87.8 ps, because the drain's clock pin is reached through four long-wire
buffers of the partition branch with a slew of 234.7 ps, which gives its
view a setup time of 192.2 ps there.

The tree's arrivals were read with ``scripts/tile_regions.tcl`` on the
tree database at SS and FF (ps).

===============  =========  =================  =================
Sinks            Count      SS mean (min-max)  FF mean (min-max)
===============  =========  =================  =================
west region      3,154      775.7 (757-804)    470.3 (458-492)
north channel    438        793.7 (760-892)    500.6 (470-579)
south channel    373        790.5 (763-806)    495.8 (473-507)
east strip       426        779.7 (770-829)    481.2 (472-520)
===============  =========  =================  =================

=============  ==================  ==================
Clock pin      SS (ps)             FF (ps)
=============  ==================  ==================
``u_column0``  261.4               162.3
``u_column1``  323.5               213.8
``u_column2``  385.5               265.2
``u_column3``  470.5               338.5
``u_drain``    503.4               371.4
=============  ==================  ==================

The partition branch is one chain of four long-wire buffers along the
north channel from its root at the west end, each partition's clock pin
hanging one buffer further east, so the partitions' clock pins lie
242 ps apart at SS, column 0 earliest, while the balancing of section 6
evens out only their mean. Column 0's outputs are then launched about
200 ps before the north channel registers that take them, and the
west region and north channel registers that exchange data differ by up
to about 100 ps at FF. Six of the hold buffered paths in the north band
were read at FF: launch clocks at 426 to 464 ps and capture clocks at
487 to 544 ps, one of them from ``u_column0``. The partition branch needs
equal delay to every partition's clock pin, and the top's registers that
exchange data across regions need a common tree, before hold repair can
leave the north channel free.

7.3 Trial
---------

One trial route of the tree's database (``build/tile_scratch``, not in
the flow) held back less of each layer in the north and south bands
(``set_global_routing_region_adjustment``: M2, M3 and M5 10%, M4 and M6
none) and ran 60 rounds of congestion repair. It ended at an overflow of
693 after 2 h 46 min, but its congestion table listed about 100 times the
resources on M2 to M6 (100,511,442 on M2), so the region setting is not
understood and the trial was not kept.

7.4 Balanced Partition Branch
-----------------------------

``flow/cts_tile.tcl`` now puts buffers ahead of each partition's clock
pin until its flops (pin arrival and the view's insertion delay) arrive
with the latest partition's, before the partitions are balanced against
the top's flops. The tree stage was run again from the same stitched
database (``make tile-grt TILE_VIEWS_FROM=``, which keeps the routed
views already copied).

=============  ===============  ========  ===============
Partition      Flops before     Buffers   Flops after
=============  ===============  ========  ===============
``u_column0``  581.9            9         788.7
``u_column1``  644.0            7         786.9
``u_column2``  705.9            5         784.7
``u_column3``  790.9            3         783.3
``u_drain``    630.7            9         788.4
=============  ===============  ========  ===============

The partitions' flops then lay at 785.0 ps on the mean against 776.9 ps
at the top's flops, so the register side took no buffer. Hold repair in
the tree stage found 1,627 endpoints and inserted 344 hold buffers
(449 before), 200 of them in the north band between x = 50 and 150 um
(227 before), and the stage ended at -646.6 ps of setup at SS (-726.0
before) and -1.5 ps of hold at FF. The crossing count at x = 80 um stayed
at 487, and global route overflowed by 6,135 (M2 4,058, M6 668, M3 693,
M4 584), with setup at SS of -1,015.6 ps on the overflowed wires. The
partitions' branch is kept; the channel needs its logic and buffers
moved, which the tree does not decide: 516 logic cells, 376 flops and
275 placement buffers stand in the north band between x = 50 and 150 um
on this tree's database (281 placement buffers on the last).

8 Broadcast Registers
=====================

8.1 Cause
---------

The north stage of each column is found from the column's north pins,
back through at most four gates to the first flops. Counted on the
tile's database after the power grid (``grid.odb``), every column's
north stage reaches 678 cells: 50 of its own and 628 that all four
columns reach, the registers of the row, instruction and weight
broadcasts with their gates. The placement stage gave each cell to the
first stage that reached it, so all 628 were packed in 15 rows over
column 0 (``Stage column0_north 678 cells`` in the placement log, 50 for
each other column), and their inputs from the front end crossed the
channel's west end beside the buses. The 376 flops and 516 logic cells
of section 7.2 in the north band between x = 50 and 150 um were mostly
these.

8.2 Fix
-------

``flow/place_tile.tcl`` now finds the cells that the stages of more than
one partition reach and leaves them to the placer, which keeps them out
of the north channel (blocked during global placement) and puts them in
the west region. Each column's stage keeps its own 50 cells. The tree
stage then puts the broadcast registers on the west region's tree.

The global route stage (``flow/grt_tile.tcl``) also holds back a
twentieth of M4 and M6 instead of a tenth, spreads the large buffers of
the north channel (padding of ten sites on each side, 403 cells), and
gives the router 80 rounds instead of 30. The reasons follow from the
runs below.

8.3 Figures
-----------

The tile was built again from its placement (``make tile-grt
TILE_VIEWS_FROM= THREADS=4``) on the same routed views as section 7. The
placement log gave ``Cells reached from several partitions, left to the
placer: 628``. In the north band (above the partitions) the cells between
x = 50 and 150 um were counted on each database by hand, with the same
script for the databases of section 7.4 (kept from that run) and the new
ones. Buffers are all buffer cells apart from the tree's and the hold
buffers (``hold*``).

===================  ==========  ==========  ==========  ============
Database             Logic       Flops       Buffers     Hold buffers
===================  ==========  ==========  ==========  ============
placed, section 7.4  516         376         332
placed, now          212         69          346
tree, section 7.4    516         376         502         200
tree, now            212         69          477         80
===================  ==========  ==========  ==========  ============

The nets with a pin in the north band that cross a vertical cut through
the channel were counted on the tree database: 425 at x = 70 um, 429 at
80 and 100, 372 at 120, and 363 to 394 over columns 1 to 3 (487 at
x = 80 um in section 7.4). At x = 80 um, 169 of them run from a repair
buffer to a repair buffer and 155 from a repair buffer to column 0 and
on, that is the broadcast buses themselves, so the channel's load is
now mostly its own buses.

The placement's setup at SS after repair was -57.2 ps (-328.5 ps in
all). The tree stage inserted 477 hold buffers for 1,327 endpoints and
ended at -648.3 ps of setup at SS in ``func`` (4,008 endpoints) and
-4.1 ps of hold at FF. Read again with the constraints loaded after the
clocks were propagated, as the later stages do, the tree's worst setup
at SS is -206.5 ps and its total -35,635.7 ps; 555 of the endpoints
below -200 ps are input port paths into the east strip and the west
region. The regions' mean arrivals at SS were 783.5 ps (west), 797.9
(north), 774.3 (south) and 781.9 (east), and at FF 479.7, 502.6, 489.6 and
485.8 ps (``scripts/tile_regions.tcl``).

Three global routes were run from this tree:

=====  ===========================================  ========  ==========
Run    Change                                       Rounds    Overflow
=====  ===========================================  ========  ==========
1      none (M4 and M6 a tenth held back)           30        171
2      M4 and M6 a twentieth held back              50        15
3      large buffers spread in the north channel    80        0
=====  ===========================================  ========  ==========

In run 1, 156 of the 171 lay on one net, ``column_cfg_kernel3[0]``, from
the west region (22.2, 233.7 um) to column 0's pin at (113.7, 263.5 um),
which found no track at the channel's west end and crossed column 0 at
y = 162 um. In run 2 the 15 lay on the channel's full height at
x = 87.2 and 92.9 um, the two M5 strap columns (with the stacked vias of
the rails) beside 30 of the repair's large buffers, which stood within
12 um of each other because repair buffers every bus at the same
distance from its driver. Run 3 ended without overflow after 73 rounds.

9 Not Checked
=============

Every figure in this record comes from the placed abstracts of the
partitions with the stand-in clock figures of section 2, so each is an
estimate, and the reset pin of the drain misses by 281.4 ps because of
that view. Setup at SS in ``func`` was not met (-223.6 ps after the reset
pin, against the goal of -44 ps), and only one of the 90 misses beyond
-200 ps was traced to its path. The cause of the router's memory growth
was not looked into. The tile's GDS and sign-off run were not started,
and the routed views of the partitions were not used. The drain's were written at 19:40, and the column's final database
did not exist by the end of this run. The track counts of section 4.2 come
from the pitches, the rails and the straps, not from the router. The
trial routes of section 3.3 were not repeated with the layers held back
as in section 4.2, so the share of the overflow that each fix removed is
not known. Three comments of ``flow/grt_tile.tcl`` were reworded after
run 9, and the box around the partitions became the procedure
``partition_zone``, which gave the same box on the tree's database. The
databases of the placement to global route stages were then marked as
current, so the route and the final database above come from the
databases of run 9.
After run 10, one comment of ``flow/grt_tile.tcl`` (on the east strip's
trunk) was reworded and its global route database marked as current
again, and the region test of ``flow/cts_tile.tcl`` became the procedure
``clock_region`` of ``flow/ports_tile.tcl``, shared with the measuring
script, after which the databases from placement to global route were
marked as current. The region means of section 6 come from
``scripts/tile_regions.tcl``, run by hand on each database, and are not
part of the flow. Run 10's clock tree and global route databases replace
those of run 9, whose routed and final databases were kept until the
route of run 10.

With the column's routed views written, the tile's rebuild on the routed
views of both partitions (``make tile-grt``) first stopped in its
placement checks: the routed views give each partition's ``scan_en`` a
setup and hold check, which ``func`` holds at 0, so the check found five
endpoints without a setup check. ``flow/checks.tcl`` now times a
partition's ``scan_en`` in shift, as it does the flops' scan inputs, and
the rebuild passed its placement checks. The partitions hold no block
with a ``scan_en`` pin, so the change leaves their checks as they were,
and their databases were marked as current after it.

The rebuild of section 7 was stopped by the machine after scan
stitching and started again from its stitched database. Its tree and
global route ran on the column's views of the fourth route, written
before the column's repair stage, so they are not the column's final
views. The cause of the 1,552 hold endpoints of the tree stage was not
traced beyond the loads of the hold buffers, and run 10's tree database,
which the rebuild replaced, was not counted the same way, so the growth
from about 400 to 488 nets at the west end of column 0 is not split by
cause. The global route of section 7 has no routed, final or sign-off
stage. The drain's final database and views were marked as current after
``flow/final.tcl`` gained the choice of its input database (the drain
keeps its routed database), and the tile's databases from the floorplan
to the tree after that, and again once the route stages' check for nets
without wires moved to ``flow/route_checks.tcl``.
