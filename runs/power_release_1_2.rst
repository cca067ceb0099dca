Release 1.2: power recovery
===========================

Release 1.2 is a new layout of the block for lower power, with function, timing, footprint and
throughput as in release 1.1. This record starts from where release 1.1's power goes.

Release 1.1, measured
---------------------

Sign-off's power check gives release 1.1 27.76 mW under the sustained workload at the typical corner
(21.87 mW internal, 5.88 mW switching, 0.009 mW leakage, 4.87 mW of it in the clock network and
7.56 mW in the SRAMs). ``scripts/power_breakdown.py`` sums the check's ``power/instances.tsv`` by unit
and by kind (``make power-breakdown``). Registers, clock gates and macros keep their unit's name after
synthesis and are counted to it by name. Every other cell takes the unit of the nearest registers, gates or
macros that it feeds, found by a walk back from their inputs, and cells that feed none take the unit
of the registers that feed them. Buffers and inverters reached from the clock ports through clock
pins form the clock tree, delay cells and the buffers of hold repair (``hold*``) form the hold delay
cells, and ``spare_*`` the spares. The script fails when the table does not sum to sign-off's
``power_mw``, when a netlist instance has no row, or when a row with power names no instance. Its
kept bad input, the table without work bank 0's macro, must fail first.

The tables are in ``runs/power/release_1_1_workload.rst`` and, for the idle tail of the same run,
``runs/power/release_1_1_idle.rst``. The lines that the changes below answer:

.. list-table::
   :header-rows: 1

   * - Line of the breakdown
     - Workload
     - Idle
   * - work banks, flip-flops (424 registers in the wrappers, none behind a gate)
     - 2.930 mW
     - 2.601 mW
   * - chirp writer and buffers, flip-flops (404 of them in the two chirp buffer wrappers, ungated)
     - 2.746 mW
     - 2.812 mW
   * - clock tree (936 buffers and inverters)
     - 4.828 mW
     - 3.191 mW
   * - work banks, SRAMs
     - 7.521 mW
     - 0.000 mW
   * - FFT engine (632 of its 708 flip-flops behind a gate of enable duty 0.738)
     - 7.144 mW
     - 0.468 mW
   * - sorter and chain (3,063 flip-flops behind a gate of duty 0.043)
     - 1.381 mW
     - 0.006 mW
   * - hold delay cells (604 cells)
     - 0.071 mW
     - 0.000 mW

An ungated scan flip-flop that holds its value draws about 6.2 uW at 142 MHz from its clock pin alone
(the 64 mask registers of one chirp buffer draw 0.396 mW and switch no data). The six SRAM wrappers
clock all of their 828 registers on every edge, although a chirp buffer is accessed in about 3% of the cycles and
a work bank in 70%, and the work banks' 128 mask registers hold a constant. 4,727 of release 1.1's
5,736 flip-flop clock pins lie behind a clock gate.

Idle power, with the clock running, no samples and the ring quiet, is taken from the last 2,000
``clk`` cycles of the workload run (1,839,000 to 1,852,700 ns of 1,852,736), after the last output
and the ring's read-back, by ``signoff/iru_1_1_idle.toml``: 9.59 mW.

Release 1.1's clock tree (``make clock-report`` on its final database): 936 buffers and inverters
(566 ``sg13g2_buf_4``, 294 ``sg13g2_buf_8``, 52 ``sg13g2_buf_16``, 14 ``sg13g2_buf_2``,
8 ``sg13g2_buf_1``, 2 ``sg13g2_inv_8``) and 14 gates. At the registers of ``clk`` the insertion delay
is 1.506 ns on average at the slow corner, from 1.420 to 1.559 ns (skew 0.139 ns), and 0.586 ns at the
fast corner (skew 0.050 ns).

The changes
-----------

