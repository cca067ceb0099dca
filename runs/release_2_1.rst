Release 2.1: area recovery of the 2:1 derivative
================================================

Release 2.1 is release 2.0 with its standard-cell area recovered: the same function, ports, pin plan,
clocks, modes and chaining in a smaller 2:1 die. The sorter no longer carries the sample words of its bins,
the first inverse stage takes the forward result with every bin outside the kept set zeroed, and the
layout is done again for the smaller die by the same scripts. This record covers the request, the release
machinery, the area by unit before and after, the sorter change and its checks, the die against its bound,
placement, routing and the ECO stage against release 2.0, the clock tree, the scan chains, power, IR, DRC
and LVS, the sign-off runs and what was not run. The figures are those of the recorded run on a clean
checkout of commit 5ac7062 unless another run is named.

.. image:: release_2_1_layout.png
   :alt: Routed release 2.1: chirp buffer 0 and work banks 0 and 1 along the north edge, chirp buffer 1 and work banks 2 and 3 along the south edge, the ring's fence and the scan and ring pins at the east end

The picture is drawn from the recorded run's final DEF by the rule ``make RELEASE=2.1
runs/release_2_1_layout.png`` (``flow/image.tcl``).

The request
-----------

The column SoC of release 2.0 goes to a next tape-out and asks for a smaller macro with the same function,
speed, pins and chaining. Release 2.1 keeps release 2.0's ports, pin plan by edge and order (``ring_out``
and each ``scan_out[i]`` at their inputs' x), clocks (``clk`` at 6.400 ns in ``func``, ``ring_clk`` at
40 ns, both at 40 ns in ``shift``), modes, port budgets, uncertainties and 5% OCV, full scan on eight
chains with a lock-up latch ahead of each ``scan_out[i]``, the clock gates, spare cells, the six SRAMs in N
or FS, the grid plan, the clock roots, the wire-junction rule, the shift-mode models and every project check
of release 2.0. The locked limits of the 156.25 MHz grade apply unchanged. ``signoff/iru_2_1.toml`` adds
two goals, ``die_area_um2`` at most 1,810,000 and ``power_mw`` at most 25.0. The targets of the job are
cells with scan at most 523,000 um2 in synthesis, 12% below release 2.0's 594,316 um2, and the die at most
1,810,000 um2 in 2:1 at 52% starting utilization. ``K_MAX`` stays 17.

Release machinery
-----------------

* Release 2.0's flow and checks are kept as released under ``releases/2.0/flow`` (commit e106569), which
  its build now uses, and its constraints stay ``constraints/``, which release 2.1 uses unchanged. ``make
  RELEASE=2.0 THREADS=7 build/iru-2.0/15_final.odb`` on a clean checkout of e106569 rebuilt release 2.0's
  final DEF byte for byte the released one (sha256 d8514740cb02…).
* Release 2.1's RTL is its own copy under ``rtl_2_1/``, with release 1.4's change in it, since releases
  1.3, 1.4 and 2.0 build from ``rtl/``. Its bench copy under ``build/iru-2.1/src`` takes only the testbench
  part of ``eco/release_1_4.patch``, reads release 1.4's cases, and adds the folder ``cases_2_1`` with
  release 2.1's case.
* ``make ... RELEASE=2.1`` has its own design description ``design_2_1.json``, build folder
  ``build/iru-2.1``, configuration ``signoff/iru_2_1.toml`` (``iru-2.1``) with the idle one
  ``signoff/iru_2_1_idle.toml``, and feed points ``signoff/iru_2_1.power.toml`` from its own final DEF.
  ``make signoff`` keeps release 1.4 as its default, and the landing check runs release 2.1's quick checks
  after release 2.0's, the area report and the port comparison among them.

Area by unit
------------

``make area-report`` gives the cell area of the synthesized netlist by unit, with each flip-flop also at
its scan twin's area, after two bad inputs have failed: the netlist without the sorter's clock gate against
its counts (``FAIL area report: the netlist differs ... cells (..., -1), ... cell area um2 (..., -27.2)``)
and a NAND that no unit owns (``1 cells in no unit``). Cells other than registers, clock gates and macros
take the unit of the nearest registers that they feed, as in the power breakdown. ``make area-compare``
sets release 2.0's netlist against release 2.1's, with scan:

