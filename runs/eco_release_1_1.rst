Release 1.1: the ring's copy term, made in metal
================================================

Release 1.1 changes one line of the register ring and puts the change into release 1.0's routed layout
without touching a cell. This record covers the change, the patch, the layout it gave, and the runs
that judged both.

The change
----------

In release 1.0 the core copied the holding register into staging only in the first cycle of a
request (``copy = request_core & ~acknowledge``). When that cycle fell inside a core reset, the copy
happened but ``staging_valid`` stayed cleared, so after the release the core fetched again and ran a
second handshake. The ring was then busy at the 11th ``ring_clk`` edge after the release, and an
update there was ignored, though the interface's rule said it must be taken. Bench run ``reset_core``
found it (*Viborg-IRU verification*, Interface corrected by a run), and release 1.0 widened the
interface to 13 cycles for that case.

Release 1.1 makes the copy term the synchronized request alone (``copy = request_core``, commit
b764fb1). The core reloads the same holding value on every cycle of a request, so a transfer that is
still under way at the release serves as the fetch, and the single rule of the interface holds again.
A first form of the change (``request_core & ~(acknowledge & staging_valid)``, commit 19aa332) met the
rule too, but the review of the change found that the core reset, which clears ``staging_valid`` at
once, could then move the staging clock gate's enable between ``clk`` edges (*Viborg-IRU design
review*, E2), so it was dropped. The review's cases E1 to E4 are in the design review.

The failing case before and after:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0
     - Release 1.1
   * - ``reset_core`` on the RTL, edge 11 judged strictly
     - BENCH FAIL, ``RACE 8 ... 7.6 ns after a taken update: old settings (only the new allowed)``
     - BENCH PASS, ``RACE 8 ... 10.5 ns after a taken update: new settings``, and new settings at all
       eleven release points of the handshake
   * - ``reset_core`` on the routed netlist (``make eco-bench``)
     - BENCH FAIL, the same line
     - BENCH PASS, the same line as on the RTL
   * - ring testbench, sweep ``release`` (``make ring-bench``)
     - ``RING FAIL release: 640 core releases from -19.90 to 299.60 ns, 73 with the window update
       ignored``
     - ``RING PASS release: ... 0 with the window update ignored``

Release 1.0's RTL passes ``reset_core`` with ``+release=1.0``, which judges by its own 13-cycle rule,
and that is how ``make signoff RELEASE=1.0`` runs its bench.

The patch
---------

Synthesis of the ring alone onto the spare cells' types (``make spare-cone``) gives the staging gate's
enable a cone of 4 cells in release 1.0 (2 ``sg13g2_inv_1``, 2 ``sg13g2_nor2_1``) and of 2 in release
1.1 (1 ``sg13g2_inv_1``, 1 ``sg13g2_nor2_1``), which the 32 spare cells within 250 um of the ring's
core side could hold. The layout needs less than that. Its copy term is the ``sg13g2_nor2b_1``
``_26268_``, ``Y = A' & B_N`` with ``acknowledge`` on A and ``request_core`` on B_N, and with A held
low it passes ``request_core``. ``eco/release_1_1.eco`` says just that:

.. list-table::
   :header-rows: 1

   * - Group
     - Cell
     - Role
   * - 44 (15 um from ``_26268_``)
     - ``spare_44_tie1`` (``sg13g2_tielo``)
     - constant 0 on ``_26268_/A``; its net drives seven pins now, one of them functional
   * - none
     - none of the 408 spare logic cells
     - all stay free for later changes

``flow/16_eco.tcl`` reads release 1.0's ``15_final.odb``, checks every pin of the patch against the
net it must be on, moves it, removes the wires of the net that lost the pin, and runs incremental
global routing and detailed routing. The kept bad input ``tests/cases/eco_wrong_pin.eco`` names a pin
on the wrong net, and the stage stops at it (``make eco-case``). The stage took about two seconds::

    rerouted net u_ring.acknowledge, 3 pins
    rerouted net spare_44_tie1_out, 8 pins
    patch: 1 pins moved, 2 nets rerouted
    antenna violations 0
    router violations 0

