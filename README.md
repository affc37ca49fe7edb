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
`4551c30` through scan, clock tree, routing and GDS, its sign-off run passes
every check in both modes (SIGNOFF PASS, setup +24.2 ps at SS, hold +7.1 ps
at FF; runs/drain_route.rst section 8); the build of commit `acae371`
passed as well (+31.1 ps, +7.3 ps). The PE column is routed with a GDS (flow of commit `acae371`),
and its full sign-off run (commit `3d28109` records it) ends SIGNOFF FAIL
on slew at 79 pins (worst 373.4 ps against 320), hold at FF by 1.1 ps,
clock slew at TT (65.1 ps against 60) and static drop (0.907% against
0.3%), with DRC, LVS, equivalence, gate-level simulation and mutants
passed. Its repair stage on the routed database (`make column-eco`)
inserts 39 slew and 73 hold buffers, and its detailed route has not yet
ended. The column's fifth build (grid of commit `0430166` with M5 straps
over the partial sum SRAMs, leaf buffers pulled into their registers,
slew repaired at a 30% margin and again in the hold stage) has reached
its hold stage with no pin over the slew limit, setup -2.0 ps at SS and
hold +13.1 ps at FF on global route parasitics (rebuilt with the flow of
commit `4551c30`, and again with that of commit `998306d` to the same
figures). The detailed route of that database was stopped after twelve
passes at 578 violations: 598 of the 604 left after its tenth pass lie in
one 10 um square under the west end of the column's north pins, where
320 hold buffers fill the rows (runs/column_route.rst section 11.5). The tile, built on the routed
views of both partitions (flow of commit `84fa33d`, run 10), is routed
without violations with a GDS. Its first full sign-off run ends SIGNOFF
FAIL: bench, coverage, mutants, placement, grid, macros, routing, LVS
and the constraint checks pass, while setup (-521.4 ps at SS), hold,
slew, port skew, clock slew and DRC (two V8 shapes of the grid) fail,
and seven checks stop on 366 nets named like instances. A copy with
those nets renamed passes equivalence, the RTL proof, gate-level
simulation, power (372.4 mW) and static drop (1.44% against 2.7%), with
hold -31.7 ps at FF. Run 12 (commit `4857040`: lane bits left out of the
south channel, a copy of the north channel registers beside every
column, the grid's stray M8 stripes removed, renamed nets and cut clock
leaves) stopped in its global route stage: after 80 rounds (187 min) the
router left an overflow of 295, 156 of it one net that crossed column 0
where there is no track and the rest in the north channel over columns
0 and 1. With each copy packed over its column's pins, a tile built on
early views of both partitions (their hold stages) ended the same 80
rounds at an overflow of 10, all in the north channel at column 1's copy
(runs/tile_route.rst section 11.6). The figures of this paragraph come
from the commits named in it; the flow of commit `4551c30` adds the
column's changes.

![Routed tile](runs/pea_tile_routed.png)

## RTL Freeze

The RTL is frozen at commit `5648186`. A later RTL change needs a reason from
a report, a review or a failing test. Since the freeze, commit `c572c07`
leaves the unused lane bit out of the tile's south channel, because the
tile's sign-off run found its four registers unconstrained. At the
synthesized areas and the utilization targets (53% for the columns, 54%
for the drain), the outline is 541.296 x 274.320 um, a die area of
148,488 um2 (0.148 mm2), with each column 88.992 x 252.720 um and the
drain 61.776 x 252.720 um (`flow/floorplan.mk`, from `make outline`).

## Targets

