Viborg-IRU integration notes
============================

Viborg-IRU is delivered as one flat hard macro, ``iru``, and the SoC places four
copies, one per receive channel. Each copy is a 4:1 strip that sits between the
decimation chain on its north side and the range FFT on its south side. This
note lists what chip integration needs beyond the port table of *Viborg-IRU
interface*.

Views
-----

``make handoff`` writes these views of the routed block into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``iru.gds``
     - layout, with the kit's cell and SRAM layouts merged in
   * - ``iru.lef``
     - abstract: signal pins on Metal2 and Metal3 at the edges, supply pins on
       TopMetal1, obstructions on Metal1 to TopMetal1
   * - ``iru.v``
     - routed netlist, fillers left out
   * - ``iru_func.sdc``, ``iru_shift.sdc``
     - constraints of each mode as the timer reads them, written out whole
   * - ``iru_slow_1p08V_125C.lib``, ``iru_typ_1p20V_25C.lib``,
       ``iru_fast_1p32V_m40C.lib``
     - timing model of the ``func`` mode at each corner
   * - ``iru_slow_1p08V_125C.spef``, ``iru_typ_1p20V_25C.spef``,
       ``iru_fast_1p32V_m40C.spef``
     - parasitics at each corner

The SRAM macros inside the block are the kit's RM_IHPSG13_1P_256x64_c2_bm_bist
(two) and RM_IHPSG13_1P_256x32_c2_bm_bist (four). Their BIST ports are tied
inactive inside the block, so the SoC's memory test does not reach them.

The kit's extraction rules are nominal only. As in sign-off, the slow SPEF
scales the extracted capacitance by 1.12, the fast one by 0.88, and the typical
SPEF is the nominal extraction. Each model is written in a session that loads
its own corner alone, from the ``func`` constraints without the ports' driving
cell, so that the fast model keeps the fast clock-to-output.

The delay arcs and clock tree delays of the models carry no derate, while
their setup and hold checks already hold the block's own 5% derates on the
paths inside. The SoC must therefore
time the block with its 5% derates on cell and net delays, as the block was
signed off, and count its own variation into the clock tree delays when it
balances its tree against them, since the timer adds none there. The resets
``rst_n`` and ``ring_rst_n`` appear in the models as a recovery check against
their own clock. The constraints bound them instead by a maximum delay from
the port that ignores the clock latency, with no hold check, and the SoC must
time them that way.

The written constraints name no other file. Every port budget counts from one
register's clock pin (``-reference_pin``), the one nearest the mean clock
arrival at all three corners, so the budgets follow the block's own tree.

``make handoff-readback`` reads the views back as the SoC does. It places the
abstract in a small die, checks that every pin lies on the edge that the
floorplan gives it and that neither the abstract nor the GDS uses TopMetal2,
times the block from each corner's model, and compares every port figure with
the routed block's own timing of that corner. It also times the routed block
under the written constraints and under the project's. The comparison and its
tolerance are recorded in *Hand-off views and their read-back*.

Pins and neighbours
-------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Placement
   * - ``in_*``, ``clk``, ``rst_n``
     - north
     - just east of the second chirp buffer, facing the decimation chain
   * - ``out_*``
     - south
     - just east of the last work bank, facing the range FFT
   * - ``ring_*``, ``scan_*``
     - east
     - the east end of the strip

No pin sits above a macro. The sample ports are timed with 2.8 ns of the
7.042 ns period outside the block on each side, counted from the mean clock
arrival at the block's registers, and the ring ports with 18 ns of the 40 ns
ring period. Every port is characterized with a ``sg13g2_buf_2`` driver and a
20 fF load.

Clocks and resets
-----------------

