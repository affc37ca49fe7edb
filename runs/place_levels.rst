=====================================
First Placement of the Three Levels
=====================================

1 Runs
======

Every level was taken from its RTL at ``LANES`` = 2 through synthesis,
floorplan, power grid, placement, setup repair and the placed report, with
``make column-report``, ``make drain-report`` and ``make tile-report``. The
tile read the partitions as abstract views (``make column-abstract`` and
``make drain-abstract``) of their placed databases. Timing is at SS with the
5% derates of the constraints and 10% on the SRAM views, with ideal clocks and
parasitics estimated from placement. Every figure that rests on an SRAM view
is an estimate, because the views are typical-only.

2 Outlines
==========

The outlines in ``flow/floorplan.mk`` come from ``make outline``, which keeps
the plan's column height of 181.44 um and sizes each partition to its
utilization (cells and macros over the core). The synthesis it read is
listed in the file. The tile height follows from two channels of 10.8 um, and
its width from the west region (its cells and macros at 50%), four columns,
the drain, channels of 11.664 um and an east strip of the same width. The
outlines and utilizations are below, with the plan's first sizes beside them.

==============  =============  ==============  =============  ===============
Level           Die (um)       Core util.      Placed util.   Plan (um)
==============  =============  ==============  =============  ===============
pea_column      123.552 x      53.0%           58.3%          62 x 182
                181.44
pea_drain       85.536 x       53.8%           55.9%          64 x 182
                181.44
pea_tile        722.304 x      \-              78.3%          440 x 206
                203.04
==============  =============  ==============  =============  ===============

The tile comes to 3.56 to 1, not the 2 to 1 of the requirements, because the
column is twice the plan's width at the plan's height. Keeping 2 to 1 at this
size would need columns about a third taller and a quarter narrower.

3 Figures
=========

The synthesized and placed figures are below. Synthesized counts include
synthesis buffers, which the floorplan removes, and exclude macros.

===========================  ============  ============  ============
Figure                       pea_column    pea_drain     pea_tile
===========================  ============  ============  ============
Cells after synthesis        67,126        38,813        24,990
Flops                        15,649        4,202         4,490
Cells after repair           65,515        38,139        27,961
SLVT share                   0.0%          0.0%          1.4%
WNS after placement (ps)     -4.9          98.9          -340.9
WNS after repair (ps)        22.8          98.9          -262.5
TNS after repair (ps)        0.0           0.0           -8,316.7
Failing endpoints            0             0             94
===========================  ============  ============  ============

The worst path of the column runs from a pixel buffer flop through 26 gates
to a lane register.

.. code-block:: text

   Startpoint: _116519_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: _116291_ (rising edge-triggered flip-flop clocked by clk)
        5    9.2   98.3  100.6  100.6 v _116519_/QN (SDFHx1_ASAP7_75t_L)
   ...
       15   26.3   63.1   32.5  575.8 ^ place6827/Y (BUFx6f_ASAP7_75t_L)
        8   13.9   92.1  104.9  680.7 ^ _091820_/Y (AND2x2_ASAP7_75t_L)
   ...
                               810.9   data arrival time
                                22.8   slack (MET)

The drain's worst paths all start at ``out_tready``, which comes from the top
without a register, and end 98.9 ps early.

All 94 failing endpoints of the tile are output ports held to 506.8 ps of
external delay (``east_res_*`` 91, ``east_pass_tvalid``, ``west_tready``). Each
has gates between its last register and the pin, and the register stands far
from the pin. The worst runs from the core reset synchronizer at the north
edge of the west region across the tile to the east pass-through valid.

.. code-block:: text

   Startpoint: _47741_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: east_pass_tvalid (output port clocked by clk)
        2    4.2   60.8   84.2   84.2 v _47741_/QN (DFFASRHQNx1_ASAP7_75t_L)
   ...
        1   34.3   18.2   24.6  485.8 v rebuffer14053/Y (BUFx12f_ASAP7_75t_SL)
        1    1.3   69.2  104.9  590.7 ^ _42610_/Y (NOR2x2_ASAP7_75t_SL)
        1    5.5   17.5   25.2  616.0 ^ place5240/Y (BUFx6f_ASAP7_75t_SL)
                17.9    1.5  617.5 ^ east_pass_tvalid (out)
                             -262.5   slack (VIOLATED)

The east result bus misses by up to 69.3 ps for the same reason, with a
NOR2 and an AO21 after its register.

4 Run Times
===========

The stages ran with four threads while other jobs loaded the machine to about
six cores, so the times below are upper figures.

==========================  ============  ============  ============
Stage                       pea_column    pea_drain     pea_tile
==========================  ============  ============  ============
Synthesis                   1.5 min       1 min         1 min
Floorplan and grid          0.6 min       0.5 min       0.8 min
Placement with checks       8 to 14 min   3 to 4 min    7 min
Repair and report           1.5 min       1.5 min       3 min
Views (LEF, SS, FF)         1.5 min       1.5 min       \-
==========================  ============  ============  ============

5 Not Checked
=============

Hold, the clock tree, routing and IR drop are later stages and were not run.
The outlines were computed from a synthesis a few RTL changes older than the
one placed here. The column netlist is 1.4 times the specification's planned
48,000 cells, and the tile's own logic 1.1 times its 22,000. The tile's port
registers are not yet held near their pins, and its output paths are open.
The grid generator leaves out the via where an M5 strap only partly covers a
macro's M4 supply bar at the macro edge (PDN-0110, 110 places in the column
and 218 in the drain and in the tile). Every macro still reaches the grid
through its other straps, as ``check_power_grid`` confirms.
