=====================================
Abashiri-PEA Tile Specification
=====================================

1 Design
========

Abashiri-PEA is the sparse INT8 convolution tile of the inference accelerator.
The chip holds 128 tiles in rows of sixteen. A tile takes input activations on
its west edge, computes one convolution layer on a 4 x 4 array of processing
elements (PEs) and sends the requantized results east. Every input beat is also
forwarded east to the next tile of the row. Filters, the instruction template
and the requantization table arrive on a north load port, and a north
AXI4-Lite port holds the settings and status registers.

Zero operands are skipped at run time. A bitmap marks every nonzero activation
and weight, and each MAC lane issues only instructions whose activation and
weight are both nonzero, following the instruction template and valid-flag
selection of "DyCNN: a dynamic sparse CNN accelerator on a coarse-grained
reconfigurable array" (High Technology Letters, 2024), sections 4.2 to 4.4.
Filters are spread over the PE columns by nonzero weight count, following the
load balancing of "Sparse CNN acceleration on a coarse-grained dataflow
architecture" (Journal of Computer Research and Development, 2021),
section 4.3.

The tile is built in ASAP7 at 1.125 GHz (888.8 ps) at the SS corner (0.63 V,
100 C), as a top level with two hardened partitions, the PE column (placed four
times) and the drain.

The numbers of this document are exact unless marked as estimates. Names in
``monospace`` are ports, registers or package constants.

2 Levels and Units
==================

The hierarchy has three levels. The level names are also the names of the top
modules and of the sign-off configurations.

==============  =========================================================  ======  ===============
Level           Units                                                      Macros  Cells (estimate)
==============  =========================================================  ======  ===============
``pea_tile``    reset synchronizers, pass-through, front end, row          5       11,000
                dealing, broadcaster, load port, column scheduler,
                instruction store and sequencer, AXI4-Lite registers,
                control, channel pipeline registers
``pea_column``  four PEs with their partial-sum buffers, template queue,   6       24,000 (x4)
                weight stores and weight distributor, result arbiter
``pea_drain``   result input queues, scale registers, requantizer,         3       19,000
                packer, staging banks, east result streamer
==============  =========================================================  ======  ===============

The package constant ``LANES`` is the number of MAC lanes in each PE. It can
be 2 or 4, because a 16-byte output line must hold a whole number of filter
groups. A hardened partition is instantiated without parameter overrides, so
``LANES`` is set in the package alone. It is 2, the setting nearest the cell
estimates at the first synthesis, so the peak is 32 MACs a cycle. A filter
group holds ``GROUP = 4 * LANES`` filters, one for each lane of one PE row.

3 Layer
=======

3.1 Geometry
------------

A layer convolves an input of ``H`` rows by ``W`` columns of pixels (1 to 16
each, ``H * W`` at most 256) with 16 INT8 channels per pixel. The kernel is 3 x
3 with one pixel of zero padding (``KERNEL3`` = 1) or 1 x 1 (``KERNEL3`` = 0),
with stride 1, so the output has ``H`` x ``W`` positions. Position ``p = y * W +
x`` is output row ``y`` and column ``x``. The layer has ``GROUPS`` filter
groups (1 to 16), so it produces ``GROUPS * GROUP`` output channels.

3.2 Settings and commit
-----------------------

Software writes the ``LAYER`` register and then sets ``CTRL.COMMIT``. A layer
starts only while ``COMMIT`` is set. At the start the core copies ``LAYER``
into its shadow registers and acknowledges, which clears ``COMMIT``. The shadow
settings hold for the whole layer. ``LAYER`` is locked while ``COMMIT`` is set.
A write to it is then ignored and answered with ``SLVERR``, so a layer always
starts on exactly the settings that were committed.

Either reset clears ``COMMIT``, so that no layer after a reset starts on
settings committed before it. ``axil_rst_n`` clears it with the rest of the
register file. A core reset clears it because the ``axil_clk`` flops sample the
last stage of the core reset (section 8.2) directly. The clocks are
synchronous, so this is a timed path and not a crossing. That stage stays low
for at least two ``clk`` cycles, so at least one ``axil_clk`` edge sees it.

