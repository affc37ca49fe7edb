# Abashiri-PEA

Abashiri-PEA is the sparse INT8 convolution tile of an inference accelerator,
built in ASAP7 at 1.125 GHz. A tile takes sixteen-channel activations on its
west edge, forwards every beat east to the next tile, and computes a 3 x 3 or
1 x 1 convolution layer on a 4 x 4 array of processing elements that skip
every MAC whose activation or weight is zero. Filters are spread over the four
PE columns by nonzero weight count, and the drain requantizes the sums to INT8
and streams 16-byte output lines east. The tile has three levels: `pea_tile`
(front end, load port, scheduler, sequencer and control), `pea_column`
(placed four times) and `pea_drain`, with 32 SRAM macros.

![Placed tile](runs/pea_tile_placed.png)

## Status

The design is not signed off. The RTL is at full size with all 32 macros and
passes its twelve bench runs, with the fixes of both reviews of the plan (R1
to R19 in [doc/design_review.rst](doc/design_review.rst)).

The drain is signed off. Built from its synthesis with the flow of commit
`5979f6e`, its sign-off run on the RTL of commit `65d2a70` passes every
check in both modes (SIGNOFF PASS, setup +10.0 ps at SS, hold +10.0 ps at
FF, drop 0.213%; runs/drain_route.rst section 10). The tree stage's later
changes leave the drain as it is, since its leaf settings are empty.

The drain's ECO revision (round half to even, `make eco-final`,
`signoff/pea_drain_eco.toml`) is applied to the signed-off drain by script.
It adds 1,270 cells and 8 flops and removes 514 cells, moves no cell, and
is routed without violations with a GDS. It is signed off on the RTL of
commit `65d2a70` (SIGNOFF PASS with its `[frozen]` table, setup +9.9 ps at
SS, hold +9.9 ps at FF, drop 0.213%; runs/drain_eco.rst).

The PE column is signed off. Its eleventh build is the tenth (clock
leaves whose registers span more than 60 um cut, commit `4de317a`, on the
floorplan of the ninth build) with the threshold swap stage of commit
`73903f3`: 13 LVT cells of the last failing paths and the 4 clock buffers
above the latest port registers are swapped for their SLVT twins on the
routed database, so no cell moves. Its sign-off run on the RTL of commit
`65d2a70` passes every check in both modes (SIGNOFF PASS, setup +10.5 ps
at SS, hold +6.5 ps at FF, port skew 36.3 ps against 44.4 ps, clock slew
44.5 ps, drop 0.245%; runs/column_route.rst section 11.12).

The tile is routed but not signed off. Run 17 (RTL of commit `1a5d5d3`,
hand-off views of the column's ninth build and of the drain, flow of
commit `a6c9985`) is routed with no violation and no antenna violation.
Its first sign-off run, on the routed database without repair (signoff
1.6d, from commit `d06e6d4`), fails: setup -59.3 ps at SS on input paths
(439 endpoints), hold -35.8 ps at FF behind the two east ready inputs
(315 endpoints), port skew 55.4 ps at 2 of 685 port registers, slew at
111 pins, static drop 4.18% (VSS) against 2.7%, and LVS and the macro
check on the column, because the tile was built on the ninth build's
abstract while the column's hand-off views are now the eleventh build's
(runs/tile_route.rst section 11.13). The repair stage of the routed tile
(`make tile-eco`, commit `1339646`) reads the constraints again after
the parasitics and took setup to +6.3 ps at SS and hold to -21.1 ps at
FF, but its incremental detailed route did not converge (3,850
violations after eight rounds), so the tile has no repaired database
(runs/tile_route.rst section 11.12). The figures of this section come
from the commits named in it.

![Routed tile](runs/pea_tile_routed.png)

## RTL Freeze

The RTL is frozen at commit `5648186`. A later RTL change needs a reason
from a report, a review or a failing test. Since the freeze, commits
`c572c07`, `c167d42`, `eb2fc47`, `d9a9c4a`, `1a5d5d3` and `65d2a70` changed
the top level alone, each for a failing check, timing path or bench case
that its message names, so the partitions keep the frozen RTL. At the synthesized areas and the utilization
targets (53% for the columns, 54% for the drain), the outline is 541.296 x
274.320 um, a die area of 148,488 um2 (0.148 mm2), with each column 88.992 x
252.720 um and the drain 61.776 x 252.720 um (`flow/floorplan.mk`, from
`make outline`).

## Targets

