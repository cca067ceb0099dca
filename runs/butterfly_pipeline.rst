Butterfly pipeline after the first placement
============================================

The first placement of the full design with ``K_MAX = 16`` (flow of commit
ceba0d7, RTL of 236b244) missed setup at the slow corner by 0.330 ns, with
ideal clocks and before any timing repair. All 46 failing endpoints were in
the butterfly's second stage, which formed the products, added them with the
scaled base and rounded and saturated in one cycle::

    sine_q[7] -> u_butterfly.y[19]   6.796 arrival / 6.466 required   -0.330 (VIOLATED)

Synthesis had already reported the clock missed by 0.48 ns on the same path
and had upsized cells across the whole block to chase it.

We registered the two product sums at the end of the second stage and moved
the base add, rounding and saturation into a third. The arithmetic is
unchanged, only moved: a formal comparison of the new butterfly with the old
one delayed by a cycle passed over all inputs. ``BUTTERFLY_LATENCY`` went from
2 to 3, which the engine takes up by itself, so the stage turnaround L went
from 6 to 7 and one iteration from 4,735 to 4,753 cycles at ``K_MAX = 16``,
still inside the 4,800 of the cycle budget.

================================== =============== ===============
Figure (detailed placement, slow)  two stages      three stages
================================== =============== ===============
WNS (ns)                           -0.330          +0.594
TNS (ns)                           -5.822          0
butterfly ``y`` (ns)               -0.330          +0.874
sort-element loop, worst (ns)      +0.691          +1.087
detector average update (ns)       +0.429          +0.702
cells                              33,788          30,522
placed area (um2)                  1,035,010       993,273
``iteration_cycles``               4,735           4,753
================================== =============== ===============

No other path was negative after placement, so nothing else changed, and no
timing exception was added. The smaller block then moved the choice of
``K_MAX`` to 17 (see the record of that choice). Hold before the clock tree
stayed at -0.65 ns, at the SRAM inputs, which the clock tree stage handles.
