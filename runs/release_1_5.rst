Release 1.5: area recovery of the four-channel product
======================================================

Release 1.5 is the four-channel SoC's strip with release 2.1's area recovery. It keeps release 1.4's
function at every port, cycle for cycle, with release 1.4's ports, pin plan, clocks and modes, and it is
a new 4:1 layout of release 2.1's RTL in a smaller die. One routed layout is signed off twice: at
156.25 MHz as ``iru-1.5``, which replaces release 1.4, and unchanged at 142 MHz as ``iru-1.5-142``, which
replaces release 1.2. The figures are those of the record runs on a clean checkout of commit bd85898
(``make signoff RELEASE=1.5 THREADS=6 SIGNOFF_FLAGS=--record``, and the same with ``GRADE=142``, with an
empty ``HOME``) unless another run is named.

.. image:: release_1_5_layout.png
   :alt: Routed release 1.5: chirp buffers 0 and 1 along the north edge, work banks 0 to 3 along the south edge, the sorter chain in the macro-free east end, the sample pins just east of the macro rows and the ring and scan pins on the east edge

The picture is drawn from the record run's final DEF by ``make RELEASE=1.5 runs/release_1_5_layout.png``.

The request
-----------

Release 1.5 brings release 2.1's area recovery into the four-channel SoC's strip and changes nothing
that the SoC connects to. It keeps release 1.4's ports, the pin plan by edge and the order within
each group, the clocks (``clk`` at 6.400 ns in ``func``, ``ring_clk`` at 40 ns, both at 40 ns in
``shift``), the modes, the port budgets (2.8 ns on ``in_*`` at the north edge and ``out_*`` at the south
edge, 18 ns on ``ring_*`` at the east end), the uncertainties (210 ps setup, 50 ps hold), 5% OCV, full
scan on eight chains with release 1.4's scan ports on the east edge and no lock-up latches, the clock
gates, spare cells, the six SRAMs (chirp buffers 256x64 in N on the north row, work banks 256x32 in FS on
the south row), the grid plan, the wire-junction rule and ``K_MAX`` of 17. From release 2.1 it takes the
sorter that keeps magnitude and index only (26-bit bins) and the first inverse stage that zeroes every
bin outside the kept set by a lookup of the sorter's held indices.

The targets were cells with scan at most 460,000 um2 in synthesis, against release 1.4's 598,525 um2,
and a 4:1 die of at most 1,700,000 um2 at 52% starting utilization. ``signoff/iru_1_5.toml`` adds two
goals, ``die_area_um2`` at most 1,700,000 and ``power_mw`` at most 25.0, and ``signoff/iru_1_5_142.toml``
the same die goal and ``power_mw`` at most 24.0, release 1.2's.

Release machinery
-----------------

* The RTL is ``rtl_2_1/`` as it stands. ``design_1_5.json`` names it with the locked testbench and
  release 1.4's patch, copied to ``build/iru-1.5/src/tb``, release 1.4's cases (``model/make_cases.py
  --release 1.4``) in ``build/iru-1.5/src/tests/cases`` and release 2.1's ``kept_edges`` case in
  ``cases_2_1``. ``design_1_5_142.json`` is the same with ``clk`` at 7.042 ns, and its ``ring`` and
  ``reset_race`` runs go without the ``+period_ns=6.39`` that 6.400 ns needs.
* The flow is ``releases/1.5/flow``, begun from ``releases/1.3/flow``, the 4:1 flow of releases 1.3 and
  1.4, with neither the kept die nor the kept pins. From release 2.1's ``flow/`` it takes the die bound
  (``die_area_goal`` 1700000 in ``settings.tcl``), the floorplan stage that sizes the die at 52% of the
  release's own netlist with scan, stops on a die over the bound and reports the cell area ceiling, the
  SRAM clock branch lead held to its plan (0.5 ns within 0.05 ns) in both directions, the ECO stage on the
  routed database (``14_hold_eco.tcl``) and the shared ``reroute_junctions`` proc of detailed routing.
  Release 1.4's metal-only ECO scripts (``16_eco*``) were not carried.
* ``scripts/pin_plan.py`` writes ``releases/1.5/flow/pin_plan.tcl`` (``make pin-plan``, generated and
  committed) from release 1.4's pins in ``releases/1.3/flow/pins_release_1_1.tcl``: the order of each
  edge's pins, the north and south offsets from the group's first pin and the east heights as a share of
  the die height. ``4_pins.tcl`` starts the north group (``in_*``, ``clk``, ``rst_n``, 37 pins) on the
  first track one halo (20 um) east of the chirp buffers' row and the south group (``out_*``, 37 pins) one
  halo east of the work banks' row, both at release 1.4's spacing of 0.96 um, and puts the 24 east pins at
  release 1.4's heights scaled to the new die height on 0.42 um tracks, at least one track apart so that
  the order holds. The stage stops on a pin with no place or a pin off its edge.
* The floorplan check (``releases/1.5/flow/checks/floorplan.py``) is release 1.3's 4:1 check with the die
  area against 1,700,000 um2, the settings ``die_area_goal`` and ``pin_plan``, and the pin order on each
  edge against the plan.
* ``releases/1.5/constraints`` holds the 156.25 MHz constraints, equal in content to ``constraints/`` but
  for the source paths, and ``releases/1.5/constraints_142`` the 142 MHz ones, equal to
  ``releases/1.2/constraints`` but for the source paths. The layout is built and handed off with the
  156.25 MHz constraints, and ``iru-1.5-142`` signs off the same layout against the 142 MHz ones.