.. list-table::
   :header-rows: 1

   * - Unit
     - 2.0 flip-flops
     - 2.1 flip-flops
     - 2.0 (um2)
     - 2.1 (um2)
     - Change
   * - sorter and chain
     - 3,063
     - 1,390
     - 302,290.9
     - 150,217.3
     - -50.3%
   * - FFT engine
     - 708
     - 709
     - 132,765.3
     - 134,757.5
     - +1.5%
   * - chirp writer and buffers
     - 936
     - 936
     - 74,087.5
     - 74,118.4
     - 0.0%
   * - output
     - 319
     - 319
     - 28,733.4
     - 28,649.0
     - -0.3%
   * - work banks
     - 300
     - 300
     - 24,800.5
     - 23,240.1
     - -6.3%
   * - burst detector
     - 69
     - 69
     - 16,041.3
     - 16,044.8
     - 0.0%
   * - ring
     - 197
     - 197
     - 13,326.8
     - 13,352.2
     - +0.2%
   * - sequencer
     - 22
     - 22
     - 2,575.1
     - 2,655.0
     - +3.1%
   * - constants (tie cells and the RTL's tied scan outputs)
     - 0
     - 0
     - 72.6
     - 72.6
     - 0.0%
   * - total
     - 5,614
     - 3,942
     - 594,693.4
     - 443,106.9
     - -25.5%

The seventeen sorting elements take 281,456.5 um2 in release 2.0 (about 17,100 um2 each) and 142,620.8 um2
in release 2.1 (about 8,650 um2 each, the last one, which passes nothing down, 4,125 um2). The rest of the
sorter went from 20,834.4 to 7,596.5 um2, since the read-out mux of 41 bits by 32 ranks is gone. The
engine gained 1,992 um2: the lookup's compares read the sorter's held indices but feed the engine's operand
selects, so the rule puts them in the engine. The work banks lost 1,560 um2 of write-data muxing that the
scatter needed.

The table counts Liberty areas, as synthesis does. The floorplan sizes the cells from the LEF, and two
masters differ between the two (``sg13g2_sdfrbpq_2``, 72.58 um2 in Liberty against 65.32 um2 in LEF, and
``sg13g2_a22oi_1``), so the floorplan's figures are 594,315.8 um2 for release 2.0, the figure of its record,
and 442,691.8 um2 for release 2.1. Both are under the target of 523,000 um2, by 80,308 um2 at the LEF sizes.

The levers
~~~~~~~~~~

* The sorter keeps magnitude and index only (below): 594,316 to 442,692 um2 with scan at the LEF sizes,
  -25.5%, more than the plan's estimate of half the chain, because each element also lost the 32-bit
  muxes of its three bins and the sorter its read-out mux.
* Synthesis recovering area on paths with slack. Synthesis already gives every spare picosecond of a
  given clock to area, and ``-goal area`` gave the same netlist cell for cell. ``-effort high`` gave
  383,896 um2 without scan against 385,365 um2 (-0.4%), at ten times the run time (49 s against 5 s);
  it was measured and not taken, since the target is met by 80,000 um2 and the die would lose at most one
  row.
* Logic that a unit carries without use. The area report shows no other unit with logic beyond its
  function: the remaining sorter logic is the magnitude stage, the rank counter and the lookup, and the
  other units are as in release 2.0. Nothing else was removed.

The sorter change
-----------------

The sorting elements hold 26-bit bins, magnitude 17 bits and index 9 bits, 81 flip-flops an element in
place of 177. The last forward stage writes its results into pair Q as every other stage does. The first
inverse stage reads pair Q, and an operand whose bin is not among the first K ranks is selected from
nothing, so it enters the butterfly as zero. Butterfly ``j`` of that stage holds storage positions ``2j``
and ``2j+1``, bins ``{0, bitrev8(j)}`` and ``{1, bitrev8(j)}``, and the sorter compares ``bitrev8(j)`` with
the indices of its first K elements in the cycle before the operands are registered, two cycles after the
read issues. The first inverse stage still issues once the sorter has announced rank K - 1, K + 2 cycles
after the last forward write (at once for K of 0), and the sorter's clock stays on and its indices as they
settled until the first inverse stage hands over (*Viborg-IRU design review*, A1).

The checks of the change, each after its bad input has failed:

* ``make port-compare`` runs the 12 bench runs and the case ``kept_edges`` on release 2.0's RTL and on
  release 2.1's with a port monitor bound into ``iru``, and every output port agrees at every edge of
  ``clk`` and ``ring_clk`` (``workload``: ``PASS``, equal at every edge; ``reset_race``: 2,922,901 clk and
  466,932 ring_clk edges). An engine that issues the first inverse stage one cycle early passes the bench,
  since its lookup still comes three cycles after element K - 1 settles, and fails the comparison
  (``FAIL first difference, ...: clk edge 15962 (fall at 51078.400 ns): out_valid 0 against 1``). An engine
  that issues it without the wait fires ``lookup_after_settling`` 34 times and mismatches (``MISMATCH chirp
  0 sample 110``).
* ``kept_edges`` (``model/make_cases.py``) puts the strongest bin of the first forward pass in the last pair
  (bins 255 and 511) and bin 0 or 256 at rank K, with K of 4 and 17, and two more chirps with a forward bin
  of magnitude 34,000 and 32,769 against K weaker ones. Sign-off takes at most 12 bench runs, so the case
  is an extra bench of ``iru-2.1`` and runs in the port comparison and the targeted mutants.
* ``make changed-mutants``: 27 targeted mutants of the changed sorter and engine control, all caught
  (``MUTANTS PASS 27 of 27 caught``), eleven of them by the new assertions alone, after an equivalent
  mutant of the lookup survived and failed the check. The first list left bit 15 of the sort key stuck at 0
  uncaught (H4), and ``kept_edges`` got its last two chirps for it.

The iteration stays 4,754 cycles at K of 17 and the chirp 24,294 cycles, as in release 2.0.

Floorplan
---------

``flow/2_floorplan.tcl`` sizes the die from release 2.1's netlist at 52% and stops on a die over the
settings' bound of 1,810,000 um2 (A2)::

    cell area with scan (um2)    442691.8
    macro area (um2)             384315.1
    core (um)                    1794.24 x 884.52
    die (um)                     1814.40 x 907.20
    die area (um2)               1646024 (goal at most 1810000)
    cell area ceiling (um2)      523457 with scan, after rounding to rows and sites
    outline ratio                2.000
    start utilization (%)        52.11

The ceiling is the largest cell area with scan whose die, rounded to rows and sites, stays within the
bound. The die is 300,775 um2 (15.4%) smaller than release 2.0's 1,946,799 um2, and 163,976 um2 under the
bound. After routing the cells take 55.4% of the core (sign-off's ``utilisation_pct``; 2.0: 55.3%).

The macro rows, pin groups, ring fence, grid and clock roots come from the same scripts as in release 2.0.
The macros stand as in release 2.0 along x, since the rows start at the west end; the north row is now at
y 777.08 to 895.86 um. East of the rows, from x 1,668.48 um, 136 um of the core are free of macros from edge
to edge (2.0: 295 um), and the ring's 36 um fence stands there. The pins:

* ``in_*``, ``clk`` and ``rst_n`` in the middle of the west edge (y 423.36 to 483.84 um, ``clk`` at
  451.92 um), ``out_*`` at the same heights on the east edge.
* The broadcast ring and scan controls on the north edge from x 1,690.56 to 1,700.16 um, ``ring_in`` at
  1,704.00 and ``scan_in[7]`` at 1,705.92 um, then ``scan_in[0]`` to ``scan_in[6]`` from 1,716.48 to
  1,797.60 um, 13.44 um apart (2.0: 36.48 um).
* ``ring_out`` and each ``scan_out[i]`` on the south edge at their input's x.

The floorplan check passed all 52 of its checks on the routed layout (``make signoff-floorplan``), among
them the die against 1,810,000 um2 and the setting itself, every pin side, the nine chained pairs, the
macro orientations and the lock-up latches. Its bad inputs failed first (``make floorplan-cases``): a die
10% wider, since one 5% wider still meets the bound (``FAIL outline 1995.84 x 907.20 um, 2.200:1``, ``FAIL
die area 1,810,626 um2``), ``in_valid`` 5 um off the west edge, ``scan_out[3]`` one track off
``scan_in[3]``'s x and work bank 2 turned to W.

Placement, global route and the ECO stage against release 2.0
-------------------------------------------------------------

Setup endpoints of ``func`` at the slow corner by path class after detailed placement, with ideal clocks
and estimated wires, and on the routed layout with sign-off's slow parasitics (``make path-classes`` after
the recorded run; release 2.0's from its record). Near is 0 to 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - 2.1 endpoints
     - 2.1 placed near / worst (ns)
     - 2.1 routed near / worst (ns)
     - 2.0 placed near / worst (ns)
   * - SRAM read data
     - 256
     - 256 / +0.279
     - 0 / +0.655
     - 256 / +0.298
   * - sorter decision loop
     - 2,646
     - 10 / +0.403
     - 9 / +0.453
     - 0 / +0.856
   * - sorter entry
     - 108
     - 0 / +0.744
     - 1 / +0.429
     - 0 / +0.907
   * - sorter read-out (the rank counter in 2.1)
     - 11
     - 0 / +5.385
     - 0 / +5.388
     - 6 / +0.076
   * - butterfly stages
     - 668
     - 22 / +0.203
     - 31 / +0.251
     - 22 / +0.363
   * - engine addresses and work bank write data
     - 1,154
     - 1 / +0.487
     - 0 / +0.574
     - 0 / +0.891
   * - burst detector
     - 138
     - 2 / +0.356
     - 2 / +0.321
     - 0 / +0.533
   * - chirp writer and buffers
     - 1,596
     - 0 / +0.904
     - 0 / +0.576
     - 0 / +0.871
   * - ports
     - 147
     - 0 / +0.887
     - 0 / +0.628
     - 0 / +0.756
   * - all endpoints
     - 8,634
     - 291 / +0.203
     - 44 / +0.251
     - 284 / +0.076

No endpoint failed after placement or on the routed layout. The sorter's read-out mux is gone, so the class
that bound release 2.0 after placement holds only the rank counter now, and the worst placed endpoint is
+0.203 ns against +0.076 ns. The decision loop has 2,646 endpoints against 5,782, and its worst is 0.45 ns
closer to the clock than in release 2.0 after placement; why was not looked into, and it meets by +0.453 ns
on the routed layout. The butterfly's product paths bind the routed layout. The clock gate enables, ring
and synchronizers, output, twiddle ROM, resets, SRAM inputs and sequencer classes stay 0.3 ns or more from
the clock.

Global route (``13_global_route.log``), usage of each layer's capacity after the layer adjustments:

=========== ============ ============
Layer       2.1 (%)      2.0 (%)
=========== ============ ============
Metal1      2.69         2.55
Metal2      36.86        39.25
Metal3      26.05        30.46
Metal4      21.29        21.97
Metal5      15.98        17.08
Total       19.46        21.28
=========== ============ ============

The first routes overflowed 631 tracks on 483 gcell edges (2.0: 700 on 550), and the router's extra passes
left one track over on one Metal3 edge (2.0: none), which detailed routing resolved. The tightest spot,
near the east end of the band between the macro rows, is 89% of what detailed routing can fill (2.0: 88%);
total global wire 2,172,952 um (2.0: 2,866,056 um). Detailed routing ended with no violation, no antenna
violation and no net at a junction of four segments and a via.

On the routed wires two things came out worse than the repair's estimate on the global routes: the fast
corner's hold into the SRAMs' data pins, +0.032 ns in the flow's own extraction and at sign-off on the
first routed layout, below release 2.0's +0.036 ns, and the butterfly's product paths (``sine_q`` to
``product_re_q``), about 0.1 ns slower. ``flow/14_hold_eco.tcl`` is a scripted ECO stage on the routed
database (H3). It extracts the wires, repairs setup to 0.3 ns (25 cells resized) and then hold to 0.07 ns
(83 endpoints, 537 buffers inserted and 150 cells resized), puts a delay cell behind ``ring_in``'s pin
buffer (H5, below), places the new cells, routes the touched nets again and puts the fillers back, with the
antenna and junction rules as in detailed routing::

    before the ECO, on extracted wires: setup +0.257 ns (clk, slow), hold +0.032 ns (clk, fast)
    final stage, on extracted wires:    setup +0.305 ns, hold +0.121 ns
    router violations 0, antenna violations 0

Sign-off gives +0.252 ns and +0.118 ns on the result. The first routed layout, with the risers of release
2.0 and no ECO stage, signed off at +0.326 ns and +0.032 ns; the present layout with a hold-only ECO stage
signed off at +0.193 ns and +0.118 ns, which is why the stage repairs setup first.

Clock tree
----------

``flow/11_clock_tree.tcl`` is release 2.0's::

    registers' mean clk arrival, slow (ns)  1.502
    SRAM branch lead, slow (ns)             0.456
    buffers ahead of the SRAM branch        3

The lead is 0.044 ns short of its plan of 0.5 ns, inside the tolerance of 0.05 ns (2.0: 0.503 ns). The stage's bad input, a
plan of 0.9 ns, stops it with ``SRAM branch lead 0.779 ns is -0.121 ns off its plan of 0.900 ns`` and no
database (``make clock-lead-case``). The routed tree (``make clock-report``): 679 clock buffers
(2.0: 954), 35 clock gates, insertion delay at the registers 1.444 ns mean at the slow corner with 0.125 ns
skew, 0.581 ns mean with 0.042 ns skew at the fast corner. Sign-off gives the mean arrival at 1.443 ns slow,
0.930 ns typical and 0.631 ns fast (2.0: 1.533, 0.972 and 0.649 ns), ``ring_clk`` at 0.955, 0.603 and
0.408 ns (2.0: 0.911, 0.573 and 0.384 ns), clock skew 0.123 ns and the registers at ports within 0.063 ns
of the mean.

Scan chains and lock-up latches
-------------------------------

``flow/10_scan_chains.tcl`` cuts the chains as in release 2.0, with one change (H2). The column east of the
macro rows is 136 um wide, the ring's fence takes 36 um of it, and the placer puts no core flop east of
x 1,722 um, so risers that end at the core's east edge, as in release 2.0, hold almost nothing and the
middle chains ran from their pins to their stripes in one hop (up to 822 um in and 830 um out). The
risers now end at the macro rows' east end, where the core flops stop, one for each core chain in the order
of its pins, 13.44 um wide::

    chain 0 clk     544 flops,     9649 um between flops, hops   311 um in and   365 um out
    chain 1 clk     544 flops,    10090 um between flops, hops   305 um in and   310 um out
    chain 2 clk     545 flops,    10364 um between flops, hops   304 um in and   309 um out
    chain 3 clk     544 flops,    10557 um between flops, hops   301 um in and   310 um out
    chain 4 clk     545 flops,    10510 um between flops, hops   298 um in and   304 um out
    chain 5 clk     544 flops,    10372 um between flops, hops   306 um in and   301 um out
    chain 6 clk     545 flops,    10863 um between flops, hops   300 um in and   303 um out
    chain 7 ring_clk   131 flops,     1799 um between flops, hops    25 um in and   218 um out

.. list-table::
   :header-rows: 1

   * - End hops (um, along x and y)
     - 2.1
     - 2.0
   * - core chains, in
     - 298 to 311
     - 157 to 213
   * - core chains, out
     - 301 to 365
     - 172 to 312
   * - chain 7, in and out
     - 25 and 218
     - 26 and 389

Chain 7 ends 171 um closer to ``scan_out[7]``, since the shorter die brings the fence's lowest registers
nearer the south edge. The core chains' hops got worse: the pins stand east of the macro rows, at least
48 um east of the nearest riser, and every chain must first cross the macro row's height to reach a flop.
Tried, on the same placed database (stage 10 alone): risers at the core's edge (190 to 830 um), risers
20 um and 36.48 um wide ending at the core flops' east edge (245 to 822 um and 251 to 562 um), and risers
13.44 um and 20 um wide ending at the macro rows' end (298 to 365 um, taken, and 300 to 362 um). Moving the
scan pins west over the macros is not allowed, and pulling flops into the column east of the rows was not
tried. The hops are wires of the 25 MHz shift paths, timed and repaired in both modes.

``make scan-shift RELEASE=2.1`` shifts 64 bits through every chain of the routed netlist and checks each
bit 1 ns before the edge that follows it and again 1 ns after it, while the latch is closed (``SCAN PASS:
8 chains, 64 bits through each, each held through the edge after it by its lock-up latch``), after a chain
with a flop passed by and chain 3's latch passed by failed (``SCAN FAIL: 76 bits out of place`` and ``SCAN
FAIL: 38 bits out of place``).

From the hand-off models (``make chain-skew``), the next instance's clock pin may be later than this one's
by at most 0.517 ns at the fast corner for ``ring_out`` to ``ring_in`` (2.0: 0.481 ns) and 20.392 ns for
the chained scan pairs in shift (2.0: 20.345 ns), and earlier by at most 38.214 ns and 18.341 ns at the
slow corner (2.0: 38.273 and 18.439 ns). The first figure was 0.435 ns without the delay cell that the ECO
stage now puts behind ``ring_in``'s pin buffer (H5): the smaller die's ``ring_clk`` tree reaches the ring
24 ps later at the fast corner, which raises the hold that ``ring_in`` asks for.

Power, IR, DRC and LVS
----------------------

Sustained workload at the typical corner with ``clk`` at 6.400 ns: 23.03 mW against the goal of 25.0 mW
(2.0: 23.93 mW), workload energy 38.8 uJ (2.0: 40.3 uJ); idle, the run's last 2,000 cycles: 2.88 mW (2.0:
3.02 mW). By unit (``runs/power/release_2_1_workload.rst`` and ``release_2_1_idle.rst``):

