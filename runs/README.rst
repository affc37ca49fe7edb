=====================================
Abashiri-PEA Runs
=====================================

1 Run Table
===========

Each run that decided something is listed below, with a record of its own in
this folder. Slack is at the SS corner with 5% OCV, in ps. Stages not reached
are left empty.

=====================  ========  ==========  =====  ======  =====  ========  =====  ===========
Run                    Level     Stage       WNS    TNS     Hold   Overflow  DRC    Cell area
=====================  ========  ==========  =====  ======  =====  ========  =====  ===========
synth_lanes            all       synthesis                                          see record
bench_lane_busy        tile      RTL bench                                          \-
=====================  ========  ==========  =====  ======  =====  ========  =====  ===========
