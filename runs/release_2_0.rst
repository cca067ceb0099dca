Release 2.0: the 2:1 derivative for a column of instances
=========================================================

Release 2.0 is a new macro: release 1.4's function at 156.25 MHz in a 2:1 outline, laid out anew from a
floorplan for a west-to-east data flow. This record covers the request, the release machinery that keeps
releases 1.3 and 1.4 as released, the floorplan and why each macro and pin group stands where it does, the
die against the goal, path classes after placement and on the routed layout against release 1.3's layout
(which release 1.4 keeps), the clock tree, the scan chains and their lock-up latches, power, IR, DRC and
LVS, the sign-off runs and what was not run. The figures are those of the recorded run on a clean checkout
of commit aac08e6 unless another run is named.

.. image:: release_2_0_layout.png
   :alt: Routed release 2.0: chirp buffer 0 and work banks 0 and 1 along the north edge, chirp buffer 1 and work banks 2 and 3 along the south edge, the sorter and output at the east end

The picture is drawn from the recorded run's final DEF by the rule ``make RELEASE=2.0
runs/release_2_0_layout.png`` (``flow/image.tcl``). The shaded strip east of the macro rows is the ring's
fence; the scan and ring pins stand above and below the east end.

The request
-----------

The SoC's imaging variant stacks its receive channels in columns. Each instance stands in a region of
about 2:1 with the decimation chain to its west and the range FFT to its east, and the instances of a
column stand north to south with a routing channel of the SoC's between them, through which the register
ring and the scan chains run from one instance to the next. Release 2.0 is release 1.4's RTL (release
1.3's RTL with ``eco/release_1_4.patch``), synthesized afresh, with release 1.4's bench copy and cases,
ports, clocks, modes, port budgets, uncertainties, OCV, full scan on eight chains, clock gates, spare cells,
wire-junction rule and project checks. The locked limits of the 156.25 MHz grade apply unchanged
(``signoff/iru_156mhz.limits.toml``), the die-area goal of 1,980,000 um2 among them, and ``power_mw`` at
most 25.0 mW is a goal in ``signoff/iru_2_0.toml``. No RTL change was made.

Release machinery
-----------------

* Releases 1.3 and 1.4 build from their own copy of the flow, checks and constraints under
  ``releases/1.3`` (commit 3d35c64), their design descriptions name it (a2262b2), and their sign-off
  settings are ``signoff/iru_1_3.common.toml``. ``make RELEASE=1.4 THREADS=7
  build/iru-1.4/17_eco_final.odb`` on a clean checkout of 3d35c64 rebuilt release 1.3's and release 1.4's
  final DEFs byte for byte the released ones: ``build/iru/15_final.def`` sha256 0516456458…,
  ``build/iru-1.4/17_eco_final.def`` sha256 63599e4fee…, as in release 1.4's release run.
* Release 2.0 (``make ... RELEASE=2.0``) has its own design description ``design_2_0.json``, its own
  copy of release 1.4's patched RTL, bench and cases under ``build/iru-2.0/src`` (made by the same rule as
  release 1.4's), its own build folder ``build/iru-2.0``, its configuration ``signoff/iru_2_0.toml``
  (``iru-2.0``) with the idle one ``signoff/iru_2_0_idle.toml``, its feed points
  ``signoff/iru_2_0.power.toml`` from its own final DEF, and ``flow/`` and ``constraints/``. The
  constraints are release 1.3's as they were. ``make signoff`` keeps release 1.4 as its default, and the
  landing check runs release 2.0's quick checks after release 1.4's.
* Its own check expectations, each seen to fail on a bad input made from the run's own views
  (``scripts/def_case.py``): the floorplan check (``make floorplan-cases``) fails on a die 5% wider
  (``FAIL outline 2071.94 x 986.58 um, 2.100:1`` and ``FAIL die area 2,044,139 um2``), on ``in_valid``
  5 um off the west edge (``FAIL west pins``), on ``scan_out[3]`` one track east of ``scan_in[3]``
  (``FAIL chained pins at equal x``) and on work bank 2 turned to W (``FAIL macro orientations N or
  FS``). The hand-off read-back fails on its bad abstract: ``out_valid`` off the east edge, ``scan_out[3]``
  off ``scan_in[3]``'s x and a TopMetal2 obstruction (``FAIL pins on their edges: 97 of 98``, ``FAIL
  chained pins at equal x: 8 of 9``, ``FAIL abstract clear of TopMetal2``), and on the kept GDS with a
  TopMetal2 shape.

Floorplan
---------