* The sign-off configurations are ``signoff/iru_1_5.toml`` (``iru-1.5``, with
  ``signoff/iru_156mhz.limits.toml`` and ``kept_edges`` as an extra bench) and
  ``signoff/iru_1_5_142.toml`` (``iru-1.5-142``, with ``signoff/iru.limits.toml``). They share
  ``signoff/iru_1_5.common.toml`` (macros, crossings, scan, port budgets and the test-mode extra bench)
  and ``signoff/iru_1_5.power.toml``, the IR feed points that ``scripts/power_sources.py`` writes from
  release 1.5's own final DEF. The idle configurations ``signoff/iru_1_5_idle.toml`` (window 1,671,800 to
  1,684,500 ns, release 1.4's) and ``signoff/iru_1_5_142_idle.toml`` (1,839,000 to 1,852,700 ns, release
  1.2's) take each run's last 2,000 ``clk`` cycles.
* ``make ... RELEASE=1.5`` builds in ``build/iru-1.5``. ``GRADE=142`` is accepted with ``RELEASE=1.5``
  only, and make stops on any other release. It uses the same build folder and layout, and keeps its
  check reports and logs in ``build/iru-1.5/grade_142``, its verification in ``build/verif-1.5-142``, its
  hand-off in ``build/handoff-1.5-142`` and its sign-off run in ``build/backend/signoff-1.5-142``. At
  bd85898 ``make signoff`` still builds release 1.4 by default, and release 1.5 becomes the default at
  its release.
* Every list of the Makefile that is keyed by release (``NEW_LAYOUT``, ``SOURCE_COPY``, ``HOLD_ECO``,
  ``COLUMN``, ``FLOORPLAN_CASES``, ``CI_CHECKS``, ``RELEASE_CHECKS``, ``AFTER_SIGNOFF``, ``IDLE_CONFIG``,
  ``FROZEN_START``, ``CHAIN_SKEW``) now has an entry for each of releases 1.0 to 2.1 and 1.5, and a
  release missing from a list stops make with ``release X has no entry in the Makefile's list KEY_*``.
  ``make release-lists-case``, run in ``make ci``, leaves release 1.5 out of ``AFTER_SIGNOFF`` and
  expects that stop. The landing check runs ``make ci`` for releases 1.5, 1.4, 2.0 and 2.1.
* ``make signoff RELEASE=1.5`` runs route, hand-off, hand-off read-back, scan shift and its case, the
  X check, the four-state bench, the floorplan check and the clock report, then the ring bench, the
  test-mode bench, the wire-junction rule, ``cases-1.4``, ``floorplan-cases``, ``clock-lead-case``,
  ``chain-skew`` (``ring_out`` to ``ring_in`` in ``func`` alone, since the four-channel SoC chains the
  rings but not the scan chains), ``area-report``, ``area-compare`` against release 1.4's synthesized
  netlist, ``port-compare`` against release 1.4's RTL with its patch and ``sorter-loop``, then the
  sign-off run, the power breakdown, idle power and path classes. Release 1.4's ``eco-case-1.4``,
  ``spare-cone-1.4``, ``eco-bench-1.4`` and ``eco-timing-1.4`` concern its metal-only change and are not
  run for release 1.5.

Nothing that releases 1.0 to 2.1 build from moved or changed in content. ``flow/`` and ``constraints/``
stay release 2.1's (release 2.0 shares ``constraints/`` and ``signoff/iru.common.toml``), and
``releases/1.3`` stays that of releases 1.3 and 1.4.

Area by unit
------------

``make area-compare`` sets release 1.4's netlist, synthesized afresh from release 1.4's patched RTL
(``build/iru-1.4/1_synth.v``), against release 1.5's, with each flip-flop at its scan twin's Liberty area
(``build/iru-1.5/area_1_4_against_1_5.rst``):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.4 flip-flops
     - 1.5 flip-flops
     - 1.4 with scan (um2)
     - 1.5 with scan (um2)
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
     - +0.0%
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
     - +0.0%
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
   * - constants
     - 0
     - 0
     - 72.6
     - 72.6
     - +0.0%
   * - total
     - 5,614
     - 3,942
     - 594,693.4
     - 443,106.9
     - -25.5%

Release 1.5's netlist is release 2.1's: 24,714 cells of 385,365.4 um2 and 3,942 flip-flops. The sorting
elements went from 281,456.5 to 142,620.8 um2 with scan and the rest of the sorter from 20,834.4 to
7,596.5 um2, while the engine gained the lookup's compares. At the LEF sizes, as the floorplan counts
them, the cells with scan take 442,691.8 um2, 17,308 um2 under the target of 460,000 um2.

Two figures stand for release 1.4. Its layout is release 1.3's, placed from release 1.3's netlist of
598,525 um2 with scan, the figure of release 1.4's record. The table above compares with release
1.4's RTL synthesized afresh, 594,693.4 um2 with scan (Liberty areas), since release 1.4's change was made
in metal and has no netlist of its own. Against the layout's figure, release 1.5 has 26.0% less cell area
with scan.

``make area-report`` passed (``AREA PASS: 24714 cells in 9 rows, 385365.4 um2, 443106.9 um2 with scan``)
after its two bad inputs had failed: the netlist without the sorter's clock gate against its counts, and
a NAND that no unit owns (``1 cells in no unit``).

Floorplan
---------

``releases/1.5/flow/2_floorplan.tcl`` sized the die from release 1.5's netlist at 52% and held it to the
bound (``build/iru-1.5/2_floorplan.rpt``)::

    cell area with scan (um2)    442691.8
    macro area (um2)             384315.1
    core (um)                    2550.24 x 619.92
    die (um)                     2570.40 x 642.60
    die area (um2)               1651739 (goal at most 1700000)
    cell area ceiling (um2)      462678 with scan, after rounding to rows and sites
    outline ratio                4.000
    start utilization (%)        52.31