The acknowledge is a toggle in the core with a copy in the ``axil_clk``
domain. A core reset returns both to 0, and the copy keeps following the
toggle through an ``axil_rst_n`` reset, so neither reset alone produces an
acknowledge.

The layer starts in the first cycle in which all of these hold:

- ``COMMIT`` is set and has not been taken yet,
- every column has finished the previous layer, with its template queue,
  windows and lanes empty and its partial-sum buffers read out,
- the oldest full activation bank is valid (section 4.2),
- the template and the scale and bias table are loaded (section 5),
- the fill-side weight set holds a complete group (section 5.3),
- the drain can take a group descriptor.

4 Input and Pass-Through
========================

4.1 Pass-through
----------------

Every west beat that is accepted is forwarded unchanged on ``east_pass_``,
with ``west_tlast`` on ``east_pass_tlast`` and ``west_tuser`` on
``east_pass_tuser``. The path has three registered stages, each a two-entry
skid buffer with a registered ready: the west input stage at the west pins, a
stage in the south channel and the east output stage at the east pins. While
``east_pass_tready`` is high, a beat accepted at clock edge n is valid on
``east_pass_tvalid`` after edge n + 2, which is within the latency limit of 4
cycles. A beat's latency grows by at most the number of cycles that the east
port has refused since the pass-through was last empty. No ready path runs
combinationally from the east port to the west port.

``west_tready`` and every ``east_pass_`` output come straight from the flops
of their stage, with no gate between flop and pin, and ``east_pass_tready``
loads only the east output stage.

The west input stage passes a beat on when both the south stage and the front
end can take it. Its ready flop takes the bank state as it will be once the
beat that the stage holds in the next cycle is stored, so a west beat is
refused while both banks are occupied, and ``west_tready`` falls one cycle
ahead of a beat that would find no free bank. ``west_tready`` is thus low in
the cycle after the edge at which the beat with ``west_tlast`` that fills the
last free bank is accepted, and the front end never holds an accepted beat. A
frame of one beat is counted as filling its bank before its geometry is
checked, so when such a frame is dropped while the other bank is occupied,
``west_tready`` is low for one cycle although a bank is free.

4.2 Front end and banks
-----------------------

The front end computes the 16-bit nonzero bitmap of each beat (bit ``i`` set
when byte ``i`` is nonzero) and writes the 16 bytes into the fill-side
activation bank and the bitmap into bits 15:0 of the fill-side bitmap bank, at
address ``n`` for the ``n``-th beat of the frame. Bits 31:16 of the bitmap
word are written as 0. A frame is the beats up to and including the beat with
``west_tlast``. Beat ``n`` holds pixel ``n`` in row-major order.

At the first beat of a frame the front end samples ``W`` and ``H`` from the
core's copy of the ``LAYER`` register, a ``clk`` register that takes a write
one ``clk`` cycle after ``LAYER``, and keeps them with the bank. It counts the nonzero bytes
of each input row of the frame (row ``n / W``). Beats past the 256th are not
stored. At the end of the frame the bank is full and valid when the frame had
exactly ``H * W`` beats. Otherwise the bank is dropped, freed at once, and
``DROPS`` is incremented. A dropped frame's bank takes the next frame. A full
bank is also dropped at the layer start when its sampled ``W`` and ``H``
differ from the committed ones, and the layer then waits for the next bank.

The banks are used in turn. A bank is free again once the broadcaster has read
it for the last group of its layer.

The sender sets ``west_tuser`` on the first beat of every frame. The front end
needs the mark only after a core reset, when it cannot know where the frame in
progress began. It then forwards every beat but stores none until a beat with
``west_tuser`` set, which it stores as beat 0 of a new frame, and frames
follow as usual from there. Otherwise ``west_tuser`` is ignored, and frames
are ended by ``west_tlast`` alone.

4.3 Row dealing
---------------

