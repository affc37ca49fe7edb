=====================================
Tile Outline at 2 to 1
=====================================

1 Cause
=======

The first placement of the three levels (runs/place_levels.rst) kept the
plan's column height of 181.44 um. At the synthesized areas a column is then
123.552 um wide, and the tile comes to 722.304 x 203.040 um, 3.56 to 1,
against the requirements' rectangle near 2 to 1.

2 Fix
=====

``flow/outline.tcl`` now sets the column height to 252.72 um, on the 2.16 um
grid of rows and M4 tracks, which gives partitions of the same area in a
narrower shape. ``make outline`` wrote the new ``flow/floorplan.mk`` from the
synthesis of commit bdf88b2. The column and the drain were placed and
repaired again at the new outlines with ``make column-report drain-report``,
and the tile with ``make tile-report`` on their new views.

3 Figures
=========

The outlines and the placed figures before and after are below. Slack is at
SS with the derates of the constraints and ideal clocks.

==================  ======================  ======================
Figure              Before                  After
==================  ======================  ======================
Tile die (um)       722.304 x 203.040       541.296 x 274.320
Tile aspect         3.56                    1.97
Column die (um)     123.552 x 181.440       88.992 x 252.720
Drain die (um)      85.536 x 181.440        61.776 x 252.720
Column WNS (ps)     22.8                    20.3
Drain WNS (ps)      98.9                    81.8
Column placed util  58.3%                   58.4%
Drain placed util   55.9%                   56.0%
Tile WNS (ps)       -262.5                  -348.8
Tile TNS (ps)       -8,316.7                -23,123.6
==================  ======================  ======================

The tile still fails on its port paths. Its worst endpoints are
``east_res_tvalid`` (-348.8 ps) and ``east_pass_tvalid`` (-322.2 ps), whose
valid outputs are gated by the synchronized core reset after their last
register, and about 170 port register inputs (-269.7 ps at worst) fed from
the ready inputs through the enables of the registered skid buffers. The
skid buffers now drive their outputs straight from a register (commit
25bc82c), which cleared the ``east_res`` data outputs. Holding the port
registers next to their pins and giving each edge a local reset are the
next fixes.

4 Not Checked
=============

Routing congestion at the new shape was not judged, since global routing is
the next stage. The macro placement scripts place the macros by query
relative to the outline, and the placement checks passed at both levels.