The die is 48,261 um2 under the bound and 325,547 um2 (16.5%) smaller than release 1.4's 2,812.32 x
703.08 um (1,977,286 um2). The ceiling is the largest cell area with scan whose rounded die stays within
the bound. After routing the cells take 55.3% of the core (sign-off's ``utilisation_pct``; release 1.4:
54.6%).

The six SRAMs stand at the west end as before, the chirp buffers on the north edge and the work banks on
the south edge, and the macro rows end at x 1,737.1 um. The north group starts at x 1,619.52 um (release
1.4: 1,620.00 um) and the south group at 1,757.28 um, where release 1.4's also starts.

The floorplan check passed 46 of 46 checks on the routed layout (``make signoff-floorplan``), among them
the die against 1,700,000 um2, the setting itself, the pin plan (north 37, south 37, east 24), the pin
order on each edge, the macro orientations, the keep-outs, the scan chains and the spare flops off the
chains. Its bad inputs, made from release 1.5's own placed database, failed first (``make
floorplan-cases``)::

    FAIL  outline                                  2698.92 x 642.60 um, 4.200:1
    FAIL  die area                                 1,734,326 um2 (goal at most 1,700,000)
    FAIL  north pins                               37 pins, misplaced: in_valid at 1652.2 637.2
    FAIL  north pin order                          in_data[10] where the plan has in_data[0]
    FAIL  u_work_bank2.u_macro orientation         W (wanted FS)

These are a die 5% wider, ``in_valid`` 5 um below the north edge, ``in_data[0]`` moved 3.36 um east and
work bank 2 turned to W.

Placement and global route against release 1.4
----------------------------------------------

Setup endpoints of ``func`` at the slow corner by path class, after detailed placement with ideal clocks
and estimated wires, and on the routed layout with sign-off's slow parasitics (``make path-classes`` in
the record run, ``build/iru-1.5/path_classes_placed.rst`` and ``path_classes_routed.rst``). Release
1.4's come from the same endpoint report (``endpoint_report.tcl`` of ``releases/1.3/flow``) on a clean
checkout of 600131e, with ``STAGE=9_detail_place`` on release 1.3's placed database and with
``STAGE=17_eco_final`` and the sign-off SPEF on release 1.4's routed one, each followed by
``scripts/path_classes.py``. Near is 0 to 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.5 endpoints
     - 1.5 placed near / worst (ns)
     - 1.5 routed near / worst (ns)
     - 1.4 placed near / worst (ns)
     - 1.4 routed near / worst (ns)
   * - SRAM read data
     - 256
     - 256 / +0.298
     - 0 / +0.826
     - 256 / +0.275
     - 0 / +0.862
   * - sorter decision loop
     - 2,646 (routed 2,639)
     - 0 / +0.672
     - 27 / +0.366
     - 0 / +0.812
     - 0 / +0.638
   * - sorter entry
     - 108
     - 0 / +0.647
     - 3 / +0.339
     - 0 / +0.685
     - 0 / +0.560
   * - sorter read-out (the rank counter in 1.5)
     - 11 (routed 7)
     - 0 / +5.381
     - 0 / +5.336
     - 0 / +0.606
     - 0 / +0.958
   * - butterfly stages
     - 668
     - 26 / +0.391
     - 51 / +0.309
     - 39 / +0.244
     - 25 / +0.302
   * - engine addresses and work bank write data
     - 1,154
     - 0 / +0.883
     - 0 / +0.886
     - 0 / +0.983
     - 0 / +0.591
   * - burst detector
     - 138
     - 1 / +0.426
     - 1 / +0.485
     - 2 / +0.418
     - 0 / +0.585
   * - chirp writer and buffers
     - 1,596
     - 0 / +0.762
     - 0 / +0.683
     - 0 / +0.885
     - 0 / +0.767
   * - ports
     - 147 (routed 163)
     - 0 / +0.986
     - 0 / +0.838
     - 0 / +0.815
     - 0 / +0.842
   * - all endpoints
     - 8,634 (routed 8,642)
     - 283 / +0.298
     - 82 / +0.309
     - 297 / +0.244
     - 25 / +0.302

No endpoint failed in either release. The butterfly's product paths bind both routed layouts, at +0.309 ns
against +0.302 ns. The sorter's decision loop and entry come much nearer the clock on the routed layout
than in release 1.4 (+0.366 ns against +0.638 ns, 27 endpoints near), which is the subject of the next
section. The resets, SRAM inputs, clock gate enables, twiddle ROM, output, ring and sequencer classes
stay 0.8 ns or more from the clock. At 142 MHz, timed against the 142 MHz constraints
(``build/iru-1.5/grade_142/path_classes_*.rst``), the worst endpoint is +0.940 ns placed and +0.951 ns
routed, and none is near.

Global route (``build/iru-1.5/logs/13_global_route.log``; release 1.4's from release 1.3's layout rebuilt
on the clean checkout of 600131e), usage of each layer's capacity after the layer adjustments:

=========== ============ ============
Layer       1.5 (%)      1.4 (%)
=========== ============ ============
Metal1      4.35         4.59
Metal2      35.15        36.69
Metal3      29.96        31.87
Metal4      14.11        16.31
Metal5      17.46        18.14
Total       18.94        20.40
=========== ============ ============

The first routes overflowed 3,168 tracks on 1,247 gcell edges (1.4: 2,622 on 1,364), and the router's
extra passes left no overflow (1.4: one track over on one Metal2 edge). The tightest spot is 91% of what
detailed routing can fill (1.4: 94%), and the global wire is 2,151,035 um (1.4: 2,830,426 um). At global
route the flow's own timing gives setup +0.460 ns at the slow corner (release 1.3's layout: +0.421 ns)
and hold +0.100 ns at the fast corner. Detailed routing ended with no violation and no antenna violation,
and the final DEF holds no net with four segments and a via at one point (``make wire-junctions``, after
its bad input failed).

The sorter loop
---------------