``u_ring.acknowledge`` lost ``_26268_/A`` and was routed anew, on Metal1 to Metal3 as before.
``spare_44_tie1_out`` kept its wires and gained a branch. No other net changed. The final stage
(``flow/15_final.tcl`` as ``17_eco_final``), the GDS, the picture and the hand-off views then follow
as for release 1.0.

A first trial of the patch for the dropped form took ``spare_44_mux`` as an AND of ``acknowledge``
and ``staging_valid`` and removed the wires of all five nets it touched. ``u_ring.staging_valid``
then came back with new Metal5 and Via4 shapes. The stage now keeps the wires of a net that only
gains pins, and that trial then changed Metal1 to Metal4 only. A trial with the top routing layer
lowered to Metal3 routed 7,130 nets anew and was dropped.

Masks
-----

Sign-off's ``frozen`` check compares the layout with release 1.0's ``15_final.def``. With every
routing layer held (a copy of ``signoff/iru.toml`` whose ``layers`` lists all of them, run with
``--only frozen``), it failed exactly on the layers that changed, with two nets on each::

    pass base_layers: 0 changes
    fail layer/Metal1: 2 changes: spare_44_tie1_out (Via1_XY new at 1811.52 614.46), u_ring.acknowledge (Via1_XY new at 1819.68 595.14)
    fail layer/Via1: 2 changes: ...
    fail layer/Metal2: 2 changes: ...
    fail layer/Via2: 2 changes: ...
    fail layer/Metal3: 2 changes: ...
    pass layer/Via3: 0 changes
    ...
    pass layer/TopMetal2: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The changed masks are Metal1, Via1, Metal2, Via2 and Metal3. Every base layer, Via3 to TopMetal2,
the placement, the clock tree, the pins and the outline are release 1.0's, and ``signoff/iru.toml``
holds them so.

Timing
------

Sign-off's worst slacks, from its own extraction, in ``make signoff RELEASE=1.0`` (release 1.0, on a
clean checkout of commit 5f410d0) and ``make signoff SIGNOFF_FLAGS=--record`` (release 1.1, on another
clean checkout of the same commit). They are equal to the picosecond, because no worst path runs
through the two rerouted nets:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 1.0 (ns)
     - Setup, 1.1 (ns)
     - Hold, 1.0 (ns)
     - Hold, 1.1 (ns)
   * - func
     - slow_1p08V_125C
     - 0.609
     - 0.609
     - 0.240
     - 0.240
   * - func
     - typ_1p20V_25C
     - 2.419
     - 2.419
     - 0.145
     - 0.145
   * - func
     - fast_1p32V_m40C
     - 3.016
     - 3.016
     - 0.079
     - 0.079
   * - shift
     - slow_1p08V_125C
     - 1.487
     - 1.487
     - 0.240
     - 0.240
   * - shift
     - typ_1p20V_25C
     - 3.509
     - 3.509
     - 0.145
     - 0.145
   * - shift
     - fast_1p32V_m40C
     - 4.601
     - 4.601
     - 0.079
     - 0.079

