=====================================
Rounding ECO Revision of the Drain
=====================================

1 Revision
==========

The ECO revision of the drain rounds the requantized value half to even
(specification, section 7.3) and is built on the signed-off drain of
``runs/drain_route.rst`` section 10, whose final database is not built
again. The frozen RTL and the base flow stay as they are. ``make eco-rtl``
applies ``eco/requant_round.patch`` to a copy of the RTL in
``build/eco/rtl``, and the targets in the table below build the revision in
``build/eco/pea_drain``.

======================  ========================  ==================================================
Target                  Script                    Result
======================  ========================  ==================================================
``eco-synth``           ``flow/synth.tcl``        patched netlist, for the cones and for equivalence
``eco-apply``           ``eco/cones.tcl``,        cones in a fresh copy of ``final.odb``,
                        ``eco/apply.tcl``         legalized, incremental global route
``eco-route``           ``flow/eco_route.tcl``    detailed route of the touched nets
``eco-final``           ``flow/final.tcl``,       fill, ``final.odb``, DEF, netlist, SPEF and GDS
                        ``flow/stream.py``
``eco-timing``          ``eco/trial_slack.tcl``   slack at the requantizer's last two stages
``eco-check``           ``eco/check.tcl``         rounding by constant propagation
``eco-chains``          ``eco/chains.tcl``        scan chains traced from the SI pins
``eco-shift``           ``scan_shift.py``         shift simulation through those chains
``eco-except``          ``eco/removed.py``        frozen exceptions for the removed cells
``signoff-drain-eco``   ``signoff``               run of ``signoff/pea_drain_eco.toml``
======================  ========================  ==================================================

Every step was run with two threads (``ECO_THREADS=2``). The route, fill
and stream steps are the base flow's own scripts, with the file names of
the drain's repair stage (``eco_placed.odb``, ``eco.odb``). The slack script
of the trial is kept as it was, because ``make eco-slack`` still reads the
base revision's margins with it.

2 Patch
=======

The patched synthesis has 39,046 cells, against 37,439 for the frozen one. Its cones, from the 32 result
registers and the eight new round and sticky registers back to the
registers that feed them, are those of the trial
(``runs/drain_rounding_trial.rst`` section 4.1).

.. code-block:: text

   Cones: 1270 logic cells (116.9 um2), 285 source registers, 40 ends
   logic cells before          38841
   logic cells added            1270
   flops added                     8
   cells removed                 514
   area added (um2)            116.9
   area removed (um2)           55.7
   cells moved                     0

Every cell of the signed-off drain is locked while the new cells are
legalized, so no existing cell moved, against the 2% (776 cells) that the
specification allows. The eight flops take the clock leaf and scan enable
net of result bit 0 of their lane and stand ahead of it in its chain. All
four lanes' result registers lie on chain 0, which now holds 2,109 flops
(chain 1 keeps 2,101). The apply step wrote its database as
``patched.odb``, which was copied to ``eco_placed.odb`` when the route
step was given the repair stage's file names.

The patched copy was timed on the guides of its incremental global route
(``make eco-timing ECO_STAGE=eco_placed``) and checked against
round-half-to-even (``make eco-check ECO_STAGE=eco_placed``).

.. code-block:: text

   all    result                      233.2        0.0         39.6
   all    quotient                     77.8        0.0         31.0
   all    rounding                    241.4        0.0         50.8
   Worst setup slack of the design at ss: -3.5 ps
   Worst hold slack of the design at ff: 10.0 ps
   PASS eco check: 96 lane vectors in 24 probes match round-half-to-even

3 Route and Final Database
==========================

The detailed route (``make eco-route``) kept the wires of the untouched
nets and routed those whose pins changed, the clock leaves and scan enable
nets of the new flops among them. The sign-off run of section 6 counts
2,246 nets rerouted against the base database. No pin came out without an access
point, so it needed no second attempt. Its first pass still worked over the
whole drain, as in the trial, and it ended with no violation after eight
passes (1,936, 494, 444, 77, 10, 9, 9 and 0 violations) in 58 min on two
threads, with a peak of 11.8 GB. ``make eco-final`` then filled the
database, wrote ``final.odb``, the DEF, the netlist and the SPEF with
``flow/final.tcl``, and streamed the GDS with ``flow/stream.py``:

.. code-block:: text

   build/eco/pea_drain/final.gds: 95 cells, 0 errors

