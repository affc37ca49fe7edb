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

The design is not signed off. The RTL is frozen at full size with all 32
macros, passes its twelve bench runs, and holds the fixes of both reviews of
the plan (R1 to R19 in [doc/design_review.rst](doc/design_review.rst)).

The drain is signed off. Built from the frozen RTL with the flow of commit
`acae371` through scan, clock tree, routing and GDS, its sign-off run passes
every check in both modes (SIGNOFF PASS, setup +31.1 ps at SS, hold +7.3 ps
at FF). The PE column is routed with a GDS (flow of commit `acae371`),
and its full sign-off run (commit `3d28109` records it) ends SIGNOFF FAIL
on slew at 79 pins (worst 373.4 ps against 320), hold at FF by 1.1 ps,
clock slew at TT (65.1 ps against 60) and static drop (0.907% against
0.3%), with DRC, LVS, equivalence, gate-level simulation and mutants
passed. Its repair stage on the routed database (`make column-eco`)
inserts 39 slew and 73 hold buffers, and its detailed route has not yet
ended. The tile, built again on the routed views of both partitions with
its broadcast registers placed in the west region (flow of commit
`84fa33d`), passes global route without overflow and is routed without
violations, with a GDS that holds the partitions' layouts; its extracted
setup at SS is -521.4 ps and hold -106.4 ps at SS and -104.2 ps at FF,
and its sign-off run is open.

![Routed tile](runs/pea_tile_routed.png)

## RTL Freeze

The RTL is frozen at commit `5648186`. A later RTL change needs a reason from
a report, a review or a failing test. At the synthesized areas and the
utilization targets (53% for the columns, 54% for the drain), the outline
is 541.296 x 274.320 um, a die area of 148,488 um2 (0.148 mm2), with each
column 88.992 x 252.720 um and the drain 61.776 x 252.720 um
(`flow/floorplan.mk`, from `make outline`).

## Targets

The table below compares the targets with the measured figures. Each figure
names the run that made it (records in [runs/](runs/README.rst)). The drain
figures come from the RTL of commit `5648186` and the flow of commit
`acae371`, the others from the commits that their records name.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.8 ps, no negative slack | drain +31.1 ps (sign-off, extracted); column +13.1 ps (sign-off, extracted); tile -521.4 ps (extracted, read by hand, open) | `drain_route`, `column_route`, `tile_route` |
| Hold at FF | no negative slack | drain +7.3 ps (sign-off); column -1.1 ps, one endpoint (sign-off); tile -104.2 ps (extracted, read by hand, open) | `drain_route`, `column_route`, `tile_route` |
| Lane busy on the sustained layer | at least 75% | 63.1% (open) | `bench_lane_busy`, `bench_dealing` |
| Pass-through latency | at most 4 cycles | valid after edge n + 2, asserted for every beat | `test=passthrough` |
| Selector pick and program counter update | one cycle | one cycle, no multicycle path | RTL, drain and column timing |
| `LANES` | 2 to 4 | 2 | `synth_lanes` |
| Cells, `pea_column` (each) | about 24,000 | 67,126 synthesized (open) | `synth_lanes` |
| Cells, `pea_drain` | about 19,000 | 37,436 synthesized (sign-off) | `drain_route` |
| Cells, `pea_tile` logic | about 11,000 | 24,501 synthesized (open) | `make synth-tile` |
| Outline | near 2 to 1, long west to east | 541.296 x 274.320 um, 1.97 to 1 | `floorplan_aspect` |
| Utilization at floorplan | 53% columns, 54% drain | 53.0%, 53.8%; drain 57% after routing, column 62% after its tree | `floorplan_aspect`, `drain_route`, `column_route` |
| Channels | at most 12 um | 11.664 um and 10.8 um | `floorplan_aspect` |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | drain and column routed on M2 to M6, tile on M2 to M7 | `drain_route`, `column_route`, `tile_route` |
| SLVT share | at most 28% | 0.0% column, 0.0% drain, 2.3% tile (placed) | `floorplan_aspect` |
| Static IR drop | 3% (2.7% top, 0.3% each partition) | drain 0.213% VDD, 0.210% VSS (sign-off); column 0.864% VDD, 0.907% VSS (sign-off, open); tile grid 1.59% VDD and 1.70% VSS, estimated on placed views | `drain_route`, `column_route`, `tile_ir` |
| Clock skew at port registers | within 44 ps of the mean | drain 14.4 ps (sign-off) | `drain_route` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches (tile bench, in CI) | bench coverage run |
| Routing, DRC, LVS | clean | drain: 0 router violations, DRC passed (258 rules, on 37 of 182 windows), LVS clean; column: 0 router violations and 0 antenna violations, DRC passed (on 47 of 234 windows), LVS passed; tile: 0 router violations and 0 antenna violations on the routed views, no DRC or LVS run yet | `drain_route`, `column_route`, `tile_route` |