Both answer the first two lines of the table. Each SRAM wrapper now clocks its registers only when
the macro needs them (commit 7cf8552, *Viborg-IRU specification*, Memories):

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock gate enable
     - Duty in the workload (chirp buffer, work bank)
   * - address
     - the request
     - 0.027, 0.701
   * - write data and, in the chirp buffers, the bit mask
     - the request and the write
     - 0.004, 0.350
   * - read data
     - a read one cycle before (``read_q``)
     - 0.023, 0.350
   * - request, write and ``read_q`` flags
     - none, every cycle
     - 1.0

The work banks write whole words, so their 128 mask registers are gone and ``A_BM`` is tied to
ones. The 18 new gates take ``scan_en`` as test enable like the others, and 5,415 of the 5,614
flip-flop clock pins now lie behind a gate (96.5%, from 82.4%). The RTL freeze moves to commit 7cf8552.

A first form of the read data gate took the access flag of the same cycle and loaded one edge early,
so every sample came out one word late. The locked bench failed all twelve runs on it (*Viborg-IRU
design review*, P1). The form kept passes all twelve with the same cycle figures.

Saving by line of the breakdown, from release 1.1's recorded sign-off (``runs/power/release_1_1_*``)
to release 1.2's (``runs/power/release_1_2_*``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Workload, 1.1 to 1.2 (mW)
     - Idle, 1.1 to 1.2 (mW)
   * - chirp writer and buffers
     - 2.928 to 0.687
     - 2.824 to 0.396
   * - work banks (SRAMs 7.521 to 7.518)
     - 10.769 to 9.146
     - 2.601 to 0.101
   * - clock tree
     - 4.828 to 3.237
     - 3.191 to 1.553
   * - FFT engine
     - 7.144 to 7.054
     - 0.468 to 0.470
   * - sorter and chain
     - 1.381 to 1.431
     - 0.006 to 0.006
   * - output, sequencer, ring, burst detector
     - 0.643 to 0.653
     - 0.500 to 0.498
   * - hold delay cells
     - 0.071 to 0.049
     - 0.000 to 0.000
   * - total
     - 27.764 to 22.256 (-19.8%)
     - 9.591 to 3.024 (-68.5%)

The two units that hold the wrappers give 3.86 mW of the workload's saving and the clock tree, whose
leaves behind the wrappers now toggle only with their gates, 1.59 mW. The clock tree's idle power halves because the leaves of the wrappers' 828 registers no
longer toggle. The rest of idle power is the clock tree's root to the 32 gates and 199 ungated
flip-flops, and the engine's and output's ungated control registers.

Tried and dropped
-----------------

.. list-table::
   :header-rows: 1

   * - Idea
     - Figures
     - Why dropped
   * - Output register gate open only when a sample is due (its enable is 1.000 in the workload)
     - about 0.15 mW of the workload and 0.29 mW idle, from the output's 35 flip-flops
     - ``out_data`` would hold while ``out_valid`` is low, so the present enable, drawn as a mutant,
       would change a port in cycles that the locked bench does not judge (design review P3)
   * - Clock tree built from ``sg13g2_buf_2`` and ``sg13g2_buf_4`` alone (``-buf_list``), for the
       tree's 280 ``sg13g2_buf_8`` and 40 ``sg13g2_buf_16``
     - on a trial layout of this RTL: 21.79 mW against 22.26 mW (-0.47 mW), but 1,200 clock cells
       against 924, insertion delay 2.164 ns against 1.630 ns at the slow corner, skew 0.191 ns
       against 0.158 ns; setup +0.580 ns, hold +0.063 ns
     - the SoC balances its tree against the block's insertion delay, which would grow by 0.53 ns
       over release 1.1's for 2% of the power, and the goal is met without it

