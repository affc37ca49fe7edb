=====================================
Lane Busy on the Sustained Workload
=====================================

1 Cause
=======

The first run of ``test=workload`` at ``LANES`` = 2 printed
``FIGURE lane_busy_pct 56.5`` with 37% of the lane cycles starved, while the
model's cycle estimate for the same selector and window was about 64%. Probes
in a scratch build showed three causes. Each PE stalled about 36 cycles at the
start of every output row while the next three pixel columns arrived, because
the padding column was sent and stored like a real one. A window word counted
as free one cycle after its last lane had left it. The room check kept one
word of slack for that latency.

2 Fix
=====

The broadcaster now sends only columns 0 to ``W - 1`` of a 3 x 3 kernel and
the PE takes the padding columns as zero (specification 4.4), so the spare
slot of the pixel ring takes the next row's first column while the current
row ends. A word now counts as free in the cycle its last lane leaves it,
worked out from the lane's own flags so that the selector loop is not
lengthened, and the slot is rewritten only after that lane's last operand
read. An assertion in the lane checks the early exit against the program
counter.

3 Figures
=========

The figures before and after, from ``test=workload`` on the RTL and
``make synth-column``, are below.

=====================  ========  ========
Figure                 Before    After
=====================  ========  ========
lane_busy_pct          56.5      63.1
PERF_CYCLES            5,028     4,496
PERF_STARVE            55,916    30,327
Column cells           66,458    66,241
=====================  ========  ========

A window of 64 entries, tried in a scratch build only, gave 66.5% for 12,081
more cells in each column (18%), and was not taken. A template queue of 16
words gave 63.3%.

4 Not Checked
=============

Timing was not run on these changes before they landed. The remaining starved
cycles are mostly the two cycles from insertion to the selector's view and the
lock step of the four columns on the template broadcast. The goal of 75% stays
open (design review R13).
