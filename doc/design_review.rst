=====================================
Abashiri-PEA Design Review
=====================================

1 Scope
=======

The plan of the tile was reviewed before any design work against the
requirements alone. Each finding below was shown with a concrete failing case.
The table gives the case, its severity, the fix taken into the specification
(doc/specification.rst) or the reason for none, and the bench run or flow run
that covers it. Bench runs are named by their plusargs (``test=...``) and are
defined in tb/pea_tile_tb.sv.

2 Findings
==========

The findings are listed below. Findings R1 to R10 are serious and R11 and R12
are minor.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - One instruction per broadcast word and lock-step window refill. At a
       flag density of 0.175 a lane passes 5.7 instructions per MAC and issues
       at most 0.53 MAC a cycle.
     - serious
     - An instruction is an 8-bit tap number, eight to a 64-bit word
       (specification 6.1). Each PE keeps a 32-entry window, and a column
       inserts one word a cycle.
     - ``test=workload`` prints ``lane_busy_pct`` and the starved lane
       cycles (``PERF_STARVE``).
   * - R2
     - Contiguous row partitions of equal nonzero count give the PE rows
       different numbers of output rows (rows 0 to 3 at 90%, 4 to 15 at 30%),
       so the shared template stream keeps the array 60% busy.
     - serious
     - Output rows are dealt in groups of four, one to each PE row, the
       costliest to the PE row with the lowest total (specification 4.3).
     - ``test=r2_skew``: ``ROWLAST0`` to ``ROWLAST3`` agree within 5%.
   * - R3
     - Least-count scheduling puts five filters in a column of four lanes
       (counts 60, 60, then fourteen of 20), so no output line completes and
       the result credits deadlock.
     - serious
     - The scheduler picks the lowest count among the columns with a free
       lane in the current set (specification 5.2).
     - ``test=r3_counts``: ``FMAP`` shows four filters in every column, and
       the lines match the model.
   * - R4
     - Four lanes share the partial-sum buffer's two ports for every MAC, so
       a PE does one MAC a cycle.
     - serious
     - Each lane accumulates in its own register and writes the buffer once
       at the end of an output, through a write queue with forwarding
       (specification 6.4).
     - Unit bench of the PE: all flags set give ``LANES`` MACs a cycle, and
       all lanes finish in one cycle. Assertions allow one read and one write
       a cycle.
   * - R5
     - The single-port scale store gives one word a cycle while the drain
       must requantize four values of four channels, so a dense 1 x 1 layer
       keeps the lanes 25% busy.
     - serious
     - The drain holds the scale words of the current group in
       double-buffered registers, loaded when it takes a group descriptor
       (specification 7.1). Dense 1 x 1 layers are then bounded by the
       columns' result buses (specification 6.5).
     - ``test=r5_dense1x1``: ``PERF_QUAD`` is at least 95% of
       ``PERF_OFFER``.
   * - R6
     - Two abutted tiles each meet their own 355 ps port constraints while
       the pair needs 1,032 ps in an 888.8 ps period.
     - serious
     - Each tile keeps its own side within 355 ps, with 506.8 ps of external
       delay on ``west_`` and ``east_`` ports in the SDC.
     - Port slack in each sign-off run, and the flat timing run of two
       abutted tiles with 150 ps of clock skew.
   * - R7
     - ``axil_rst_n`` in mid-layer, or a short layer that starts before
       software has finished its writes, starts a layer from a mix of settings.
     - serious
     - A layer starts only with ``COMMIT`` set, the core copies the settings
       and acknowledges, and either reset clears ``COMMIT``
       (specification 3.2, and R17 below).
     - ``test=reset_axil``, with the 16-beat layer.
   * - R8
     - ``rst_n`` at beat 100 loses beats in flight, and the next beat is
       stored as word 0 of a new layer, so every tile to the east stays out of
       step. A reset in mid-filter makes the next beat look like a new filter.
     - serious
     - Frames and items end with ``west_tlast`` and ``load_tlast`` and begin
       with a set TUSER bit. After a core reset the front end stores nothing
       and the load port drops everything up to the next beat with TUSER set
       (R18 below). At most six beats are lost (specification 8.2).
     - ``test=reset_core``, with east ready, with east held off and in
       mid-filter.
   * - R9
     - Four all-zero filters all tie at column 0, and an all-zero bank has a
       total count of zero, so one PE row walks the whole bank.
     - serious
     - The lane-capacity rule of R3, and dealing in groups of four rows, one
       to each PE row, so that every PE row walks ``ceil(H / 4)`` rows
       whatever the counts (specification 4.3).
     - ``test=r9_zero``: ``FMAP`` and ``DEAL0`` to ``DEAL3`` match the model.
   * - R10
     - Round-half-to-even needs the round and sticky bits that the base
       revision drops, and adds about 150 ps to a last stage that had 100 ps.
     - serious
     - The last requantizer stage keeps 160 ps of setup slack and the stage
       before it 120 ps, with placement room (specification 7.3).
     - Trial of the rounding patch on a copy of the routed drain, and the ECO
       revision's sign-off.
   * - R11
     - A 2.5% share of the static drop budget for the top does not cover the
       top grid's drop of about 2.7%.
     - minor
     - The budget is split 2.7% for the top and 0.3% for each partition.
     - ``analyze_power_grid`` on the floorplanned top, and sign-off's ir at
       every level.
   * - R12
     - The port budgets left out setup, the derate, the port register spread
       and the flop delay, and the pass-through latency was stated one edge
       late.
     - minor
     - Budgets are derived by one formula (specification 10), and the
       pass-through is valid after edge n + 2.
     - Port slack in sign-off, and the per-beat latency assertion of
       ``test=passthrough``.

