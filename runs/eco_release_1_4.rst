Release 1.4: the gap flag in bypassed chirps, made in metal
===========================================================

Release 1.4 changes the rule of ``out_repaired`` and puts the change into release 1.3's routed layout
through four spare cells, without adding, moving or resizing a cell. This record covers the request and
the rule, the cone at synthesis and on the routed netlist, the change file, the layout that it gave, and
the runs that judged both.

The request and the rule
------------------------

The SoC runs its calibration and interference-survey chirps with ``iterations`` 0. Its range FFT weights
blanked samples on its own, but in a bypassed chirp release 1.3 gives ``out_repaired`` 0 everywhere, so a
blanked sample (zero) cannot be told from a sample that was zero at the input. The SoC asks for the gap
mask in every chirp that is not flagged. Release 1.3's masks are made, so the change is made in metal.

Release 1.4's rule (*Viborg-IRU interface*, Sample output; *Viborg-IRU specification*, Read-out and flags):
``out_repaired`` is 1 on every sample inside a recorded gap of a chirp that is not flagged, whatever the
repair made of it. With ``iterations`` of 1 or more the sample is the repaired one, as before; with
``iterations`` 0 it leaves as zero with ``out_repaired`` 1, where releases 1.0 to 1.3 give 0. Data,
``out_last``, ``out_overflow``, a flagged chirp (``out_overflow`` 1 and ``out_repaired`` 0 on every
sample), a last iteration with K of 0, port timing, latencies and cycle counts stay as they are.

The RTL change is two lines (``eco/release_1_4.patch``, applied by ``make`` to a copy of ``rtl/`` under
``build/iru-1.4/src`` that ``eco/release_1_4.json`` names):

* FFT engine: the word's flags are ``read_gap`` alone, no longer ``{2{merge}} & read_gap``. The select of
  the repaired data (``merged_low``, ``merged_high``) keeps ``merge && read_gap``, so a bypassed chirp's
  gap samples keep their blanked value (*Viborg-IRU design review*, F5).
* Output stage: ``out_repaired`` takes the stored flag only for a word whose overflow bit is 0, so a
  flagged chirp still leaves with ``out_repaired`` 0 (F6).

Cases and bench
---------------