``clk`` (142 MHz) and ``ring_clk`` (25 MHz) are asynchronous to each other. The
block's own clock tree starts at each clock pin, so the SoC delivers each clock
to the pin only. Both resets are asynchronous, active low, and synchronized
inside. They must be held for at least four cycles of their own clock with
that clock running, and ``ring_clk`` must run during a ring reset (see the
interface's Resets section).

Register ring
-------------

The four copies are chained ``ring_out`` to ``ring_in`` on one ``ring_clk``,
with ``ring_shift`` and ``ring_update`` shared. A full load is 4 x 61 shifts,
the last copy's bits first, then one ``ring_update`` pulse that all copies take
together.

Scan
----

Every flip-flop except the spares is on one of eight chains, ``scan_in[n]``
to ``scan_out[n]``. The ``ring_clk`` flip-flops form a chain of their own. In
shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 25 MHz.
With ``scan_mode`` at 1 the reset synchronizers pass the reset pins through,
so the tester controls both resets.

Spare cells
-----------

The block carries 51 groups of spare cells, 408 cells and 6,385 um2 in all,
for fixes that change only the metal layers. The groups lie on a lattice of
18 columns and 4 lines over the core, 155.1 um by 170.1 um apart, wherever a
group falls clear of the SRAMs' halos and pin channels. Each group sits
within a quarter step of its lattice point, so no spot of the logic is more
than 192 um from a group (83 um at the median, counted along x and y). A
group is 16.8 um wide and two rows high. ``make route`` writes the lower left
corner of every group into ``build/iru/9_spare_cells.rpt``, and the cells of
group ``N`` are these:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Inputs
   * - ``spare_N_inv``
     - ``sg13g2_inv_1``
     - A on ``spare_N_tie0_out``
   * - ``spare_N_buf``
     - ``sg13g2_buf_2``
     - A on ``spare_N_tie0_out``
   * - ``spare_N_nand``
     - ``sg13g2_nand2_1``
     - A, B on ``spare_N_tie0_out``
   * - ``spare_N_nor``
     - ``sg13g2_nor2_1``
     - A, B on ``spare_N_tie0_out``
   * - ``spare_N_mux``
     - ``sg13g2_mux2_1``
     - A0, A1 on ``spare_N_tie0_out``, S on ``spare_N_tie1_out``
   * - ``spare_N_flop``
     - ``sg13g2_sdfrbpq_1``
     - D, SCD, SCE, CLK, RESET_B on ``spare_N_tie1_out``
   * - ``spare_N_tie0``, ``spare_N_tie1``
     - ``sg13g2_tielo``
     - none, each drives its ``_out`` net

Every output but the tie cells' is left open. The spares are fixed in place
and marked dont_touch in the database, so that timing repair leaves them, and
they are on no scan chain.

A metal-only change takes the cells of the nearest group. For each spare
that it uses, the change clears dont_touch on the spare and its tie net,
moves the spare's inputs from the tie net to the logic, connects its output,
and routes the nets it touched again (incremental global routing with the
old wires of those nets removed, then detailed routing). No cell is added,
moved or resized, so the base layers stay as they are and only metal and via
masks change. An input that needs a constant 1 can take the output of the
group's own inverter, whose input is tied low. A spare flip-flop that is
taken into use gets its clock from a leaf net of the clock tree that drives
fewer than eight pins, since the kit's fanout limit of 8 binds the tree too,
and it stays off the scan chains unless the change also restitches them.

Power
-----

The block's supplies are VDD and VSS on vertical TopMetal1 straps, 2.2 um wide
at a pitch of 75.6 um, which are its supply pins. Metal5 carries straps at a
20 um pitch across the SRAM rows and Metal1 the cell rails.
TopMetal2 is not used inside the block and belongs to the SoC, which feeds the
TopMetal1 straps where its own TopMetal2 straps cross them. The static IR drop
limit of 3% per rail is the block's share. In the SoC the drop of the SoC grid
down to the TopMetal2 crossings adds to it, so the SoC's own budget must leave
room for the block's share.

The block's IR analysis assumes horizontal SoC straps on TopMetal2 every
100 um for each net, the first VDD strap 25 um above the block's lower edge
and each VSS strap 50 um above a VDD strap. Their crossings with the TopMetal1
straps, 259 for each net, are the feed points
(``scripts/power_sources.py`` writes them into ``signoff/iru.power.toml``).
At the workload's 25.8 mW the drop is 0.084% on VDD and 0.072% on VSS. A
sparser SoC grid raises these figures, so the SoC's strap pitch must be
confirmed against this assumption.

Signals inside the block use Metal1 to Metal5 only. The SoC may route over the
block on TopMetal2.