3 Findings of the Specification
===============================

One more fault was found while the selector was specified. It is listed with
its case and the reason why it has no fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R13
     - The fix of R1 expects 75% lane busy at a flag density of 0.175. A
       selector that picks from eight flags issues in a cycle only when one of
       the eight is set, with probability ``1 - 0.825^8`` or 78.5%, and the
       zero padding of a 3 x 3 layer lowers the density at the edges of the
       input. The coupling of the lanes of a column through the shared window
       costs a few points more.
     - serious
     - No fix within the requirements, which fix the eight-flag window. The
       shortfall is listed as an open goal with the measured figure.
     - ``test=workload`` prints ``lane_busy_pct``.

4 Second Review
===============

A second review of the plan worked six more cases through it. Each case that
held for the plan is listed below with the fix or the reason for none, and
the test or check that shows it on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R14
     - All PE rows walk the template in step, so a dealing group lasts as
       long as its costliest row. Rows needing 80, 40, 40 and 40 MAC cycles
       in every group keep the lanes 62.5% busy although every PE row's total
       is balanced.
     - serious
     - No fix kept. Dealing groups formed from rows of near-equal cost across
       the whole layer gained 0.4 points on the sustained layer for 13% more
       cells in the top, because a row's nonzero count predicts its MACs
       poorly and the selector alone bounds a lane near 72% (R13). The goal
       stays open with its figure.
     - ``runs/bench_dealing.rst``; ``test=workload`` prints
       ``lane_busy_pct``.
   * - R15
     - With no common result order, the column arbiters can serve different
       PEs after a long east stall, no output line completes, and the drain
       hangs or needs thousands of line buffers.
     - serious
     - Already handled: every column sends its results in the same fixed
       order of pass, PE row and lane (specification 6.5), and the drain
       takes the four queue heads together (specification 7.2).
     - ``test=stall``: the east port is held off until the tile stops, then
       released, and every line matches the model.
   * - R16
     - During a long east stall the columns can run two groups ahead of the
       drain, and a group's scale and bias words replace those of a group
       whose sums still wait.
     - serious
     - Already handled: a group starts only when the drain can take its
       descriptor, the drain holds two, and a slot and its half of the scale
       registers are freed only when the packer has taken the group's last
       result (specification 7.1), so group g + 2 waits for group g.
     - ``test=stall``, with 16 groups on a 4 x 4 map and on a 16 x 9 map,
       whose passes fill the partial-sum buffers while the east port is held
       off.
   * - R17
     - A core reset left ``COMMIT`` set, so the next layer could start on
       settings committed for an earlier one, or on a mixture.
     - serious
     - A core reset also clears ``COMMIT``, and a write to ``LAYER`` while
       ``COMMIT`` is set is refused with ``SLVERR`` (specification 3.2).
     - ``test=reset_core`` and ``test=reset_axil``.
   * - R18
     - After a reset with idle ports, the first complete frame, template or
       filter was dropped as if a reset had cut it.
     - serious
     - The first beat of every frame and item carries a TUSER bit, and after
       a core reset beats are dropped only up to the next marked beat
       (specification 4.2, 5.1 and 8.2).
     - ``test=smoke`` stores the first template, filter and frame after
       power-up; ``test=reset_core`` cuts a frame and a filter.
   * - R19
     - The synchronizer output, asserted at any phase, drove the synchronous
       resets directly. Flops that the other domain reads without
       synchronizers, such as the settings and ``COMMIT``, could clear at
       different edges or go metastable, and zero-delay simulation cannot
       show it.
     - serious
     - Each synchronizer drives only the first of three flops without reset.
       The third resets the domain, and the port handshake flops are cleared
       from the second, one cycle ahead of the logic behind them
       (specification 8.2).
     - ``scripts/check_resets.py`` on the synthesized top, and the bench's
       check of the edge from which each handshake output is low.