The cost of input row ``y`` is its nonzero byte count plus ``8 * W``. The fixed
part is the same for every row and, before the last group, for every PE row's
total, so it changes no deal. At the layer start the output rows are dealt in
groups of four, rows ``4j`` to ``4j + 3`` (those below ``H``) in dealing group
``j``. Each PE row ``r`` keeps a running total, first 0. In each dealing group
the rows are taken in order of cost, highest first (the lower row first on
equal cost), and the PE rows in order of running total, lowest first (the lower
PE row first on equal totals). The ``i``-th row goes to the ``i``-th PE row,
whose total grows by the row's cost. In a last group of fewer than four rows
the remaining PE rows get a null row, which reads as row 0 with its present bit
clear in ``DEAL``. Every PE row thus walks ``NG = ceil(H / 4)`` output rows of
``W`` positions whatever the counts, and an all-zero bank is split evenly. The
deal of each group is readable in ``DEAL0`` to ``DEAL3``.

4.4 Broadcaster and row buses
-----------------------------

The broadcaster reads the compute-side bank, one pixel (an activation word and
its bitmap word) a cycle, and sends each PE row the input pixels that its
output rows need, on its own row bus of 32 data bits and 4 bitmap bits. The
four row buses share the bank's read port in round-robin order, and each runs
with credits from the PEs of its row in all four columns.

A pixel travels as four beats. Beat ``b`` carries channels ``4b`` to ``4b + 3``
(byte ``i`` of the beat is channel ``4b + i``) and their bitmap bits. For each
group, and for each of its output rows ``y`` in dealing order, a PE row
receives a sequence of columns:

- 3 x 3 kernel: columns ``0`` to ``W - 1``, each of the three pixels ``(y - 1, cx)``,
  ``(y, cx)``, ``(y + 1, cx)`` in that order,
- 1 x 1 kernel: columns ``0`` to ``W - 1``, each of the one pixel ``(y, cx)``.

A pixel above or below the input is sent as zero data with a zero bitmap and
is not read from the bank. The padding columns ``-1`` and ``W`` of a 3 x 3
kernel are not sent, and the PE takes them as zero, so that a PE can receive
the first columns of its next row while it finishes the current one. A null row is sent in the same form with every pixel zero.
The first beat of each output row carries ``first`` = 1, the row number ``y``
and the ``null`` flag. The whole sequence is sent again for every group.

5 Load Port
===========

5.1 Beats and targets
---------------------

The north load port is a 64-bit AXI4-Stream input. ``load_tdest`` selects the
target, ``load_tlast`` ends each item and the sender sets ``load_tuser`` on the
first beat of every item. The port's input register sits at the north pins,
and ``load_tready`` comes straight from its flop.

=========  =================  ==============================================================
tdest      Target             Item
=========  =================  ==============================================================
0          instruction store  one template of ``TLEN`` words, beat ``i`` to address ``i``
1          weight stores      one filter, beat ``i`` carrying taps ``8i`` to ``8i + 7``
2          scale store        the scale and bias table, beat ``i`` for channel ``i``
3          none               beats are accepted and dropped
=========  =================  ==============================================================

A template or table load clears ``TEMPLATE_READY`` or ``TABLE_READY`` at its
first beat and sets it at its last. Template and table beats are held (ready
low) while a layer runs, and while the fill-side filter set is complete with
the template and table loaded. A layer therefore computes with the template
and table that were loaded before its first filter set was complete, and an
item that follows a complete set waits until the layer that takes the set has
broadcast its last word. While the template or the table is still loading, a
complete set holds nothing, so the hold never keeps a layer from starting.
Beats past address 255 are dropped, and so are filter beats past the 32nd,
whose weights are not counted.

After a core reset the load port accepts and drops every beat until a beat
with ``load_tuser`` set, which it takes as the first beat of an item. The rest
of an item cut by the reset is therefore never taken as a new one. Otherwise
``load_tuser`` is ignored, and items are ended by ``load_tlast`` alone.

5.2 Filters and the column scheduler
------------------------------------

