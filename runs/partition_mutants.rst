=====================================
Mutant Survivors of the Partitions
=====================================

1 Survivors
===========

The PE column and the drain are tested where they stand, by the tile's
bench, and their mutant checks draw their mutants from the partition's own
RTL. On commit 37025c8 the check of ``signoff/pea_column.toml`` caught 27
of 30 mutants and 17 of 20 in control logic, and the check of
``signoff/pea_drain.toml`` caught 28 of 30 and 18 of 20. The survivors are
listed below with the numbers, places and changes that the checks
reported. Every mutant of the column is in all four copies of the column,
in the PE row that the table names.

=========  ======  =======  ================================  =================================================
Level      Number  Draw     Place                             Change
=========  ======  =======  ================================  =================================================
column     19      all      ``pea_lane.sv:117``               ``ends[15]`` stuck at 1 in the word end mark of
                                                              lane 1 of PE row 0
column     25      all      ``pea_psum_arbiter.sv:137``       ``write_enable`` of PE row 0 stuck at 1
column     26      all      ``pea_lane.sv:117``               ``word_end`` of lane 0 of PE row 3 stuck at 1
column     91      control  ``pea_pe.sv:157``                 reset of ``tail`` lost in PE row 0
column     99      control  ``pea_pixel_buffer.sv:175``       ``head_first`` stuck at 1 in the update of
                                                              ``fill_null``, PE row 1
column     105     control  ``pea_column.sv:249``             reset of ``tpl_credit`` lost
drain      0       all      ``pea_descriptor_queue.sv:97``    bit 0 of ``occupied[write_slot] <= 1'b1``
                                                              stuck at 1
drain      14      all      ``pea_requant.sv:136``            ``differs_above[140]`` inverted in the range
                                                              check of column 3
drain      98      control  ``pea_scale_registers.sv:125``    last-word condition inverted in the update of
                                                              ``load_pointer``
drain      100     control  ``pea_scale_registers.sv:83``     bit 1 of ``queue_count - 2'd1`` stuck at 0
=========  ======  =======  ================================  =================================================

Each survivor was traced from its change to the partition's ports and
registers and on to the tile's ports. Drain mutant 14 changes result bytes
that no case produced, and the new case ``quick_shifts`` catches it
(section 2). Column mutants 25, 91, 99 and 105 and drain mutants 0, 98 and
100 change nothing that the tile's ports can show, for the reasons of
sections 3 to 9. Column mutants 19 and 26 change only the cycle in which a
window word is freed. The results stay the same, but ``PERF_STARVE`` and
the length of some runs change, and no check of the bench is exact enough
to see it (section 10). They stay open.

2 Range Check of the Requantizer (drain 14)
===========================================

The requantizer clamps the shifted product to 17 bits. ``fits`` is clear
when any bit of the product at or above bit ``16 + shift`` differs from
the sign, and it is formed as a suffix OR over ``differs_above`` in five
doubling steps. Bit 140 of the flattened array is bit 28 of step 1, the OR
of bits 28 and 29. The mutant inverts it where it enters bit 26 of step 2.
For a product inside the range bits 28 and 29 equal the sign, so bit 26 of
step 2 reads 1, and the final OR at bits 18, 22 and 26 is set. With a
shift of 2, 6 or 10 in column 3 every value is then clamped to 127 or
-128, and other shifts are unchanged.

No earlier case gave column 3 a channel with one of these shifts, as the
model shows for every committed case. The tables that
``model/gen_cases.py`` fits to the sums use shifts near 20, and the few
small shifts of ``sat`` and ``limits`` fall in other columns. The new case
``quick_shifts`` is one pixel with sixteen groups of one-beat filters and
a template of one word. Each filter has eight nonzero weights, so filter
``k`` of a group goes to column ``k % 4`` and lane ``k // 4``
(specification, section 5.2), and the table gives every column each shift
from 0 to 31 with its outputs inside the byte range. ``test=sat`` runs it
after ``limits``, and a model test checks the placement, the shifts and
the range.

The case was run on the check's own mutated netlist with the new bench,
and on a scratch copy of the RTL in which the operand was inverted by hand
in column 3 alone. The results are below.

