=====================================
Adders and the ABC Script
=====================================

1 Cause
=======

With the default ABC script and a delay target, the drain placed at -440.8 ps
and setup repair stopped at -192.5 ps with 37 endpoints failing. Every failing
path ran through one long adder. The worst path after repair shows the carry
rippling through 31 majority and AND-OR stages.

.. code-block:: text

   Startpoint: _53766_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: _53272_ (rising edge-triggered flip-flop clocked by clk)
      2    1.1   28.1   56.6   56.6 v _53766_/QN (SDFHx1_ASAP7_75t_L)
      2    2.3   17.0   29.1   85.7 v _26472_/Y (OR2x2_ASAP7_75t_SL)
      2    1.7   16.6   28.7  114.4 v _26473_/Y (MAJx2_ASAP7_75t_SL)
   ...
      2    2.4   19.1   33.0  982.4 v _29847_/Y (MAJx2_ASAP7_75t_SL)
                             -193.1   slack (VIOLATED)

Yosys maps the adder as a Brent-Kung prefix tree, and the default script
rewrites it for area before mapping, which gives back a ripple chain. A
registered 48-bit adder alone showed it in ABC's own timing.

2 Fix
=====

Synthesis runs its own script, ``flow/abc.script``. It maps with choices from
the structure as given (``dch``, then ``map -B 0.9``) and sizes to the delay
target afterwards.

3 Figures
=========

The adder and the drain were synthesized with both scripts. The drain figures
are after placement and setup repair, at SS with 5% OCV.

==================================  ===============  ==============
Figure                              Default script   abc.script
==================================  ===============  ==============
48-bit adder, ABC delay (ps)        1,328.5          304.6
48-bit adder, cell area (um2)       30.0             36.8
Drain WNS after placement (ps)      -440.8           98.9
Drain WNS after repair (ps)         -192.5           98.9
Drain failing endpoints             37               0
Drain SLVT cells after repair       256              0
==================================  ===============  ==============

The drain's netlist grew from 28,364 to 38,816 cells with the new script,
most of it small inverters and buffers that placement sizes or removes. Its
placed cell area was 4,862 um2.

4 Not Checked
=============

The drain RTL also changed between the two runs (``LANES`` went from 4 to 2),
so the drain figures compare the flow, not the script alone. The adder row
holds the script alone.