The table below compares the targets with the measured figures. Each figure
names the run that made it (records in [runs/](runs/README.rst)). The
drain's figures come from its build with the flow of commit `5979f6e`
(runs/drain_route.rst section 10), the column's from its eleventh build
(runs/column_route.rst section 11.12), both judged on the RTL of commit
`65d2a70`, and the others from the commits that their records name.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.8 ps, no negative slack | drain +10.0 ps (sign-off, extracted); column +10.5 ps (sign-off); ECO revision of the drain +9.9 ps (sign-off); tile -59.3 ps (sign-off run, run 17 without repair, open); +6.3 ps after the repair stage, whose route did not converge | `drain_route`, `column_route`, `tile_route` |
| Hold at FF | no negative slack | drain +10.0 ps (sign-off); column +6.5 ps (sign-off); ECO revision of the drain +9.9 ps (sign-off); tile -35.8 ps (sign-off run, run 17 without repair, open); -21.1 ps after the repair stage | `drain_route`, `column_route`, `tile_route` |
| Lane busy on the sustained layer | at least 75% | 63.1% with `LANES` = 2, and 61.7% to 62.8% with `LANES` = 4 over four seeds, each the total of four random instances (open) | `bench_lane_busy`, `bench_dealing` |
| Pass-through latency | at most 4 cycles | valid after edge n + 2, asserted for every beat, also with both banks full (`banks_full`); worst 2 edges over 1,500 beats | `test=passthrough`, `tile_route` |
| Selector pick and program counter update | one cycle | one cycle, no multicycle path | RTL, drain and column timing |
| `LANES` | 2 to 4 | 2 | `synth_lanes` |
| Rounding ECO in the drain | about 120 gates and up to 8 flops, latency unchanged, at most 2% of the drain's cells moved, clock tree frozen | 1,270 cells and 8 flops added, 514 cells removed, 0 moved, latency unchanged (sign-off) | `drain_eco` |
| Cells, `pea_column` (each) | about 24,000 | 67,209 synthesized (open) | `synth_lanes`, `column_route` |
| Cells, `pea_drain` | about 19,000 | 37,436 synthesized (sign-off) | `drain_route` |
| Cells, `pea_tile` logic | about 11,000 | 26,754 synthesized (RTL of `1a5d5d3`), with a copy of the north channel registers for every column (open) | `make synth-tile`, `tile_route` |
| Outline | near 2 to 1, long west to east | 541.296 x 274.320 um, 1.97 to 1 | `floorplan_aspect` |
| Utilization at floorplan | 53% columns, 54% drain | 53.0%, 53.8%; drain 57% after routing, column 62% after its tree | `floorplan_aspect`, `drain_route`, `column_route` |
| Channels | at most 12 um | 11.664 um and 10.8 um | `floorplan_aspect` |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | drain and column routed on M2 to M6, tile on M2 to M7 | `drain_route`, `column_route`, `tile_route` |
| SLVT share | at most 28% | 0.3% column (212 cells), 0.0% drain (final databases); 1.5% tile (run 17, routed) | `floorplan_aspect`, `drain_route`, `column_route` |
| Static IR drop | 3% (2.7% top, 0.3% each partition) | drain 0.213% VDD, 0.210% VSS (sign-off); column 0.245% (sign-off); tile 3.97% VDD and 4.18% VSS (sign-off run, run 17, open) | `drain_route`, `column_route`, `tile_route` |
| Clock skew at port registers | within 44 ps of the mean | drain 12.6 ps (sign-off); column 36.3 ps (sign-off); tile 55.4 ps at SS, 2 of 685 registers over (sign-off run, run 17, open) | `drain_route`, `column_route`, `tile_route` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches (tile bench, in CI) | bench coverage run |
| Routing, DRC, LVS | clean | drain: 0 router violations, DRC passed (on 37 of 182 windows), LVS passed; column: 0 router violations and 0 antenna violations, DRC (on 47 of 234 windows) and LVS passed (sign-off); tile run 17: 0 router violations and 0 antenna violations, DRC failed on rule M4.W.3 at 1,535 places inside the partitions' outlines (on 308 of 1,540 windows), LVS failed on the column cell of the GDS (tenth build streamed) and passed for the ECO revision's GDS (sign-off run, open) | `drain_route`, `column_route`, `tile_route` |

## Open items

Every miss is listed with its figure in [signoff/pending](signoff/pending).

- Lane busy on the sustained layer is 63.1% with `LANES` = 2 (61.7% to
  62.8% with `LANES` = 4) against 75%. The eight-flag selector bounds a
  lane near 72% at the stated densities, and the lock step of the PE rows
  costs the rest (design review R13 and R14). Dealing rows by cost across
  the whole layer gained 0.4 points and was not kept.
- The column's repair stage (`make column-eco`) is not on its path to
  the final database; on the seventh build its incremental route stopped
  on DRT-1231 and then on the machine's memory limit
  (runs/column_route.rst section 12).