Worst setup slack of the sorter's decision loop after detailed placement, ideal clocks, slow corner:

.. list-table::
   :header-rows: 1

   * - Release
     - Layout
     - Worst loop slack (ns)
   * - 2.0
     - 2:1, 5,782 loop endpoints
     - +0.856
   * - 2.1
     - 2:1, the chain in the band between the macro rows
     - +0.403
   * - 1.4
     - release 1.3's 4:1 layout
     - +0.812
   * - 1.5
     - 4:1, the chain folded east through the macro-free end
     - +0.672

Release 2.1 lost 0.453 ns against release 2.0 (``make sorter-loop`` and ``make sorter-causes`` with
``RELEASE=2.0`` and ``RELEASE=2.1``, on the placed databases of the re-check's clean checkout of 35a536f,
whose final DEFs equal the released ones). Two causes account for it:

* 0.246 ns is the kept-set lookup. Each element's held index is compared with the engine's
  ``lookup_word``, and the placer puts each compare between its element and the engine. In release 2.1
  the chain runs straight west in the band from x 1,316 um beside the engine to x 260 um, so element 16
  stands about 1,060 um from the engine. Its ``held_bin[7]`` reaches a lookup compare 435 um away
  (97 fF), and element 12's ``held_bin[8]`` one 407 um away (95 fF). That net and an inverter that
  synthesis shares between the sort key and the lookup (80 fF) start element 16's own loop, whose first
  two stages take 1.43 ns against 0.50 ns in release 2.0. With the four far lookup loads moved back onto
  their registers, in memory only and on estimated wires, release 2.1's worst rose to +0.649 ns.
* 0.224 ns is in the netlist. With pin loads only, the placed loop has 1.536 ns in release 2.0 against
  1.312 ns in release 2.1, and the synthesized netlists give 1.853 against 1.610 ns. In the path from
  element 0 to element 1, synthesis built release 2.1's compare as a ripple of 18 ``a221oi`` cells where
  release 2.0 has 11 with a tree of ``nand2``.

The chain itself is not looser in release 2.1: its elements are tighter (mean register spread 62 um
against 103 um), the neighbour steps shorter (60 to 108 um against 80 to 148 um) and the neighbour wires
cost the same (0.66 against 0.68 ns). The band layout matters only because it leaves the chain's tail far
from the engine.

In release 1.5 the chain folds east through the macro-free end of the strip
(``build/iru-1.5/sorter_loop/spread.txt``)::

    macro rows end at x = 1737.1 um; band between rows y = 130.1 to 512.5 um
    sorter spread: 17 elements, 1323 cells, mean spread 62.5 um, worst 69.6 um, chain path 1315.4 um, 1312 cells (99.2%) east of the macro rows at x = 1737.1 um

and the held-bin nets, from the same target's log::

    held-bin nets 442, farthest load 239.0 um, 4 beyond 150 um

The farthest held-bin load is element 16's ``held_bin[8]`` at 239.0 um and 61.69 fF, the largest of the
442 nets (``held_nets.tsv``), against 435 um and 97 fF in release 2.1. The 400 worst loop paths
(``paths.tsv``) carry 0.003 to 0.021 ns of wire delay against 4.415 to 4.761 ns in cells, for example
``entry_bin[27]`` to element 0's ``held_bin[11]`` at +0.672 ns through 31 cells, a ripple of
``a221oi`` cells. Release 2.1's far lookup loads do not recur, and the rest of the gap to release 1.4,
0.140 ns after placement, is the synthesized compare. No fix was applied. The loop does not bind release
1.5, whose worst setup paths are the butterfly's, but on the routed layout it comes within 0.057 ns of
them (+0.366 ns against +0.309 ns). No timing exception names the sorter.

In the record run the 142 MHz grade's ``sorter-loop`` report (``build/iru-1.5/grade_142/sorter_loop``)
was timed against the 156.25 MHz constraints (its log reads ``releases/1.5/constraints/iru_func.sdc``), so
it repeated the figures above. The target now takes the grade's own constraints, and the release run's
report is the grade's. In the record run the 142 MHz loop figures are those of the grade's own path
classes: +1.314 ns placed and +1.008 ns routed.

The ECO stage and ring_in's delay cells
---------------------------------------

``releases/1.5/flow/14_hold_eco.tcl`` runs on the routed database: it extracts the wires, repairs setup
to 0.3 ns and then hold to 0.07 ns on the extracted wires, puts the delay cells that the settings name
behind ``ring_in``'s pin buffer, places the new cells, routes the touched nets again and puts the fillers
back. Before the ECO the extracted wires gave setup +0.366 ns on ``clk`` at the slow corner and hold
+0.085 ns at the fast corner (``build/iru-1.5/14_hold_eco.rpt``). Setup already met the margin, so only
hold was repaired, with 97 hold buffers inserted and 12 cells resized, and the final stage's own timing
(``build/iru-1.5/15_final.rpt``) gives setup +0.366 ns and hold +0.113 ns. The stage's report ends::

    cells 85237 before the ECO, 85305 after, fillers included
    delay cells 312 in the layout
    antenna violations 0
    nets routed again at a junction of four segments and a via: 0
    router violations 0

Sign-off gives +0.310 ns and +0.110 ns on the result.