The reference model holds both rules (``FLAG_RULES``), and ``model/make_cases.py --release`` writes each
release's cases. ``make cases-1.4`` writes release 1.3's cases again and compares them byte for byte with
the locked ``tests/cases/*.txt`` (equal, all eleven files), then compares release 1.4's cases with them
(``scripts/compare_cases.py``), after a copy with one flag taken off a repaired chirp of ``workload`` has
failed (``error: workload: record 652: 'O fe6e0397 0 1 0' became 'O fe6e0397 0 0 0'``, ``CASES FAIL: 1
differences beyond the out_repaired rule``). From the record run::

    run            records  flags 0 to 1  in chirps  added records  added chirps  result
    arithmetic        6160             0          0              0             0  as ruled
    backpressure      5131             0          0              0             0  as ruled
    detector         10265             0          0              0             0  as ruled
    fast_input        6157             0          0              0             0  as ruled
    framing          10056             0          0              0             0  as ruled
    reset_core       34413             0          0              0             0  as ruled
    reset_race      123320             0          0              0             0  as ruled
    reset_ring        9247             8          1              0             0  as ruled
    ring            118088             0          0              0             0  as ruled
    settings          8216            32          1           3081             3  as ruled
    workload          8216             0          0              0             0  as ruled
    CASES PASS: the later cases differ only in out_repaired on blanked samples of quiet chirps and in
    whole chirps added to the extended runs

("Quiet" is the script's word for a chirp with neither ``out_overflow`` nor an overflow of its gap list.)
The locked ``reset_ring`` (chirp 6, 8 gap samples) and ``settings`` (chirp 0, ``iterations`` 0, 32 gap
samples) runs already held bypassed chirps that are not flagged. Release 1.4's ``settings`` gains three
chirps: a bypassed chirp with gaps, a repaired one and a flagged one with more than 8 gaps.

The locked bench stays as it is; ``lock`` passes with 18 locked files. The copy of the bench in the patch
differs from ``tb/iru_tb.sv`` in these lines alone (``diff tb/iru_tb.sv build/iru-1.4/src/tb/iru_tb.sv``),
in full::

    1772a1773
    >     string cases_folder;
    1803c1804,1805
    <     path = {"tests/cases/", test_name, ".txt"};
    ---
    >     if (!$value$plusargs("cases=%s", cases_folder)) cases_folder = "tests/cases";
    >     path = {cases_folder, "/", test_name, ".txt"};

Every run of release 1.4's design description passes ``+cases=build/iru-1.4/src/tests/cases``.

The failing case, before and after
----------------------------------

``make eco-bench-1.4`` runs ``settings`` with release 1.4's cases on the bench copy at 6.400 ns: on the RTL
in four states, and on the routed netlists from a random two-state start as sign-off's gate simulation
does. The target runs the RTL first. The order that the plan asked for in time, the RTL runs before the
layout change, was not kept on record: the change file and the ECO stage (commit ff48e7a) were made
before the failing case on the RTL was written into a target and recorded (commit 388a7e0), and no
earlier RTL run of it is on record. The RTL results do not depend on the layout.

.. list-table::
   :header-rows: 1

   * - Design
     - Release 1.3
     - Release 1.4
   * - RTL
     - BENCH FAIL, 68 mismatches of 5,632 samples, first ``MISMATCH chirp 0 sample 116: got 00000000 last
       0 repaired 0 overflow 0, expected 00000000 last 0 repaired 1 overflow 0``
     - BENCH PASS, 0 mismatches
   * - routed netlist (``build/iru/15_final.v``, ``build/iru-1.4/17_eco_final.v``)
     - BENCH FAIL, the same 68 mismatches
     - BENCH PASS, 0 mismatches

The 68 samples are chirp 0's 32 gap samples and the 36 gap samples of the added bypassed chirp; data,
``out_last`` and ``out_overflow`` match on all 5,632 samples in both releases.

The cone
--------

At synthesis (``make spare-cone-1.4``), the output stage of both releases mapped onto the spare cells'
types gives the flag register's input a cone of 47 cells in release 1.3 and 44 in release 1.4, which
adds 3 ``sg13g2_mux2_1`` and 1 ``sg13g2_nor2_1``; the 32 spare cells within 250 um of the flag register's
input gate (four groups) hold them. At a reach of 20 um, the kept bad input, no spare lies within reach
and the check fails. The engine's part of the change removes a gate at synthesis (the ``merge`` term of
the word's flags), which a metal-only change cannot do, since that gate also drives the data select.

On release 1.3's routed netlist the change is smaller in logic and larger in wiring:

* The word store's inputs took ``merge && read_gap`` from the gates beside the engine's ``read_gap``
  flops: the nand2s ``_29345_`` and ``_29566_`` give its inverted form (``_02999_``, ``_03220_``) and an
  inverter after each its true form (``_03002_``, ``_03223_``). The true-form pins (``_51376_/A2``, ``_51384_/B1``, ``_51387_/B1``; ``_51378_/A2``,
  ``_51389_/B1``) move to ``read_gap[4]`` and ``read_gap[5]``, and the inverted-form pins
  (``_51381_/A2``; ``_51383_/A2``, ``_51386_/A2``) to the inverter and the nor2 (B left on its tie) of
  spare group 32. The four nets keep their other loads, among them the data select.
* The flag register's input gate, the nor2b ``_52946_``, took the word-available term ``_03881_`` on A.
  The overflow register's input gate forms the stored word's overflow bit from ``_26583_`` and
  ``_26584_``; the nand2 of spare group 14 forms the same bit, and the mux2 of the group, with ``_03881_``
  on its select and input 1, gives ``_03881_`` OR that bit, which ``_52946_/A`` now takes. The flag
  register's own input net and the overflow register's, which run on Metal4 and Metal5, are not touched.

Each spare cell, with its distance (along x and y) to the cells that it joins, from the same target's
``--eco`` listing on release 1.3's final DEF:

.. list-table::
   :header-rows: 1

   * - Spare (group)
     - Joins
     - Distance (um)
   * - ``spare_32_inv`` (32)
     - the store's ``_51376_``, ``_51381_``, ``_51384_``, ``_51387_``; ``read_gap[4]``'s flop and its
       other loads (``_29345_``, the next scan flop)
     - 28.9 to 86.7 to the store; 106.8 to the flop; 202.7 at most
   * - ``spare_32_nor`` (32)
     - the store's ``_51378_``, ``_51383_``, ``_51386_``, ``_51389_``; ``read_gap[5]``'s flop and its
       other loads
     - 35.2 to 72.9 to the store; 218.7 to the flop; 239.3 at most
   * - ``spare_14_nand`` (14)
     - the overflow register's input gates (``_52929_``, ``_52930_``, ``_52931_``) and ``spare_14_mux``
     - 145.6 to 158.8; 3.8
   * - ``spare_14_mux`` (14)
     - ``_52946_`` and the drivers and loads of ``_03881_`` (``_30227_``, ``_30228_``, ``_52649_``,
       ``_52931_``)
     - 134.3 to ``_52946_``; 141.3 to 152.6

Group 32 is the nearest group to each of the word store's moved gates (29 to 87 um; the next is 141 um
or more away), and group 14 the nearest to ``_52946_`` (134 um; group 15 at 153 um).

The change file
---------------

``eco/release_1_4.eco``: two ``use`` lines a group (dont_touch cleared on those four cells alone), four
new nets, 20 pin moves each checked against the net it must be on, and ``layers Metal1 Metal3``. The
ECO stage has three steps (``flow/16_eco.tcl``, ``flow/16_eco_route.tcl``, ``flow/eco_splice.py``,
``flow/16_eco_load.tcl``): the patch on release 1.3's ``15_final.odb``, the touched nets routed in a
scratch session in which every other net is held as special wiring, on Metal1 to Metal3, and the
touched nets' wiring spliced into the patched DEF. The stage reports::

    spare cells used 4: spare_32_inv, spare_32_nor, spare_14_nand, spare_14_mux
    pins moved 20, nets rerouted 16
    routed on Metal1 Metal3
    antenna violations 0
    router violations 0

``make eco-case-1.4`` runs the kept bad inputs first: ``tests/cases/eco_use_not_spare.eco`` takes
``_52946_`` for a spare, and the patch stops at ``patch line 3: _52946_ is not a held spare cell`` with
no database written; a splice from a scratch DEF without the touched nets' wiring stops at ``error: net
_02999_ has no wiring in the scratch DEF``.

Nets rerouted and their layers (``python3 scripts/def_net_diff.py build/iru/15_final.def
build/iru-1.4/17_eco_final.def``; "no net" marks the four new nets)::

    _02999_: before Metal1,Metal2,Metal3; after Metal1,Metal2,Metal3
    _03002_: before Metal1,Metal2,Metal3; after Metal1,Metal2,Metal3
    _03220_: before Metal1,Metal2,Metal3; after Metal1,Metal2,Metal3
    _03223_: before Metal1,Metal2,Metal3; after Metal1,Metal2,Metal3
    _03881_: before Metal1,Metal2,Metal3; after Metal1,Metal2
    _26583_: before Metal1,Metal2; after Metal1,Metal2,Metal3
    _26584_: before Metal1,Metal2; after Metal1,Metal2,Metal3
    eco_clear: before (no net); after Metal1,Metal2,Metal3
    eco_gap_high_n: before (no net); after Metal1,Metal2,Metal3
    eco_gap_low_n: before (no net); after Metal1,Metal2,Metal3
    eco_word_flagged: before (no net); after Metal1,Metal2
    spare_14_tie0_out: before Metal1,Metal2,Metal3; after Metal1,Metal2
    spare_14_tie1_out: before Metal1,Metal2,Metal3; after Metal1,Metal2
    spare_32_tie0_out: before Metal1,Metal2,Metal3; after Metal1,Metal2,Metal3
    u_sequencer.u_engine.read_gap[4]: before Metal1,Metal2,Metal3; after Metal1,Metal2,Metal3
    u_sequencer.u_engine.read_gap[5]: before Metal1,Metal2,Metal3; after Metal1,Metal2
    nets with other wiring: 16 of 37753; layers of their new wiring: Metal1, Metal2, Metal3

The script exits 1 on a DEF without its net sections (seen on the first 2,000 lines of the final DEF).
The wire-junction rule of release 1.3 holds on the final DEF (``make wire-junctions``: ``PASS wire
junctions: no net of build/iru-1.4/17_eco_final.def has four segments and a via at one point``).

Masks
-----

Sign-off's ``frozen`` check holds release 1.4 to release 1.3's ``15_final.def`` (rebuilt in the same run,
byte for byte the released one, sha256 0516456458…): base layers, placement, clock tree, pins, pin order,
ports and outline, and the layers that the change leaves untouched, Via3 to TopMetal2. All 15 items
passed with 0 changes::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16

The changed masks are Metal1, Via1, Metal2, Via2 and Metal3.

Timing
------

Sign-off's worst slacks, from its own extraction: release 1.3 from its recorded run (clean checkout of
6a61899), release 1.4 from the record run below.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.3 (ns)
     - Setup, 1.4 (ns)
     - Hold, 1.3 (ns)
     - Hold, 1.4 (ns)
   * - func, slow_1p08V_125C
     - +0.302
     - +0.302
     - +0.240
     - +0.240
   * - func, typ_1p20V_25C
     - +1.858
     - +1.831
     - +0.134
     - +0.134
   * - func, fast_1p32V_m40C
     - +2.406
     - +2.390
     - +0.069
     - +0.069
   * - shift, slow_1p08V_125C
     - +2.131
     - +2.131
     - +0.240
     - +0.240
   * - shift, typ_1p20V_25C
     - +3.741
     - +3.741
     - +0.134
     - +0.134
   * - shift, fast_1p32V_m40C
     - +4.653
     - +4.653
     - +0.069
     - +0.069

The worst setup path of ``func`` at the typical and fast corners in release 1.4 runs from the
``out_ready`` port through ``_30228_``, which drives ``_03881_``, to the output stage's ``stored[2]``. That
net gained the spare mux2's two inputs and was routed again, which costs the path 27 ps at typical and
16 ps at fast; the slow corner's worst path (the butterfly's product stage) and every hold figure are
unchanged.

The worst paths through the moved pins (``make eco-timing-1.4``: ``_52946_/A`` and the word store's
eight moved pins, on each release's final database with the layout's own extraction):

.. list-table::
   :header-rows: 1

   * - Scene
     - Check
     - Release 1.3 (ns)
     - Release 1.4 (ns)
   * - func, slow
     - setup
     - +4.401 (``store_repaired[1]/D``)
     - +2.918 (``out_repaired/D``)
   * - func, slow
     - hold
     - +0.747 (``store_repaired[2]/D``)
     - +0.842 (``store_repaired[4]/D``)
   * - func, fast
     - setup
     - +5.456
     - +4.893
   * - func, fast
     - hold
     - +0.272
     - +0.311
   * - shift, slow
     - setup
     - +38.001
     - +36.517
   * - shift, fast
     - hold
     - +0.271
     - +0.311

The worst path through the moved pins now ends at the flag register, through the spare nand2 and
mux2, with 2.918 ns of setup slack at the slow corner; before, it ended at the word store with 4.401 ns.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 388a7e0, with seven threads, rebuilt
release 1.3's layout (its final DEF byte for byte the released one), ran the ECO stage, the project's
own checks and the sign-off command with ``signoff/iru_1_4.toml`` in 41 minutes::

    SIGNOFF PASS iru-1.4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS  frozen       15 of 15 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  rtl          7 of 7 items passed, 282 s
    PASS  drc          3 of 3 items passed, 1450 s
    PASS  lvs          11 of 11 items passed, 412 s
    PASS  ir           2 of 2 items passed, 413 s
    PASS  goals        4 of 4 items passed, 0 s

``lock`` was not applicable there because that checkout had no locked-file folder beside it; it ran and
passed in the release run below. ``equiv`` compared the patched netlist with the synthesis of release
1.4's RTL (38 outputs, 5,614 registers and 1,180 macro inputs proved), and ``rtl`` with release 1.4's
RTL (81 of 18,060 compare points in the butterfly's registered products rest on 20,000 random cycles, as
in release 1.3). The bench passed all twelve runs with 1.4's cases (16 of 16 items), gate simulation of
the synthesized and final netlists all 24 items; coverage 100% of lines and 99.8% of branches; mutants
29 of 30 and 19 of 20 in control logic, the same survivors as release 1.3 (the sorter's lane-0 valid bit,
a read enable during a chirp-buffer write).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (record)
     - Release 1.4 (record)
   * - ``power_mw``, workload, typical corner
     - 23.972
     - 23.978 (goal at most 25.0)
   * - idle power (``make idle-power``)
     - 3.04
     - 3.04 (3.037)
   * - static IR drop, worse rail
     - 0.069%
     - 0.069% (VDD 0.0688%, VSS 0.0649%)
   * - DRC
     - 0 markers
     - 0 markers, 862 rules
   * - LVS
     - clean
     - clean, 108,293 instances and 38,057 nets compared
   * - ``wire_length_um``
     - 2,068,050
     - 2,069,887
   * - ``synth_cells`` (reference of ``equiv``)
     - 32,003
     - 31,750
   * - chirp and iteration cycles
     - 24,294 and 4,754
     - 24,294 and 4,754

The power tables by unit are ``runs/power/release_1_4_workload.rst`` and
``runs/power/release_1_4_idle.rst``. The record went into ``runs/signoff.csv`` under ``iru-1.4``.

The project's checks in the same run: the hand-off read-back (``599 checks, 0 failed, tolerance 5 ps``,
after its kept bad inputs had failed), scan shift (``SCAN PASS: 8 chains, 64 bits through each``), the
four-state reset check, the ring testbench in all six sweeps, the test-mode testbench (38 checks, 0
failed), the wire-junction rule, the floorplan check (40 checks, 0 failed), ``cases-1.4``,
``eco-case-1.4``, ``spare-cone-1.4``, ``eco-bench-1.4``, ``eco-timing-1.4`` and the power breakdowns
passed, each after its kept bad input had failed. The four-state bench failed in that run: its log
names took the ``+cases=`` folder with its slashes, so no log could be written. Commit 598d41f leaves
the folder out of the log names, and all twelve runs then passed in four states on release 1.4's RTL; the
release run below ran it again.

What was not run
----------------

* The runs are zero-delay, as for release 1.1. The spare mux2 that joins the word-available term to the
  flag register's input was not simulated with delays; only static timing judges it, and the register's
  setup and hold passed at every corner and mode.
* The failing case runs on ``settings`` alone in ``make eco-bench-1.4``; ``reset_ring``'s 8 changed
  samples are judged only by sign-off's bench and gate simulation of release 1.4, not on release 1.3.
* The cone at synthesis covers the output stage. The engine's part of the change (the ``merge`` term of
  the word's flags) was worked on the routed netlist alone, and sign-off's ``equiv`` proves the result.
* No equivalence was run between release 1.3's and release 1.4's netlists, since they differ by design.

Earlier releases
----------------

Release 1.4 changes no file under ``releases/``, neither ``rtl/``, ``flow/`` nor ``constraints/``, nor
any earlier release's configuration; its RTL and bench are a patched copy in its build folder. On one
clean checkout of commit 388a7e0, before the release, run one after the other on seven threads (the
first run of release 1.0 was made again at the end, since no locked-file folder stood beside the
checkout when it started, and ``lock`` was then not applicable):

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Record
     - Time
   * - ``make signoff RELEASE=1.0``
     - ``SIGNOFF PASS iru-1.0: 30 passed`` (first run: 29, ``lock`` not applicable)
     - 17 of 17
     - 25 min (second run, layout already built)
   * - ``make signoff RELEASE=1.1``
     - ``SIGNOFF PASS iru-1.1: 31 passed``, ``frozen`` against release 1.0; ``spare-cone``,
       ``eco-bench`` and ``eco-case`` as before
     - 17 of 17
     - 46 min
   * - ``make signoff RELEASE=1.2``
     - ``SIGNOFF PASS iru-1.2: 31 passed``, ``frozen`` against release 1.1
     - 17 of 17
     - 31 min
   * - ``make signoff RELEASE=1.3``
     - ``SIGNOFF PASS iru-1.3: 31 passed``, ``frozen`` against release 1.2; setup and hold at every
       corner and mode, and power (23.972 mW), as in its record
     - 17 of 17
     - 30 min

Each run's project checks passed too. Release 1.3's final DEF from that checkout equals its released one
byte for byte (sha256 051645645829c8215fde76a6cfc9d603055967fe0955f757c06b23ed65753b7f), as in the
record and release runs of release 1.4. No hash of the released final DEFs of releases 1.0 to 1.2 was
recorded before, so their equality with the released DEFs rests on the record check; the hashes of this
checkout are recorded here for the next re-check: release 1.0 ``cf8b8bfc2910ac76…``, release 1.1
``f3e37bc3eb4df00c…``, release 1.2 ``92ca689571070d04…``. These runs had ``HOME`` set; the record and
release runs of release 1.4 ran with an empty ``HOME``.

Release run
-----------

Commit 4440e6f holds these records and is release 1.4. ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of it, with an empty ``HOME`` and seven threads, rebuilt release 1.3's layout (final DEF
byte for byte the released one), ran the ECO stage (final DEF byte for byte the record run's), the
project's own checks and the sign-off command with the release bars, in 27 minutes::

    SIGNOFF PASS iru-1.4: 31 passed; not applicable: rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       15 of 15 items passed, 164 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

Nothing was open, and the record check found all 17 figures within its bounds of the record run above;
power 23.978 mW, setup +0.302 ns, hold +0.069 ns, IR 0.069%, DRC 0, 16 nets rerouted and no cell moved,
as in that run. As for earlier releases, the DRC of a release of over 10,000 cells ran the kit's main
rules only (``note: the kit's extra rules were not run: this is a release of over 10,000 cells``); the
extra rules ran with no marker in the record run on the same layout. Every project check of the run
passed, the four-state bench's twelve runs included, each after its kept bad input had failed.


Status at release
-----------------

Release 1.4 (commit 4440e6f, tag ``v1.4``) was the four-channel SoC's product at 156.25 MHz until release
1.5, which replaces it. ``make signoff`` built it by default until then. Its hand-off views are written to
``build/handoff-1.4/`` and read back in ``build/handoff_readback-1.4/``, and its timing models cover
``func`` only, while those of releases 2.0 and 2.1 cover ``shift`` too.

Figures of the recorded run on 388a7e0 that the block's summary carried and this record does not give
above: every port budget met, with the sample ports' registers within 0.067 ns of the mean arrival,
``ring_clk`` timed in both modes with its crossings through the listed synchronizers, the workload's
energy 40.4 uJ, 5,614 scan flops on eight chains and 35 clock gates, no signal wire above Metal5 and
nothing on TopMetal2, and no timing exception naming the sorter (a project check), whose decision loop
meets by +0.638 ns in release 1.3's layout. That layout is 2,812.32 x 703.08 um (1,977,286 um2) on
release 1.2's die and pins, 51.7% full at the start and 54.6% routed, with ``K_MAX = 17``, 32,003 cells
synthesized (30,851 without buffers), 598,525 um2 with scan, and 37,747 cells placed, 408 of them spare
cells. The workload holds eight chirps in a row with none dropped and no input sample held off
(``FIGURE iteration_cycles`` 4,754, ``FIGURE chirp_cycles`` 24,294).

Open at the release:

* Four spare logic cells are in use (``spare_32_inv``, ``spare_32_nor``, ``spare_14_nand``,
  ``spare_14_mux``), and ``spare_32_tie0_out`` now drives a functional pin, the nor2's second input,
  which a later change must leave low. 47 groups stay whole (*Viborg-IRU integration notes*,
  section "Spare cells").
* Release 1.4 leaves the same two mutants as release 1.3 uncaught, and its change was judged in
  zero-delay simulation and by static timing only (What was not run, above).