A filter is up to 32 beats. Beat ``i`` byte ``b`` (``load_tdata[8b+7:8b]``) is
the weight of tap ``8i + b``. The scheduler keeps a nonzero weight count for
each column (``COUNT0`` to ``COUNT3``). At the first beat of each filter it
picks, among the columns with a free lane in the fill-side set, the one with
the lowest count, the lowest index on a tie. Lanes of a column are filled in
order. A template must name only taps within the filters. The weights of
taps past a filter's last beat are whatever the store last held there. The beats are written into the fill-side weight store of that column at
address ``lane * 32 + i``. At the last beat the filter's nonzero byte count is
added to the column's count, which saturates at 65535. The set is complete
after ``GROUP`` filters, and filter beats are then held until the set is
swapped in. Filter ``k`` of a set (its ``k``-th filter) computes output channel
``g * GROUP + k`` of group ``g``. The column of each filter of the last
completed set is readable in ``FMAP``. ``CTRL.CLEAR`` clears the counts.

5.3 Weight sets
---------------

Each column has two weight stores. One is the compute side and one the fill
side. At the start of every group the sides swap. The swap waits until the
fill side is complete and the previous group's template words have all been
inserted into the PEs. The column then copies the new compute side into its
weight buffer, ``2 * K * K`` words for each lane, before the group's first
template word.

6 Template and PE
=================

6.1 Template
------------

A template instruction is an 8-bit tap number ``t``. Its channel is
``t[3:0]`` and its kernel position is ``kp = t[7:4]``, with kernel row ``kp /
3`` and column ``kp % 3`` for a 3 x 3 kernel. A tap is valid when ``kp`` is
below ``K * K``. A 64-bit template word carries eight taps, slot ``j`` in bits
``8j + 7`` to ``8j``, and slot ``j`` must hold a tap with ``t[2:0] = j`` or the
null tap 255. This keeps each slot's weight lookup to a choice among 32 words.
The standard template lists taps 0 to ``16 * K * K - 1`` in order, in ``TLEN =
2 * K * K`` words.

A pass is one output position walked over the whole template. For each group
the sequencer broadcasts words 0 to ``TLEN - 1`` once for each of the ``NG *
W`` passes of a PE row, marking the last word of each pass. All PE rows walk
their passes in step.

6.2 Entries and flags
---------------------

When a template word is inserted into a PE, each slot becomes an entry holding
the activation byte of its tap, the weights of the tap for each lane, a flag
for each lane, and an end mark on the last slot of a pass. For a pass at
output position ``(y, x)`` the activation of tap ``t`` is channel ``t[3:0]`` of
pixel ``(y + kp / 3 - 1, x + kp % 3 - 1)`` for a 3 x 3 kernel and of pixel
``(y, x)`` for a 1 x 1 kernel, zero outside the input. The weight is byte
``t[2:0]`` of word ``t[7:3]`` of the lane's filter. The flag of a lane is set
when the tap is valid and both the activation and the weight are nonzero. A
null or invalid tap holds zero and no flag.

A column inserts one word a cycle into all four of its PEs at once, when each
PE has room for eight entries and holds the pixels of the word's pass. The
four PEs of a column therefore hold the same words in the same entries. A PE's
window holds ``DEPTH = 32`` entries. An entry is free again once every lane of
its PE has moved past it.

6.3 Selector
------------

Each lane has a program counter into its PE's window. In every cycle the lane
looks at the next eight entries, those already inserted, up to and including
the first end mark among them. If one of these has its flag set, the lane
issues the first such entry to its MAC and moves its program counter past it.
Otherwise the program counter moves past all eight, or past the end mark, or
past the last inserted entry, whichever is nearest. When the program counter
moves past an end mark, the lane's output is complete. The pick, the program
counter add and the window shift form a one-cycle loop. The flags are computed
at insertion, one stage ahead.

A lane is starved in a cycle when fewer than eight entries ahead of its program
counter are inserted while the sequencer still has words of the layer to send.
``PERF_STARVE`` counts starved lane cycles.

6.4 MAC lanes and partial sums
------------------------------

A lane multiplies the signed activation by the signed weight of each issued
entry and accumulates into its own 32-bit register, which starts from zero at
each output. A pass with no issued entry gives zero. The arithmetic wraps at
32 bits, which a template of 144 taps cannot reach.