The first layout of release 1.5, built by the same flow before commit bd85898 put in the delay cells, left
``ring_out`` to the next instance's ``ring_in`` 0.443 ns of skew tolerance at the fast corner (1.158 ns
slow, 0.696 ns typical), against release 1.4's 0.696 ns. The trial sign-offs on that layout gave
``SIGNOFF FAIL`` at both grades with 29 checks passed and only ``record`` failing, since no rows of
release 1.5 existed yet. Commit bd85898 puts two delay cells behind the pin buffer,
``sg13g2_dlygate4sd3_1`` then ``sg13g2_dlygate4sd1_1`` (``ring_in_delay7534`` and ``ring_in_delay7535`` in
the final DEF), and ``make chain-skew`` on the record run's hand-off models gives
(``build/handoff_readback-1.5/chain_skew.txt``)::

    mode   corner           pair                       clock     edge     later by at most earlier by at most
    func   slow_1p08V_125C  ring_out > ring_in         ring_clk  rising           1.902 ns          37.539 ns
    func   typ_1p20V_25C    ring_out > ring_in         ring_clk  rising           1.153 ns          38.495 ns
    func   fast_1p32V_m40C  ring_out > ring_in         ring_clk  rising           0.758 ns          39.033 ns

.. list-table::
   :header-rows: 1

   * - Corner
     - Later, first layout (ns)
     - Later, record run (ns)
     - Later, release 1.4 (ns)
     - Earlier, record run (ns)
     - Earlier, release 1.4 (ns)
   * - fast_1p32V_m40C
     - 0.443
     - 0.758
     - 0.696
     - 39.033
     - 39.041
   * - typ_1p20V_25C
     - 0.696
     - 1.153
     - 1.126
     - 38.495
     - 38.446
   * - slow_1p08V_125C
     - 1.158
     - 1.902
     - 1.916
     - 37.539
     - 37.414

Release 1.4's figures come from the read-back of its released models (``build/handoff-1.4`` of the
re-check on the clean checkout of 600131e). With the cells, release 1.5 tolerates 0.062 ns more than
release 1.4 at the fast corner, where the SoC's budget binds, and 0.014 ns less at the slow corner. The
chain-skew check's bad input, the read-back without the fast corner's hold line of ``ring_in``, failed
first (``FAIL chain skew: fast_1p32V_m40C: no figure for hold ring_in``).

Clock tree
----------

``releases/1.5/flow/11_clock_tree.tcl`` held the SRAM branch to its plan
(``build/iru-1.5/11_clock_tree.rpt``)::

    registers' mean clk arrival, slow (ns)  1.431
    SRAM branch lead, slow (ns)             0.451
    buffers ahead of the SRAM branch        2

The lead is 0.049 ns short of its plan of 0.5 ns, inside the tolerance of 0.05 ns (release 1.3's layout,
rebuilt on the clean checkout of 600131e: 0.497 ns after one buffer). The six SRAM clock pins arrive at
0.975 to 0.984 ns at the slow corner. The stage's bad input, a plan of 0.9 ns, stopped it with ``SRAM
branch lead 0.676 ns is -0.224 ns off its plan of 0.900 ns, beyond 0.050 ns, after 0 buffers`` and no
database (``make clock-lead-case``).

The routed tree (``make clock-report``, ``build/iru-1.5/15_final_clock_tree.rpt``) has 663 clock buffers
and inverters (30 ``buf_16``, 250 ``buf_8``, 367 ``buf_4``, 6 ``buf_2``, 8 ``buf_1``, 2 ``inv_8``) and 35
clock gates::

    slow  clk insertion delay mean 1.424 ns, from 1.365 to 1.487 ns, skew 0.122 ns, 3811 pins
    fast  clk insertion delay mean 0.555 ns, from 0.531 to 0.583 ns, skew 0.051 ns, 3811 pins

Release 1.3's layout, from the same report on the 600131e rebuild, has 1,003 buffers and inverters, a mean
of 1.447 ns (1.397 to 1.542 ns, skew 0.145 ns) slow and 0.568 ns (skew 0.059 ns) fast. Sign-off's mean
arrival at the registers (``clock_arrival_*`` in ``report.json``, the same at both grades):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, 1.5 (ns)
     - ``clk``, 1.4 (ns)
     - ``ring_clk``, 1.5 (ns)
     - ``ring_clk``, 1.4 (ns)
   * - slow_1p08V_125C
     - 1.414
     - 1.444
     - 0.854
     - 1.214
   * - typ_1p20V_25C
     - 0.896
     - 0.919
     - 0.539
     - 0.790
   * - fast_1p32V_m40C
     - 0.603
     - 0.620
     - 0.363
     - 0.544

Release 1.4's are those of *Viborg-IRU integration notes*, section "Clocks and resets" (release 1.3's
recorded sign-off, unchanged by release 1.4's metal-only change). Sign-off gives 0.114 ns of clock skew,
and the registers at ports lie within 0.045 ns of the mean arrival at the slow corner.

Scan chains
-----------

Every flip-flop but the spares is on one of eight chains, from release 1.4's scan pins on the east edge
(``build/iru-1.5/scan_chains.txt``):

============ ============ ========== ================
Chain        Clock        1.5 flops  1.4 flops
============ ============ ========== ================
0, 1, 3, 5   ``clk``      544        783 or 784
2, 4, 6      ``clk``      545        783 or 784
7            ``ring_clk`` 131        131
total                     3,942      5,614
============ ============ ========== ================

Release 1.4's are those of release 1.3's layout (``build/iru/scan_chains.txt`` of the 600131e rebuild).
As in release 1.4 there are no lock-up latches. ``make scan-shift RELEASE=1.5`` shifted 64 bits through
every chain of the routed netlist (``SCAN PASS: 8 chains, 64 bits through each``) after the chain with a
flop passed by had failed (``SCAN FAIL: 38 bits out of place``). A full scan load takes 545 shifts.

Spare cells
-----------

``releases/1.5/flow/9_spare_cells.tcl`` placed the spare groups anew for the smaller die
(``build/iru-1.5/9_spare_cells.rpt``)::

    groups wanted                37
    pitch wanted (um)            170.3
    lattice (um)                 15 x 4 at 170.0 x 155.0
    groups placed                40
    spare cells                  320
    spare area (um2)             5007.7
    share of the cell area (%)   1.07
    logic cells moved            427