- The tile (run 17) is not signed off; every failing item of its sign-off
  run is listed in the pending file. The next tile run must start from
  the column's eleventh-build views, since the macro check compares the
  column's LEF with the one the tile was built on, and it should take the
  repair of section 11.12 of runs/tile_route.rst before its detailed
  route: on the routed database, the 1,070 cells of that repair left an
  incremental route that did not converge. 243 hold endpoints behind the
  east ready inputs stay short by up to 21.1 ps at FF after the repair,
  because their hold and setup paths are one path and the capture
  registers' clocks lie 49 ps after the reference register at FF but
  only 9 ps at SS. The static drop of 4.18% lies at tile cells in the
  south and north channels, outside the outermost bump rows; run 10 read
  1.443% with the same sources, and the cause was not traced. The tile's
  ECO revision has the same open items. Flat timing on the routed levels,
  the clock arrival script and the tile's scan shift simulation were not
  run on run 17.
- The paths between `clk` and `axil_clk` are timed with 60 ps of pin
  skew in both directions (`constraints/pea_tile.sdc`). The core reads
  `LAYER` through a `clk` register, so at most 11 gate levels now cross
  between the clocks (runs/tile_route.rst section 11.10). The sign-off run
  of run 17 times them together with that skew; its worst `clk` to
  `axil_clk` paths at SS in func meet setup by 51.1 ps or more.
- The tile's mutants pass with six survivors. None of them changes a
  port or register of the tile, for the reasons in
  [runs/tile_mutants.rst](runs/tile_mutants.rst), so they stay listed.
  The column's mutants pass with six survivors and the drain's with
  three. The case `quick_shifts` catches the drain's range check mutant,
  and the other survivors change no port of the tile, except column
  mutants 19 and 26, which free a window word one cycle late and change
  only `PERF_STARVE`. The bench has no cycle-exact check of that counter,
  so they stay open (runs/partition_mutants.rst).
- The `halves` case catches the last surviving mutant of the drain's ECO
  patch, and `make eco-bench` runs the requantizer's unit bench with the
  revision's rounding (runs/drain_eco.rst section 7). The revision's
  sign-off run was repeated with that case and passes, gate simulation
  included (runs/drain_eco.rst section 8). The signed-off base drain keeps 95.8 ps at the quotient stage against the
  120 ps kept for the ECO, which the revision did not need, as its
  rounding bits have cones and registers of their own.
- The PE column, the drain and the top hold more cells than the plan
  estimated, because of the storage that the skipping selector and the
  four-lane drain need (runs/synth_lanes.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
Python 3 with pytest, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

## Tests

The test command is `bash .ci/run`. It runs the model's unit tests, the unit
testbenches, the testbench and mutants through `signoff run --only
lock,design,bench,mutants` at every level, the bench of the drain's ECO
revision on its patched RTL, the flow of `pea_column` through
placement, `signoff run --early` at every level, the reset structure check,
and the floorplan and scan target check.

Coverage of the tile bench is measured in CI from RTL freeze on.

The project's own checks outside CI are `scripts/xprop/run.sh` (four-state
simulation after reset, which passes), `scripts/scan_shift/scan_shift.py` (a
pattern through every chain of a routed level, which passes on the drain and
on the column's eleventh build, and on all twelve chains of the routed tile of
run 10; `make eco-shift` runs it on the drain's ECO revision),
`scripts/flat_timing.sh` (the levels timed together, and two abutted tiles),
`scripts/clock_arrivals.sh` (clock arrival at the port and partition boundary
registers), `scripts/tile_regions.tcl` (mean clock arrival in each region of
the tile, run in OpenROAD with a stage's environment) and
`scripts/passthrough_latency.sh`.

## Build

`make help` lists the targets. `make synth-LEVEL`, `make LEVEL-place` and
`make LEVEL-report` build and report a level (LEVEL is `column`, `drain` or
`tile`), with results under `build/`. A partition continues through
`LEVEL-stitch`, `LEVEL-cts`, `LEVEL-grt`, `LEVEL-hold`, `LEVEL-route`,
`LEVEL-final` (GDS) and `LEVEL-views` (LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC). The drain's final stage takes the database of
its repair stage (`LEVEL-eco`: extraction, slew and hold repair and an
incremental route), the column's its route after a threshold swap of its
last failing paths (`swapped.odb`), and
`make signoff-LEVEL` runs the sign-off command on it. `make handoff` builds
the GDS and views of every level, and `make signoff` builds every level from
the RTL, runs the sign-off command on each and then the project's own
checks, and fails at the end if any of them failed. It takes hours. `make
eco-final` builds the drain's ECO revision by script on the signed-off
drain's final database (`make eco-help` lists its steps), `make eco-tile`
streams the tile's GDS with that revision in place of the drain, and
`make signoff-tile-eco` runs the tile revision's sign-off
(`signoff/pea_tile_eco.toml`). `make handoff` and `make signoff` include
both. `make eco-bench` runs the requantizer's unit bench with
`+rounding=1` and the tile bench on the revision's patched RTL.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  clocking, budgets, power grid and ECO provision
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of
  meeting requests
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
