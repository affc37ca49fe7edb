=====================================
Placement Checks on Bad Inputs
=====================================

1 Checks
========

The placement stage (``flow/place.tcl``) runs ``flow/checks.tcl`` before
global placement and stops when any check fails. CI reaches global placement
of the PE column through this stage. The checks are listed below.

==============  ==================================================================
Check           Fails when
==============  ==================================================================
constraint      reading the SDC warns that an object is not found or that a
                command got no valid object
timing          ``check_setup`` reports a register without clock, a loop or a
                bad generated clock, or an output or register input has no
                setup check and no tie cell or constant partition output
                holds it
macro           a macro is not fixed, is turned by 90 degrees, leaves the core,
                is off the manufacturing grid or overlaps another macro
supply          a supply pin of any instance is not on a net of its kind, or
                ``check_power_grid`` finds a floating part of VDD or VSS
==============  ==================================================================

After detailed placement the stage also runs ``check_placement`` and
``check_power_grid`` on both nets with every cell on its rail.

2 Runs
======

Each check was run once on a broken copy of the PE column's grid database
(``LANES`` = 2) or of its constraints, and once on the unchanged pair. The
first version of the timing check relied on ``check_setup
-unconstrained_endpoints`` and passed the constraints with the maximum output
delay of the result bus removed, because ``check_setup`` counts the remaining
``-min`` delay as a constraint. Endpoints are now judged by their setup slack,
and the runs below are with that version.

The tile showed why a held pin must be exempt. Its first placement attempt
stopped on 14 endpoints, all fed by partition outputs that are constant
inside the partition (``scan_out``, and ``res_lane[1]`` at ``LANES`` = 2),
which the partition's timing view gives no arc. The resets ``rst_n`` and
``axil_rst_n`` carry a ``set_max_delay`` in place of an input delay, so the
check for a missing input delay was dropped.

==========================================  ======  ==========================================
Input                                       Result  Tool lines
==========================================  ======  ==========================================
unchanged database and constraints          pass    Placement checks passed: constraints,
                                                    endpoints, 6 macros, supplies
``set_false_path -from`` a port that does   fail    [WARNING STA-0366] port 'no_such_port'
not exist                                           not found.
``set_output_delay -max`` removed from the  fail    42 endpoints have no setup check, first
result bus                                          {res_lane[0]} {res_pos[0]} ...
PE 0 buffer moved onto PE 1 buffer          fail    ...u_psum.u_buffer.u_macro overlaps
                                                    g_pe\[1\]...
PE 0 buffer turned R90                      fail    ... is turned R90, so its M4 pins leave
                                                    the track direction
PE 0 buffer VDD pin disconnected            fail    .../VDD is not on a POWER net
==========================================  ======  ==========================================

The turned buffer also failed the supply check, since its M4 supply bars
then run parallel to the M5 straps and get no via.

3 Not Checked
=============

A constraint that names an existing object but the wrong one is not caught
here. Sign-off's own ``sdc`` and ``constrained`` checks run in CI through
``signoff run --early`` on the placed database.
