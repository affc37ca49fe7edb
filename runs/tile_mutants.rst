=====================================
Mutant Survivors of the Tile
=====================================

1 Survivors
===========

The mutant check of the tile's first full sign-off run (run 10) passed both
bars but left five mutants that no run of the bench caught. They are listed
below as the check reports them.

======  =======  ===========================  ==========================================================
Number  Draw     Place                        Change
======  =======  ===========================  ==========================================================
4       all      ``pea_clock_gate.sv:13``     clock inverted at the gate of ring slot 0, pixel 1, beat 0
                                              in PE row 0 of column 3
28      all      ``pea_perf.sv:222``          ``window_1`` stuck at 1 in the update of ``ROWLAST``
92      control  ``pea_front_end.sv:139``     ``~beat_count[8]`` stuck at 1 in the bank write enable
99      control  ``pea_perf.sv:81``           ``layer_start`` stuck at 1 in the update of ``opening``
102     control  ``pea_pixel_buffer.sv:175``  ``take && head_first`` stuck at 0 in the update of
                                              ``fill_y``, PE row 1 of column 1
======  =======  ===========================  ==========================================================

Each survivor was traced from its change to the ports and registers of the
tile. None of the five changes anything that the tile's bench can observe,
so all five stay listed as survivors. The reasons are given below, one
mutant a section. The trace of mutant 4 found a related fault that the bench
did miss, and a case for it was added (section 2).

2 Clock Gate of a Ring Register (4)
===================================

The mutated register holds channels 0 to 3 of the middle pixel of a column
in ring slot 0 of one PE. With its gate's clock inverted it loads at the
falling edge of the cycle in which it is enabled instead of at the next
rising edge. It loads the same value, because the head of the pixel queue
holds still for the whole cycle, so the change shows only where a tap reads
the register in the cycle in which it is written.

A ring slot is written again only after the last template word of the pass
that needs it has been inserted. The lookup of that word, one cycle later,
is the only read of the slot that can meet a write to it, and that write is
the first beat of the refill, beat 0 of the top pixel. Beat 0 of the middle
pixel comes four beats later at the earliest, and no pass reads the slot
again until its column is complete. A 1 x 1 kernel never writes the middle
pixel. Mutant 4 therefore differs only in a half cycle in which no tap reads
its register, whatever the template.

The same fault on beat 0 of the top pixel can be seen, but only with a
template whose last word reads channels 0 to 3 of the top pixel of the
column that the pass frees. No earlier
case has one, because the standard template ends on kernel position 8 for a
3 x 3 kernel and on channels 8 to 15 for a 1 x 1 kernel. The case
``word_order`` (``model/gen_cases.py``) is the standard template in reverse
word order on an 8 x 8 map, and ``test=frames`` now runs it after
``two_layers``. In a scratch copy of the RTL whose slot 0 registers of that
beat were clocked on the falling edge in every PE, ``test=frames`` failed on
``word_order`` with 11 wrong result lines of its 64 and a wrong
``PERF_MACS``, while the other eleven runs passed. Mutant 4 passes the case,
as the reasoning above predicts.

3 Row Last Cycle Outside the Window (28)
========================================

``ROWLAST0`` to ``ROWLAST3`` take ``PERF_CYCLES`` in every cycle in which
their PE row reports a MAC inside the performance window (specification,
section 9). The mutant drops the window condition. A MAC is issued only
after the first template word of a layer has reached the PEs, which opens the
window, and the window closes only when every column reports that it is
empty, after which no lane issues until the next layer starts and clears
both counters. The lanes of a layer can still issue after the next layer has
started, because a ``COMMIT`` set while a layer runs starts the next one once
the last word is broadcast (interface, section 3). ``PERF_CYCLES`` is then 0
until the new window opens, so the mutant writes 0 over the 0 that the start
left. The same holds after a core reset, while the partitions run the cycles
that their longer reset pipeline gives them.

4 Frame Beats Past the 256th (92)
=================================

Beats past the 256th of a frame are not stored (specification, section
4.2). The mutant stores them, all at word 0 of the fill-side bank, because
the beat count holds at 256. A frame that long is always dropped, since ``H *
W`` is at most 256, and the fill side stays on the same bank. Before that
bank can become full, the next frame stored writes its beat 0 to the same
word, and after a core reset the first stored beat is beat 0 as well. The
broadcaster reads only full banks, and a bank that is being filled is never
full, so the extra writes are always overwritten before any read.

5 Window Opening (99)
=====================

The window opens with the first template word of a layer. With the mutant,
any template word opens a closed window. Words are sent only between a
layer's start and the end of its last group. The window closes only after
the layer's last word, and a layer start closes it and waits for the first
word again, so every word finds the window already open except the first of
a layer, which opens it in both designs. After a core reset no word is sent
before a layer starts.

6 Row Tag in Column 1 (102)
===========================

The mutant keeps the output row of PE row 1 in column 1 at 0, so the
positions of that PE's results on column 1's result bus are wrong. The four
results that the drain takes together always have the same position and lane
(specification, section 7.2), and the drain places the line by the position
from column 0. The positions from columns 1 to 3 reach only an assertion of
the drain that compares them with column 0's, and mutants run without the
RTL's assertions. The testbench cannot read a partition port inside the tile.

The column's own position output (interface, section 5.1) is checked by the
column's unit testbench, which the tile's mutant check does not run. A
scratch copy of the RTL with the same change in every PE of the column
failed ``tests/unit/run.sh tb_pea_column`` with 20 wrong positions, and the
design passed it.

7 Runs
======

A build of the bench, as it was before the new case, on run 10's mutated
netlist ran all twelve runs with each of the five mutants, for seeds 2 and 3
with 15% gaps on the west and load ports and 25% result stalls. All 120 runs
passed. A scratch copy of the present bench that counted the conditions
under which each mutant could differ ran the twelve runs on the design. The
counts are below.

=======  ===========================================================  ======
Mutant   Condition counted                                            Cycles
=======  ===========================================================  ======
4        a tap reads the mutated register in the cycle it is written  0
28       a PE row issues outside the window with ``PERF_CYCLES`` > 0  0
92       a beat past the 256th of a frame is taken                    776
99       a template word is sent while the window is closed and no    0
         first word is awaited
102      PE row 1 of column 1 takes the first beat of a row other     113
         than row 0
=======  ===========================================================  ======

Mutants 92 and 102 change state in many cycles, so the runs reach them, but
the changed state reaches no port or register. The same count for beat 0 of
the top pixel of ring slot 0 in PE row 0 of column 3 is 44, all in
``word_order``.

8 Sign-off
==========

``signoff run signoff/pea_tile.toml --only lock,design,bench,mutants`` was
run before and after the case was added. The mutant figures are below.

===============  ===========  ===========  ===========
Figure           Run 10       Before case  After case
===============  ===========  ===========  ===========
All, caught      28 of 30     28 of 30     28 of 30
Control, caught  17 of 20     17 of 20     17 of 20
Survivors        5            5            5
===============  ===========  ===========  ===========

The last run printed these lines::

    PASS  bench        16 of 16 items passed, 351 s
    PASS  mutants      2 of 2 items passed, 1530 s
    all 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
    control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

9 Not Checked
=============

The reasoning above was not proved. The check's own proofs of these five
mutants stopped at their time limit without a result. The scratch benches,
the scratch RTL copies and the mutated build are not part of the
repository. Coverage and gate-level simulation were not run with the new
case.
