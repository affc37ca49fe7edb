=====================================
Abashiri-PEA Timing Constraints
=====================================

1 Clocks and Modes
==================

Each level has one SDC in ``constraints/`` (``pea_tile.sdc``,
``pea_column.sdc`` and ``pea_drain.sdc``), in ps and fF. The environment
variable ``SIGNOFF_MODE`` selects the mode, which is ``func`` when it is unset.
The clocks of each mode are given below.

=========  ============  ==============  =================  ===================================
Mode       ``clk``       ``axil_clk``    ``scan_en``        Use
=========  ============  ==============  =================  ===================================
func       888.8 ps      1777.6 ps       held at 0          sign-off at speed
shift      10 ns         10 ns           held at 1          sign-off of the scan shift
flow       888.8 ps      1777.6 ps       free               placement and repair in the flow
=========  ============  ==============  =================  ===================================

Both clocks are created on their ports. ``axil_clk`` rises at 0 with ``clk``,
so the two are timed together as a divide-by-two pair, and no path between
them carries an exception. The partitions have ``clk`` alone. In the flow
mode both values of ``scan_en`` are timed at once, so that hold repair also
covers the shift paths from each flop's output to the next scan input.

2 Variation
===========

Every clock has 27 ps of setup and 8 ps of hold uncertainty. Cell and net
delays carry derates of 0.95 early and 1.05 late at every corner. The SRAM
and register file views are typical only, so their cell delays carry 0.90 and
1.10, and their setup checks grow by 10%. Their hold checks keep the view's
value, because an early factor below one would shrink them.

3 Tile Ports
============

Input ports are driven by ``BUFx2_ASAP7_75t_R``, the clock ports included.
Every budget has a minimum delay of 0, so each port keeps its hold check.
The budgets of the tile's ports are listed below.

======================================  ============  ===========  ============  =========
Ports                                   Clock         Input (ps)   Output (ps)   Load (fF)
======================================  ============  ===========  ============  =========
``west_*`` and ``east_*``               ``clk``       506.8        506.8         4
``load_*``                              ``clk``       490          445           10
``s_axil_*``                            ``axil_clk``  890          890           10
``scan_*`` in shift, chains 0 to 10     ``clk``       3000         3000          10
``scan_*`` in shift, chain 11           ``axil_clk``  3000         3000          10
``scan_*`` in func                      as above      355          355           10
======================================  ============  ===========  ============  =========

The west and east budgets are tighter than the 355 ps that the ports allow.
A neighbouring tile keeps its own side of the same path within 355 ps, so
the external delay is the rest of the cycle, 888.8 - 27 - 355 = 506.8 ps. The
scan ports are idle in func and keep the tile's default budget of 355 ps.

The asynchronous resets ``rst_n`` and ``axil_rst_n`` reach only the reset
synchronizers. Their paths are bounded by one core period (888.8 ps, with
clock latency ignored), and their removal checks are dropped, because the
release is asynchronous to both clocks and the synchronizer resolves it.

4 Partition Ports
=================

Every partition input is registered at its pin and fed from a channel
register of the top, and every output runs from a register at its pin to a
channel register. The drain's ``out_tready`` is the one unregistered input,
and it comes from a register in the east strip beside its pin. A boundary
path therefore crosses one channel, and the cycle is split between the top
and the partition as follows.

===================================================================  =====
Share of the top                                                     ps
===================================================================  =====
Channel register, clock to output (LVT, SS)                          78
Buffered route of up to 80 um along the edge and across the channel  90
5% derate on both                                                    8
Register spread between the levels                                   30
Sum                                                                  206
Budget given to the top                                              300
===================================================================  =====

The route delay is an estimate. The budget of 300 ps leaves the top about 90 ps for detours at the M7
crossing. The partition keeps 888.8 - 27 - 300 = 561.8 ps from the pin to its
register, setup included, which also carries the fan-out of the synchronous
reset. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs drive 10 fF,
about 40 um of channel route and the first buffer of the top.

In shift the scan ports of a partition get 3200 ps. The chains run straight
from the tile's south pins, so the tester's 3000 ps grows by the top's route
of up to about 200 um (200 ps).

The timing views of a partition are written with ``TIMING_VIEWS=1``, which
leaves its clock port undriven. Otherwise ``write_timing_model`` would add the
driver's delay to every arc of the view.

5 Exceptions
============

The constraints hold the exceptions listed below, and no others.

=====================================================================  ======  =========================================
Exception                                                              Level   Reason
=====================================================================  ======  =========================================
``set_case_analysis`` on ``scan_en``                                   all     selects func (0) or shift (1)
``set_max_delay 888.8 -ignore_clock_latency`` from the resets          tile    bounds the asynchronous resets
``set_false_path -hold`` from the resets                               tile    the synchronizers resolve the release
=====================================================================  ======  =========================================
