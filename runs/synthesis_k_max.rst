Choice of K_MAX from the first syntheses
========================================

``K_MAX`` sets the length of the sorting chain and moves the size of the block
more than anything else. The specification asks for the value between 16 and
32 that brings the synthesized block nearest the planned 31,000 cells. The
counts below come from ``make synth`` at the slow corner, with registers kept
by name and the technology LEF read, six SRAM macros included in the total.

First synthesis, two-stage butterfly
------------------------------------

The first full synthesis used ``K_MAX = 24`` and gave 40,179 cells, of which
the sorting chain took 21,002. One sorting element costs about 864 cells, so
even the smallest accepted value stayed above the plan:

======== ======== ================= ==============
K_MAX    cells    without buffers   cell area um2
======== ======== ================= ==============
24       40,179   39,237            646,600
16       33,782   32,952            532,900
======== ======== ================= ==============

We set ``K_MAX = 16`` for the trial placement. Synthesis was then missing the
clock by 0.48 ns in the butterfly's second stage and upsized widely to chase
it.

After the three-stage butterfly
-------------------------------

Registering the butterfly's product sums closed that path, and synthesis
stopped upsizing. The block shrank by about 3,300 cells, so the choice was
made again on the new RTL:

======== ======== ================= ============== ==========
K_MAX    cells    without buffers   cell area um2  registers
======== ======== ================= ============== ==========
16       30,522   29,571            498,297        5,559
17       31,473   30,657            514,222        5,736
======== ======== ================= ============== ==========

``K_MAX = 17`` is nearest 31,000 in both counts (473 against 478 with
buffers, 343 against 1,429 without), so the RTL now uses 17. The bench passes
at 17 with ``iteration_cycles`` 4,754 and ``chirp_cycles`` 24,294.
