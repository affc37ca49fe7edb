=====================================
Tile with the Rounding ECO Revision
=====================================

1 Revision
==========

The tile's ECO revision is the tile with the drain's rounding revision
(``runs/drain_eco.rst``) in place of the base drain. The revision keeps the
drain's outline and pins, and the drain is a black box in the tile's
synthesis, so the tile's netlist and routed database are those of the base
tile. Only the tile's GDS is built again, from the tile's final DEF with
the revision's layout streamed in place of the drain's. The targets in the
table below build and judge the revision. ``make handoff-eco`` streams the
GDS after the tile's final stage, and ``make signoff`` runs the
configuration after the sign-off run of the drain's revision.

========================  ========================  ==================================================
Target                    Script                    Result
========================  ========================  ==================================================
``eco-rtl``               ``patch``                 patched copy of the RTL in ``build/eco/rtl``
``eco-views``             ``flow/views.tcl``        LEF, Liberty and SPEF of the drain's revision
``eco-tile``              ``flow/stream.py``        ``build/eco/pea_tile/final.gds``
``signoff-tile-eco``      ``signoff``               run of ``signoff/pea_tile_eco.toml``
========================  ========================  ==================================================

``make eco-tile`` stops before streaming if the revision's LEF differs from
the drain's abstract, on which the tile was built, or from the drain's
hand-off LEF. It uses the stream script and layer map of
``flow/tile.mk``, with the column's final GDS and the revision's GDS.

2 Configuration
===============

``signoff/pea_tile_eco.toml`` includes the tile's locked limits and the
bump sources of ``signoff/pea_tile_bumps.toml``, which the base
configuration includes too. Its modes, crossings, allows, scan entry and
macros are those of ``signoff/pea_tile.toml``. The table below lists what
differs from the base configuration.

=======================  ==================================  ==================================================
Setting                  Base                                ECO revision
=======================  ==================================  ==================================================
Design file              ``design.json``                     ``designs/pea_tile_eco.json`` (``build/eco/rtl``,
                                                             every run with ``+rounding=1``)
``files.gds``            ``build/pea_tile/final.gds``        ``build/eco/pea_tile/final.gds``
``pea_drain`` views      ``build/pea_drain/views``           ``build/eco/pea_drain/views``
``pea_drain`` GDS        ``build/pea_drain/final.gds``       ``build/eco/pea_drain/final.gds``
``pea_drain`` result     ``build/signoff/pea_drain``         ``build/signoff/pea_drain_eco/report.json``
Goals                    lane busy                           lane busy
=======================  ==================================  ==================================================

The levels check takes a hardened block's result from its run under
``build/signoff``, or from the report that its macro entry names. The
drain's entry therefore names the revision's own sign-off run, which
used the same patched RTL and GDS. The configuration has no
``[frozen]`` table. One that named the base tile's final database as its
start, with the same database as the revision's, ended its first run
with ``error run: frozen.start is the final layout itself``, and again
with a copy of that database beside the revision's GDS, so the check
refuses a start that equals the final layout, which the tile's revision
is by construction. The freeze that the specification asks of the ECO is
judged where the layout changes, by the ``[frozen]`` table of
``signoff/pea_drain_eco.toml`` (start: a copy of the signed-off drain),
which passes (``runs/drain_eco.rst``).

3 Stream Trial
==============

The tile has no routed final database yet (``runs/tile_route.rst``
section 11.10), so ``make eco-tile`` was tried on a stand-in. A DEF was
written by OpenROAD (``read_db``, ``write_def``) from the tree stage
database of tile run 16 into a trial folder, and the target was run with
``ECO_DIR`` and ``ECO_TILE_SOURCE`` on that folder and ``ECO_LEVEL`` on the
built revision of the drain, whose GDS and LEF were kept from being
remade (``make -o``). The stream took 18 s and 0.55 GB:

.. code-block:: text

   pea_tile, ECO: GDS
   build/trial_tile/eco/pea_tile/final.gds: 177 cells, 0 errors

The first attempt gave the partitions' LEFs by relative path, and KLayout
looked for them beside the DEF:

.. code-block:: text

   Warning: Macro not found in LEF file: pea_column - creating dummy macro

The target now gives them by full path, and the warning is gone.
``flow/tile.mk`` passes the abstracts by relative path too. No stream log of
the base tile on the present flow exists to show whether its stream meets
the same warning. The partitions' layouts replace their LEF views in
either case.

The table below compares the partition cells of the streamed tile with the
partitions' own GDS files. The drain cell is the revision's, not the base
drain's.

==========================================  ===============  ===============
GDS                                         Instances        Shapes
==========================================  ===============  ===============
``pea_drain`` in the streamed tile          508,021          351,034
``pea_drain``, revision's ``final.gds``     508,021          351,034
``pea_drain``, base drain's ``final.gds``   496,515          339,789
``pea_column`` in the streamed tile         1,011,156        754,628
``pea_column``, column's ``final.gds``      1,011,156        754,628
==========================================  ===============  ===============

The revision's LEF was found equal to both of the base drain's. With a copy
whose ``SIZE`` line was changed, the target stopped before streaming:

.. code-block:: text

   build/trial_tile/badlef/views/pea_drain.lef differs from build/pea_drain/abstract/pea_drain.lef
   make: *** [eco/eco.mk:228: build/trial_tile/eco/pea_tile/final.gds] Error 1

Without a final DEF of the tile it stops with ``no build/pea_tile/final.def
to stream``.

4 Bench
=======

``make eco-rtl`` copied and patched the RTL of commit ``37025c8``. All 42
files equal those of the drain revision's sign-off run by their SHA-256 in
its ``report.json``, as does the revision's GDS. The
revision's bench was run with ``signoff run signoff/pea_tile_eco.toml
--only lock,design,bench --out build/signoff/tile_eco_bench -j 2``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 121 s
   figures: bench_lane_busy_pct=63.1 bench_cycles=4496
   SIGNOFF PARTIAL pea_tile_eco (not signed off): 3 passed

All twelve runs end with ``BENCH PASS`` and the rounding expected. The
bench was built from ``build/eco/rtl/pea_requant.sv``.

5 Not Run and Open
==================

The following was not run or stays open:

- a sign-off run on a repaired tile: the first full run, on run 17
  without repair (``runs/tile_route.rst`` section 11.13), fails as the
  base tile does on slack, clocks, slew, drop and the column's LEF, and
  passes LVS, gate simulation and RTL; its DRC fails on rule M4.W.3 at
  the same places as the base tile's,
- the first full run, which must be made with ``--record``, because
  ``runs/signoff.csv`` has no rows for ``pea_tile_eco``,
- lane busy, which misses its 75% goal at 63.1% as in the base tile,
- the tile's hand-off views with the revision, its scan shift simulation
  and flat timing through the revision.

CI does not run this bench. The bench of the drain's revision in CI makes
the same twelve runs of the tile bench on the same patched RTL.
