Viborg-IRU integration notes
============================

Viborg-IRU is delivered as one flat hard macro, ``iru``, and the SoC places four
copies, one per receive channel. Each copy is a 4:1 strip that sits between the
decimation chain on its north side and the range FFT on its south side. This
note lists what chip integration needs beyond the port table of *Viborg-IRU
interface*.

It holds for release 1.4, the 156.25 MHz grade. Release 1.4 is release 1.3's
routed layout with one change made in metal: ``out_repaired`` now flags the
gap samples of every chirp that is not flagged, chirps with ``iterations`` 0
included (Gap flags below). Four spare cells are taken into use and 16 nets
are rewired on Metal1 to Metal3; no cell is added, moved or resized, so the
die, pins, pin order, grid, floorplan and clock tree are release 1.3's, and
release 1.4 takes release 1.3's slots in the SoC. The hand-off views are
written from release 1.4's layout. Release 1.3, in turn, is a new layout of
the block, with three more clock gates in the FFT engine for power, on
release 1.2's die, pins, pin order, grid and floorplan plan, so it takes
release 1.2's slots in the SoC. What changes for the SoC is the clock
(6.400 ns), the clock insertion delay (0.18 ns shorter than release 1.2's at
the slow corner), the power and the spare cells' places. The figures below
are release 1.3's, from its recorded sign-off on a clean checkout of commit
6a61899 and the read-back of its views, where no other run is named. Release
1.2 is the 142 MHz grade on the same footprint, release 1.1 is release 1.0's
layout with two nets rewired on Metal1 to Metal3.

Views
-----

``make handoff`` writes these views of the routed block into ``build/handoff-1.4/``
(``build/handoff/`` with ``RELEASE=1.3``):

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
6.400 ns period (7.042 ns in release 1.2) outside the block on each side,
counted from the mean clock arrival at the block's registers, and the ring ports with 18 ns of the 40 ns
ring period. Every port is characterized with a ``sg13g2_buf_2`` driver and a
20 fF load.

Placement in the SoC
--------------------

The abstract declares ``SYMMETRY X Y``, so each copy may be placed in any of
the four orientations that keep its TopMetal1 straps vertical: N, FS (mirrored
about the x axis), FN (mirrored about the y axis) and S. In FS and S the
sample input faces south and the output north, and in FN and S the register
ring is at the west end, so the orientation of each copy follows the side on
which its decimation chain lies. The rotated orientations are not allowed,
since the block's TopMetal1 straps would then run parallel to the SoC's
TopMetal2 straps and get no feed point.

The block's routing tracks start at its origin with a pitch of 0.48 um in x
and 0.42 um in y on Metal1 to Metal5, and every signal pin sits on a track.
The die, 2,812.32 um by 703.08 um, is a whole number of both pitches, so a
mirrored copy keeps its pins on tracks too. The SoC must place each copy's
origin on a multiple of 0.48 um in x and 0.42 um in y to keep the pins on its
own tracks.

Clocks and resets
-----------------