=================================================  ===============================================
Run                                                Result
=================================================  ===============================================
``test=sat``, check's netlist, mutant 14           BENCH FAIL, 3 errors
``test=sat``, check's netlist, no mutant           BENCH PASS
``test=sat``, scratch RTL with the mutant          BENCH FAIL, the same 3 errors, other 11 runs pass
All twelve runs, unmutated RTL with assertions     BENCH PASS
``test=sat +rounding=1``, patched ECO RTL          BENCH PASS
=================================================  ===============================================

Both failing runs printed these errors. Byte 11 of a line is filter 3 of
the line's odd group, which column 3 computes::

    ERROR edge 3470: east_res line 24 of quick_shifts: tlast 1 tuser ffff tdata 5f505b587fa8ab625c59af569a55b09b, expected tlast 1 tuser ffff tdata 5f505b585ca8ab625c59af569a55b09b
    ERROR edge 3570: east_res line 25 of quick_shifts: tlast 1 tuser ffff tdata a06963af7fa069504c68b3a7b2554c64, expected tlast 1 tuser ffff tdata a06963af56a069504c68b3a7b2554c64
    ERROR edge 3670: east_res line 26 of quick_shifts: tlast 1 tuser ffff tdata a267a8a280a05c9c6a62b1505c504db1, expected tlast 1 tuser ffff tdata a267a8a2caa05c9c6a62b1505c504db1

They are groups 1, 3 and 5 with shifts 2, 6 and 10. The case adds 1,612
edges to ``test=sat`` (2,911 before, 4,523 after). Two runs of it on one
build took 0.17 and 0.30 s of CPU time before and 0.31 and 0.45 s after.

3 Descriptor Slot Flag (drain 0)
================================

The drain holds two group descriptors, each with an ``occupied`` and a
``taken`` flag. The mutant sets ``occupied[0]`` whenever a descriptor is
written, also into slot 1. A take needs ``occupied`` set and ``taken``
clear, and ``taken[0]`` is cleared only when a descriptor is written into
slot 0, which sets ``occupied[0]`` in both designs. A reset clears both
flags and points the next write at slot 0, so a write into slot 1 always
follows a write into slot 0. The extra set therefore finds either
``occupied[0]`` already set or slot 0 retired, which needs ``taken[0]``
set, and slot 0 stays out of the take until its own next write, as
before. A retire reads neither flag of the slot that it clears, so nothing
downstream of ``occupied`` differs.

4 Scale Load Pointer (drain 98)
===============================

The group loader reads the ``GROUP`` scale and bias words of a descriptor
from the store, one a cycle, and moves ``load_pointer`` to the other half
after the last word. With the mutant the pointer changes in every cycle
but the one that reads a last word. With one descriptor pending, reads
then happen in every second cycle, so the eight words reach the same
registers 19 or 20 cycles after the descriptor instead of 12. With both
halves pending, the reads would alternate between them on one index and
each half would get half of its words, which would show in the results.

Neither difference reaches a port. The top sends a descriptor with the
group's start, and the next group starts only after the columns have
copied this group's weights into their buffers, every template word of
the group has been inserted and its credits have come back. The first
result of a group reaches the drain after its weight copy, its first
template word and the PE pipeline. In every run of the bench (section 11)
descriptors came at least 50 cycles apart and the first take of a group
came at least 33 cycles after its descriptor, both in ``quick_shifts``,
whose groups of one pixel, one template word and one-beat filters are the
shortest of any case. Two halves are therefore never pending together, and
the slower load always ends before a take waits on it. A scratch copy of
the RTL with the mutant passed all twelve runs with every descriptor and
take in the same cycle, and the check's mutated netlist gave the design's
figures and edge counts.

5 Scale Write Queue Count (drain 100)
=====================================

Table writes to the scale store wait in a queue of two entries, and
``queue_count`` holds 0 to 2. The mutant clears bit 1 of the decremented
count, which differs from the design only when the count was 3 or 0
before the decrement. A pop needs a count other than 0, and the load port
sends a write only against one of two credits, which the drain returns as
it pops, so the count never reaches 3. A core reset clears the credits in
the top and the queue in the drain, and a credit that the drain returns
while the top is in reset is dropped by the top's channel register, which
is in reset as well.

6 Idle Write of a Partial-Sum Buffer (column 25)
================================================