``flow/2_floorplan.tcl`` sizes the core at 52% start utilization of the derivative's own netlist with
scan and a 2:1 outline, and stops on a die over the goal::

    cell area with scan (um2)    594315.8
    macro area (um2)             384315.1
    core (um)                    1953.12 x 963.90
    die (um)                     1973.28 x 986.58
    die area (um2)               1946799 (goal at most 1980000)
    cell area ceiling (um2)      611623 with scan, under the die-area goal
    outline ratio                2.000
    start utilization (%)        51.98

At 51% the die would break the goal (*Viborg-IRU design review*, D1). The ceiling is the cell area with
scan at which a die of 1,980,000 um2 at 2:1 and 52% would be full, before rounding to rows and sites; the
derivative's netlist lies 17,307 um2 below it. After routing the cells take 55.3% of the core (sign-off's
``utilisation_pct``).

Macros (``flow/3_macros.tcl``, by query from the plan in ``flow/settings.tcl``)::

    u_chirp_buffer0.u_macro      R0       10.080    856.460    794.560    975.240
    u_chirp_buffer1.u_macro      MX       10.080     11.340    794.560    130.120
    u_work_bank0.u_macro         R0      815.040    856.460   1231.680    975.240
    u_work_bank1.u_macro         R0     1251.840    856.460   1668.480    975.240
    u_work_bank2.u_macro         MX      815.040     11.340   1231.680    130.120
    u_work_bank3.u_macro         MX     1251.840     11.340   1668.480    130.120

* The samples enter in the middle of the west edge, where the chirp writer and the burst detector sit.
  The two chirp buffers, which the writer fills and the engine reads, take the west end of both rows, so
  the writer has a short run to both pin edges.
* The engine reads one pair of work banks and writes the other in every stage. Banks 0 and 1 stand east
  of chirp buffer 0 on the north row, banks 2 and 3 east of chirp buffer 1 on the south row, so the
  engine sits in the middle of the band between the rows with one pair above and one below.
* East of the rows the core is free of macros from edge to edge: the sorter's chain folds east there,
  the output stage meets the sample outputs in the middle of the east edge, and the ring and scan pins
  stand on the north and south edges above and below it.
* North-row macros keep N (R0), pins facing south; south-row macros are FS (MX), pins facing north. No
  macro is turned (D3). Halo 20 um, pin-side channel 30 um, gap 20.16 um rounded up to whole sites, as in
  release 1.0.

Pins (``flow/4_pins.tcl``, each placed on a track by the plan's order): ``in_*``, ``clk`` and ``rst_n`` in
the middle of the west edge (y 463.26 to 523.74 um, pitch 1.68 um), ``out_*`` at the same heights on the
east edge, the broadcast ring and scan controls on the north edge from x 1,690.56 um, just east of the
rows and their halo, then ``ring_in`` (1,704.00) and ``scan_in[7]`` (1,705.92) next to the ring, and
``scan_in[0]`` to ``scan_in[6]`` in the middle of the seven risers of the core chains (1,727.52 to
1,944.96 um). ``ring_out`` and each ``scan_out[i]`` stand on the south edge at their input's x. The
floorplan check passed all 51 of its checks on the routed layout (``make signoff-floorplan``), among them
every pin side, the nine chained pairs, no pin above a macro and the eight lock-up latches.

The ring fence. In the first layout the placer drew the ring's ``ring_clk`` registers west along the north
band toward the settings' users (x from 60 to 1,690 um), so the ring's shift path and chain 7 crossed the
block. ``flow/7_global_place.tcl`` fences the 133 ``ring_clk`` registers and clock gates in a 36 um strip
east of the macro rows, from the north edge to the south edge (*Viborg-IRU design review*, G2).

Placement and global route against release 1.3's layout
-------------------------------------------------------

Setup endpoints of ``func`` at the slow corner by path class after detailed placement, with ideal clocks
and estimated wires (``make path-classes``; release 1.3's from the same script on its placed database,
rebuilt on the clean checkout of 3d35c64). Near is 0 to 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - 2.0 endpoints
     - 2.0 near
     - 2.0 worst (ns)
     - 1.3 near
     - 1.3 worst (ns)
   * - SRAM read data
     - 256
     - 256
     - +0.298
     - 256
     - +0.275
   * - sorter decision loop
     - 5,782
     - 0
     - +0.856
     - 0
     - +0.812
   * - sorter entry
     - 236
     - 0
     - +0.907
     - 0
     - +0.685
   * - sorter read-out
     - 93
     - 6
     - +0.076
     - 0
     - +0.606
   * - butterfly stages
     - 668
     - 22
     - +0.363
     - 39
     - +0.244
   * - engine addresses and work bank write data
     - 1,152
     - 0
     - +0.891
     - 0
     - +0.983
   * - burst detector
     - 138
     - 0
     - +0.533
     - 2
     - +0.418
   * - chirp writer and buffers
     - 1,596
     - 0
     - +0.871
     - 0
     - +0.885
   * - ports
     - 147
     - 0
     - +0.756
     - 0
     - +0.815
   * - all 11,977 endpoints
     -
     - 284
     - +0.076
     - 297
     - +0.244

No endpoint failed after placement. The sorter's read-out, whose rank registers now lie further from the
chain's east end, is the one class that got closer; it ends at +0.973 ns on the routed layout, and the
SRAM read data, which the routed layout times against the SRAM branch's early clock, at +0.757 ns.

Global route (``13_global_route.log``), usage of each layer's capacity after the layer adjustments:

=========== ============ ============
Layer       2.0 (%)      1.3 (%)
=========== ============ ============
Metal1      2.55         4.59
Metal2      39.25        36.69
Metal3      30.46        31.87
Metal4      21.97        16.31
Metal5      17.08        18.14
Total       21.28        20.40
=========== ============ ============

The first routes overflowed 700 tracks on 550 gcell edges (release 1.3: 2,622 on 1,364), and none was left
after the router's extra passes (release 1.3 ended with one edge over its adjusted capacity with free
tracks). The tightest spot is 88% of what detailed routing can fill (1.3: 94%); total global wire
2,866,056 um (1.3: 2,830,426 um). Detailed routing then ended with no violation, no antenna violation and
no net at a junction of four segments and a via. No timing violation was left on the routed layout at any
corner or mode, so no ECO stage was needed and none ran.