.. list-table::
   :header-rows: 1

   * - Unit
     - 2.1 (mW)
     - 2.0 (mW)
   * - work banks
     - 9.94
     - 9.97
   * - FFT engine
     - 7.40
     - 7.43
   * - clock tree
     - 3.15 (679 cells)
     - 3.58 (954 cells)
   * - sorter and chain
     - 1.05
     - 1.51
   * - chirp writer and buffers
     - 0.70
     - 0.70
   * - hold delay cells and the ECO's hold buffers
     - 0.11
     - not in its record
   * - lock-up latches, muxes and ties
     - 0.04
     - 0.05

The sorter's clock stays on through the first inverse stage, about 260 more cycles an iteration, but its
elements have 54% fewer flip-flops, so the chain takes 0.46 mW less.

Static IR drop 0.087% on the worse rail (1.04 mV; 2.0: 0.075%), fed at the 216 crossings of each net's
assumed TopMetal2 straps with the block's TopMetal1 straps (``signoff/iru_2_1.power.toml``). DRC: 0
markers on the kit's main and extra rules; LVS clean, the SRAMs as the kit's black boxes. Router violations
0, antenna violations 0. Global routing put one antenna diode on ``out_ready``, and in a first record run
on a clean checkout of 6fc7f52 the power breakdown stopped on it as a cell that reaches no unit. The
breakdown now gives antenna diodes a row of their own (commit 5ac7062), and the record run was repeated on
that commit.