With ``write_enable`` stuck at 1 the buffer of PE row 0 is written in every
cycle. When the write queue is empty, the grant falls to lane 0 and the
buffer takes lane 0's last queue entry at that entry's own address. A
queue entry is loaded only with a result, which the lowest-lane grant then
writes in the next cycle, so the idle write repeats the word that the
buffer already holds. Only lane 0 writes addresses with lane bit 0, and
it moves to another address before its next result.

The one exception is a queue entry that a core reset cuts off before it
is granted, or that holds its power-on value. It is then written at an
address that is no longer occupied. The result arbiter reads only occupied
addresses, and a new result marks its address occupied in the cycle in
which it enters the queue, where a read of it is served from the queue
until it is written. The stale word is therefore overwritten before any
read can see it.

7 Window Tail Without Reset (column 91)
=======================================

``tail`` is the oldest word of the PE's window that a lane still uses. The
mutant keeps it through a reset in PE row 0. After the reset the lanes'
program counters and the column's insertion count are 0, so any other
tail value reads as a window of words that every lane has passed, and the
tail steps once a cycle until it is 0, which takes at most seven cycles.
The first template word after a core reset comes much later, because a
reset clears ``TEMPLATE_READY`` (specification, section 8.2) and the load
port opens only after edge 8 of the release. In every run and reset trial
of section 11 the tail differed from the design's only while the column's
template queue was empty.

8 Null Flag of Every Beat (column 99)
=====================================

``fill_null`` holds the null flag of the output row whose pixels are
being stored. The mutant takes the flag from every beat instead of the
first beat of each row. The column's interface defines ``row_null`` only
with ``row_first``, but the top's broadcaster sends the null flag of the
row's slot on every beat of the row, so every beat carries the same flag
as the row's first beat. No run of section 11 had a beat whose flag
differed from its row's after the first reset.

9 Template Credit in Reset (column 105)
=======================================

With the reset of ``tpl_credit`` lost, the column sends a credit at a
reset edge in which it would insert a word. Only the first reset edge can
do so, because that edge empties the template queue. The top's
``partition_reset_pipe`` is cleared together with the top, so the column's
first reset edge comes two edges after the top's, at edge 6 after the fall
of ``rst_n``, and the credit reaches the top's channel register at edge 7.
That register is cleared from edge 4 after the fall to edge 5 after the
release (specification, section 8.2), and ``rst_n`` must stay low for
three edges, so its last cleared edge is edge 8 after the fall at the
earliest. The credit is dropped, and the sequencer's credits start full
after the reset in both designs.

A printing copy of the RTL with a reset of three edges showed the top
cleared from edge 4 and running from edge 6 after the release, the drain
cleared from edge 5 and running from edge 8, and the column cleared from
edge 6 and running from edge 9. The specification's section 8.2 gives
edges 6 and 7 for the drain and the column on the fall, one edge later
than the RTL, while its edges of the release agree. The specification now
gives edges 5 and 6, as the RTL does. In the reset trials of
section 11, each with a reset of three or four edges in the middle of a
layer, the extra credit came exactly once and met the channel register in
reset.

10 Word Exit Held by a Pending Result (column 19 and 26)
========================================================

A PE frees the oldest word of its window in the cycle in which its last
lane leaves it (specification, section 6.2). ``leaving`` is decoded from
the word's own flags and end mark, and it is held while a word with an
end mark waits for the lane's last result to reach the buffer. The two
mutants make the lane treat a word as if it held an end mark. Mutant 26
does so in every word for lane 0 of PE row 3, mutant 19 for words in
window slot 1 for lane 1 of PE row 0. While the lane's last result is on
its way to the buffer or its next address is occupied, such a word is
freed one cycle late, and the column's next insertion can wait one cycle. The order and values of the
MACs do not change, so every result line and ``PERF_MACS`` stay the same.

The delay does show in the performance registers. The check's mutated
netlist with the present bench gave the figures below, and all other runs
had the design's figures and edge counts. ``PERF_CYCLES`` was the same in
every run.

===========================  ===========  ===========  ===========
Run and figure               Design       Mutant 19    Mutant 26
===========================  ===========  ===========  ===========
``workload`` PERF_STARVE     30,327       30,362       30,354
``r2_skew`` PERF_STARVE      8,196        8,196        8,183
``r9_zero`` PERF_STARVE      5,987        5,987        5,985
``stall`` edges              39,203       39,203       39,205
===========================  ===========  ===========  ===========