The lattice has 15 columns 170.0 um apart and 4 lines 155.0 um apart, and a group stands wherever a point
falls clear of the SRAMs' halos and pin channels: 30 groups in the band between the macro rows along the
whole strip and 10 in the macro-free east end. Release 1.4 has 51 groups and 408 cells on 18 columns and 4
lines. None of release 1.5's spares is in use, and the floorplan check finds all 40 spare flops off the
chains.

Power, IR, DRC and LVS
----------------------

Sustained workload at the typical corner: 23.31 mW at 156.25 MHz against the goal of 25.0 mW (release
1.4: 23.98 mW) and 21.20 mW at 142 MHz against 24.0 mW (release 1.2: 22.26 mW). Idle, the run's last
2,000 cycles: 3.00 mW and 2.73 mW (release 1.4: 3.04 mW, release 1.2: 3.02 mW). The workload's energy is
39.27 uJ at 156.25 MHz (release 1.4: 40.4 uJ) and 39.28 uJ at 142 MHz. By unit, from the power breakdown
of each run (``runs/power/release_1_5_workload.rst``, ``release_1_5_idle.rst``,
``release_1_5_142_workload.rst`` and ``release_1_5_142_idle.rst``; release 1.4's and 1.2's from their
own tables in ``runs/power/``):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.5, 156.25 MHz (mW)
     - 1.4 (mW)
     - 1.5, 142 MHz (mW)
     - 1.2 (mW)
   * - work banks
     - 10.040
     - 10.056
     - 9.131
     - 9.146
   * - FFT engine
     - 7.461
     - 7.581
     - 6.784
     - 7.054
   * - clock tree
     - 3.365 (663 cells)
     - 3.388 (1,003 cells)
     - 3.061
     - 3.237 (924 cells)
   * - sorter and chain
     - 1.050
     - 1.524
     - 0.955
     - 1.431
   * - chirp writer and buffers
     - 0.678
     - 0.758
     - 0.617
     - 0.687
   * - output
     - 0.398
     - 0.388
     - 0.362
     - 0.442
   * - hold delay cells, the ECO's hold buffers and ``ring_in``'s cells
     - 0.093 (591 cells)
     - 0.049 (384 cells)
     - 0.084
     - 0.049 (468 cells)
   * - total
     - 23.314
     - 23.978
     - 21.203
     - 22.256
   * - idle total
     - 3.002
     - 3.037
     - 2.733
     - 3.024

The sorting elements have 54% fewer flip-flops, so the chain takes 0.47 mW less at 156.25 MHz although
its clock stays on through the first inverse stage. The clock tree has a third fewer cells and draws
about the same. At 142 MHz the idle figure is lower than release 1.2's mainly in the FFT engine (0.200
against 0.470 mW), which has the three clock gates that release 1.3 added and release 1.2 lacks.

Static IR drop on the worse rail: 0.071% (0.854 mV on VSS) at 156.25 MHz and 0.065% (0.776 mV on VSS) at
142 MHz, against the limit of 3% (release 1.4: 0.069%). The feed points are the crossings of the assumed
SoC TopMetal2 straps with the block's 34 TopMetal1 straps, 238 for VDD and 204 for VSS, since the lower
die holds seven VDD straps of the SoC and six of VSS (``signoff/iru_1_5.power.toml``). DRC: 0 markers on
the kit's 862 rules at both grades, with the SRAMs as black boxes and no density rule (below). LVS clean
at both grades, 85,305 instances, 29,962 nets and 100 ports compared, the SRAMs as the kit's black boxes.
Router violations 0, antenna violations 0.

The power breakdown and path classes each failed on their bad inputs first (``FAIL power breakdown: 1
instances of the netlist have no power row``, ``FAIL path classes: tests/cases/endpoints_cut_short.tsv:3:
cannot read ...``).

Ports against release 1.4
-------------------------

``make port-compare`` runs the design's 12 bench runs and ``kept_edges`` on release 1.4's RTL with its
patch and on release 1.5's, with a port monitor bound into ``iru``, and compares every output port at
every edge of ``clk`` and ``ring_clk`` (``build/verif-1.5/ports/compare.txt`` and
``build/verif-1.5-142/ports/compare.txt``). Every run passed, equal at every edge, at both grades:

.. list-table::
   :header-rows: 1

   * - Run
     - 156.25 MHz, clk and ring_clk edges
     - 142 MHz, clk and ring_clk edges
   * - ``workload``
     - 526,415 and 84,225
     - 526,195 and 92,636
   * - ``backpressure``, seed 1
     - 138,739 and 22,197
     - 138,599 and 24,399
   * - ``backpressure``, seed 2
     - 139,377 and 22,299
     - 139,225 and 24,510
   * - ``fast_input``
     - 74,639 and 11,941
     - 74,425 and 13,102
   * - ``framing``
     - 88,789 and 14,205
     - 88,591 and 15,595
   * - ``ring`` (at 6.39 ns for 156.25 MHz)
     - 1,443,765 and 230,640
     - 1,438,253 and 253,203
   * - ``reset_core``
     - 421,677 and 67,467
     - 419,873 and 73,918
   * - ``reset_ring``
     - 186,277 and 29,803
     - 186,007 and 32,746
   * - ``detector``
     - 117,203 and 18,751
     - 116,993 and 20,596
   * - ``arithmetic``
     - 94,153 and 15,063
     - 93,943 and 16,538
   * - ``settings``
     - 360,415 and 57,665
     - 360,231 and 63,418
   * - ``reset_race`` (at 6.39 ns for 156.25 MHz)
     - 2,922,901 and 466,932
     - 2,901,451 and 510,799
   * - ``kept_edges``
     - 75,153 and 12,023
     - 74,947 and 13,193

