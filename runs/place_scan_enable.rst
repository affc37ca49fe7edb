=====================================
Placement Mode and the Scan Enable
=====================================

1 Cause
=======

The first placement of the PE column (``LANES`` = 4, 88,146 cells) read the
constraints in the mode ``flow``, where ``scan_en`` is free and has the 300 ps
input delay of a partition input. Every scan flop and clock gate has ``scan_en``
on its SE pin, about 20,000 loads. Repair buffered the net along its Steiner
tree, each buffer driving the next, and the path from the pin ran through 70
buffers. The report read as follows.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: _162536_ (rising edge-triggered flip-flop clocked by clk)
        300.0  300.0 v input external delay
     8   40.0  340.0 v scan_en (in)
    15   42.5  382.5 v load_slew4941/Y (BUFx12f_ASAP7_75t_L)
    13   40.3  422.8 v load_slew4940/Y (BUFx10_ASAP7_75t_L)
   ...
    17   31.0 2817.7 v load_slew4614/Y (BUFx12f_ASAP7_75t_L)
          2.6 2820.4 v _162536_/SE (SDFHx1_ASAP7_75t_L)
              -2010.0   slack (VIOLATED)

Placement in the mode ``func`` holds ``scan_en`` at 0, and the same column
then placed at -195.7 ps. The drain showed the other side of that choice.
Repair passes over a net held constant, so the placed drain had 4,219 SE pins
above the slew limit, with 52 ns of slew on each.

.. code-block:: text

   _72789_/SE                            320.00 52410.65 -52090.65 (VIOLATED)

2 Fix
=====

Placement and setup repair now read the constraints in ``func``. The
placement stage builds a tree for ``scan_en`` after global placement
(``flow/enable_tree.tcl``). Each 8 um square gets one BUFx6f for its loads at
their centre, and each 40 um square one BUFx12f for those buffers. ``scan_en``
is then released from its case analysis while ``repair_design`` buffers the
trunk, and held again before timing is judged.

3 Figures
=========

The drain (``LANES`` = 2) was placed with and without the tree. Timing of the
``scan_en`` path is read with the net free at the core clock, the harder of
the two modes.

==============================  ===============  ==============
Figure                          Without tree     With tree
==============================  ===============  ==============
Slew violations (SE pins)       4,219            0
Buffers on the scan_en net      0                199
Stages from pin to SE           none             6
Arrival at the last SE (ps)     \-               637.8
Slack of that path (ps)         \-               158.2
==============================  ===============  ==============

4 Not Checked
=============

Hold on the shift paths is not judged at placement. It follows the clock tree
and is repaired then in ``shift``.