The bench checks ``PERF_STARVE`` and ``PERF_CYCLES`` only against bounds,
because the specification gives no cycle count for a layer and the model
only estimates one, and a change of a few starved lane cycles in 30,000 lies
well inside them. A check that catches these mutants needs the cycle of
every insertion and every freed word, which only a cycle-level model of
the column's window gives. The mutants stay open.

11 Runs
=======

The figures of sections 4 and 6 to 10 come from scratch copies of the RTL
and of the bench, built outside the repository, that print a line when a
condition holds. The conditions of mutants 25 and 99 were counted in every
PE, not only in the mutated one. The column's copy ran all twelve runs
with flops and memories started at all ones (as the check starts them), at
zeros and at random values for two seeds, and the drain's copy at all
ones. The reset
trials are ``test=workload`` with a core reset of three or four cycles at
edges 1,500 to 4,500 in steps of 500 (fourteen runs). Conditions in the
cycles before the first reset had acted were not counted. The counts are
below.

======  ==========================================================  =============  ===============  ======================
Mutant  Condition counted                                           Ones or zeros  Random           Reset trials
======  ==========================================================  =============  ===============  ======================
25      idle write that changes the word at its address             0              3,654 to 51,199  394 or 1,182 in 4 runs
25      read of such a word before it is written again              0              0                0
91      tail or room differs while the template queue holds a word  0              0                0
99      a beat's null flag differs from its row's                   0              0                0
105     extra credit meets the top's channel register out of reset  0              0                0
105     extra credit at all                                         0              0                14
======  ==========================================================  =============  ===============  ======================

The idle writes that changed a word all came before lane 0's first result
after a start or a reset. In the drain's copy the descriptors came at
least 50 cycles apart, the group's scale words were loaded 12 cycles after
its descriptor (19 or 20 with mutant 98), and the first take of a group
came at least 33 cycles after its descriptor.

The check's mutated netlists were run again with the present bench for
every survivor of both levels. Apart from mutants 19 and 26 (section 10)
and mutant 14, which fails, every run printed the design's figures and
edge counts.

12 Sign-off
===========

The checks were run from the worktree of this change, one at a time, with
two jobs::

    signoff run signoff/pea_column.toml --only lock,design,bench,mutants --out build/signoff/column_mut -j 2
    signoff run signoff/pea_drain.toml --only lock,design,bench,mutants --out build/signoff/drain_mut -j 2

The runs after the case was added printed these lines, the column's
first::

    PASS  bench        15 of 15 items passed, 236 s
    PASS  mutants      2 of 2 items passed, 580 s
    all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

    PASS  bench        15 of 15 items passed, 212 s
    PASS  mutants      2 of 2 items passed, 306 s
    all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The column's survivors are the six of section 1, and the drain's are 0, 98
and 100.

The figures before and after the case are below. Both runs of each level
ended in SIGNOFF PARTIAL with every check that they ran passed.

=====================  ============  ============  ============  ============
Figure                 Column        Column        Drain         Drain
                       (37025c8)     (ae7d440)     (37025c8)     (ae7d440)
=====================  ============  ============  ============  ============
All, caught            27 of 30      27 of 30      28 of 30      29 of 30
Control, caught        17 of 20      17 of 20      18 of 20      18 of 20
Survivors              6             6             4             3
Bench check            132 s         236 s         196 s         212 s
Mutants check          557 s         580 s         329 s         306 s
=====================  ============  ============  ============  ============

13 Not Checked
==============

The reasons of sections 3 to 9 were not proved. The checks' own proofs of
these mutants ended without a result, and the figures of section 11 come
from the bench's runs and the reset trials alone. The scratch copies, the
printing benches and the mutated builds are not part of the repository.
Coverage and gate-level simulation were not run with the new case, and
neither were the tile's mutant check or the unit testbenches. The bench
check of the ECO revision (``signoff run signoff/pea_drain_eco.toml --only
lock,design,bench -j 2``) passed 15 of 15 items with the new case, and
the tile's (``signoff run signoff/pea_tile.toml --only lock,design,bench
-j 2``) 16 of 16. The checks of section 12 ran on a machine shared with a
column route, so their times compare poorly, and most of each bench check
is the build.

Column mutants 19 and 26 stay open (section 10). The difference between
the reset edges of the specification's section 8.2 and the RTL (section
9) was resolved in the specification, whose table now gives the edges of
the RTL.
