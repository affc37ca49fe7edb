=====================================
Abashiri-PEA Runs
=====================================

1 Run Table
===========

Each run that decided something is listed below, with a record of its own in
this folder. Slack is at the SS corner with 5% OCV, in ps. Stages not reached
are left empty.

=====================  ==========  ==========  =======  =========  =====  ========  =====  ===========
Run                    Level       Stage       WNS      TNS        Hold   Overflow  DRC    Cell area
=====================  ==========  ==========  =======  =========  =====  ========  =====  ===========
synth_lanes            all         synthesis                                               see record
bench_lane_busy        tile        RTL bench                                               \-
place_scan_enable      pea_column  placement   -2010.0  -16211379                          see record
synth_abc_script       pea_drain   repair      98.9     0.0                                4,862
place_checks           pea_column  checks                                                  \-
place_levels           pea_column  repair      22.8     0.0                                10,401
place_levels           pea_drain   repair      98.9     0.0                                4,893
place_levels           pea_tile    repair      -262.5   -8316.7                            4,000
floorplan_aspect       pea_column  repair      20.3     0.0                                10,437
floorplan_aspect       pea_drain   repair      81.8     0.0                                4,917
floorplan_aspect       pea_tile    repair      -348.8   -23123.6                           3,876
tile_route             pea_tile    repair      -39.1    -541.1                             3,848
tile_route             pea_tile    global                          -42.0  72,791           see record
tile_route             pea_tile    placement   -163.6   -3514.5           83,713           see record
tile_route             pea_tile    placement   -286.8   -8204.7           533              3,943
tile_route             pea_tile    repair      -220.3   -529.7                             3,987
tile_route             pea_tile    tree                            -16.4                   4,771
bench_dealing          pea_tile    RTL bench                                               see record
tile_ir                pea_tile    grid                                                    see record
column_route           pea_column  tree        15.1     0.0        -10.5                   12,014
column_route           pea_column  tree        16.0     0.0        8.3                     11,261
column_route           pea_column  global      -29.6    -246.0     3.2    0                11,301
drain_route            pea_drain   tree        16.8     0.0        6.9                     5,198
drain_route            pea_drain   global      16.3     0.0        6.3    0                5,205
drain_route            pea_drain   sign-off    28.9     0.0        4.4    0         0      5,205
drain_route (frozen)   pea_drain   tree        -2.3     -2.3       8.2                     5,097
drain_route (frozen)   pea_drain   global      12.8     0.0        6.5    0                5,102
drain_route (frozen)   pea_drain   sign-off    27.4     0.0        7.5    0         0      5,033
column_route (frozen)  pea_column  tree        15.4     0.0        7.5                     11,254
column_route (frozen)  pea_column  global      -16.7    -26.5      -67.5  0                11,269
column_route (layers)  pea_column  global      6.4      0.0        -32.6  0                11,275
drain_route (layers)   pea_drain   global      14.2     0.0        6.5    0                5,102
drain_rounding_trial   pea_drain   global      12.8     0.0        30.3                    see record
column_route (hold)    pea_column  hold        6.4      0.0        9.9    0                see record
drain_route (third)    pea_drain   global      14.9     0.0        8.7    0                5,102
drain_route (third)    pea_drain   sign-off    31.1     0.0        7.3    0         0      5,034
tile_route (one tree)  pea_tile    global      -568.1   -274806.1  -415   0                see record
tile_route (regions)   pea_tile    global      -308.6   -45170.1   10.0   0                4,758
tile_route (budgets)   pea_tile    global      -281.4   -13456.8   -30.9  0                4,755
tile_route (hold)      pea_tile    global      -281.4   -43489.1   8.1    0                4,755
tile_route (routed)    pea_tile    final       -313.5   -78511.5   -11.1  0         0      see record
tile_route (route)     pea_tile    route                                                   see record
column_route (fourth)  pea_column  final       13.1     0.0        -1.1   0         0      see record
tile_route (spines)    pea_tile    global      -297.7   -79252.5   6.5    0                see record
tile_route (views)     pea_tile    tree        -726.0   -638187.4  -2.1                    see record
tile_route (views)     pea_tile    global                                 5,916            see record
tile_route (branch)    pea_tile    tree        -646.6   -638665.3  -1.5                    see record
tile_route (branch)    pea_tile    global                                 6,135            see record
tile_route (west)      pea_tile    global      -397.8   -58026.3   9.3    0                see record
tile_route (west)      pea_tile    final       -521.4   -102156.4  -104   0         0      see record
tile_route (renamed)   pea_tile    sign-off    -521.4   -57230.0   -31.7  0         2      see record
tile_route (leaves)    pea_tile    tree        -312.7                                      see record
tile_mutants           pea_tile    RTL bench                                               see record
drain_eco              pea_drain   sign-off    9.9      0.0        9.9              0      5,017
column_route (ninth)   pea_column  sign-off    14.3     0.0        11.7   0         0      11,225
drain_route (65d2a70)  pea_drain   sign-off    10.0     0.0        10.0   0         0      4,953
tile_route (run 15)    pea_tile    global      -1330.9  -186163.4  -50.1  4                see record
tile_route (run 16)    pea_tile    global      -1491.0  -201287.0  -18.3  17               see record
tile_eco               pea_tile    RTL bench                                               \-
tile_route (run 17)    pea_tile    global      -46.3    -5539.5    -36.6  0                see record
tile_route (run 17)    pea_tile    route       -65.2    -11853.0   -35.9  0         0      see record
column_route (tenth)   pea_column  sign-off    10.5     0.0        6.5    0         0      see record
partition_mutants      pea_column  RTL bench                                               see record
partition_mutants      pea_drain   RTL bench                                               see record
drain_eco (bench)      pea_drain   RTL bench                                               see record
column_route (11th)    pea_column  sign-off    10.5     0.0        6.5    0         0      see record
drain_eco (halves)     pea_drain   sign-off    9.9      0.0        9.9              0      5,017
tile_route (run 17)    pea_tile    repair      6.3                 -21.1                   see record
tile_route (run 17)    pea_tile    sign-off    -59.3    -9472.0    -35.8  0                see record
=====================  ==========  ==========  =======  =========  =====  ========  =====  ===========