``clk`` (156.25 MHz, 142 MHz in release 1.2) and ``ring_clk`` (25 MHz) are
asynchronous to each other. The
block's own clock tree starts at each clock pin, so the SoC delivers each clock
to the pin only. Both resets are asynchronous, active low, and synchronized
inside. They must be held for at least four cycles of their own clock with
that clock running, and ``ring_clk`` must run during a ring reset (see the
interface's Resets section).

The SoC's clock reaches the block's registers one insertion delay after the
clock pin. Sign-off gives the mean arrival at the registers, from which the
port budgets count, and the hand-off models give the earliest and the latest
clock pin inside (rising edge):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean at the registers (ns)
     - ``clk``, earliest to latest pin in the models (ns)
     - ``ring_clk``, mean at the registers (ns)
   * - slow_1p08V_125C
     - 1.444 (1.620 in release 1.2, 1.500 in release 1.1)
     - 0.722 to 1.394
     - 1.214
   * - typ_1p20V_25C
     - 0.919 (1.021, 0.944)
     - 0.448 to 0.870
     - 0.790
   * - fast_1p32V_m40C
     - 0.620 (0.679, 0.626)
     - 0.299 to 0.578
     - 0.544

The earliest pins are the SRAMs' clock pins, which the block clocks about
0.5 ns ahead of its registers on a branch of their own. The mean arrival
comes from sign-off's own extraction and the models from the layout's, so the
columns do not rest on the same parasitics. A port budget of 2.8 ns
counts from the mean arrival at the registers: an input may arrive at the pin
up to 2.8 ns after the clock edge as the registers see it, and an output is
valid at the pin at most 3.600 ns after that edge (4.242 ns in release 1.2),
which leaves the SoC
2.8 ns of the period. The SoC therefore balances its own tree so
that the registers that talk to a copy are clocked at the copy's mean
arrival, that is, the SoC's clock reaches the block's ``clk`` pin one
insertion delay before those registers. A timer that reads the models sees
the same latency in the clock pin's arcs and balances this on its own. The
sign-off figures are those of *Release 1.3: the 156.25 MHz grade*, and the
model figures those of the read-back of its views in the same run. Release
1.3's registers are clocked 0.18 ns earlier than release 1.2's at the slow
corner, so an SoC that moves from release 1.2 to release 1.3 must balance
its tree again.

Gap flags
---------

From release 1.4 on, ``out_repaired`` is 1 on every sample inside a recorded
gap of a chirp that is not flagged, whatever the repair made of it: with
``iterations`` of 1 or more the sample is the repaired one, with
``iterations`` 0 it is the blanked sample, zero. The SoC's software can
therefore take the gap mask from ``out_repaired`` in every chirp with
``out_overflow`` 0, its calibration and interference-survey chirps included,
and weight the blanked samples in its range FFT. Releases 1.0 to 1.3 give 0
on every sample of a chirp with ``iterations`` 0, so software that serves
those releases too must not read a missing flag in such a chirp as a
measured sample. A flagged chirp (``out_overflow`` 1) still has
``out_repaired`` 0 on every sample, and its gap samples are zero.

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
than 192 um from a group (83 um at the median, counted along x and y, in
release 1.0's layout). A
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

Release 1.1 is such a change (``eco/release_1_1.eco``). It needs no spare
logic cell: the acknowledge input of the nor2b that forms the ring's copy term
moves to ``spare_44_tie1_out``, which now drives seven pins, one of them
functional. A later change to release 1.1 that takes ``spare_44_mux`` or
``spare_44_flop`` must keep ``spare_44_tie1_out`` low, or move the nor2b's
input to another tie net first. Release 1.2's spares are placed anew by the
same stage, on the same lattice (51 groups, 408 cells), and every one of
them, tie nets included, is free. So are release 1.3's, placed anew the same
way.

Release 1.4 is the next such change, on release 1.3's layout
(``eco/release_1_4.eco``). It takes four spare logic cells into use:

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
     - Inputs now
   * - ``spare_32_inv``
     - inverted gap flag of the low sample, for the word store
     - A on the engine's ``read_gap[4]``
   * - ``spare_32_nor``
     - inverted gap flag of the high sample, for the word store
     - A on the engine's ``read_gap[5]``, B still on ``spare_32_tie0_out``
   * - ``spare_14_nand``
     - the stored word's overflow bit
     - A, B on the two nets that form it at the overflow register's input
       gate
   * - ``spare_14_mux``
     - no word available, or a flagged word: clears the flag register's input
     - A0 on ``spare_14_nand``'s output, A1 and S on the word-available term

One tie net now drives a functional pin: ``spare_32_tie0_out`` holds B of
``spare_32_nor`` low, which makes the nor2 an inverter. A later change that
takes another cell of group 32 moves that cell's inputs off the tie net and
must leave the net and its tie cell in place. ``spare_14_tie0_out`` and
``spare_14_tie1_out`` lose the pins that moved and drive only spare pins.
Left for a later change are the other 47 groups whole (376 cells), and of
groups 14 and 32 the cells not used: ``spare_14_inv``, ``spare_14_buf``,
``spare_14_nor``, ``spare_14_flop``, ``spare_32_buf``, ``spare_32_nand``,
``spare_32_mux`` and ``spare_32_flop`` with their tie cells. The record of
the change, with each spare's distance to the cells that it joins, is
*Release 1.4: the gap flag in bypassed chirps, made in metal*.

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
The block draws 24.0 mW under the sustained workload at the typical corner
with ``clk`` at 6.400 ns (release 1.2 at 7.042 ns: 22.3 mW, release 1.1:
27.8 mW) and 3.0 mW idle with the clock running (3.0 and 9.6 mW), of which the
six SRAMs take 8.3 mW and the clock network 3.5 mW under the workload
(``runs/speed_grade_release_1_3.rst``). Release 1.4's metal-only change
leaves these figures as they are: 23.98 mW under the workload, 3.04 mW idle
and 0.069% drop on the worse rail in its recorded sign-off
(``runs/eco_release_1_4.rst``). The SoC's budget for its four
instances at this grade is 100 mW. At 24.0 mW the drop is 0.069% on the worse
rail (release 1.2: 0.050% on VDD and 0.060% on VSS at 22.3 mW). Release 1.1's
figures at 27.8 mW, 0.083% on VDD and 0.071% on VSS, bound it. A sparser SoC grid raises the drop only a little
(release 1.1's layout):

.. list-table::
   :header-rows: 1

   * - SoC TopMetal2 pitch, each net
     - Feed points (VDD, VSS)
     - Worst drop (% of 1.2 V)
   * - 100 um (sign-off)
     - 259, 259
     - 0.083
   * - 200 um
     - 148, 111
     - 0.087
   * - one strap of each net (VDD 25 um, VSS 375 um above the lower edge)
     - 37, 37
     - 0.238

All three stay far inside the 3% limit, so any SoC grid with at least one
strap of each net across every copy will do. The two sparser cases were run
with the same sign-off command and configuration, the feed points written by
``scripts/power_sources.py --pitch 200`` and ``--pitch 700`` (see *Whole
sign-off of the released block*).

Signals inside the block use Metal1 to Metal5 only. The SoC may route over the
block on TopMetal2.

Metal fill
----------

The block is delivered without metal fill. Fill is drawn once over the whole
die by the SoC, whose fill step sees the neighbours of each copy, and whose
density windows of 800 um by 800 um are larger than the block's height. The
block's abstract obstructs Metal1 to TopMetal1 over the whole outline, which
keeps the SoC's router out but not its fill, so the fill must be drawn inside
the outline too, with the kit's spacing to the block's own shapes.

The block alone lies below the kit's minimum densities on most layers, so it
needs fill inside. The densities of the delivered GDS
(``scripts/layer_density.py`` on the GDS of release 1.0's layout, over the
block and in 800 um windows clipped to it) against the kit's density rules are
these. Release 1.2's GDS from its recorded run gives the same figures within
0.2 points on every layer, and release 1.3's within 0.5 points.

.. list-table::
   :header-rows: 1

   * - Layer
     - Whole block (%)
     - 800 um windows (%)
     - Kit rule, whole die (%)
     - Kit rule, 800 um windows (%)
   * - Activ
     - 31.8
     - 30.6 to 33.8
     - 35 to 55
     - 25 to 65
   * - GatPoly
     - 21.9
     - 19.3 to 25.4
     - 15 or more
     -
   * - Metal1
     - 26.3
     - 24.0 to 28.5
     - 35 to 60
     - 25 to 75
   * - Metal2
     - 13.3
     - 7.3 to 17.4
     - 35 to 60
     - 25 to 75
   * - Metal3
     - 16.2
     - 8.3 to 22.8
     - 35 to 60
     - 25 to 75
   * - Metal4
     - 12.1
     - 3.0 to 18.5
     - 35 to 60
     - 25 to 75
   * - Metal5
     - 8.0
     - 1.9 to 13.1
     - 35 to 60
     - 25 to 75
   * - TopMetal1
     - 5.6
     - 5.6
     - 25 to 70
     -
   * - TopMetal2
     - 0
     - 0
     - 25 to 70
     -

Activ, Metal1 to Metal5 and TopMetal1 all need fill inside the block to reach
the die-wide minimum, and Metal2 to Metal5 also to reach the window minimum of
25%. GatPoly already meets its rule. TopMetal2 is the SoC's own layer, and
its straps and fill over the block count there.

Fill changes the block's parasitics. The block was signed off without fill,
with a setup margin of 0.302 ns at the slow corner and a hold margin of
0.069 ns at the fast one (release 1.2: 0.453 ns and 0.060 ns, release 1.1:
0.609 ns and 0.079 ns), and the SoC's timing after fill must be run
with the block's SPEF extracted again from the filled layout, or with the
fill's coupling counted in some other way.

Release 2.0: the 2:1 derivative for a column of instances
---------------------------------------------------------

Release 2.0 is a second macro, ``iru`` in a 2:1 outline, for the SoC's imaging variant, which stacks its
receive channels in columns. Each instance stands in its own region with the decimation chain to its west
and the range FFT to its east, and the instances of a column stand north to south with a routing channel of
the SoC's between them. Its function, ports, clocks, modes, port budgets and timing targets are release
1.4's: release 1.4's RTL synthesized afresh, with a new floorplan, pins, grid, clock tree and scan chains.
Release 1.4, the 4:1 strip, stays the product of the four-channel SoC; nothing in the sections above
changes. The figures below are release 2.0's, from its recorded sign-off on a clean checkout of commit
aac08e6 and the read-back of its views in the same run (*Release 2.0: the 2:1 derivative for a column of
instances*).

Views. ``make handoff RELEASE=2.0`` writes the same views as above into ``build/handoff-2.0/``, and the
``shift`` mode's timing models besides: ``iru_shift_slow_1p08V_125C.lib``, ``iru_shift_typ_1p20V_25C.lib``
and ``iru_shift_fast_1p32V_m40C.lib`` (library ``iru_shift_CORNER``), each written in a session with its
own corner alone, from the ``shift`` constraints without the ports' driving cell. ``make handoff-readback
RELEASE=2.0`` times the block from all six models and compares every port figure with the routed block's
own timing in that mode and corner (1,177 checks passed, no figure more than 5 ps apart), and checks the abstract's
2:1 outline, each pin's edge and the chained pins' equal x.

Outline and pins. The die is 1,973.28 um wide and 986.58 um tall (1,946,799 um2), a whole number of
tracks in both directions (4,111 by 2,349), so a placed copy keeps its pins on the SoC's tracks when its
origin stands on a multiple of 0.48 um in x and 0.42 um in y. Signal pins are 0.2 um by 0.72 um, on Metal3
on the west and east edges and on Metal2 on the north and south edges, each on a track; no pin lies above a
macro.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Place
   * - ``in_data[31:16]``, ``in_valid``, ``in_ready``, ``in_last``, ``clk``, ``rst_n``, ``in_data[15:0]``
     - west
     - from north to south at a pitch of 1.68 um, centred on the middle of the edge (y 463.26 to 523.74 um, ``clk`` at 491.82 um),
       facing the decimation chain
   * - ``out_data[31:16]``, ``out_valid``, ``out_ready``, ``out_last``, ``out_repaired``,
       ``out_overflow``, ``out_data[15:0]``
     - east
     - the same places on the east edge, facing the range FFT
   * - ``ring_clk``, ``ring_rst_n``, ``ring_shift``, ``ring_update``, ``scan_en``, ``scan_mode``
     - north
     - x 1,690.56 to 1,700.16 um, east of the macro rows
   * - ``ring_in``, ``scan_in[7]``, then ``scan_in[0]`` to ``scan_in[6]``
     - north
     - ``ring_in`` at x 1,704.00 um, ``scan_in[7]`` at 1,705.92 um, ``scan_in[i]`` in the middle of chain
       i's riser, about 36.5 um apart from 1,727.52 um to 1,944.96 um
   * - ``ring_out``, ``scan_out[7]``, ``scan_out[0]`` to ``scan_out[6]``
     - south
     - each at the x of its input on the north edge

Chaining a column. The SoC joins each instance's ``ring_out`` and ``scan_out[i]`` to the ``ring_in`` and
``scan_in[i]`` of the instance below it by a straight vertical wire across its channel, and brings the
broadcast ring and scan controls (``ring_clk``, ``ring_rst_n``, ``ring_shift``, ``ring_update``,
``scan_en``, ``scan_mode``) to each instance's north edge in the same channel. A full ring load of a column
of N instances is N x 61 shifts, the last instance's bits first, then one ``ring_update`` pulse. Each
instance takes ``clk`` and ``ring_clk`` from the SoC's tree at its own pins, so a chained pair meets the
skew between the two instances' clock pins. From the hand-off models (``make chain-skew``: the models'
clock-to-output of the upper instance's output and setup and hold of the lower instance's input, with the
wire between them left at zero), the lower instance's clock pin may be later or earlier than the upper one's
by at most:

.. list-table::
   :header-rows: 1

   * - Pair
     - Mode
     - Later, fast corner (ns)
     - Earlier, slow corner (ns)
   * - ``ring_out`` to ``ring_in``, ``ring_clk`` at 25 MHz
     - ``func`` and ``shift``
     - 0.481
     - 38.273
   * - ``scan_out[i]`` to ``scan_in[i]``, 25 MHz shift
     - ``shift``
     - 20.345 (the worst of the eight chains)
     - 18.439

``ring_out`` leaves from a ``ring_clk`` register, so the SoC must keep the skew between adjacent instances'
``ring_clk`` pins within the first figure at the fast corner, less its wire and its own margins. Each
``scan_out[i]`` leaves through a lock-up latch (``scan_lockup_i``, ``sg13g2_dllrq_1`` with its reset tied
inactive) on its chain's clock, ``clk`` for chains 0 to 6 and ``ring_clk`` for chain 7, open while that
clock is low, so in shift the output changes half a shift period after the edge that moved the chain, and
the next instance's first scan flop keeps about 20 ns of hold margin whatever the skew. The ``shift``
models give these arcs from the falling edge. A mux (``scan_lockup_mux_i``) passes the latch by while
``scan_en`` is low, so in ``func`` and in capture ``scan_out[i]`` follows the chain's last flop from the
rising edge, as in release 1.4, and the ``func`` models give those arcs from the rising edge. A tester that
samples ``scan_out`` directly, with no next instance, reads each bit from the falling edge to the next
falling edge.

Orientations. The abstract declares ``SYMMETRY X Y``. A copy in the imaging SoC stands in N: the samples
enter on the west, the outputs leave on the east, and the chain runs from the north edge to the south edge.
FS (mirrored about the x axis) keeps the west-to-east flow and puts ``scan_in`` and ``ring_in`` on the south
edge, for a column whose chain runs north; FN and S put the sample input on the east. The rotated
orientations are not allowed, since the block's TopMetal1 straps would then run parallel to the SoC's
TopMetal2 straps and get no feed point.

Clocks. The block's clock tree starts at the west ``clk`` pin; the SRAMs' own branch starts beside that pin
inside the core and leads the registers' mean arrival by 0.503 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean at the registers (ns)
     - ``clk``, earliest to latest pin in the models (ns)
     - ``ring_clk``, mean at the registers (ns)
   * - slow_1p08V_125C
     - 1.533 (release 1.3: 1.444)
     - 0.819 to 1.446
     - 0.911
   * - typ_1p20V_25C
     - 0.972 (0.919)
     - 0.511 to 0.903
     - 0.573
   * - fast_1p32V_m40C
     - 0.649 (0.620)
     - 0.342 to 0.595
     - 0.384

The port budgets count from the mean arrival as above, so the SoC balances its tree against these figures.

Scan. Every flip-flop except the spares is on one of eight chains, 783 or 784 flops on each of chains 0 to
6 and the 131 ``ring_clk`` flops on chain 7, each chain from its ``scan_in`` down to its ``scan_out``
through its lock-up latch. ``make scan-shift RELEASE=2.0`` shifts 64 bits through every chain of the routed
netlist and checks each bit before the edge after it and again 1 ns after that edge, after two bad inputs
have failed: a chain with a flop passed by and a chain whose lock-up latch is passed by.

Spare cells. The block carries 52 groups of spare cells, 416 cells and 6,510 um2 in all, the same group of
eight cells and two ties as above, on a lattice of 12 columns and 6 lines over the core, 162.8 um by
160.7 um apart, wherever a group falls clear of the SRAMs' halos and pin channels. ``make route
RELEASE=2.0`` writes the lower left corner of every group into ``build/iru-2.0/9_spare_cells.rpt``. None is
in use.

Power and IR. The grid is release 1.4's in kind, laid out for the new outline: vertical TopMetal1 straps
2.2 um wide at a pitch of 75.6 um as the supply pins, Metal5 straps at a 20 um pitch across the SRAM rows
and Metal1 rails. The IR analysis assumes, as for release 1.4, horizontal SoC straps on TopMetal2 every
100 um for each net, the first VDD strap 25 um above the block's lower edge and each VSS strap 50 um above a
VDD strap; their crossings with the TopMetal1 straps, 260 for each net, are the feed points
(``signoff/iru_2_0.power.toml``, written by ``scripts/power_sources.py`` from release 2.0's own final DEF).
The block draws 23.93 mW under the sustained workload at the typical corner with ``clk`` at 6.400 ns and
3.02 mW idle, and the static drop is 0.075% on the worse rail. The spare cells, the fill note and the
metal fill figures above hold in kind; release 2.0's GDS densities were not measured.

The block was signed off without fill, with a setup margin of +0.394 ns at the slow corner and a hold
margin of +0.036 ns at the fast one.

Release 2.1: area recovery of the 2:1 derivative
------------------------------------------------

Release 2.1 replaces release 2.0 in the column SoC's next tape-out. It has release 2.0's ports, function,
clocks, modes, port budgets, pin plan by edge and order, chaining, lock-up latches, orientation rules and
views; the sorter and the engine's first inverse stage changed inside the block only, and every output
port carries the same value at every clock edge as in release 2.0 for the same inputs. What the SoC sees
change is the outline, the pin coordinates and some figures. The figures below are release 2.1's, from its
recorded sign-off on a clean checkout of commit 6fc7f52 and the read-back of its views in the same run
(*Release 2.1: area recovery of the 2:1 derivative*).

Outline and pins. The die is 1,814.40 um wide and 907.20 um tall (1,646,024 um2, release 2.0: 1,973.28 by
986.58 um), 3,780 tracks by 2,160, so a copy keeps its pins on the SoC's tracks when its origin stands on a
multiple of 0.48 um in x and 0.42 um in y. Pin shapes, layers and the order on each edge are release 2.0's.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Release 2.1
     - Release 2.0
   * - ``in_data[31:16]``, ``in_valid``, ``in_ready``, ``in_last``, ``clk``, ``rst_n``, ``in_data[15:0]``
     - west
     - y 423.36 to 483.84 um, ``clk`` at 451.92 um
     - y 463.26 to 523.74 um, ``clk`` at 491.82 um
   * - ``out_*``
     - east
     - the same heights as the west group
     - the same heights as the west group
   * - ``ring_clk``, ``ring_rst_n``, ``ring_shift``, ``ring_update``, ``scan_en``, ``scan_mode``
     - north
     - x 1,690.56 to 1,700.16 um
     - x 1,690.56 to 1,700.16 um
   * - ``ring_in``, ``scan_in[7]``, ``scan_in[0]`` to ``scan_in[6]``
     - north
     - 1,704.00 um, 1,705.92 um, then 1,716.48 to 1,797.60 um, 13.44 um apart
     - 1,704.00 um, 1,705.92 um, then 1,727.52 to 1,944.96 um, about 36.5 um apart
   * - ``ring_out``, ``scan_out[7]``, ``scan_out[0]`` to ``scan_out[6]``
     - south
     - each at the x of its input
     - each at the x of its input

Chaining a column. The skew that each chained pair tolerates between two instances' clock pins, from the
hand-off models with the wire between them left at zero (``make chain-skew RELEASE=2.1``):

.. list-table::
   :header-rows: 1

   * - Pair
     - Mode
     - Later, fast corner (ns)
     - Earlier, slow corner (ns)
   * - ``ring_out`` to ``ring_in``, ``ring_clk`` at 25 MHz
     - ``func`` and ``shift``
     - 0.517 (2.0: 0.481)
     - 38.214 (2.0: 38.273)
   * - ``scan_out[i]`` to ``scan_in[i]``, 25 MHz shift
     - ``shift``
     - 20.392, the worst of the eight chains (2.0: 20.345)
     - 18.341 (2.0: 18.439)

``ring_in`` passes a delay cell (``sg13g2_dlygate4sd1_1``, named ``ring_in_delay`` and a number) behind its pin buffer, so
that the first figure stays at least release 2.0's although release 2.1's ``ring_clk`` tree reaches its
registers later.

Clocks. The tree starts at the west ``clk`` pin as in release 2.0; the SRAMs' branch leads the registers'
mean arrival by 0.456 ns at the slow corner (2.0: 0.503 ns).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean at the registers (ns)
     - ``ring_clk``, mean at the registers (ns)
   * - slow_1p08V_125C
     - 1.443 (2.0: 1.533)
     - 0.955 (0.911)
   * - typ_1p20V_25C
     - 0.930 (0.972)
     - 0.603 (0.573)
   * - fast_1p32V_m40C
     - 0.631 (0.649)
     - 0.408 (0.384)

The port budgets count from the mean arrival, so the SoC balances its tree against these figures.

Scan. Chains 0 to 6 hold 544 or 545 flops each (2.0: 783 or 784) and chain 7 the 131 ``ring_clk`` flops,
3,942 scan flops in all (2.0: 5,614). A full scan load takes 545 shifts.

Spare cells. 35 groups, 280 cells and 4,382 um2 in all (2.0: 52 groups, 416 cells), on a lattice of 11
columns and 5 lines, 163.1 um by 176.9 um apart, wherever a group falls clear of the SRAMs' halos and pin
channels; ``build/iru-2.1/9_spare_cells.rpt`` gives each group's lower left corner. None is in use.

Power and IR. The grid is release 2.0's in kind for the new outline, and the IR analysis assumes the same SoC
straps, whose crossings with the block's TopMetal1 straps are 216 for each net (2.0: 260;
``signoff/iru_2_1.power.toml``). The block draws 23.03 mW under the sustained workload at the typical
corner with ``clk`` at 6.400 ns (2.0: 23.93 mW) and 2.88 mW idle (2.0: 3.02 mW), and the static drop is
0.087% on the worse rail (2.0: 0.075%).

The block was signed off without fill, with a setup margin of +0.252 ns at the slow corner and a hold
margin of +0.118 ns at the fast one (2.0: +0.394 ns and +0.036 ns).

Release 1.5: the four-channel product with release 2.1's area recovery
----------------------------------------------------------------------

Release 1.5 replaces release 1.4 in the four-channel SoC at 156.25 MHz, and release 1.2 at 142 MHz. It
has release 1.4's ports, function, clocks, modes, port budgets, pin plan by edge and order, ring chaining,
orientation rules and scan ports. The sorter and the engine's first inverse stage changed inside the block
only, as in release 2.1, and every output port carries the same value at every clock edge as in release
1.4 for the same inputs, at both clock periods. One routed layout serves both grades with the same views:
it is signed off as ``iru-1.5`` against the 156.25 MHz constraints and as ``iru-1.5-142`` against the
142 MHz constraints (``releases/1.5/constraints_142``). The sections above still describe release 1.4.
``make handoff RELEASE=1.5`` writes release 1.5's views the same way into ``build/handoff-1.5/``, and
with ``GRADE=142`` into ``build/handoff-1.5-142/``, byte for byte the same files, whose constraints are the
156.25 MHz ones (``clk`` at 6.400 ns). What the SoC sees change is the outline, the pin coordinates and
some figures. The figures below are release 1.5's, from its record runs on a clean checkout of commit
bd85898 and the read-back of its views in the same runs (*Release 1.5: area recovery of the four-channel
product*).

Outline and pins. The die is 2,570.40 um wide and 642.60 um tall (1,651,739 um2; release 1.4: 2,812.32
by 703.08 um), 5,355 tracks by 1,530, so a copy keeps its pins on the SoC's tracks when its origin stands
on a multiple of 0.48 um in x and 0.42 um in y. Pin shapes (0.2 um by 0.72 um), layers (Metal2 on the
north and south edges, Metal3 on the east edge) and the order on each edge are release 1.4's. The pins'
centres, from the final DEF:

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Release 1.5
     - Release 1.4
   * - ``in_data[*]``, ``in_last``, ``in_ready``, ``in_valid`` (35 pins in release 1.4's order,
       ``in_data[0]`` first and ``in_valid`` last)
     - north
     - x 1,619.52 to 1,652.16 um, 0.96 um apart
     - x 1,620.00 to 1,652.64 um, 0.96 um apart
   * - ``clk``, ``rst_n``
     - north
     - x 1,706.88 and 1,773.12 um
     - x 1,707.36 and 1,773.60 um
   * - ``out_*`` (37 pins)
     - south
     - x 1,757.28 to 1,791.84 um, 0.96 um apart
     - the same
   * - ``scan_in[0]`` to ``scan_in[5]``
     - east
     - y 2.10, 2.52, 3.36, 4.20, 5.04, 5.88 um
     - y 2.10 to 6.30 um, 0.84 um apart
   * - ``scan_out[7]``, ``[3]``, ``[5]``, ``[4]``, ``[0]``, ``[2]``, ``[6]``, ``[1]``
     - east
     - y 313.74, 315.84, 319.20, 319.62, 321.30, 322.14, 325.92, 329.70 um
     - y 343.14, 345.66, 349.02, 349.86, 351.54, 352.38, 356.58, 360.78 um
   * - ``ring_in``, ``scan_en``
     - east
     - y 410.34 and 449.40 um
     - y 448.98 and 491.82 um
   * - ``ring_shift``, ``ring_update``, ``ring_clk``, ``ring_out``, ``ring_rst_n``, ``scan_mode``
     - east
     - y 498.54, 514.92, 517.02, 526.26, 533.82, 544.74 um
     - y 545.58, 563.22, 565.74, 575.82, 584.22, 595.98 um
   * - ``scan_in[6]``, ``scan_in[7]``
     - east
     - y 640.08 and 640.50 um
     - y 700.14 and 700.98 um

The east pins are at release 1.4's heights scaled to the lower die, each on a 0.42 um track. East pins
stand at x 2,570.04 um (release 1.4: 2,811.96 um), the north pins at y 642.24 um and the south pins at
y 0.36 um. No pin sits above a macro.

Spare cells. 40 groups, 320 cells and 5,007.7 um2 in all (release 1.4: 51 groups, 408 cells), the same
group of cells and ties as above, on a lattice of 15 columns 170.0 um apart and 4 lines 155.0 um apart,
wherever a group falls clear of the SRAMs' halos and pin channels. ``build/iru-1.5/9_spare_cells.rpt``
gives each group's lower left corner. None is in use, and every tie net drives spare pins only, so
release 1.4's notes on groups 14 and 32 do not apply.

Clocks. The tree starts at the north ``clk`` pin as in release 1.4, and the SRAMs' branch leads the
registers' mean arrival by 0.451 ns at the slow corner (release 1.3's layout, which release 1.4 keeps:
0.497 ns). Sign-off's mean
arrival at the registers is the same at both grades:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean at the registers (ns)
     - ``ring_clk``, mean at the registers (ns)
   * - slow_1p08V_125C
     - 1.414 (release 1.4: 1.444, release 1.2: 1.620)
     - 0.854 (1.214)
   * - typ_1p20V_25C
     - 0.896 (0.919, 1.021)
     - 0.539 (0.790)
   * - fast_1p32V_m40C
     - 0.603 (0.620, 0.679)
     - 0.363 (0.544)

The port budgets count from the mean arrival, so an SoC that moves from release 1.4 or 1.2 balances its
tree again against these figures. ``clk`` reaches the registers 0.030 ns earlier than in release 1.4 at
the slow corner, and ``ring_clk`` 0.360 ns earlier.

Register ring. The four copies are chained ``ring_out`` to ``ring_in`` as before. From the hand-off models
(``make chain-skew RELEASE=1.5``, with the wire between copies left at zero), the next copy's ``ring_clk``
pin may be later or earlier than this copy's by at most:

.. list-table::
   :header-rows: 1

   * - Pair
     - Mode
     - Later, fast corner (ns)
     - Earlier, slow corner (ns)
   * - ``ring_out`` to ``ring_in``, ``ring_clk`` at 25 MHz
     - ``func``
     - 0.758 (release 1.4: 0.696)
     - 37.539 (release 1.4: 37.414)

Release 1.4's figures come from the read-back of its released models on a clean checkout of commit
600131e. ``ring_in`` passes two delay cells
behind its pin buffer, ``sg13g2_dlygate4sd3_1`` and then ``sg13g2_dlygate4sd1_1`` (named
``ring_in_delay`` and a number), so that the first figure stays at least release 1.4's. Without them the
first layout of release 1.5 tolerated 0.443 ns. The SoC must keep the skew between adjacent copies'
``ring_clk`` pins within the first figure at the fast corner, less its wire and its own margins.

Scan. Chains 0 to 6 hold 544 or 545 flops each (release 1.4: 783 or 784) and chain 7 the 131 ``ring_clk``
flops, 3,942 scan flops in all (release 1.4: 5,614). A full scan load takes 545 shifts. There are no
lock-up latches, as in release 1.4.

Power and IR. The grid is release 1.4's in kind for the new outline, and the IR analysis assumes the same
SoC straps. Their crossings with the block's 34 TopMetal1 straps are 238 for VDD and 204 for VSS (release
1.4: 259 each; ``signoff/iru_1_5.power.toml``), since the lower die holds seven VDD straps of the SoC and
six VSS straps. Under the sustained workload at the typical corner:

.. list-table::
   :header-rows: 1

   * - Grade
     - Workload (mW)
     - Idle (mW)
     - Static drop, worse rail
   * - 156.25 MHz, ``clk`` at 6.400 ns
     - 23.31 (release 1.4: 23.98)
     - 3.00 (3.04)
     - 0.071% (0.069%)
   * - 142 MHz, ``clk`` at 7.042 ns
     - 21.20 (release 1.2: 22.26)
     - 2.73 (3.02)
     - 0.065% (0.060%)

Four copies draw 93.3 mW at 156.25 MHz, within the SoC's budget of 100 mW. The metal fill notes above
hold in kind, and release 1.5's GDS densities were not measured.

The block was signed off without fill. At 156.25 MHz the setup margin is +0.310 ns at the slow corner and
the hold margin +0.110 ns at the fast one (release 1.4: +0.302 ns and +0.069 ns). At 142 MHz they are
+0.952 ns and +0.110 ns (release 1.2: +0.453 ns and +0.060 ns).

Release 3.0: the long-range SoC
-------------------------------

Release 3.0 is the macro of the long-range SoC, which places four copies as 4:1 strips between the
decimation chain (north) and the range FFT (south) and runs ``clk`` at 142 MHz. It has release 1.5's ports,
register map, clocks, modes, port budgets, pin plan by edge and order, ring chaining and scan ports, and it
takes chirps of 1,024 samples (*Viborg-IRU interface*, Release 3.0, long chirps). ``make handoff
RELEASE=3.0`` writes its views into ``build/handoff-3.0/`` as for the releases above, with the constraints
of 142 MHz (``releases/3.0/constraints``, ``clk`` at 7.042 ns). The figures below come from its record run
on a clean checkout of commit bf3b528 and the read-back of its views in the same run (*Release 3.0: the
long-chirp derivative*).

