Spare cells for metal-only changes
==================================

The block now keeps spare cells so that a later fix can be made in metal alone. A new layout stage,
``flow/9_spare_cells.tcl``, runs between detailed placement and scan stitching. It sizes the groups at
1% of the placed cell area, puts them on a lattice over the rows that the macro keep-outs leave, and
ties every input low. The derivation is in *Viborg-IRU specification*, Physical plan, Spare cells. All
figures below come from ``make route THREADS=4`` and the sign-off runs on the working tree on top of
commit 07548c0, against the build of the same flow without the stage.

Stage report (``build/iru/9_spare_cells.rpt``)::

    cell area before (um2)       627036.7
    logic area (um2)             1392261.7
    group area (um2)             125.19
    group size (um)              16.80 x 7.56
    groups wanted                50
    pitch wanted (um)            166.9
    lattice (um)                 18 x 4 at 155.1 x 170.1
    groups placed                51
    spare cells                  408
    spare area (um2)             6384.9
    share of the cell area (%)   1.02
    logic cells moved            590

check_placement found nothing, and the legalization moved 590 combinational cells by at most
12.4 um (1,873 um in all). No flip-flop or clock gate moved, so the scan chains came out as before,
flop for flop, and the setup slack estimated on the placement stayed at 0.677 ns. All 408 spares
reached the final database in their places, fixed and dont_touch, with their 102 tie nets routed.

Timing and area
---------------

===================================== ============ ============ ==========================
Figure                                without      with spares  one inverter moved
===================================== ============ ============ ==========================
setup, clk, slow, timing repair (ns)  0.765        0.674        0.753
setup, clk, slow, final (ns)          0.706        0.700        0.715
hold, clk, fast, final (ns)           0.065        0.086        0.077
hold, clk, slow, final (ns)           0.176        0.203        0.212
registers' mean arrival, slow (ns)    1.424        1.557        1.424
SRAM branch lead, slow (ns)           0.537        0.507        0.537
delay cells at the SRAM inputs        479          488          not read
cell area, routed (um2)               652,108      662,154      not read
router violations                     0            0            0
sign-off setup, func slow (ns)        0.464        0.609        not run
sign-off hold, fast (ns)              0.054        0.079        not run
===================================== ============ ============ ==========================

The first column is the build that the worktree started from. Its sign-off figures are those of
``runs/signoff.csv``, recorded at commit f92ecdd on a layout with the same flow figures. The last column is a check of the flow's own spread. The same build without
spares, with one inverter moved by one site before scan stitching, ended 9 ps better in setup and
12 ps better in hold at the fast corner. Differences of that size between two layouts mean nothing on
their own. With the spares the final setup slack is 6 ps below the start and hold 21 ps above it.

The cell area grew by 10,046 um2, of which the spares take 6,385. The rest is clock tree and repair
cells. The tree came out differently although its sinks did not move. The tree builder reported
that its buffer types add 22% to the latency, and the registers' mean arrival rose by 0.133 ns. A
trial on the stitched database showed that the tree follows the presence of the spares and not the
moved logic. With all spares deleted just before the tree, the builder gave the old tree's latency
and skew (1380.4 to 1454.1 ps, skew 73.7 ps), and with them it gave 1512.9 to 1579.5 ps and a skew of
66.6 ps. Deleting only the spare flip-flops, or leaving the spares unfixed, gave yet other trees. The
SRAM branch still leads by 0.507 ns, within 0.05 ns of its setting, and the port budgets follow the
mean arrival.

Two earlier placements of the groups are not kept. Placed straight on the lattice, with the logic
under them moving aside freely, the groups moved flip-flops too, the tree's skew rose from 74 to
118 ps and final setup fell to 0.670 ns (hold 0.051 ns). Moved to fully free stretches where there
were any within a quarter step (29 of 51), they gave 0.687 ns and 0.080 ns. Locking the clocked cells
while the rest gives way is what kept the scan chains and the setup slack.

Scan and floorplan checks
-------------------------

``flow/10_scan_chains.tcl`` passes over flops named ``spare_*``, and the floorplan check counts them
apart. It now also requires every spare flop's SCD to come from a tie cell::

    pass  scan chains                   8 chains: scan_in[0] 800, scan_in[1] 801, ... scan_in[7] 131
    pass  scan flops on one chain each  5736 of 5736
    pass  spare flops off the chains    51 of 51 with SCD on a tie cell
    40 checks, 0 failed

Before that change ``make signoff-floorplan`` failed on the routed DEF with ``5736 of 5787, missing
51: spare_0_flop, ...``. The kept bad input, ``tests/cases/floorplan_flipped_bank.def``, gained a
spare flop at the end of its chain, and ``make check-cases`` still sees it fail, now 14 of 40 items
with the new one among them::

    FAIL  spare flops off the chains    0 of 1 with SCD on a tie cell, not: spare_0_flop
    40 checks, 14 failed

``make scan-shift`` passed (``SCAN PASS: 8 chains, 64 bits through each``), and ``make
scan-shift-case`` failed as intended with ``SCAN FAIL: 38 bits out of place``.

Sign-off
--------

``signoff/iru.power.toml`` was regenerated and came out unchanged. A first sign-off trial failed
rtl, structure, equiv, crossings, gatesim and parasitics, because each tie net had the name of its
tie cell, which sign-off's netlist reader refuses. The nets are now named ``spare_N_tieK_out``.

The run ``signoff run signoff/iru.toml -j 4 -D build=build/iru --out build/spares_signoff --only
logic,timing,layout,crossings,gatesim,equiv`` passed all 21 checks it ran (SIGNOFF PARTIAL, with
frozen not applicable). The spare flip-flops, clock tied low, are counted neither as registers
without a clock nor as unconstrained endpoints::

    clock/func         0 register clock pins have no clock
    endpoints/func     0 endpoints are unconstrained
    registers          0 registers are clocked in no mode
    constant_output    0 unlisted constant outputs
    unread_input       0 unlisted unread inputs
    undriven           0 unlisted undriven nets and pins

Sign-off counts 5,736 registers, the spares aside. Power is 26.08 mW (25.78 before) and the IR drop
0.082%. Since structure finds nothing in the spares, an [[allow]] entry naming ``spare_*`` cannot be
written. A trial with one entry for each kind (constant_output, unread_input, undriven, drivers, loop,
latch) failed structure with ``6 [[allow]] names that match no finding``. The flip-flop therefore
stays in the group, and the sign-off configuration says in a comment why the spares have no entry.

The decks ran last, as ``signoff run signoff/iru.toml -j 4 -D build=build/iru --out
build/spares_signoff_decks --only lvs,drc``. Both passed. LVS compared 108,105 instances, 37,938 nets
and 100 ports with no open or short (12 minutes), and the DRC deck ran 862 rules with no marker
(32 minutes). The SRAMs are black boxes to both, and density was not checked, as before.

Not checked
-----------

The lock, design, bench, coverage and mutants checks were not run, since they read only sources
that did not change. Nor were goals and record. The record check holds a whole run's figures to
``runs/signoff.csv`` within 2%, for a slack 2% of the period (0.141 ns). The new setup slack lies
0.145 ns from the recorded 0.464 ns, so the next whole sign-off run must write the figures anew with
``--record``. Cell area, power and wire length moved by 1.2 to 1.6%. No metal-only change was tried on the spares, so the way that *Viborg-IRU integration notes*
describes for one is untested here. The spare flip-flops are off the chains, so a change that takes
one into use leaves it out of scan test unless the chains are stitched again.