Sign-off runs
-------------

``make signoff RELEASE=2.1 SIGNOFF_FLAGS=--record`` on a clean checkout of 5ac7062, with an empty ``HOME``
and seven threads, built the layout, ran the project's checks and the sign-off command::

    SIGNOFF PASS iru-2.1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed
    PASS  slack        39 of 39 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=1.646e+06 ... power_mw=23.026 period_ns=6.4 setup_slack_ns=0.25194 hold_slack_ns=0.11781 ...

Setup +0.252 ns (``func`` slow; typical +1.698, fast +2.306; ``shift`` slow +1.549) and hold +0.118 ns
(``func`` and ``shift`` fast; slow +0.275) with 5% OCV and the uncertainties, at ``clk`` 6.400 ns and
``ring_clk`` and shift at 40 ns. The goals passed: the locked die-area goal and release 2.1's own
(1,646,024 um2 against 1,810,000), and power (23.03 mW against 25.0). ``equiv``, ``rtl`` (82 of 13,044
points on 20,000 random cycles, the butterfly's products, as before), ``structure`` (the eight latches
listed under ``[[allow]]``), ``crossings``, ``gatesim``, coverage (lines 100%, branches 99.8% by the design's
bench alone, with the one unreachable branch left out, H6) and mutants passed: 29 of 30 and 19 of 20 in
control logic by the design's bench alone, as in release 2.0, the survivor a read enable during a
chirp-buffer write. Synthesis gave 24,714 cells (24,152 without buffers); 30,139 cells were placed in the
end, 247 of them hold delay cells and one the delay cell behind ``ring_in``. The final DEF has sha256
e99c609d6b7a…, the same as in the first record run on 6fc7f52, which gave the same figures and rows.