Outline and pins. The die is 2,933.28 um wide and 733.32 um tall (2,151,033 um2), 6,111 tracks by 1,746,
so a copy keeps its pins on the SoC's tracks when its origin stands on a multiple of 0.48 um in x and
0.42 um in y. Pin shapes, layers and the order on each edge are release 1.5's. The pins' centres, from the
final DEF:

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Release 3.0
     - Release 1.5
   * - ``in_data[*]``, ``in_last``, ``in_ready``, ``in_valid`` (35 pins)
     - north
     - x 1,619.52 to 1,652.16 um, 0.96 um apart
     - the same
   * - ``clk``, ``rst_n``
     - north
     - x 1,706.88 and 1,773.12 um
     - the same
   * - ``out_*`` (37 pins)
     - south
     - x 1,757.28 to 1,791.84 um, 0.96 um apart
     - the same
   * - ``scan_in[0]`` to ``scan_in[5]``
     - east
     - y 2.10, 2.94, 3.78, 4.62, 5.88, 6.72 um
     - y 2.10 to 5.88 um
   * - ``scan_out[7]``, ``[3]``, ``[5]``, ``[4]``, ``[0]``, ``[2]``, ``[6]``, ``[1]``
     - east
     - y 357.84, 360.36, 364.14, 364.98, 366.66, 367.50, 372.12, 376.32 um
     - y 313.74 to 329.70 um
   * - ``ring_in``, ``scan_en``
     - east
     - y 468.30 and 512.82 um
     - y 410.34 and 449.40 um
   * - ``ring_shift``, ``ring_update``, ``ring_clk``, ``ring_out``, ``ring_rst_n``, ``scan_mode``
     - east
     - y 569.10, 587.58, 590.10, 600.60, 609.42, 621.60 um
     - y 498.54 to 544.74 um
   * - ``scan_in[6]``, ``scan_in[7]``
     - east
     - y 730.38 and 731.22 um
     - y 640.08 and 640.50 um

