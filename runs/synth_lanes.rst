=====================================
First Synthesis and the Lane Count
=====================================

1 Cause
=======

The first synthesis of every level was run at full size with ``LANES`` = 4,
the plan's default, through ``flow/synth.tcl`` (Yosys, ASAP7 LVT at SS, flops
mapped to DFFHQNx1). The PE column came to 88,146 cells, 3.7 times the plan's
estimate of 24,000 and above the 72,000 cells (1.5 times the specification's
48,000) that the netlist may hold. The storage that the column needs at four
lanes is about 15,500 flops: the pixel rings (6,912), the weight buffer
(4,608), the windows (1,664), the pixel queues (1,344) and the shared weight
ring (1,024), and each lane adds its 32-to-1 operand reads and its MAC.

2 Fix
=====

``LANES`` was set to 2, the nearest setting to the estimates within the
allowed range of 2 to 4. The peak is then 32 MACs a cycle. The whole bench was
run again at ``LANES`` = 2 with the cases regenerated, and all eleven runs
passed.

3 Figures
=========

The cell counts of the first synthesis are below. Counts include buffers and
tie cells, and exclude the macros.

============  ================  ===========  ===========  ===============
Level         Estimate (plan)   LANES = 4    LANES = 2    Flops (2 / 4)
============  ================  ===========  ===========  ===============
pea_column    24,000            88,146       59,646       15,649 / 19,900
pea_drain     19,000            28,364       26,503       4,202 / 4,879
pea_tile      11,000            22,903       \-           about 4,700
============  ================  ===========  ===========  ===============

The lane busy figure of the sustained workload moved from 54.9% at four lanes
to 56.5% at two, both against the goal of 75% (design review R13).

4 Not Checked
=============

The top's count at two lanes was not taken in this run. The column at two
lanes is still above the specification's planned 48,000 cells, which is
listed as open in the README.