The table below compares the targets with the measured figures. Each figure
names the run that made it (records in [runs/](runs/README.rst)). The drain
figures come from the RTL of commit `5648186`, its slack, drop and skew
from the flow of commit `4551c30` and its routing, DRC and LVS figures from
that of commit `acae371`; the others come from the commits that their
records name.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.8 ps, no negative slack | drain +24.2 ps (sign-off, extracted, flow `4551c30`); column +13.1 ps (sign-off, extracted); tile -521.4 ps (sign-off, run 10, open) | `drain_route`, `column_route`, `tile_route` |
| Hold at FF | no negative slack | drain +7.1 ps (sign-off, flow `4551c30`); column -1.1 ps, one endpoint (sign-off); tile -31.7 ps (sign-off checks on run 10 with its nets renamed, open) | `drain_route`, `column_route`, `tile_route` |
| Lane busy on the sustained layer | at least 75% | 63.1% (open) | `bench_lane_busy`, `bench_dealing` |
| Pass-through latency | at most 4 cycles | valid after edge n + 2, asserted for every beat; worst 2 edges over 1,500 beats | `test=passthrough`, `tile_route` |
| Selector pick and program counter update | one cycle | one cycle, no multicycle path | RTL, drain and column timing |
| `LANES` | 2 to 4 | 2 | `synth_lanes` |
| Cells, `pea_column` (each) | about 24,000 | 67,126 synthesized (open) | `synth_lanes` |
| Cells, `pea_drain` | about 19,000 | 37,436 synthesized (sign-off) | `drain_route` |
| Cells, `pea_tile` logic | about 11,000 | 26,534 synthesized, with a copy of the north channel registers for every column (open) | `make synth-tile`, `tile_route` |
| Outline | near 2 to 1, long west to east | 541.296 x 274.320 um, 1.97 to 1 | `floorplan_aspect` |
| Utilization at floorplan | 53% columns, 54% drain | 53.0%, 53.8%; drain 57% after routing, column 62% after its tree | `floorplan_aspect`, `drain_route`, `column_route` |
| Channels | at most 12 um | 11.664 um and 10.8 um | `floorplan_aspect` |
| Layers | partitions M1-M6, top M1-M7, M8-M9 power | drain and column routed on M2 to M6, tile on M2 to M7 | `drain_route`, `column_route`, `tile_route` |
| SLVT share | at most 28% | 0.0% column, 0.0% drain, 2.3% tile (placed) | `floorplan_aspect` |
| Static IR drop | 3% (2.7% top, 0.3% each partition) | drain 0.213% VDD, 0.210% VSS (sign-off, flow `4551c30`); column 0.864% VDD, 0.907% VSS (sign-off, open); tile 1.301% VDD and 1.443% VSS (sign-off checks on run 10 with its nets renamed) | `drain_route`, `column_route`, `tile_route` |
| Clock skew at port registers | within 44 ps of the mean | drain 11.2 ps (sign-off, flow `4551c30`); tile 121.2 ps at SS, 299 of 685 registers over (sign-off, run 10, open) | `drain_route`, `tile_route` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches (tile bench, in CI) | bench coverage run |
| Routing, DRC, LVS | clean | drain: 0 router violations, DRC passed (258 rules, on 37 of 182 windows), LVS clean; column: 0 router violations and 0 antenna violations, DRC passed (on 47 of 234 windows), LVS passed; tile: 0 router violations and 0 antenna violations on the routed views, LVS passed (partitions traced to their pins), DRC failed on 2 V8 shapes of the grid (on 308 of 1,540 windows) | `drain_route`, `column_route`, `tile_route` |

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
  always on a scan enable pin of a net that the repair did not touch; the
  stage now removes the wires of every scan enable net too, and that
  route ran without a stop into its second pass (5,220 violations at
  80%) before the kernel killed it for lack of memory (28.4 GB) while
  other runs shared the machine. It needs the machine to itself for
  about three hours ([runs/column_route.rst](runs/column_route.rst)).
  The column's fifth build (runs/column_route.rst section 11) carries
  the denser grid to the partial sum SRAMs, moves the eight leaf buffers
  that stood 36 to 47 um from their registers into them, and repairs slew
  at a 30% margin after global route and again in the hold stage. At its
  hold stage no pin is over the slew limit, setup is -2.0 ps at SS and
  hold +13.1 ps at FF, and the worst register clock pin reads 57.0 ps at
  TT against 60 on global route parasitics (section 11.4). Cutting the leaves over
  60 um made its global route overflow (42 after 60 rounds), so the cut
  was taken out. Built again with the flow of commit `998306d`, the
  same database was routed in detail on ten threads: the first pass
  left 32,613 violations, and the count fell slowly from the fourth
  pass on, to 578 after the twelfth (3 h 5 min), when the route was
  stopped. The router's report puts nearly all of them in one square at
  (29, 245) um, where the hold buffers of the north inputs fill the rows
  to 97% (5,085 hold buffers in the column). One site of padding in
  detailed placement removed 3% of the first pass's violations and was
  not kept (section 11.5). Its detailed route, final database and
  sign-off run are open; the repair stage on the fourth route was not
  run again.