Release 1.1's 604 hold repair cells, 488 of them delay cells at the SRAM inputs, draw 0.071 mW, so
no setting of the SRAM clock branch was changed for power. With the new RTL the flow needs 305 of them (the branch leads the
registers' mean arrival by 0.543 ns against 0.507 ns in release 1.1). The repair buffers of
timing-driven placement (about 4,700 ``rebuffer`` cells, 0.59 mW in release 1.1) were not touched
either, since timing-driven placement always buffers and sizes, and the figure is small.

No layout setting changed for power. The floorplan keeps release 1.1's die and pins
(``flow/settings.tcl``, ``kept_die`` and ``kept_pins``), which is the drop-in requirement, not a
power measure.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 7cf8552 with an empty
``HOME`` gave ``SIGNOFF PASS iru-1.2: 30 passed; not applicable: rebuilt, levels, faults, record``
in 46 minutes, with ``frozen`` (pins, pin order, ports and outline against release 1.1's final
layout) and the goals (``power_mw`` at most 24.0 among them) passing, and every project check of the
same run passing (``make`` ended 0). On clean checkouts of the same commit, ``make signoff
RELEASE=1.1`` gave ``SIGNOFF PASS iru-1.1: 31 passed`` with ``frozen`` and ``record`` (17 of 17)
passing, and ``make signoff RELEASE=1.0`` gave ``SIGNOFF PASS iru-1.0: 30 passed`` with ``record``
17 of 17, both with their project checks passing. Their records were first written under the new
names by ``--record`` runs on clean checkouts of commit b9fd310, where releases 1.0 and 1.1 moved to
their own copies under ``releases/``; the figures equal release 1.1's earlier record under the
shared name ``iru``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``iru-1.1``)
     - Release 1.2 (``iru-1.2``)
   * - ``power_mw``
     - 27.764
     - 22.256
   * - internal, switching, leakage (mW)
     - 21.871, 5.884, 0.009
     - 17.156, 5.092, 0.009
   * - clock, sequential, combinational, macro (mW)
     - 4.866, 11.667, 3.671, 7.560
     - 3.335, 7.695, 3.688, 7.539
   * - idle power (mW)
     - 9.591
     - 3.024
   * - setup slack, ``func`` slow, typical, fast (ns)
     - +0.609, +2.419, +3.016
     - +0.453, +2.473, +3.033
   * - setup slack, ``shift`` slow, typical, fast (ns)
     - +1.487, +3.509, +4.601
     - +2.715, +4.341, +5.258
   * - hold slack, ``func`` slow, typical, fast (ns)
     - +0.240, +0.145, +0.079
     - +0.293, +0.152, +0.060
   * - hold slack, ``shift`` slow, typical, fast (ns)
     - +0.240, +0.145, +0.079
     - +0.293, +0.152, +0.060
   * - cells synthesized, of them registers
     - 31,562 (31,431 in release 1.0's layout), 5,736
     - 31,230, 5,614
   * - cells placed (fill aside), cell area
     - 37,628, 662,154 um2
     - 36,969, 646,777 um2
   * - start utilization, routed utilization
     - 51.72%, 55.1%
     - 51.24%, 54.3%
   * - hold delay cells (``sg13g2_dlygate*``), all hold repair cells
     - 488, 590
     - 305, 451
   * - clock tree cells, gates
     - 936, 14
     - 924, 32
   * - ``clk`` insertion delay at the registers, slow (mean, range)
     - 1.506 ns, 1.420 to 1.559 ns
     - 1.630 ns, 1.530 to 1.688 ns
   * - ``clk`` insertion delay at the registers, fast (mean, range)
     - 0.586 ns, 0.556 to 0.606 ns
     - 0.633 ns, 0.597 to 0.648 ns
   * - ``clk`` skew at the registers, slow and fast
     - 0.139 ns, 0.050 ns
     - 0.158 ns, 0.051 ns
   * - sign-off clock skew, port skew, clock slew
     - 0.123 ns, 0.034 ns, 63 ps
     - 0.124 ns, 0.052 ns, 64 ps
   * - static IR drop, VDD and VSS
     - 0.083%, 0.071%
     - 0.050%, 0.060%
   * - ``chirp_cycles``, ``iteration_cycles``
     - 24,294, 4,754
     - 24,294, 4,754
   * - die
     - 2,812.32 x 703.08 um
     - 2,812.32 x 703.08 um

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of the release commit
4f930d3 with an empty ``HOME`` and eight threads, gave ``SIGNOFF PASS iru-1.2: 31 passed; not
applicable: rebuilt, levels, faults`` in 22 minutes, with nothing open, ``lock``, ``frozen``, the
goals (``power_mw`` 22.256, at most 24) and ``record`` (17 of 17 against the recorded run) among the
passing checks, and every project check passing. At a release of this size sign-off runs the kit's
main DRC rules only. The extra rules ran clean in the recorded run on the same layout.

The recorded run also rebuilt the hand-off views (``make handoff``) and read them back as the SoC does
(``make handoff-readback``): 599 checks, 0 failed at a tolerance of 5 ps, with all 98 pins on their
edges and nothing on TopMetal2, after the kept bad inputs failed first. The models' clock latency and
the new power and IR figures are in *Viborg-IRU integration notes*.

The end of the recorded run (``signoff run``'s summary, the two kept bad inputs of the power
breakdown, and the idle run)::

    PASS  frozen       4 of 4 items passed, 159 s
    PASS  slack        39 of 39 items passed, 320 s
    PASS  lvs          11 of 11 items passed, 434 s
    PASS  power        4 of 4 items passed, 561 s
    PASS  gatesim      24 of 24 items passed, 1424 s
    PASS  mutants      2 of 2 items passed, 1568 s
    PASS  drc          3 of 3 items passed, 1984 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iru-1.2: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL power breakdown: 1 instances of the netlist have no power row, first u_work_bank0.u_macro
    PASS  power        4 of 4 items passed, 107 s
    figures: power_mw=3.0237

Insertion delay and skew at the registers come from ``make clock-report`` (the project's own
``flow/clock_tree_report.tcl`` on the final database with its extracted parasitics, late arrivals
at the slow corner and early ones at the fast corner, 5% derates on), sign-off's skew figures from
its clocks check. Release 1.1's idle figure comes from ``make RELEASE=1.1 idle-power`` on its layout
as built from commit b9fd310, release 1.2's from the same step within the recorded run.

Not checked
-----------

* Power comes from zero-delay activity, so glitches are left out in both releases alike.
* Idle power is a window of 2,000 cycles at the end of the workload run. A longer idle stretch, as
  between a radar frame's bursts of chirps, was not simulated; its power per cycle should be the
  same.
* The power figures of the trial layouts above come from ``signoff run ... --only power`` on builds
  of the working tree, not from a recorded run.

Status at release
-----------------

Release 1.2 (commit 4f930d3, tag ``v1.2``) was the 142 MHz grade of the four-channel SoC's product until
release 1.5, whose 142 MHz sign-off ``iru-1.5-142`` replaces it. Its RTL is frozen at commit 7cf8552. ``make
signoff RELEASE=1.2`` builds it from its copy under ``releases/1.2`` into ``build/iru-1.2/`` and signs it
off with ``signoff/iru_1_2.toml`` (``iru-1.2``), held to release 1.1's layout. ``make kept-pins`` writes
release 1.1's pins as ``pins_release_1_1.tcl``, which the floorplans of releases 1.2 and 1.3 keep in their
flow copies.

Figures of the recorded run on 7cf8552 that the block's summary carried and the tables above give in
another form or not at all: the workload's energy 41.2 uJ (41,235 nJ), the sample and ring ports within
their budgets with the port registers within 0.052 ns of the mean arrival, ``ring_clk`` timed in both
modes with its crossings through the listed synchronizers, 5,614 scan flops and 32 clock gates, no
signal wire above Metal5 and nothing on TopMetal2, DRC with 0 markers on the main and extra rules and LVS
clean. Equivalence of the routed netlist with the RTL is a full proof except for 81 of 18,060 compare
points in the butterfly's registered products, which rest on 20,000 random cycles, as in release 1.3. All
of release 1.2's spare cells are free.
