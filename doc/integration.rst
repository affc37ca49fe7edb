=====================================
Abashiri-PEA Integration Notes
=====================================

1 Placement in the Chip
=======================

The tile is placed in rows of sixteen, each tile abutting its west and east
neighbours. The ``east_pass_`` pins of a tile stand at the same heights and in
the same order as its ``west_`` pins, so the pass-through output of one tile
meets the input of the next in a straight line. The result stream
``east_res_`` leaves from the middle of the east edge. The load port, the
register port, both clocks and both resets enter on the north edge above the
west end, and the twelve scan chains on the south edge.

2 Clocks and Resets
===================

The chip delivers ``clk`` and ``axil_clk`` to every tile. ``axil_clk`` must be
``clk`` divided by two, rising with every second rising edge of ``clk``, with
the divider outside the tile, so that the AXI4-Lite master and the tile see
the same clock. The two clocks are timed together, and no crossing between
them is synchronized. At the tile's pins each ``axil_clk`` edge must come
within 60 ps of the ``clk`` edge that it follows, early or late, so the
chip's clock tree must balance the divider's delay to that window.

Each reset may be asserted at any time without a clock. It must stay low for
at least three rising edges of its own clock (2.7 ns for ``rst_n`` and 5.4 ns
for ``axil_rst_n`` at the ``func`` clocks) and be released while its clock
runs. The tile synchronizes the release. The tile needs
``rst_n`` to be asserted once after power-up before the first layer, and
after a core reset the template and the scale and bias table must be loaded
again. A core reset also clears ``CTRL.COMMIT``, so software must write the
settings of the next layer and commit them again.

3 Timing Budgets at the Ports
=============================

Each tile keeps its own side of a ``west_`` or ``east_`` path within 355 ps,
so an abutted pair uses 710 ps of the 888.8 ps period and leaves about 150 ps
for the wire and the clock skew between neighbouring tiles. The chip's clock
tree must hold the skew between abutted tiles within that margin. The load
port assumes the NoC router's 490 ps on inputs and 445 ps on outputs, and the
register port 890 ps of the 1777.6 ps ``axil_clk`` period.

4 Power
=======

The tile is fed from the chip's bump grid, one VDD and one VSS bump in every
40 x 40 um cell with a 16 um pad under each. The tile's own M7 to M9 grid takes
2.7% of static drop from the bumps to the partitions' M6 straps, and each
partition 0.3% inside it.

5 Software Sequence
===================

Every sender marks the first beat of each frame on ``west_`` and of each item
on ``load_`` with TUSER set, and a tile forwards the mark on ``east_pass_tuser``.
After a core reset the tile stores nothing until the next marked beat, so a
frame or item that the reset cut is dropped and the first one after power-up
is kept.

A layer is run by these steps:

1. Load the template (``load_tdest`` 0) and the scale and bias table
   (``load_tdest`` 2), unless they are already loaded for this layer.
2. Wait until ``CTRL.COMMIT`` reads 0, then write ``LAYER`` and set
   ``CTRL.COMMIT``. A write to ``LAYER`` while ``COMMIT`` is set is ignored and
   answered with ``SLVERR``.
3. Send the filters of the first group (``load_tdest`` 1). Filters of later
   groups can follow at once; the load port holds them until their set is
   free.
4. Send the input frame on ``west_``, with ``west_tuser`` on its first beat
   and ``west_tlast`` on its last.

Results leave on ``east_res_`` as one staging bank of ``H * W`` lines for each
group (two groups with ``LANES`` = 2), each bank ending with
``east_res_tlast``. ``STATUS.LAYER_BUSY`` falls once the last template word of
the layer is broadcast. The next committed layer starts once every column has
also finished the layer and read out its partial sums, because the columns
take the width and kernel of a layer at its start.