- The tile's first full sign-off run (run 10,
  [runs/tile_route.rst](runs/tile_route.rst), section 9) fails setup at
  SS by 521.4 ps at the row broadcast into columns 2 and 3, slew at 156
  pins (worst 1,406 ps at a long-wire buffer fed by a buffer that stood
  180 um outside its nets' box), hold (-31.7 ps at FF with all
  parasitics), output hold (-27.5 ps at FF, 271 of 329 outputs, worst
  `east_pass_tdata[122]`), port skew (121.2 ps
  against 44.4 at SS, 299 of 685 port registers) and clock slew (176.3 ps
  at TT, channel leaves routed on M2 and M3). Seven checks stopped on 366
  nets named like instances, which the tree stage now renames. Port
  budgets also lose about 90 ps to the 5% derate on clock paths of about
  780 ps that the reference and the capturing registers do not share.
- Four channel registers of run 10 took bit 1 of each column's
  `res_lane`, which the column drives low with two lanes: they were
  unconstrained and showed as asynchronous crossings. The RTL of commit
  `c572c07` leaves them out; run 12 has no sign-off run yet.
- The tile's mutants pass with five survivors. None of them changes a
  port or register of the tile, for the reasons in
  [runs/tile_mutants.rst](runs/tile_mutants.rst), so they stay listed.
  Tracing them found a ring refill that no case exercised, which the
  `word_order` case of `test=frames` now covers.
- Run 12 of the tile ([runs/tile_route.rst](runs/tile_route.rst),
  section 11) gives every column its own copy of the north channel
  registers, so that the row broadcast reaches columns 2 and 3 from a
  register beside them, and all 683 port registers of its tree lie
  within 44.4 ps of the mean. The copies crowd the north channel: a trial
  global route of the tree with five rounds ended at an overflow of
  14,378, and layouts with a shared copy for columns 0 and 1 did worse.
  Its tree reads -182.2 ps of setup at SS in `func` (placement
  parasitics): hold repair at FF on the port inputs puts delay ahead of
  the whole `east_pass_tready` fanout (186 ps at SS), which the setup
  budget cannot carry. Its global route stage ran all 80 rounds and
  stopped at an overflow of 295 (section 11.4): 156 on one net from the
  west region's north end that the router took across column 0 at
  y = 53 um, where the column leaves no track, and 139 in the north
  channel between x = 60 and 200 um. The specification keeps the channels
  at 12 um at most, so the north channel (10.8 um) cannot grow much.
  Each copy now stands over its column's north pins, a 33 um stretch of
  the 89 um edge, in place of the column's whole width: on scratch views
  of the partitions, a trial global route of five rounds ended at an
  overflow of 2,102 against 7,587 with the copies spread (section 11.5).
  Abstracts of placed partitions (`TILE_VIEWS_FROM=placed`) have no
  clock tree and no longer give a tile tree worth judging; early views
  from the partitions' hold stages (`make LEVEL-early-views`,
  `TILE_VIEWS_FROM=early`) serve for trials. On them, the tile's global
  route ended 80 rounds at an overflow of 10 (run 12: 295), at the west
  end of column 1's copy, and its tree read -154.5 ps of setup at SS in
  `func` on placement parasitics, with 120 ps of skew between two of the
  top's registers in the west region and a west port register clocked
  102.5 ps before the mean arrival (section 11.6). The tile's
  full global route with the packing, its route, final database and
  sign-off run are open, as are flat timing on the routed levels and the
  clock arrival script.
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
drain and on all twelve chains of the routed tile of run 10),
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