A completed output is written, with its position and null flag, into the PE's
64 x 64 partial-sum buffer at address ``{seq, lane}``, where ``seq`` is the
lane's pass number modulo ``64 / LANES``. The lanes share the buffer's one
write port through a write queue of ``LANES`` entries, and a read of an
address whose write is still queued is served from the queue. A lane whose
output finds its address still occupied waits. The result arbiter reads the
buffer through its read port.

6.5 Result order
----------------

Each column sends its results to the drain on one result bus, a 32-bit sum
with its lane and position, with credits. The order is fixed: pass number
ascending, then PE row 0 to 3, then lane 0 to ``LANES - 1``. Results of null
rows are read and dropped. All four columns therefore send the results of one
position and lane in the same order.

Each column delivers about 0.44 results a cycle (2048 results in about 4,625
cycles), and this rate bounds 1 x 1 layers. A dense 1 x 1 layer keeps its
lanes about 44% busy with ``LANES`` = 4, and at most about 89% busy with
``LANES`` = 2.

7 Drain
=======

7.1 Group descriptors
---------------------

At the start of each group the top sends the drain a descriptor: the group
number, the number of positions ``H * W``, ``RELU``, whether it is the last
group of the layer, and the filter map, which gives the filter number ``k`` of
each column and lane. The drain holds two descriptors. When it takes one it
reads the ``GROUP`` scale and bias words of channels ``g * GROUP`` to ``g *
GROUP + GROUP - 1`` into the free half of its double-buffered scale registers.
A descriptor and its half of the scale registers are freed when the packer has
taken the last result of the group. A group starts only when the drain can
take its descriptor, so group ``g + 2`` never starts before every sum of group
``g`` has been requantized, however long the east port is held off.

7.2 Result queues
-----------------

The drain has a queue of four results for each column, with a credit returned
for each result taken. It takes four results in a cycle, one from each queue,
when all four queues hold one and the scale registers of the current group are
loaded. The four results always have the same position and lane, so they belong
to four different channels. ``PERF_OFFER`` counts cycles in which all four
queues hold a result and ``PERF_QUAD`` the cycles in which four are taken.

7.3 Requantization
------------------

The scale and bias word of a channel has the unsigned scale in bits 15:0, the
shift in bits 20:16 and the signed bias in bits 47:32. The other bits are
ignored. For a sum ``a``:

- ``m = a * scale``, exact,
- base revision: ``q = floor(m / 2^shift)``, an arithmetic shift that truncates
  toward minus infinity,
- ECO revision: ``q = m / 2^shift`` rounded to the nearest integer, a half to
  the even one,
- ``r = q + bias``, exact, then saturated to -128 and 127,
- with ``RELU`` set, a negative ``r`` becomes 0.

The output byte is ``r``. The requantizer has four lanes and a fixed latency.
The ECO keeps the round bit and the sticky bit of each lane in two flops beside
the last requantizer stage, so the latency is the same in both revisions.

7.4 Packer and staging banks
----------------------------

The byte of column ``c`` and lane ``l`` is placed at byte ``k`` of the line for
its position, where ``k`` is the filter number that the map gives. With
``LANES`` = 4 a line holds one group. The line is complete after the results
of lanes 0 to 3 of a position, and it is written to the fill-side staging bank
at address ``p``. With ``LANES`` = 2 a line holds groups ``2h`` (bytes 0 to 7)
and ``2h + 1`` (bytes 8 to 15). The first group's half is written with bytes 8
to 15 zero, and the second group's half is merged by a read-modify-write of the
staging word. A layer with an odd number of groups leaves bytes 8 to 15 of its
last lines zero. A staging bank is complete when all ``H * W`` lines of its
group, or group pair, are written.

7.5 East result stream
----------------------

The streamer reads a complete staging bank, lines 0 to ``H * W - 1`` in order,
and sends each line on ``east_res_tdata`` with its nonzero bitmap on
``east_res_tuser`` (bit ``i`` set when byte ``i`` is nonzero), computed at
readout. ``east_res_tlast`` marks the last line of each bank. The banks are
used in turn, and the packer waits while the next bank is still being sent.

8 Clocks, Resets and Modes
==========================

8.1 Clocks
----------