The bad inputs failed first at both grades. An engine that issues the first inverse stage one cycle early
passes the bench and fails the comparison (``FAIL first difference, ...: clk edge 15962 (fall at
51078.400 ns): out_valid 0 against 1`` at 6.400 ns, clk edge 15894 at 7.042 ns). An engine without the
sorter's wait fires ``lookup_after_settling`` and mismatches (``MISMATCH chirp 0 sample 110``), and its
comparison fails too. ``make cases-1.4`` wrote release 1.3's cases again equal to the locked ones and
found release 1.4's to differ only as ruled (``CASES PASS``).

Coverage and mutants
--------------------

At both grades, with the extra benches (the test-mode testbench and ``kept_edges``), coverage gave 100%
of lines (874 of 874) and 99.8% of branches (504 of 505), and the mutants 30 of 30 and 19 of 20 in
control logic. By the design's own bench alone, which binds at a release, branches are 99.6% and mutants
29 of 30 (96.7%) and 19 of 20 (95.0%). The survivor of every bench is a read enable during a chirp-buffer
write (``rtl_2_1/iru_sram_256x64.sv:61: '~write_q' stuck at 1``), as in releases 1.3, 1.4 and 2.1, and
the ring's reset bypass in test mode is caught by the test-mode testbench alone.

The one unreached branch point is listed as ``rtl_2_1/iru_fft_engine.sv:248 (else)``, the implicit else of
the stage geometry registers' update, whose clock is gated by ``start`` or ``stage_end``. Release 1.5 has
no coverage exclusion for it, and the target of one point left out is not met:

* Release 2.1's exclusion text, ``end else if (stage_end) begin``, matches lines 184 and 248 of
  ``iru_fft_engine.sv``, which read the same, and so leaves out three points, two of them reached.
* Sign-off's exclusion matches the text of a line, and it reports the unreachable arm under line 248, the
  line of its if, whose text is line 184's. Texts that name the line (``iru_fft_engine.sv:248``, ``:248``)
  or the kind (``else``, a tab and the text) matched no point.
* An explicit empty else with a comment of its own, tried in a scratch copy of the RTL, was still
  reported at line 248 and added an uncovered line, so it was dropped.

Leaving out exactly that arm would need line 248's text to differ from line 184's, a change of the RTL's
text in a copy of release 1.5's own, and even then both arms of line 248 would be left out. That was not
done, so the arm stays listed and counts against the 90% limit, which it does not threaten.

Sign-off runs
-------------

``make signoff RELEASE=1.5 THREADS=6 SIGNOFF_FLAGS=--record`` and the same with ``GRADE=142`` ran side by
side on the clean checkout of bd85898, with an empty ``HOME``, after ``make route RELEASE=1.5 THREADS=6``
had built the layout. Each ran the project's checks and the sign-off command. At 156.25 MHz::

    SIGNOFF PASS iru-1.5: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 239 s
    PASS  ir           2 of 2 items passed, 532 s
    PASS  drc          3 of 3 items passed, 1183 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=1.6517e+06 ... power_mw=23.314 period_ns=6.4 setup_slack_ns=0.31003 hold_slack_ns=0.1103 ...

At 142 MHz::

    SIGNOFF PASS iru-1.5-142: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 271 s
    PASS  ir           2 of 2 items passed, 619 s
    PASS  drc          3 of 3 items passed, 1146 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=1.6517e+06 ... power_mw=21.203 period_ns=7.042 setup_slack_ns=0.95203 hold_slack_ns=0.1103 ...

Worst slacks, with 5% OCV and the uncertainties:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 156.25 MHz (ns)
     - Setup, 142 MHz (ns)
     - Hold, both grades (ns)
   * - func, slow_1p08V_125C
     - +0.310
     - +0.952
     - +0.316
   * - func, typ_1p20V_25C
     - +1.820
     - +2.462
     - +0.196
   * - func, fast_1p32V_m40C
     - +2.376
     - +3.018
     - +0.110
   * - shift, slow_1p08V_125C
     - +2.207
     - +2.807
     - +0.316

The worst setup path at the slow corner runs in the butterfly (``product_im_q[5]`` to ``y[13]``), and
the worst hold at the fast corner is ``in_data[6]`` to ``u_writer.sample[6]``, an input port against its
budget. The goals passed at both grades: iteration 4,754 and chirp 24,294 cycles, the locked die-area
limit and release 1.5's own (1,651,739 um2 against 1,700,000), and power (23.314 mW against 25.0,
21.203 mW against 24.0). ``equiv`` proved 38 outputs, 3,942 registers and 1,180 macro inputs equal to the
synthesized netlist, and ``rtl`` the same against the RTL but for 82 of 13,044 compare points in the
butterfly's registered products, which rest on 20,000 random cycles as before. The bench passed all 12
runs and gate simulation all 24 items at each grade. Synthesis gave 24,714 cells (24,150 without buffers
and ties), and 29,653 cells were placed in the end, 320 of them spare cells. The final DEF has sha256
da095eea27f4…, and the 142 MHz hand-off views are byte for byte the 156.25 MHz ones.