## Open items

Every miss is listed with its figure in [signoff/pending](signoff/pending).

- Lane busy on the sustained layer is 63.1% against 75%. The eight-flag
  selector bounds a lane near 72% at the stated densities, and the lock step
  of the PE rows costs the rest (design review R13 and R14). Dealing rows
  by cost across the whole layer gained 0.4 points and was not kept.
- The PE column is routed without violations (fourth detailed route,
  alone on eleven threads, seven passes in 5 h 9 min, up to 28.8 GB) and
  has a GDS. Its full sign-off run fails slew at 79 pins (worst 373.4 ps),
  hold at FF by 1.1 ps at one SRAM data input, clock slew at TT at six
  register clock pins (65.1 ps against 60) and static drop (0.907% on
  VSS, worst at the partial sum SRAMs on the column's east edge, against
  0.3%); each stands in signoff/pending. The repair stage on the routed
  database (`flow/eco.tcl`, `flow/eco_route.tcl`) buffers the slew nets
  and repairs hold. Its detailed route stopped five times with DRT-1231,
  always on a scan enable pin of a net that the repair did not touch, and
  each stop costs up to a first pass of the whole block; the stage now
  removes the wires of every scan enable net too; that route reached 40%
  of its first pass without a stop and was then killed for lack of
  memory while other runs shared the machine
  ([runs/column_route.rst](runs/column_route.rst)). The drop needs a
  denser grid to the partial sum SRAMs and a new route of the column.
- The tile was routed without violations on placed views of the
  partitions (runs 9 and 10, [runs/tile_route.rst](runs/tile_route.rst)).
  Built again on the routed views, its global route first overflowed by
  6,135 at the west end of the north channel, where the placement had
  packed the 628 broadcast registers and gates that all four columns read
  over column 0. With those left to the placer (they go to the west
  region), a twentieth of M4 and M6 held back and the north channel's
  large buffers spread, the global route ends without overflow and the
  detailed route without violations (1 h 12 min on eight threads), and
  the tile has a GDS (section 8 of the record). Its extracted setup at SS
  is -521.4 ps (537 endpoints), worst at the row broadcast into columns 2
  and 3, where the detailed route left long-wire buffer inputs at up to
  1,410.8 ps of slew; input port budgets lose about 90 ps to the 5% derate
  on a clock path of about 780 ps that the port's reference register and
  the capturing register do not share. Hold misses by 106.4 ps at SS and
  104.2 ps at FF. The drain's clock pin has 330.3 ps of slew at global
  route, from a 108 um wire behind its delay chain, and leaves of the
  channel trees reach 168.8 ps. The tile's sign-off run has not been
  made.
- Flat timing on the routed levels stops on its own check: 366 of the
  tile's nets (clock spines, delay chains, scan enable tree) carry the
  name of their buffer, so their SPEF nodes read as instance pins and
  they lack parasitics. The tile's slack figures above lack those wires
  too. The nets are to be named apart, and the tile built again from its
  tree.
- The rounding ECO was tried on a copy of the routed drain
  ([runs/drain_rounding_trial.rst](runs/drain_rounding_trial.rst)). The
  signed-off drain keeps 95.5 ps at the quotient stage against the 120 ps
  kept for the ECO. The ECO revision itself is not made.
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
lock,design,bench,mutants` at every level, the flow of `pea_column` through
placement, `signoff run --early` at every level, the reset structure check,
and the floorplan and scan target check.

Coverage of the tile bench is measured in CI from RTL freeze on.

The project's own checks outside CI are `scripts/xprop/run.sh` (four-state
simulation after reset, which passes), `scripts/scan_shift/scan_shift.py` (a
pattern through every chain of a routed level, which passes on the signed-off
drain),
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
netlist, SPEF and SDC). The column's final stage takes the database of
its repair stage (`column-eco`: extraction, slew and hold repair and an
incremental route), and
`make signoff-LEVEL` runs the sign-off command on it. `make handoff` builds
the GDS and views of every level, and `make signoff` builds every level from
the RTL, runs the sign-off command on each and then the project's own
checks, and fails at the end if any of them failed. It takes hours.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  clocking, budgets, power grid and ECO provision
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of
  meeting requests
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