The worst paths through the patched pin (``make eco-timing``, on each release's final database with
the flow's own extraction) moved by 40 ps at most. Only the hold paths into ``fetch`` grew, since
``acknowledge`` no longer starts one:

.. list-table::
   :header-rows: 1

   * - Scene
     - Check
     - Endpoint
     - Release 1.0 (ns)
     - Release 1.1 (ns)
   * - func, slow
     - setup
     - ``u_ring.u_staging_gate.u_gate/GATE``
     - 5.082
     - 5.085
   * - func, slow
     - hold
     - ``u_ring.fetch/D``
     - 0.785
     - 0.825
   * - func, fast
     - setup
     - ``u_ring.u_staging_gate.u_gate/GATE``
     - 6.116
     - 6.118
   * - func, fast
     - hold
     - ``u_ring.fetch/D``
     - 0.291
     - 0.308
   * - shift, slow
     - setup
     - ``u_ring.staging_valid/D``
     - 38.672
     - 38.675
   * - shift, fast
     - hold
     - ``u_ring.fetch/D``
     - 0.291
     - 0.308

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 5f410d0, with an empty ``HOME``,
built release 1.0 from its RTL, patched it, ran the project's own checks and then the sign-off command
with ``signoff/iru.toml``. It took 41 minutes on four threads, and the verdict was::

    SIGNOFF PASS iru: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       15 of 15 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  rtl          7 of 7 items passed, 340 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

``equiv`` compared the patched netlist with the synthesis of the 1.1 RTL, and ``rtl`` with the 1.1
RTL. The record went into ``runs/signoff.csv``. Against release 1.0's record it changed three
figures: ``synth_cells`` (31,431 to 31,562, release 1.1's synthesis being only the reference of the
equivalence check), ``wire_length_um`` (2,048,233 to 2,048,256 um) and ``power_mw`` (27.7640 to
27.7643 mW).

The project's own checks in the same run passed, each after its kept bad input had failed: the
ring's testbench (``RING FAIL release: ... 73 with the window update ignored`` on release 1.0's ring,
``RING FAIL assert: ... 227 with copy enable changes between clk edges`` on the first form, then
``RING PASS`` in all six sweeps), the patch stage's bad input (``patch line 4: spare_44_mux/A1 is on
spare_44_tie0_out, not spare_44_tie1_out``), the cone at synthesis (``FAIL`` at a reach of 20 um,
``PASS the cone of u_staging_gate.u_gate/GATE maps onto 2 spare cells, all within reach`` at 250 um),
the failing case on both routed netlists, the read-back of the hand-off views (``599 checks, 0
failed, tolerance 5 ps``), the scan shift (``SCAN PASS: 8 chains, 64 bits through each``), the
four-state reset check, the four-state bench (all twelve runs ``BENCH PASS``) and the floorplan
check (``40 checks, 0 failed``).

``make signoff RELEASE=1.0`` on a clean checkout of the same commit built release 1.0 alone and
signed it off with ``signoff/iru_1_0.toml`` in 28 minutes::

    SIGNOFF PASS iru: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check passed all 17 figures against release 1.0's record, so release 1.0 still builds the
layout that was released, and its bench passed with ``+release=1.0``.


What went unchecked
-------------------

* The runs are zero-delay. Whether the first form's enable could have given the staging gate a runt
  pulse was not simulated with delays; the form was dropped instead.
* The skew between the two reset pins is not bounded, so review case E3 (a ring reset just after a
  core release leaves the update in the core) could also arise with the ring reset a few ns before the
  release at the pins. Only the ring's testbench runs E3; no run of the block's bench does.
* No spare logic cell was used, so a metal-only change through one is still untried on this block.

Release run
-----------

Commit a9a7750 holds these records and is release 1.1. ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of it, with an empty ``HOME``, rebuilt release 1.0's layout, patched it, ran the
project's own checks and then the sign-off command with the release bars, in 32 minutes::

    SIGNOFF PASS iru: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       15 of 15 items passed, 165 s
    PASS  record       17 of 17 items passed, 0 s

Nothing was open, and the record check found all 17 figures within 2% of the recorded run above. As
for release 1.0, the DRC of a release of over 10,000 cells ran the kit's main rules only (``note: the
kit's extra rules were not run: this is a release of over 10,000 cells``). The extra rules ran with
no marker in the recorded run on the same layout. The project's own checks passed as in the recorded
run, each after its kept bad input had failed.

Status at release
-----------------

Release 1.1 (commit a9a7750, tag ``v1.1``) was replaced by release 1.2, a new layout on its die and pins.
Its RTL is frozen at commit b764fb1. Its layout is release 1.0's, with 37,628 cells placed, and its own
synthesis (31,562 cells) is the reference of the equivalence check only. The configuration above is now
``signoff/iru_1_1.toml`` (``iru-1.1``): ``make signoff RELEASE=1.1`` builds release 1.0's layout, patches
it with ``eco/release_1_1.eco`` into ``build/iru-1.1/`` and signs it off. Equivalence of the routed netlist
with the RTL is a full proof except for 82 of 18,426 compare points in the butterfly's registered
products, which rest on 20,000 random cycles, as in release 1.0. Release 1.1 used one tie output and no
spare logic cell.
