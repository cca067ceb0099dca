Whole sign-off of the routed block
==================================

``make signoff SIGNOFF_FLAGS=--record`` at commit f92ecdd (output flags qualified with a stored word)
rebuilt the layout from synthesis, ran the project's own checks of it and then the whole sign-off. The
verdict was::

    SIGNOFF PASS iru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures went into ``runs/signoff.csv``, so later runs compare against them. Nothing is pending.

Layout
------

The netlist had 31,431 cells from synthesis and 36,911 placed cells after layout, fillers aside,
with 5,736 flops. The die is 2,812.32 by 703.08 um. Each stage, on four threads:

========================== ======== ================================================
Stage                      Time (s) Result
========================== ======== ================================================
Synthesis                  9        31,431 cells
Floorplan to detail place  10       setup slack 0.677 ns (estimates, ideal clocks)
Scan chains                2        7 chains of 800 or 801 flops, one of 131
Clock tree, SRAM branch    6        branch 0.537 ns ahead of the registers
Timing repair              49       469 delay cells, 7,466 um2
Global route, antennas     43       no overflow, 1 antenna diode
Fillers, detailed route    47       no violation, 2,016,872 um of wire
Final database, figures    34       setup 0.706 ns, hold 0.065 ns (extracted)
GDS and picture            11       ``iru.gds``, ``iru_routed.png``
========================== ======== ================================================

Global routing used 4.1% of Metal1, 37.1% of Metal2, 31.8% of Metal3 and 16.5% of Metal4 and
Metal5, with no overflow on any layer. Nothing is routed above Metal5, and TopMetal1 carries only the
supply straps.

Sign-off figures
----------------

==================================== ==========================
Figure                               Value
==================================== ==========================
setup slack, func, slow (ns)         0.464
setup slack, shift, slow (ns)        1.280
hold slack, func, slow (ns)          0.222
hold slack, func, fast (ns)          0.054
hold slack, shift, fast (ns)         0.054
clock latency, slow (ns)             1.430
clock skew (ns)                      0.119
clock slew, typical (ps)             64
router violations                    0
antenna nets                         0
DRC (main and extra rules)           0 markers, 862 rules
LVS                                  0 opens, 0 shorts
IR drop, VDD (% of 1.2 V)            0.084 (1.01 mV)
IR drop, VSS (% of 1.2 V)            0.072 (0.86 mV)
power, workload (mW)                 25.8
cell area (um2)                      652,108
utilization (%)                      54.6
==================================== ==========================

The worst setup path runs from ``u_sequencer.u_engine.butterfly_index[55]`` to
``u_work_bank1.write_data_q[5]``. The worst hold path at the fast corner ends at an SRAM input,
``u_chirp_buffer0.u_macro/A_DIN[11]``. The flow's own reading after extraction was 0.706 ns of setup
and 0.065 ns of hold, so sign-off's extraction with 12% more capacitance at the slow corner costs
about 0.24 ns of setup.

The IR check is fed where the SoC's TopMetal2 straps cross the block's TopMetal1 straps. The SoC's
straps are taken to run across the block every 100 um for each net, VDD at 25 um from the south edge
and VSS 50 um above it, which gives 259 feed points for each net on the 37 straps of each
(``signoff/iru.power.toml``, written by ``scripts/power_sources.py``). The drop stays under 0.1% at
that pitch.

The project's own checks in the same run passed: the scan shift through all eight chains, the run on
a chain one flop short that must fail (it did, 38 bits out of place), the four-state reset check, and
the floorplan check with ``--legal`` on the final DEF (36 items).

Not checked
-----------

* Density rules, since the GDS has no metal fill (``note: density was not checked``).
* The SRAMs inside, which sign-off takes from the kit as black boxes.
* The IR drop holds only for the assumed TopMetal2 pitch and offset, which the SoC has not fixed.
* The timing model and abstract in ``build/handoff/`` were written but not read back by a top level.

Rebuild from a clean checkout
-----------------------------

``make signoff`` on a fresh clone of commit 0828c26, with an empty build
folder, rebuilt everything from the RTL and ended with::

    SIGNOFF PASS iru: 30 passed; not applicable: frozen, rebuilt, levels, faults

This time ``record`` ran against the recorded figures and passed. Every
figure came out as in the recorded run: setup slack 0.464 ns, hold slack
0.054 ns at the fast corner, 31,431 synthesized and 36,911 placed cells,
IR drop 0.084%, 0 DRC markers. The scan shift simulation, its failing case,
the four-state check with its failing case and the floorplan check passed in
the same run.