The hand-off views at SS, TT and FF were written with ``make eco-views``
into ``build/eco/pea_drain/views``.

4 Timing
========

The final database reads setup +8.3 ps at SS and hold +9.9 ps at FF in
``func`` (``reports/final_slack.rpt``). No timing repair was needed, so the
revision has no repair stage. The table below compares the signed-off base
revision with the ECO revision, both extracted, setup at SS and hold at FF
in ps, worst of the four lanes. The base figures come from ``make eco-copy
eco-slack`` on the same base database, the ECO figures from ``make
eco-timing``.

=================================  ==============  ==============
Figure                             Base            ECO revision
=================================  ==============  ==============
Result stage, setup                275.3           241.3
Quotient stage, setup (lane 2)     95.8            89.6
Round and sticky, setup            \-              237.7
Result stage, hold                 36.4            42.4
Quotient stage, hold               29.5            31.8
Round and sticky, hold             \-              56.6
Drain WNS, setup                   +9.4            +8.3
Drain WNS, hold                    +10.0           +9.9
Cell and macro area (um2)          8,534           8,598
Wire length (um)                   190,491         195,868
=================================  ==============  ==============

The result stage of lane 2 lost 55 ps, because its new cones were placed
in the free sites around the old ones and the increment adds a third term
to the bias sum. The quotient stage lost 6.2 ps to the extra loads that the
round and sticky cones put on the product registers. Every stage keeps
positive slack. The quotient stage of the base revision stays below the
120 ps that the specification keeps for the ECO, which the revision did
not need, because the rounding bits have cones and registers of their own.

5 Function and Scan
===================

The rounding of the final database was checked by constant propagation
(``make eco-check``), and the scan chains were traced from its SI pins and
flushed in simulation (``make eco-shift``).

.. code-block:: text

   PASS eco check: 96 lane vectors in 24 probes match round-half-to-even
   chain 0: PASS, 2109 stages, pattern returned inverted after 2109 cycles
   chain 1: PASS, 2101 stages, pattern returned inverted after 2101 cycles
   SCAN SHIFT PASS

``eco/chains.tcl`` gave the drain's stitched chains (2,101 flops each, with
the first and last flops of ``scan_chains.txt``) on the base database, and
it failed on the unstitched ``repaired.odb``, where no SI pin follows
``scan_in[0]``.

6 Sign-off
==========

The revision was first signed off with ``signoff run
signoff/pea_drain_eco.toml --out build/signoff/pea_drain_eco -j 2
--record`` (34 min), on the RTL of commit ``1a5d5d3``. Its
configuration includes the drain's locked limits and has the modes,
budgets and allows of the base configuration. The design file
``designs/pea_drain_eco.json`` names the patched RTL and runs every bench
case with ``+rounding=1``. ``[frozen]`` compares the final database with
the signed-off one, and its exceptions (the eight new flops and the 514
removed cells) are listed by ``make eco-except`` in
``signoff/pea_drain_eco_except.toml``. That run failed on gate simulation
alone.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 115 s
   PASS  slack        36 of 36 items passed, 803 s
   PASS  equiv        6 of 6 items passed, 1584 s
   PASS  bench        15 of 15 items passed, 1677 s
   PASS  rtl          6 of 6 items passed, 1754 s
   PASS  drc          3 of 3 items passed, 1940 s
   FAIL  gatesim      0 of 24 items passed, 1946 s
           fail synth/test=smoke,rounding=1: fails from seed1, seed2, seed3:
           %Error: pea_tile.sv:934: Assertion failed in pea_tile_tb.dut: 'assert' failed.
   PASS  mutants      2 of 2 items passed, 2060 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL pea_drain_eco (not signed off): 28 passed; failed: gatesim;
   not applicable: antenna, rebuilt, levels, faults, record

The failing assertion was in the tile, not in the drain. ``commit |->
layer_core == layer`` was checked from the first clock edge, before the
reset had cleared either register, so every run that started from random
register values stopped at the first clock edge, on the synthesized and on
the final netlist alike. The base configuration failed in the same way on
the same checkout. Commit ``65d2a70`` disables the assertion while a reset
is low, ``make eco-rtl`` copied the mended RTL, and the revision was signed
off again with ``signoff run signoff/pea_drain_eco.toml --out
build/signoff/pea_drain_eco -j 6 --record`` (15 min):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 115 s
   PASS  clocks       10 of 10 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 735 s
   PASS  gatesim      24 of 24 items passed, 796 s
   PASS  rtl          6 of 6 items passed, 802 s
   PASS  drc          3 of 3 items passed, 807 s
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS pea_drain_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The base revision passes sign-off on the same RTL (runs/drain_route.rst
section 10).

