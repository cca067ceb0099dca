Whole sign-off of the released block
====================================

This is the sign-off of release 1.0. Since the last whole sign-off (commit 0828c26, recorded in
*Whole sign-off of the routed block*) the block gained spare cells, the die area became a locked goal,
the bench gained the sustained workload, the reset races and every request that meets, and the
hand-off views gained the typical corner, both modes' SDC and a read-back. The RTL is unchanged.

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on a clean checkout of commit cf688c1, with an
empty ``HOME``, rebuilt the block from the RTL, ran the project's own checks of it and then the whole
sign-off. The verdict was::

    SIGNOFF PASS iru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures went into ``runs/signoff.csv``, so later runs compare against them. Nothing is pending.

Two earlier attempts on the same checkout did not give a verdict. The first asked for ``--release``
and ``--record`` together, which the sign-off command refuses (``CI and releases compare figures with
the record; write it in a run of your own``). The second ran with ``HOME`` unset, and the LVS
extractor crashed at start-up (``magic exited with -11``), while every other check passed. The same
extraction crashed again with ``HOME`` unset and ran normally with it set, so ``make signoff`` now
needs ``HOME`` set, which the README says.

The checks, as the run printed them (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  crossings    5 of 5 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  placement    3 of 3 items passed, 102 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  antenna      1 of 1 items passed, 224 s
    PASS  routing      6 of 6 items passed, 390 s
    PASS  coverage     4 of 4 items passed, 516 s
    PASS  macros       11 of 11 items passed, 516 s
    PASS  bench        16 of 16 items passed, 876 s
    PASS  power        4 of 4 items passed, 904 s
    PASS  parasitics   3 of 3 items passed, 1091 s
    PASS  electrical   19 of 19 items passed, 1091 s
    PASS  corners      12 of 12 items passed, 1091 s
    PASS  slack        39 of 39 items passed, 1091 s
    PASS  rtl          7 of 7 items passed, 1301 s
    PASS  constrained  19 of 19 items passed, 1315 s
    PASS  clocks       16 of 16 items passed, 1315 s
    PASS  sdc          21 of 21 items passed, 1315 s
    PASS  exceptions   3 of 3 items passed, 1315 s
    PASS  lvs          11 of 11 items passed, 1423 s
    PASS  ir           2 of 2 items passed, 1512 s
    PASS  gatesim      24 of 24 items passed, 1666 s
    PASS  drc          3 of 3 items passed, 1697 s
    PASS  mutants      2 of 2 items passed, 1779 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Layout
------

The netlist had 31,431 cells from synthesis and 37,628 placed cells after layout, fillers aside,
with 5,736 flops and 408 spare cells in 51 groups. The die is 2,812.32 by 703.08 um. Each stage, on
four threads, from the stage logs:

========================== ======== ================================================
Stage                      Time (s) Result
========================== ======== ================================================
Synthesis                  7        31,431 cells
Floorplan to detail place  8        outline 4.000:1, 51.7% starting utilization
Spare cells, scan chains   2        51 groups; 7 chains of 800 or 801 flops, one of 131
Clock tree, SRAM branch    5        branch 0.507 ns ahead of the registers
Timing repair              63       469 delay cells, 7,548 um2
Global route, antennas     56       no overflow left, no antenna violation
Fillers, detailed route    51       no violation
Final database, figures    31       setup 0.700 ns, hold 0.086 ns, 488 delay cells
GDS and picture            9        ``iru.gds``, ``iru_routed.png``
========================== ======== ================================================

Sign-off figures
----------------

The left column is the last whole sign-off, the right one this run.

==================================== ================== ==================
Figure                               0828c26            cf688c1
==================================== ================== ==================
setup slack, func, slow (ns)         0.464              0.609
setup slack, shift, slow (ns)        1.280              1.487
hold slack, func, slow (ns)          0.222              0.240
hold slack, func, fast (ns)          0.054              0.079
clock latency, slow (ns)             1.430              1.500
clock skew (ns)                      0.119              0.123
clock slew, typical (ps)             64                 63
router violations                    0                  0
DRC (main and extra rules)           0 markers          0 markers
LVS                                  clean              clean
IR drop, VDD (% of 1.2 V)            0.084              0.083
IR drop, VSS (% of 1.2 V)            0.072              0.071
power, workload (mW)                 25.8               27.8
placed cells                         36,911             37,628
cell area (um2)                      652,108            662,154
utilization (%)                      54.6               55.1
die area (um2, goal 1,980,000)       1,977,286          1,977,286
bench chirp_cycles (goal 29,500)     24,294             24,294
bench iteration_cycles (goal 4,800)  4,754              4,754
RTL simulation of all runs (s)       2.8                14.8
==================================== ================== ==================

The setup slack rose by 0.145 ns, more than the 2% of the period that the record check allows, so
this run wrote the record anew. The rise came with the spare cells, with which the clock tree came
out 0.07 ns longer at the slow corner and its cells differently placed (*Spare cells for metal-only
changes*). We did not trace it path by path. The power rose because the workload run now holds every chirp at five
iterations for 1.85 ms, against 1.44 ms before.

The project's own checks in the same run all passed: the hand-off views were written and read back
(599 checks within 5 ps, both kept bad inputs rejected), the scan shift passed through all eight
chains and failed as intended on the chain one flop short, the four-state reset check and the
four-state bench passed after their kept bad input failed, and the floorplan check with ``--legal``
passed 40 of 40 items on the final DEF.

The IR drop at sparser SoC grids was run with the same configuration on the same layout, with only the
feed points changed (``signoff run`` with ``--only power,ir``): 0.087% with straps every 200 um for
each net, and 0.238% with one strap of each net across the block.

Not checked
-----------

* Density rules, since the GDS has no metal fill (``note: density was not checked``). The block's
  densities against the kit's rules are in *Viborg-IRU integration notes*, Metal fill.
* Inside the SRAMs, which are black boxes to DRC and LVS.

Release run
-----------

The commit of these records, 1e815c7, is release 1.0 and carries the tag ``v1.0``. It differs from
cf688c1 only in documents and records. ``make signoff SIGNOFF_FLAGS=--release THREADS=4`` on a clean
checkout of it, with an empty ``HOME``, rebuilt the block, ran the project's own checks and then the
sign-off command with the release bars. The verdict was::

    SIGNOFF PASS iru: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open. The record check compared the run's main figures with ``runs/signoff.csv`` and
passed all 17 of them, so the release rebuilt the same layout. As the command does for a release of
over 10,000 cells, the DRC ran the kit's main rules only (``note: the kit's extra rules were not run:
this is a release of over 10,000 cells``). The extra rules ran with no marker in the recorded run
above, on the same layout.

The project's own checks in the same run passed as before: the read-back of the views (``599 checks,
0 failed, tolerance 5 ps``), the scan shift (``SCAN PASS: 8 chains, 64 bits through each``, and
``SCAN FAIL: 38 bits out of place`` on the chain one flop short), the four-state reset check and the
four-state bench (all twelve runs ``BENCH PASS`` after their kept bad input failed), and the
floorplan check (``40 checks, 0 failed``).

Status at release
-----------------

Release 1.0 (commit 1e815c7, tag ``v1.0``) was replaced by release 1.1, which keeps its routed layout. Its
RTL is frozen at commit 8151635. The sign-off name ``iru`` of the runs above is now ``iru-1.0``: ``make
signoff RELEASE=1.0`` signs release 1.0 off alone with ``signoff/iru_1_0.toml``, whose bench takes
``+release=1.0``. Equivalence of the routed netlist with the RTL is a full proof except for 82 of 18,426
compare points in the butterfly's registered products, which rest on 20,000 random cycles, as in release
1.1. Because of the LVS extractor's crash above, ``make signoff`` now gives the sign-off command
``build/home`` when ``HOME`` is unset or empty.