Every project check of the run passed: the hand-off and its read-back (1,177 checks passed, no figure more
than 5 ps apart, the shift models included), the chain skew, both scan-shift benches, the four-state reset
check and bench, the floorplan check and its bad inputs, the clock-lead case, the ring and test-mode
benches, the wire-junction rule, the area report and its comparison with release 2.0, the port comparison,
the targeted mutants, the power breakdown with its bad input, idle power (2.88 mW) and path classes.

Release run
~~~~~~~~~~~

Commit 533a553 holds these records and is release 2.1 (tag ``v2.1``). ``make signoff RELEASE=2.1
SIGNOFF_FLAGS=--release`` on a clean checkout of it, with an empty ``HOME`` and seven threads, rebuilt the
layout (final DEF byte for byte the record run's, sha256 e99c609d6b7a…), ran the project's own checks and
the sign-off command::

    SIGNOFF PASS iru-2.1: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed

Nothing was open. Power 23.03 mW against the goal of 25.0, die 1,646,024 um2 against 1,810,000, setup
+0.252 ns, hold +0.118 ns, IR 0.087%, DRC 0 and LVS clean, as in the record run. At the release only the
design's bench counts: coverage 100% of lines and 99.8% of branches, 29 of 30 mutants and 19 of 20 in
control logic, the survivors the ring's reset bypass in test mode, which the test-mode testbench catches
outside a release, and a read enable during a chirp-buffer write. Every project check of the run passed,
idle power 2.88 mW among them.

Re-check of releases 1.0 to 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On one clean checkout of commit 600131e, before the release and after release 2.0's flow was kept under
``releases/2.0``, ``make signoff RELEASE=1.0``, ``1.1``, ``1.2``, ``1.3``, ``1.4`` and ``2.0`` ran one
after another in two streams of seven threads, with an empty ``HOME``. Each gave ``SIGNOFF PASS`` with
``lock`` and ``record`` 17 of 17 against its own rows, and every project check of each run passed:

.. list-table::
   :header-rows: 1

   * - Release
     - Checks passed
     - Setup, hold (ns)
     - Power (mW)
     - Final DEF, sha256
   * - 1.0
     - 30
     - +0.609, +0.079
     - 27.76
     - ``cf8b8bfc2910ac76…``, as recorded at release 1.4's re-check
   * - 1.1
     - 31, ``frozen`` among them
     - +0.609, +0.079
     - 27.76
     - ``f3e37bc3eb4df00c…``, as recorded
   * - 1.2
     - 31, ``frozen`` among them
     - +0.453, +0.060
     - 22.26
     - ``92ca689571070d04…``, as recorded
   * - 1.3
     - 31, ``frozen`` among them
     - +0.302, +0.069
     - 23.97
     - ``0516456458…``, the released one
   * - 1.4
     - 31, ``frozen`` among them
     - +0.302, +0.069
     - 23.98
     - ``63599e4fee…``, the released one
   * - 2.0
     - 30
     - +0.394, +0.036
     - 23.93
     - ``d8514740cb02…``, the released one

A first attempt on the same checkout passed ``--record`` by mistake, which writes rows instead of comparing
them; it was stopped after releases 1.0 and 2.0, and all six ran again without it. The figures above are
those of the second runs.

What was not run
----------------

* No column of instances was timed or simulated. The skew that ``ring_out`` to the next ``ring_in``
  tolerates comes from the hand-off models alone, with the wire between instances left at zero.
* The lock-up latches were checked in shift by zero-delay simulation and static timing only.
* Release 2.1's GDS densities were not measured, and no fill is drawn, as for the earlier releases.
* No gate-level simulation of ``kept_edges``: sign-off's gate simulation runs the design's 12 bench runs,
  and the extra bench counts for coverage and mutants on the RTL only.
* The coverage exclusion's text (``end else if (stage_end) begin``) matches two lines of the engine that
  read alike, so it leaves out three points: the unreachable else and both arms of the pass control's
  line of the same text, which every run reaches.

Status at release
-----------------

Release 2.1 is signed off and released (commit 533a553, tag ``v2.1``) and replaces release 2.0 in the
column SoC's next tape-out. Figures of the recorded run on 5ac7062 that the block's summary carried and
this record gives only in part: 3,942 scan flops on eight chains, each leaving through a lock-up latch,
and 35 clock gates, 30,139 cells placed with 280 spare cells, ``ring_clk`` timed in both modes with its
crossings through the listed synchronizers, no signal wire above Metal5 and nothing on TopMetal2, and no
timing exception naming the sorter, whose decision loop meets by +0.453 ns. Every port of release 2.1
leaves in the same cycle as in release 2.0.