Routed endpoints by class, with sign-off's slow-corner parasitics (``make path-classes`` after the
recorded run; release 1.3's from *Release 1.3: the 156.25 MHz grade*): no class fails; the worst are the
butterfly stages at +0.393 ns (15 near; 1.3: +0.222 ns, 29 near), the clock gate enables and the sorter
decision loop at +0.507 ns, and the engine's addresses and work bank write data at +0.543 ns.

Clock tree
----------

``flow/11_clock_tree.tcl`` builds the registers' tree from the west ``clk`` pin, then the SRAM branch from
a root beside that pin inside the core, and stops if the branch's lead ends outside its plan of 0.5 ns by
more than 0.05 ns in either direction (D4)::

    registers' mean clk arrival, slow (ns)  1.523
    SRAM branch lead, slow (ns)             0.503
    buffers ahead of the SRAM branch        3

Its bad input, a plan of 0.9 ns, stops the stage with ``SRAM branch lead 0.823 ns is -0.077 ns off its
plan of 0.900 ns`` and no database (``make clock-lead-case``). The routed tree (``make clock-report``):
954 clock buffers (release 1.3: 1,003), 35 clock gates, insertion delay at the registers 1.529 ns mean at
the slow corner with 0.098 ns skew, 0.600 ns mean with 0.045 ns skew at the fast corner. Sign-off gives
the mean arrival at 1.533 ns slow, 0.972 ns typical and 0.649 ns fast (release 1.3: 1.444, 0.919 and
0.620 ns), ``ring_clk`` at 0.911, 0.573 and 0.384 ns, clock skew 0.102 ns and the registers at ports
within 0.056 ns of the mean.

Scan chains and lock-up latches
-------------------------------

``flow/10_scan_chains.tcl`` cuts the chains anew (L3): the macro-free east end from 1,707.84 um into seven
risers 36.48 um wide, one under each core chain's pins, and the rest of the core into seven stripes, each
walked west along its upper half and back east along its lower half. A core chain runs down its riser to
its stripe, through the stripe, and on down its riser to the south edge; the two outer stripes go to the
two westmost risers (G4). Chain 7 holds the 131 ``ring_clk`` flops and walks the ring fence from north
to south. Each chain leaves through a lock-up latch on its clock, which a mux passes by while ``scan_en``
is low (D5, G1)::

    chain 0 clk     783 flops,    12834 um between flops, hops   157 um in and   173 um out
    chain 1 clk     783 flops,    13988 um between flops, hops   166 um in and   172 um out
    chain 2 clk     783 flops,    13199 um between flops, hops   176 um in and   175 um out
    chain 3 clk     784 flops,    13489 um between flops, hops   179 um in and   183 um out
    chain 4 clk     783 flops,    13692 um between flops, hops   166 um in and   197 um out
    chain 5 clk     783 flops,    13837 um between flops, hops   203 um in and   239 um out
    chain 6 clk     784 flops,    13502 um between flops, hops   213 um in and   312 um out
    chain 7 ring_clk   131 flops,     1679 um between flops, hops    26 um in and   389 um out