Both runs gave the figures below, against those of the base revision's
sign-off run (``runs/drain_route.rst`` section 10).

=================================  ==============  ==============
Figure                             Base            ECO revision
=================================  ==============  ==============
Setup WNS at SS (ps)               +10.0           +9.9
Hold WNS at FF (ps)                +10.0           +9.9
Port skew at SS (ps)               12.6            12.6
Clock pin slew at TT (ps)          43.3            43.0
Static drop, VDD (%)               0.213           0.213
Power (mW)                         36.2            36.3
Cell area (um2)                    4,953.2         5,017.3
Wire length (um)                   190,491         195,868
Synthesized cells                  37,436          39,043
Cells moved, added, removed        \-              0, 1,278, 514
=================================  ==============  ==============

Each run wrote its figures to ``runs/signoff.csv`` under
``pea_drain_eco``. The mutant check caught 90% of the mutants in both
draws. One survivor lay in the patch, and section 7 gives the case that
now catches it.

7 Rounding Cases
================

7.1 Surviving Mutant
--------------------

The survivor inverted bit 0 of the shift in one of the 31 comparisons
``bit_index + 2 <= shift`` that form lane 1's sticky mask (line 163 of the
patched ``pea_requant.sv``). The comparison of bit ``i`` then differs only
for odd ``i``. At shift ``i + 1`` it adds the round bit to the sticky bit,
so an exact half with an even quotient rounds up. At shift ``i + 2`` it
leaves out bit ``i``, so a product whose dropped bits are the round bit and
bit ``i`` alone rounds down from an even quotient. At even ``i`` it changes
no result.

A scratch copy of the patched RTL took the mutation in lane 1 at one bit,
chosen by a plusarg, and ``eco/bench.sh`` built the tile bench on it. With
no bit chosen all twelve runs passed. With each odd bit from 1 to 29,
eleven runs passed and ``test=sat`` failed. Its first wrong line lay in the
``sat`` case at bits 1 and 3, and in the new ``halves`` case at bits 5 to
29. The earlier ``test=sat``, which ran ``sat`` and ``limits`` alone,
therefore missed bits 5 to 29, and the drawn bit is one of them.

7.2 Halves Case
---------------

``tests/cases/halves`` is written by ``model/gen_cases.py`` (``case_halves``).
It is one layer of sixteen groups of 1 x 1 over an 8 x 4 map, in which
every channel of a position holds the same activation. Every filter has
sixteen nonzero weights, so the scheduler deals the filters to the columns
in turn and each column, and with it each requantizer lane, takes every
shift from 0 to 31. The weight sum and the scale of shift ``n`` multiply the
activations by ``2^k`` (``k = n - 4`` from shift 4 to 29, 25 above), so the
shift rounds them as shift ``n - k`` would. The 32 activations hold, at
every shift from 2 to 31 in every lane, exact halves with an even and with
an odd quotient, and at odd shifts a product that drops the round bit and
the bit below it alone with an even quotient. The model test
``test_halves_case_rounds_apart_at_every_shift_in_every_column`` checks
this, and failed when pointed at the ``sat`` case. The expected lines of
both revisions come from the model, and 1,460 of the case's 4,096 result
bytes differ between them.

The design check allows twelve bench runs at most, and every design file
holds twelve. A thirteenth entry in ``designs/pea_drain_eco.json`` failed it
(``fail bench/runs: 13 runs (at most 12)``), so ``test_sat`` in
``tb/pea_tile_tb.sv`` runs ``halves`` after ``sat`` and ``limits``, in both
revisions and at every level. ``test=sat`` grew from 2,911 to 6,149 edges,
of which ``halves`` takes 2,877. In the ECO revision's checks of section
7.3 the twelve runs simulated for 8.3 s before and 9.6 s after, and the
mutant check took 332 s and 347 s, on a shared machine.

7.3 Runs
--------

The runs below judged the case. Each configuration was run with ``signoff
run CONFIG --only lock,design,bench,mutants -j 2``, and the base levels
without ``mutants``. The mutant counts are of all mutants and of those in
control logic.

=======================================  ============================  ===============================
Run                                      RTL                           Result
=======================================  ============================  ===============================
``eco/bench.sh``, twelve runs            patched copy                  all pass, ``test=sat`` 6,149
                                                                       edges