Every project check of both runs passed, each after its kept bad input had failed: the hand-off and its
read-back (``599 checks, 0 failed, tolerance 5 ps``; its bad abstract, with ``out_valid`` 5 um off the
south edge and an obstruction on TopMetal2, failed 3 of 199), scan shift, the X check and the four-state
bench (all 12 runs), the floorplan check and its cases, the clock report and the clock-lead case, the
ring bench in all six sweeps, the test-mode testbench (38 checks, 0 failed, at 6.400 and at 7.042 ns), the
wire-junction rule, ``cases-1.4``, the chain skew, the area report and comparison, the port comparison,
the sorter loop report, the power breakdown, idle power and path classes. The only ``Error`` lines in the
logs are the clock-lead case's expected stop, one in each log.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (record, 388a7e0)
     - Release 1.5, 156.25 MHz
     - Release 1.2 (record, 7cf8552)
     - Release 1.5, 142 MHz
   * - die (um2)
     - 1,977,286 (2,812.32 x 703.08 um)
     - 1,651,739 (2,570.40 x 642.60 um)
     - 1,977,286
     - 1,651,739
   * - cells with scan in synthesis (um2)
     - 598,525
     - 442,691.8 (LEF), 443,106.9 (Liberty)
     - 589,100
     - the same netlist
   * - cells synthesized
     - 32,003 (layout), 31,750 (``equiv`` reference)
     - 24,714
     - 31,230
     - 24,714
   * - scan flops
     - 5,614
     - 3,942
     - 5,614
     - 3,942
   * - setup, func slow (ns)
     - +0.302
     - +0.310
     - +0.453
     - +0.952
   * - hold, func fast (ns)
     - +0.069
     - +0.110
     - +0.060
     - +0.110
   * - power, workload (mW)
     - 23.978
     - 23.314
     - 22.256
     - 21.203
   * - idle power (mW)
     - 3.037
     - 3.002
     - 3.024
     - 2.733
   * - IR drop, worse rail
     - 0.069%
     - 0.071%
     - 0.060%
     - 0.065%
   * - ``clk`` mean arrival, slow (ns)
     - 1.444
     - 1.414
     - 1.620
     - 1.414
   * - ``ring_out`` to ``ring_in``, later at fast (ns)
     - 0.696
     - 0.758
     - not taken
     - 0.758 (the same views)
   * - wire length (um)
     - 2,069,887
     - 1,571,741
     - not compared
     - 1,571,741
   * - spare cells
     - 408 (51 groups)
     - 320 (40 groups)
     - 408 (51 groups)
     - 320 (40 groups)

What was not run or is open
---------------------------

* ``kept_edges`` was not run in gate simulation: sign-off's gate simulation takes the design's 12 bench
  runs, and the extra bench counts for coverage and mutants on the RTL only. It binds nothing at a
  release, where only the design's own bench counts.
* The coverage exclusion's target of one point left out is not met (Coverage and mutants, above).
* No column or SoC-level timing of the four chained rings was run. The skew that ``ring_out`` to the next
  ``ring_in`` tolerates comes from the hand-off models alone, with the wire between instances left at
  zero.
* No fill is drawn and no density rule was checked (``density was not checked`` in sign-off's DRC), as
  for the earlier releases.
* There are no lock-up latches, as in release 1.4, since the four-channel SoC does not chain the scan
  chains.
* The rest of the sorter loop's gap to release 1.4 is in synthesis, and no restructuring of the compare
  was tried. The loop does not bind but stands within 0.057 ns of the worst routed path.
* The 142 MHz grade's ``sorter-loop`` report of the record run was timed against the 156.25 MHz
  constraints; the release run's takes the grade's own (The sorter loop, above).

Release run
-----------

``make signoff RELEASE=1.5 THREADS=6 SIGNOFF_FLAGS=--release`` and the same with ``GRADE=142``, on one
clean checkout of the release commit ee40586 with an empty ``HOME``, rebuilt the layout and ran every
project check and the sign-off command with the release bars:

.. code-block:: text

    SIGNOFF PASS iru-1.5: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iru-1.5-142: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both report nothing open. ``lock`` (``0 of 19 locked files are missing or changed``), ``goals`` (5 of 5,
among them ``die_area_um2`` at most 1,700,000 and ``power_mw`` at most 25.0 and 24.0) and ``record`` (17
of 17 against the record runs' rows) passed in each, and no project check failed: every ``FAIL`` line of
the two logs is a kept bad input's. The final DEF is byte for byte the record runs' (sha256
da095eea27f4...), and the 142 MHz grade's sorter loop report now times against its own constraints (worst
loop slack +1.314 ns after placement). The release commit is tagged ``v1.5``.

Re-check of releases 1.0 to 2.1
-------------------------------

Before the release, ``make signoff RELEASE=x THREADS=7`` ran for every earlier release on one clean
checkout of 35a536f with an empty ``HOME``, the layouts of 1.0 to 1.4 built first in that order. Each gave
``SIGNOFF PASS`` with its ``lock`` and ``record`` checks (17 of 17), and no project check failed:

.. list-table::
   :header-rows: 1

   * - Release
     - Verdict
     - Final DEF (sha256)
   * - 2.1
     - ``SIGNOFF PASS iru-2.1: 30 passed``
     - e99c609d6b7a..., the released one
   * - 2.0
     - ``SIGNOFF PASS iru-2.0: 30 passed``
     - d8514740cb02..., the released one
   * - 1.4
     - ``SIGNOFF PASS iru-1.4: 31 passed``, ``frozen`` 15 of 15
     - 63599e4fee91..., the released one
   * - 1.3
     - ``SIGNOFF PASS iru-1.3: 31 passed``, ``frozen`` 4 of 4
     - 051645645829..., the released one
   * - 1.2
     - ``SIGNOFF PASS iru-1.2: 31 passed``, ``frozen`` 4 of 4
     - 92ca68957107..., the recorded hash
   * - 1.1
     - ``SIGNOFF PASS iru-1.1: 31 passed``, ``frozen`` 15 of 15
     - f3e37bc3eb4d..., the recorded hash
   * - 1.0
     - ``SIGNOFF PASS iru-1.0: 30 passed``
     - cf8b8bfc2910..., the recorded hash

On the same checkout ``make chain-skew RELEASE=1.4`` gave release 1.4's baseline again from its hand-off
models (0.696 ns later at the fast corner, 37.414 ns earlier at the slow one), and ``make sorter-loop``
with ``RELEASE=2.0`` and ``RELEASE=2.1`` gave the loop figures of the sorter section.