==============  ========  ==========  ===========  ===================================
Clock           Port      ``func``    ``shift``    Use
==============  ========  ==========  ===========  ===================================
``clk``         clk       888.8 ps    10 ns        core logic, all macros, partitions
``axil_clk``    axil_clk  1777.6 ps   10 ns        AXI4-Lite port and register file
==============  ========  ==========  ===========  ===================================

``axil_clk`` is ``clk`` divided by two outside the tile, rising with every
second rising edge of ``clk``, and it enters as a port so that the AXI4-Lite
master and the tile see the same clock. The clocks are timed together. At the
tile's pins an ``axil_clk`` edge may come up to 60 ps before or after the
``clk`` edge that it follows, and every path between the two clocks is timed
with that skew in both directions. Core status is read into ``axil_clk``
registers, and the core reads ``COMMIT`` and ``CTRL.CLEAR`` directly and
``LAYER`` through a ``clk`` register of its own, all without synchronizers.
That copy equals ``LAYER`` whenever the core sees ``COMMIT`` set, because
``LAYER`` is written only while ``COMMIT`` is clear and ``COMMIT`` is set by a
later write. The ``COMMIT`` acknowledge is a toggle, so that the slower domain
cannot miss it.

8.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``axil_rst_n`` the ``axil_clk`` domain.
Each is asserted asynchronously and released through a two-flop synchronizer in
its own domain, which is followed by three retiming stages without reset. The
synchronizer's output falls at any phase of the clock, so it drives only stage
1, which may go metastable and has a cycle to settle. Stage 3 is the
synchronous reset of the top's flops in that domain, and the partitions get
stage 3 of the core reset through two pipeline registers. The synchronizer
releases only at the second edge after its input rises, so stage 3 stays low
for at least two cycles. Each reset input must stay low for at least three
rising edges of its own clock (2.7 ns for ``rst_n`` and 5.4 ns for
``axil_rst_n`` at the ``func`` clocks).

The ready and valid outputs of the tile ports come from handshake flops that
are cleared from stage 2, one cycle ahead of the logic behind them, and held
clear while any later stage of that reset is low. No port therefore accepts or
offers a transfer at an edge at which the logic behind it is in reset. The
logic behind ``load_tready`` and ``east_res_tvalid`` includes the partitions,
so these two also wait for the partition pipeline.

The edges of a reset are given below. For the fall, edge 1 is the first rising
edge of the domain's clock after the reset input falls. For the rise, edge 1 is
the first rising edge after the reset input rises. An input that changes less
than a flop setup time before an edge can be taken at the next edge instead,
which adds one to every edge of that event. A handshake output that is low
after edge k takes no transfer at edge k + 1 or later.

=======================================================================  ====  =========  ==============
Event                                                                    From  ``rst_n``  ``axil_rst_n``
=======================================================================  ====  =========  ==============
Handshake outputs of the domain's ports low, after edge                  fall  3          3
Top flops cleared, from edge                                             fall  4          4
Drain flops cleared, from edge                                           fall  5          \-
Column flops cleared, from edge                                          fall  6          \-
Top flops running, from edge                                             rise  6          6
``west_tready``, ``east_pass_tvalid``, ``s_axil_`` may rise, after edge  rise  6          6
Drain flops running, from edge                                           rise  8          \-
``load_tready`` and ``east_res_tvalid`` may rise, after edge             rise  8          \-
Column flops running, from edge                                          rise  9          \-
=======================================================================  ====  =========  ==============

A core reset alone:

- empties the pass-through and its skid buffers, losing at most the six beats
  that they hold, and drops every beat held in the front end,
- frees both banks, ends any layer, and clears the scheduler, the weight sets,
  the column and drain state and the staging banks' state,
- clears ``COMMIT`` and the core status and performance registers, and leaves
  the other ``axil_clk`` registers as they are,
- makes the front end forward every beat but store none until a beat with
  ``west_tuser`` set, and the load port drop every beat until a beat with
  ``load_tuser`` set (sections 4.2 and 5.1).

The template, table and weight store contents are kept, but a reset clears
``TEMPLATE_READY`` and ``TABLE_READY``, so they must be loaded again.