``eco/bench.sh``, twelve runs            lane 1 mutated at each odd    ``test=sat`` fails alone, on
                                         bit 1 to 29                   ``halves`` from bit 5 up
``signoff/pea_drain_eco.toml``, before   patched copy                  27 of 30 and 18 of 20 caught
``signoff/pea_drain_eco.toml``, after    patched copy                  29 of 30 (96.7%) and 18 of 20
                                                                       caught
``signoff/pea_drain.toml``               ``rtl/``                      bench 15 of 15
``signoff/pea_tile.toml``                ``rtl/``                      bench 16 of 16
``signoff/pea_column.toml``              ``rtl/``                      bench 15 of 15
``make eco-bench``                       patched copy                  unit bench and twelve runs pass
=======================================  ============================  ===============================

The mutant check after the change caught the survivor in ``test=sat``,
and with it a mutant of lane 3's range check that had also survived:

.. code-block:: text

   caught  test=sat,rounding=1  pea_requant.sv:163: g_requant[1].u_requant.shift_2[0] inverted
           in '6'(bit_index + 2) <= {1'b0, shift_2}'
   caught  test=sat,rounding=1  pea_requant.sv:143: g_requant[3].u_requant.differs_above[140]
           inverted
   PASS  mutants      2 of 2 items passed, 347 s

The three survivors left lie outside the patch: the descriptor queue's
``occupied`` bit (``pea_descriptor_queue.sv`` line 97), and the load
pointer and queue count of the scale registers (``pea_scale_registers.sv``
lines 125 and 83). The base drain's mutant check on the same bench
(``signoff/pea_drain.toml``) caught the same range check mutant in
``test=sat`` as well. Of the four survivors of ``runs/drain_route.rst``
section 10 it left 0, 98 and 100, catching 29 of 30 and 18 of 20.
The column's and the tile's mutant checks on the same bench kept six
survivors each (column 27 of 30 and 17 of 20, tile 28 of 30 and 16 of 20),
and the tile's coverage stayed at 99.6% of lines and 99.4% of branches.

7.4 Requantizer Unit Bench
--------------------------

``tests/unit/pea_requant/pea_requant_tb.sv`` expects round half to even
when it is given ``+rounding=1``, and truncation otherwise. It now also
drives exact halves, three quarters and the products one step either side
of a half at every shift from 1 to 31, with quotients from -2 to 1.
``tests/unit/run.sh`` takes the RTL from another folder with ``--rtl`` and
passes plusargs with ``--plusarg``. ``make eco-bench`` runs the bench on
``build/eco/rtl`` with ``+rounding=1`` ahead of the tile bench, and CI runs
it on ``rtl/`` as before. The table below gives its runs.

=====================================  ==================  ==========================
RTL                                    Expectation         Result
=====================================  ==================  ==========================
``rtl/``                               truncation          24,956 vectors pass
``build/eco/rtl``                      round half to even  24,956 vectors pass
``rtl/``                               round half to even  fails, 765 misses
``build/eco/rtl``                      truncation          fails, 765 misses
patched, one sticky mask bit mutated   round half to even  fails at each odd bit from
                                                           1 to 29 (4 to 10 misses)
=====================================  ==================  ==========================

The mutated copy passed at every even bit, which changes no result.

8 Not Run and Open
==================

The revision is signed off on its own. Its sign-off run of section 6 was
made with the earlier bench. It was repeated on the same databases with
the bench of commit ``d600a92``, whose ``test=sat`` runs the ``limits``,
``quick_shifts`` and ``halves`` cases after ``sat`` (``signoff run
signoff/pea_drain_eco.toml -j3 --record``, signoff 1.6d): ``SIGNOFF PASS
pea_drain_eco: 29 passed``, with gate simulation passing all 24 items
(twelve runs on the synthesized and twelve on the final netlist) and the
mutant check passing. Still open are the flat timing of the tile and the
tile's own sign-off with the ECO revision of the drain (its configuration
and targets are described in ``runs/tile_eco.rst``). CI runs the
requantizer's unit bench on ``rtl/`` alone, because its run with
``+rounding=1`` is part of ``make eco-bench``, which CI does not call.

The quotient stage of the base revision keeps 95.8 ps against the 120 ps of
the specification, and that shortfall stays open for the base revision.
The DRC deck ran on a sample of 37 of the die's 182 windows, as in the
base revision's runs.