East pins stand at x 2,932.92 um, the north pins at y 732.96 um and the south pins at y 0.36 um. The
chirp buffers take the north edge from the west end to x 1,599 um and the work banks the south edge to
x 1,737 um, and no pin sits above a macro.

Clocks. The tree starts at the north ``clk`` pin. The SRAMs' branch, rooted on a 16x buffer beside it,
leads the registers' mean arrival by 0.670 ns at the slow corner (release 1.5: 0.451 ns), because the
512x64's read access (6.42 ns at the slow corner with the lightest load) leaves only 0.62 ns of the 7.042 ns
period by the kit's models, less than the uncertainty, the OCV and the register's setup take without a
lead. Sign-off's mean arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``ring_clk`` (ns)
   * - slow_1p08V_125C
     - 1.461 (release 1.5: 1.414)
     - 0.893 (0.854)
   * - typ_1p20V_25C
     - 0.937 (0.896)
     - 0.562 (0.539)
   * - fast_1p32V_m40C
     - 0.630 (0.603)
     - 0.377 (0.363)

Register ring. From the hand-off models (``make chain-skew RELEASE=3.0``, with no wire between copies), the
next copy's ``ring_clk`` may be later than this copy's by at most 0.755 ns at the fast corner (release 1.5:
0.758 ns) and earlier by at most 37.553 ns at the slow corner. ``ring_in`` passes release 1.5's two delay
cells behind its pin buffer.

Scan and spares. Chains 0 to 6 hold 559 or 560 flops each and chain 7 the 131 ``ring_clk`` flops, 4,049
scan flops in all, so a full scan load takes 560 shifts. 40 spare groups of 320 cells stand on the lattice
of release 1.5 (``build/iru-3.0/9_spare_cells.rpt``).

Power and IR. The IR analysis assumes the SoC straps of the releases above, whose crossings with the block's
TopMetal1 straps are 266 for VDD and 273 for VSS (``signoff/iru_3_0.power.toml``). Under the sustained
workload at the typical corner the block draws 25.59 mW (goal 27.0 mW), 11.65 mW of it in the four work-bank
SRAMs, and 2.60 mW idle, and the static drop is 0.070% on the worse rail. Four copies draw 102.4 mW.

The block was signed off without fill, with a setup margin of +0.194 ns at the slow corner and a hold margin
of +0.102 ns at the fast one (release 1.5 at 142 MHz: +0.952 ns and +0.110 ns).