An ``axil_rst_n`` reset alone returns ``LAYER`` to its reset value and clears
``COMMIT``. The core keeps running, a layer in progress completes with its
shadow settings, and no new layer starts until ``COMMIT`` is set again. Either
reset alone leaves the ``COMMIT`` acknowledge consistent (section 3.2).

8.3 Modes and scan
------------------

In ``func``, ``scan_en`` is 0 and both clocks run at speed. In ``shift``,
``scan_en`` is 1 and both clock ports carry the 100 MHz scan clock. All flops
but the reset synchronizers are on twelve scan chains: two in each column, two
in the drain, one in the top's ``clk`` domain and one in its ``axil_clk``
domain. The retiming stages behind the synchronizers are plain flops on the
chain of their domain, so in ``shift`` the domain resets follow the shifted
data. This does not disturb the shift, because every scan flop takes its scan
input while ``scan_en`` is 1. Clock gates are ICG cells with their test enable
on ``scan_en``.

9 Performance
=============

The performance window of a layer opens with its first template word and
closes in the first cycle after its last word in which every column reports
that its queue, windows and lanes are empty. ``PERF_CYCLES`` counts the cycles
of the window and ``PERF_MACS`` the MACs issued in it.

``lane_busy_pct = 100 * PERF_MACS / (PERF_CYCLES * 16 * LANES)``

``ROWLAST0`` to ``ROWLAST3`` hold the ``PERF_CYCLES`` value of the last cycle
in which PE row ``r`` issued a MAC.

The sustained layer is a 16 x 16 input with a 3 x 3 kernel and the standard
template, two groups, activations nonzero with probability 0.5 and each filter
with exactly 50 nonzero weights of its 144 (0.35), placed at random. With a
flag density of 0.175, an eight-flag selector issues in a cycle with
probability at most ``1 - 0.825^8``, or 78.5%, and padding taps lower the flag
density at the edges of the input. The bench's workload run prints
``FIGURE lane_busy_pct``.

10 Timing Budgets
=================

Every budget is derived by one formula. From the period are taken the
external delay, the setup uncertainty of 27 ps, a flop setup of 25 ps, the
clock-to-output of an LVT flop (78 ps) where the path starts at a flop inside
the tile, and 30 ps of clock spread at the port registers. The rest is divided
by 1.05 for the on-chip variation derate and is left for logic and wire.

The budgets are below.

==========================  ==========  ==========  ==================
Path                        Period      External    Logic and wire
==========================  ==========  ==========  ==================
flop to flop, ``clk``       888.8 ps    \-          723 ps
``west_`` pin to flop       888.8 ps    506.8 ps    286 ps
flop to ``east_`` pin       888.8 ps    506.8 ps    235 ps
``load_`` pin to flop       888.8 ps    490 ps      302 ps
flop to ``load_`` pin       888.8 ps    445 ps      294 ps
``s_axil_`` pin to flop     1777.6 ps   890 ps      767 ps
flop to ``s_axil_`` pin     1777.6 ps   890 ps      717 ps
==========================  ==========  ==========  ==================

The 506.8 ps on the ``west_`` and ``east_`` ports is 888.8 ps less the 27 ps
uncertainty and the neighbour tile's own 355 ps. An abutted pair then uses 710
ps of its period and leaves the rest for the wire and the clock skew between
the tiles. Every port is registered next to its pins, so these budgets hold
only a short wire and a buffer.

Paths between the top and a partition run from flop to flop in one cycle
through the channel pipeline registers of the top. The selector loop of
section 6.3 and every other path close in one cycle with no multicycle
exception. The last requantizer stage, which writes the staging banks, keeps
at least 160 ps of setup slack in the base revision and the stage before it at
least 120 ps, for the rounding of the ECO revision.

SLVT cells are at most 28% of the cells at every level.

11 Power Grid
=============

The partitions carry their grid on M1 and M2 rails with straps on M5 and M6,
and their M6 straps are their supply pins. The top owns the grid from M7 to
M9, with M8 and M9 for power alone, and joins the partitions' M6 straps from
M7. The tile is fed from the chip's bump grid, one VDD and one VSS bump in
every 40 x 40 um cell with a 16 um pad under each, so sign-off's sources are
the points of the M9 straps under each pad.