The hops are the distances, along x and y, from ``scan_in`` to the chain's first flop and from its last
flop to ``scan_out``. In the first layout chain 7 ran 5,366 um and ended 1,961 um from ``scan_out[7]``
(G2), and chain 6 ended 484 um from its pin before the stripes were ordered (G4). The remaining hops come
from the east end's empty top and bottom rows and, for chain 7, from the ring's registers reaching no lower
than 370 um in their fence (G5, open).

``make scan-shift RELEASE=2.0`` shifts 64 bits through every chain of the routed netlist and checks each
bit 1 ns before the edge that follows it and again 1 ns after that edge, while the latch is closed
(``SCAN PASS: 8 chains, 64 bits through each, each held through the edge after it by its lock-up
latch``), after two bad inputs failed: a chain with a flop passed by (``SCAN FAIL: 60 bits out of place``)
and chain 3's latch passed by, whose output then changed at the edge (``chain 3 cycle 784 after the edge,
latch closed: scan_out 1, expected 0``, ``SCAN FAIL: 30 bits out of place``). The first form of the
lock-up bench drove the next bit after the edge and so checked every chain one cycle late; it was found by
its own first run and fixed before the record.

The hand-off's ``shift`` models time ``scan_out`` from the falling edge and the ``func`` models from the
rising edge. From them (``make chain-skew``), the next instance's clock pin may be later than this one's by
at most 0.481 ns at the fast corner for ``ring_out`` to ``ring_in`` and 20.345 ns for the chained scan
pairs in shift, and earlier by at most 38.273 ns and 18.439 ns at the slow corner (*Viborg-IRU integration
notes*, Release 2.0).

Power, IR, DRC and LVS
----------------------

Sustained workload at the typical corner with ``clk`` at 6.400 ns: 23.93 mW against the goal of 25.0 mW
(release 1.4: 23.98 mW), workload energy 40.3 uJ; idle, the run's last 2,000 cycles: 3.02 mW (1.4:
3.04 mW). By unit (``runs/power/release_2_0_workload.rst`` and ``release_2_0_idle.rst``, from ``make
power-breakdown``): work banks 9.97 mW, FFT engine 7.43 mW, clock tree 3.58 mW (954 cells; 1.4: 3.39 mW,
1,003 cells), sorter and chain 1.51 mW, chirp writer and buffers 0.70 mW, the lock-up latches, muxes and
ties 0.05 mW.

Static IR drop 0.075% on the worse rail (0.904 mV), fed at the 260 crossings of each net's assumed
TopMetal2 straps with the block's TopMetal1 straps (``signoff/iru_2_0.power.toml``). DRC: 0 markers on
the kit's main and extra rules; LVS clean, the SRAMs as the kit's black boxes. Router violations 0,
antenna violations 0.

Sign-off runs
-------------

``make signoff RELEASE=2.0 SIGNOFF_FLAGS=--record`` on a clean checkout of aac08e6, with an empty
``HOME`` and seven threads, built the layout, ran the project's checks and the sign-off command::

    SIGNOFF PASS iru-2.0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed
    PASS  slack        39 of 39 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=23.929 period_ns=6.4 setup_slack_ns=0.39362 hold_slack_ns=0.036125 ...