The static drop budget of 3% of the supply is split between the levels,
because their drops add: 2.7% for the top grid from the bumps to the
partitions' pins, and 0.3% inside each partition, whose M6 pins are fed along
their whole length. The macro powers taken for the drop are those of the
requirements.

==================  =======  ========
Macro               Power    Count
==================  =======  ========
fakeram_256x128     6.0 mW   4
fakeram_256x64      4.0 mW   10
fakeregfile_64x64   3.0 mW   16
fakeram7_256x32     2.5 mW   2
==================  =======  ========

12 ECO Provision
================

After the netlist is frozen, one functional change lands in the drain: the
requantizer rounds half to even instead of truncating, as section 7.3 states
for the ECO revision. The change adds the round bit and the sticky bit of each
of the four lanes in eight new flops beside the last requantizer stage, and
about 120 gates that add the rounding increment to the shifted value ahead of
the bias. The latency is unchanged. The base revision keeps 160 ps of setup
slack at the last requantizer stage and 120 ps at the stage before it, with
placement room around both, so that the change closes by resizing and by
moving at most 2% of the drain's cells. The new flops join existing clock
leaves and the drain's scan chains, and nothing outside the drain's logic
changes.

13 Floorplan
============

The tile is a rectangle of 541.296 x 274.320 um (1.97 to 1), long west to
east in the order of the data flow. The front end, its banks, the instruction
store and the control sit in the west region, the four PE columns side by
side in the middle and the drain at the east. Channels of 11.664 um lie
between the partitions and of 10.8 um along the north and south edges, all on
the grid of rows and M4 tracks and within the 12 um limit. The regions are
below. Coordinates are of the lower left corner, in um.

==================  ===========  ===========  ===========================================
Region              x            Size         Contents
==================  ===========  ===========  ===========================================
West region         0            53.568 wide  front end, banks, instruction store, control
Column k            65.232 +     88.992 x     ``pea_column``, k = 0 to 3
                    100.656 k    252.720
Drain               467.856      61.776 x     ``pea_drain``
                                 252.720
North channel       53.568       10.8 high    row and weight buses, drain inputs
South channel       53.568       10.8 high    template and result buses, pass-through
                                              stage
East strip          529.632      11.664 wide  east port registers
==================  ===========  ===========  ===========================================

The partitions stand at y = 10.8 um. Their outlines follow from the first
synthesis at ``LANES`` = 2 (``flow/outline.tcl`` writes them into
``flow/floorplan.mk``). A column holds 9,241 um2 of cells and 2,341 um2 of
macros, which at 53% utilization needs 21,853 um2 of core, so at the chosen
height of 252.72 um it is 88.992 um wide. The drain holds 4,571 um2 of cells
and 3,511 um2 of macros, which at 54% needs 61.776 um of width. The height was
chosen so that the tile comes out near 2 to 1 with these widths.

Top-level signals cross the partitions only on M7, which is vertical, so all
west to east buses run in the north and south channels. A column takes its row
and weight buses on its north edge, and its template bus on its south edge,
where it also gives its result bus: the north channel has too few tracks for
all three broadcasts to four columns. The row pins are spread 0.24 um apart
over x = 2 to 44 um of the column's north edge, and its other north pins lie
east of them: packed at the minimum pitch, each column's row bus turned down
into 17 um of pins while the row buses of the columns to its east still
passed overhead, and the channel overflowed there. Inside a column the four PEs are stacked
north to south, each with its partial-sum buffer against its own logic, and
the two weight stores sit at mid-height. Every macro's pins, all on its left
edge, face the logic that uses them. In the west region the activation banks
stand against the west edge, and the bitmap banks and the instruction store
against its east side below the north activation bank, so that the logic under
the load pins reaches the north channel on every layer. The ``west_`` and ``east_pass_`` pins are
at the south end of their edges at the same heights and in the same order, the
result pins in the middle of the east edge, and the load, register, clock and
reset pins on the north edge above the west region. The scan pins are on the
south edge.