Setup +0.394 ns (``func`` slow; typical +1.669, fast +2.267; ``shift`` slow +1.476) and hold +0.036 ns
(``func`` and ``shift`` fast; slow +0.186) with 5% OCV and the uncertainties, at ``clk`` 6.400 ns and
``ring_clk`` and shift at 40 ns. ``equiv``, ``rtl`` (81 of 18,060 points on 20,000 random cycles, the
butterfly's products, as before), ``structure`` (the eight latches listed under ``[[allow]]``),
``crossings``, ``gatesim``, coverage (lines 100%, branches 99.8%) and mutants passed: 29 of 30 (28 by the
locked bench alone) and 19 of 20 in control logic, as in release 1.4, with the same survivors (the sorter's
lane-0 valid bit, a read enable during a chirp-buffer write). Synthesis gave 31,750 cells (31,066 without buffers and
ties); 37,833 cells were placed in the end, 269 of them hold delay cells. Every project check of the run
passed: the hand-off and its read-back (1,177 checks passed, no figure more than 5 ps apart, the shift models included), both scan
shift benches, the four-state reset check and bench, the floorplan check, the ring and test-mode benches,
the wire-junction rule, the floorplan bad inputs, the power breakdown with its bad input, idle power and
path classes.

Release run
~~~~~~~~~~~

Commit 6e30a36 holds these records and is release 2.0 (tag ``v2.0``). ``make signoff RELEASE=2.0
SIGNOFF_FLAGS=--release`` on a clean checkout of it, with an empty ``HOME`` and seven threads, rebuilt the
layout (final DEF byte for byte the record run's, sha256 d8514740cb02…), ran the project's own checks and
the sign-off command with the release bars, in 17 minutes::

    SIGNOFF PASS iru-2.0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

Nothing was open. Power 23.929 mW against the goal of 25.0, setup +0.394 ns, hold +0.036 ns, IR 0.075%,
DRC 0, LVS clean, as in the record run. At a release the test-mode testbench does not count, so coverage
is 100% of lines and 99.6% of branches and 28 of 30 and 19 of 20 mutants are caught, by the locked
testbench alone. The DRC ran the kit's main rules only (``note: the kit's extra rules were not run: this
is a release of over 10,000 cells``); the extra rules ran with no marker in the record run on the same
layout. Every project check of the run passed, release 2.0's floorplan, clock tree, scan-shift, read-back
and chain-skew bad inputs and the idle power (3.020 mW) among them.

Earlier releases
~~~~~~~~~~~~~~~~

On one clean checkout of commit 162f59d, before the release, with seven threads, ``make signoff
RELEASE=1.0``, ``1.1``, ``1.2``, ``1.3`` and ``1.4`` were run one after the other. Each gave ``SIGNOFF
PASS`` with ``lock`` and ``record`` 17 of 17 against its own rows, and every project check of each run
passed:

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
     - Final DEF, sha256
   * - ``make signoff RELEASE=1.0``
     - ``SIGNOFF PASS iru-1.0: 30 passed``
     - 26 min
     - ``cf8b8bfc2910ac76…``
   * - ``make signoff RELEASE=1.1``
     - ``SIGNOFF PASS iru-1.1: 31 passed``, ``frozen`` 15 of 15 against release 1.0
     - 40 min
     - ``f3e37bc3eb4df00c…``
   * - ``make signoff RELEASE=1.2``
     - ``SIGNOFF PASS iru-1.2: 31 passed``, ``frozen`` against release 1.1
     - 32 min
     - ``92ca689571070d04…``
   * - ``make signoff RELEASE=1.3``
     - ``SIGNOFF PASS iru-1.3: 31 passed``, ``frozen`` against release 1.2
     - 30 min
     - ``051645645829c821…``
   * - ``make signoff RELEASE=1.4``
     - ``SIGNOFF PASS iru-1.4: 31 passed``, ``frozen`` 15 of 15 against release 1.3
     - 38 min
     - ``63599e4fee91e6a7…``

Release 1.3's and 1.4's final DEFs are byte for byte the released ones, and releases 1.0 to 1.2's equal
the hashes recorded at release 1.4's re-check (*Release 1.4: the gap flag in bypassed chirps, made in
metal*). Setup, hold and power of each run equal its record (1.4: +0.302 ns, +0.069 ns, 23.978 mW). These
runs had ``HOME`` set; the record and release runs of release 2.0 ran with an empty ``HOME``.

What was not run
----------------

* The chain-skew figures rest on the hand-off models alone, with the SoC's wire between two instances
  left at zero; no two-instance column was timed or simulated.
* The scan chains were shifted in zero-delay simulation only; their timing rests on sign-off's ``shift``
  mode.
* Release 2.0's GDS densities were not measured, and no metal fill was drawn, as for the earlier
  releases.
* Equivalence between release 2.0's and release 1.4's netlists was not run; each is proved against the
  same RTL by sign-off.

Status at release
-----------------

Release 2.1 replaces release 2.0 in the column SoC's next tape-out (*Viborg-IRU integration notes*,
section "Release 2.1: area recovery of the 2:1 derivative"). Figures of the recorded run on aac08e6 that
the block's summary carried and this record does not give above: the sample ports on the west and east
edges and the ring ports on the north and south edges within their budgets, ``ring_clk`` timed in both
modes with its crossings through the listed synchronizers, 5,614 scan flops on the eight chains, no
signal wire above Metal5 and nothing on TopMetal2, 37,833 cells placed with 416 spare cells, no timing
exception naming the sorter, and the iteration at 4,754 and the chirp at 24,294 cycles, as in release 1.4.
