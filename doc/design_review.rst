Viborg-IRU design review
========================

The plan was reviewed before design work by reviewers who had no part in it and
got only the requirements and the plan. Each worked concrete cases through it
and reported only faults that it could show. A second reading of the plan
added cases S1 to S5. Every finding below is fixed in *Viborg-IRU
specification* or *Viborg-IRU interface*, and none relaxed a requirement. The
last column names the test or run that covers it. Bench runs are those of
*Viborg-IRU verification*.

The RTL change of release 1.1 was reviewed on its own, from the change, the
ring's RTL and the interface. Each case was worked edge by edge and run on a
testbench of the ring alone, with the reset synchronizers wired as in the
block, against the old RTL and the new. That gave E1 to E4, and the testbench
became ``tb/iru_ring_tb.sv`` (``make ring-bench``). The review also worked
ring resets before and after the core's copy during a core reset, updates
every 10 cycles during a long core reset, the fetch with no update, and a
second acknowledge for one request, and found no fault in them.

The RTL change of release 1.2, clock gates in the SRAM wrappers, was reviewed
on its own in the same way, from the change, the RTL and the specification.
Every consumer of the read data was worked cycle by cycle, and the new RTL was
run against release 1.1's at the ports and at every macro access over all
twelve bench runs, also with the read data replaced by other values or by X
in every cycle but the one after a read, from a random start, and with
``scan_en`` raised at random. The ports matched in every case. That gave P1
to P4. The review also worked resets in the middle of a chirp, the shared
chirp buffer port of writer and core, scan shift through the eight chains of
a 1.2 netlist, and the timing of the gates' enables on a trial layout (at
least 2.29 ns of setup slack at the slow corner), and found no fault in them.
It did not run equivalence between the two releases' RTL.

The plan of release 1.4's metal-only change of the gap flag was read against
the locked bench, the ECO machinery of release 1.1, the model's case writer
and the RTL of the FFT engine and the output stage before the change was
made, which gave F1 to F5. F6 and F7 come from the change itself, from the
model's cases and from the change file. Equivalence of release 1.4's routed
netlist with its RTL is sign-off's ``equiv`` check; no equivalence was run
between the two releases' RTL, since they differ by design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first forward stage paired samples ``2w`` and ``2w+1`` of one word,
       so the transform was the DFT of the bit-reversed chirp and a tone spread
       over about 100 bins.
     - high
     - The first stage reads words ``w`` and ``w+128`` on alternate cycles and
       pairs ``n`` with ``n+256``. Forward is natural in, bit-reversed out, and
       the inverse the reverse.
     - model test against a floating-point DFT on single tones; bench run
       ``arithmetic`` (tones with known kept bins)
   * - R2
     - Read as even and odd, the bank mapping put both operands of 2,048 of
       2,304 butterflies into one single-port bank, doubling the iteration.
     - high
     - Bank is the XOR of all nine index bits, word is ``i[8:1]``.
     - RTL assertion that no bank sees two accesses in one cycle;
       ``FIGURE iteration_cycles`` in run ``settings``
   * - R3
     - One settings copy and one gap list served two chirps in flight, so a
       ring update or a burst in the arriving chirp changed the chirp being
       processed.
     - high
     - Each chirp buffer has its own settings and gap list, taken at the
       chirp's first sample.
     - bench run ``ring`` (updates during arrival and processing, bursts in the
       arriving chirp)
   * - R4
     - The core copied an unsynchronized 61-bit bus up to 29,500 cycles after
       the update, and a reset of either domain could count as an update.
     - high
     - Request and acknowledge handshake with a staging register, updates
       ignored while busy, resets send no request.
     - bench runs ``ring``, ``reset_core`` and ``reset_ring``; sign-off
       crossings check
   * - R5
     - With the average held during hits and no way out, an abrupt strong
       target made every later chirp one whole gap.
     - medium
     - The average is frozen during hits and reloaded on the 64th hit in a row;
       after reset it starts from the first sample.
     - bench run ``detector`` (step to a strong tone over several chirps)
   * - R6
     - Back-to-back samples collided with backward rewrites, a hit at sample
       511 left rewrites pending when processing began, and a rewrite of a
       sample still in the pairing register was lost.
     - medium
     - ``in_ready`` is low while a rewrite or pair write is pending, a buffer
       is handed over only when closed, and the pairing register is cleared in
       place.
     - bench run ``fast_input`` (hits at 0, 1, 510 and 511, guard 15)
   * - R7
     - A chirp with every sample at a corner of the Q1.15 square reaches
       46,339 LSB in a forward stage, and a 16-bit word wraps.
     - medium
     - Every butterfly output is rounded half to even and saturated, in both
       directions.
     - model test and bench run ``arithmetic`` with that chirp
   * - R8
     - SRAM input hold (about 0.85 ns slow, 0.35 ns fast) exceeds a flip-flop's
       clock-to-output on about 450 pins.
     - medium
     - SRAM clock pins on an early branch of the tree, delay cells for the
       rest, budgeted at 1,000 cells and 16,000 um2.
     - hold reports at the SRAM inputs at both corners after the clock tree
       and after routing, with the delay-cell count (run record of the SRAM
       clock branch)
   * - R9
     - The iteration budget closed with no spare pipeline stage.
     - medium
     - Budget ``4,609 + 18 L + K + 2`` with ``L = 8`` as a hard limit.
     - ``FIGURE iteration_cycles`` at every K of 63 in run ``settings``; the
       turnaround L stated from the RTL
   * - S1
     - With the average following the burst, a 30-sample burst of 10,000 over
       an average of 1,000 stopped being a hit after six samples, and the rest
       of the burst stayed in the data.
     - high
     - The average is frozen during hits, so the whole burst is one gap.
     - model test of that case; bench run ``detector``
   * - S2
     - A ring request raised while the core was in reset, or a core fetch
       raised while the ring was in reset, was taken as the edge detector's
       starting level and never answered.
     - high
     - Four-phase level handshakes that start from 0; a request still high
       after a reset is served.
     - bench runs ``reset_core`` (update while the core is in reset) and
       ``reset_ring`` (core fetch while the ring is in reset)
   * - S3
     - A core reset in mid-chirp left the writer misaligned with the upstream
       chirps, with no rule for recovery.
     - medium
     - ``in_last`` always ends a chirp; a short chirp is zero-filled and
       flagged, and input after a missing ``in_last`` is discarded through the
       next one.
     - bench runs ``reset_core`` and ``framing``
   * - S4
     - A ring reset during a transfer changed the holding register while the
       core copied it, so the core could take reset values or a mix of bits.
     - medium
     - The holding register has no asynchronous reset and takes its reset
       values three ``ring_clk`` edges after the request has dropped.
     - bench run ``reset_ring`` (ring reset after an update); bench run
       ``reset_race``, which asserts the ring reset and then the core reset at
       each ``ring_clk`` edge from a taken update until the handshake is idle,
       at four phases against ``clk``, and checks that the next chirp runs
       with wholly the old or wholly the new settings
   * - S5
     - With ``threshold_floor = 0`` and a zero first sample, the average stayed
       at 0 and every chirp became one gap.
     - medium
     - The 64-hit reload lifts the average from zero.
     - model test of that case; bench run ``detector``
   * - E1
     - An update whose copy fell inside a core reset left ``staging_valid``
       low, so the fetch after the release ran a second handshake and an
       update at the 11th ``ring_clk`` edge after the release was ignored. In
       the ring testbench release 1.0 ignored it at 73 of 640 release points,
       all 1.6 to 39.6 ns after the update edge.
     - medium
     - The core copies on every cycle of a request, so a transfer still under
       way at the release serves as the fetch. No release point from 20 ns
       before the update edge to 300 ns after it ignored an update at edge 10
       or 11.
     - bench run ``reset_core``, edge 11 judged strictly with the release at
       11 points of an update's handshake; ``make eco-bench`` on both
       releases' routed netlists; ``make ring-bench`` sweep ``release``, which
       release 1.0's ring fails
   * - E2
     - The first form of the change cleared the copy term with
       ``staging_valid``, which the core reset clears asynchronously, so a core
       reset could move the staging clock gate's enable between ``clk`` edges
       (0.1 ns before one in the ring testbench). The gate's latch could then go
       metastable and leave a mix of bits in staging during the reset, which
       the reload at the rise of ``staging_valid`` hides at the ports.
     - low
     - The copy term is the synchronized request alone, which reloads the
       same holding value on every cycle of a request.
     - ``make ring-bench`` sweep ``assert``, which fails on the first form
       (a kept bad input) at 227 of 501 core resets; the enable's cone after
       synthesis (``make spare-cone``). A zero-delay testbench cannot show the
       latch itself.
   * - E3
     - A ring reset 5 to 20 ns after a core release, while an update's
       transfer is under way, leaves the update in the core, where release
       1.0 mostly fetched the reset values. Either is a whole value, and the
       core was released first at the ports.
     - low
     - *Viborg-IRU interface* states it under the ring reset.
     - ``make ring-bench`` sweep ``ringreset``, which takes either whole
       value; no run of the block's bench hits it
   * - E4
     - S4 again: a ring reset at each ``ring_clk`` edge after a taken update,
       against the core's copy, now that the core copies until the request
       falls. The gap from the last staging load to the next change of the
       holding register shrinks.
     - none
     - No change. The request reaches the core at most 28 ns after the ring
       reset clears it, and the holding register changes more than 80 ns
       after it, so at least 52 ns remain. The ring testbench saw no mixed
       value, and at least 66.5 ns from a staging load to the next change.
     - bench run ``reset_race`` and its core-reset twin; ``make ring-bench``
       sweep ``s4``
   * - P1
     - The first form of the read data gate took its enable from the access
       flag of the wrapper's own cycle, so the register loaded at the edge at
       which the macro was read, one edge before its data, and every output
       sample came one word late.
     - high
     - The enable is the read flag registered once more (``read_q``), so the
       register loads at the edge after the read (a read requested in cycle
       t is used in cycle t + 3).
     - all twelve bench runs; the first form failed all twelve
   * - P2
     - The specification still listed the clock gates without the SRAM
       wrappers, and the work banks with a mask register.
     - low
     - *Viborg-IRU specification* corrected.
     - none needed
   * - P3
     - A gate on the output register that opens only when a sample is due
       would hold ``out_data`` while ``out_valid`` is low. The present enable,
       drawn as a mutant, would then change a port in cycles that the bench
       does not judge, and survive.
     - low
     - Not made. The output register keeps its gate and enable.
     - sign-off's mutants check (28 of 30 and 19 of 20 caught)
   * - P4
     - Hold into the SRAMs' input pins stays the tightest in the block, at
       0.075 ns on chirp buffer 0's ``A_DIN[2]`` at the fast corner of a trial
       layout, because the registers behind the new gates still launch into
       the SRAM branch's early clock.
     - low
     - Hold repair with its 0.1 ns margin, as before.
     - sign-off's slack check at both corners
   * - F1
     - The locked bench reads ``tests/cases/NAME.txt`` from the project's root,
       so release 1.4's cases could reach it only by changing the locked
       bench or the locked cases.
     - high
     - The patch of release 1.4 gives the copy of the bench a ``+cases=``
       setting (``tests/cases`` by default), and 1.4's cases are written
       into the copy's own folder. The locked files stay as they are.
     - sign-off's ``lock`` check (18 locked files) and ``bench`` check of
       release 1.4 with its own cases; ``make cases-1.4``
   * - F2
     - The ECO stage, ``make eco-case``, ``make spare-cone``, ``make
       eco-bench`` and ``make eco-timing`` were release 1.1's own, and the
       lists keyed by release (test-mode bench in the landing check, the
       wire-junction rule, the checks after sign-off, the idle
       configuration) had no entry for 1.4, so moving the default to 1.4
       would have dropped them.
     - medium
     - Each change has its own base and change file; release 1.4 has its own
       cone, bad-input, failing-case and timing targets and an entry in every
       list, and 1.1's targets stay as they are.
     - ``make signoff RELEASE=1.1`` on a clean checkout (its release checks
       unchanged) and ``make signoff`` of release 1.4 with its release checks
   * - F3
     - The case writer's own check that a chirp with ``iterations`` 0 passes
       through with no repaired sample would have rejected release 1.4's
       cases.
     - medium
     - The check follows each release's flag rule, which the reference model
       holds as an option.
     - the model's tests for both rules; ``make cases-1.4`` (release 1.3's
       cases written again byte for byte)
   * - F4
     - Release 1.4's routed netlist exists only after the change, so the
       failing case cannot first be seen on it.
     - low
     - The failing case runs first on both releases' RTL, then on both
       routed netlists. The layout change was made before the RTL runs were
       recorded, so the plan's order stands in the target only (*Release 1.4: the gap flag in bypassed chirps, made in metal*).
     - ``make eco-bench-1.4`` (68 mismatches on release 1.3's RTL and routed
       netlist, none on release 1.4's)
   * - F5
     - The term ``merge && read_gap`` that forms the flag also selects the
       repaired data (``merged_low``, ``merged_high``). Taking ``merge`` out of
       that term would give a bypassed chirp's gap samples stale data of the
       work bank in place of zero.
     - high
     - The select keeps its term. The flag gets logic of its own: in the RTL
       the word's flags are the gap flags alone; in the layout the word
       store's pins move to the gap flags and to their inverted forms from
       two spare cells, and the nand2 that forms the term still drives the
       select.
     - bench run ``settings`` with release 1.4's cases (chirp 0 and the added
       bypassed chirp, data compared sample by sample) on the RTL and in
       sign-off's gate simulation; sign-off's ``equiv`` check
   * - F6
     - With the word's flags taken from the gap flags alone, a flagged chirp
       would leave with ``out_repaired`` 1 on its gap samples.
     - high
     - The output register takes the flag only for a word that is not
       flagged; in the layout a spare nand2 forms the stored word's overflow
       bit and a spare mux2 joins it to the word-available term at the flag
       register's input gate, on nets of Metal1 to Metal3 alone.
     - the flagged chirp with more than 8 gaps added to bench run
       ``settings``; ``make eco-bench-1.4``
   * - F7
     - ``spare_32_nor`` works as an inverter only while its input B stays on
       ``spare_32_tie0_out``, so that tie net now drives a functional pin.
     - low
     - Not changed. *Viborg-IRU integration notes* (Spare cells) says that a
       later change must leave that net and its tie cell in place.
     - none needed

Release 2.0, the 2:1 derivative
-------------------------------

The plan of release 2.0 (*Viborg-IRU architecture plan*, Release 2.0 plan: a 2:1 derivative for a column of
instances) was read, by reading only, against the locked limits, the floorplan, pin, grid, clock-tree and scan
scripts, the project's floorplan and read-back checks, the port constraints and the Makefile's release
machinery before the work began. That reading gave D1 to D5 and the lesser points L1 to L3, each fixed in the
plan
(*Viborg-IRU design review of the architecture plan*, Review of the release 2.0 plan). G1 to G5 come from the derivative's
own work: its first layouts, its sign-off runs and its scan chain report. G5 is a weakness that stays open.
No RTL change was made: the derivative is release 1.4's RTL, synthesized afresh.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With the floorplan script's rounding, release 1.3's cell area and the macros, a 2:1 die at 51%
       start utilization is 1,995.84 x 997.92 um (1,991,689 um2), over the locked die-area goal of
       1,980,000 um2, while the floorplan check's band of 51% to 53% passes it.
     - high
     - The die is sized at 52%. The floorplan stage stops on a die over the goal and reports the cell
       area that the goal leaves at 52% (611,623 um2 with scan); the derivative's floorplan check holds
       the die area to the goal as well as the band.
     - floorplan check (``die area``, ``start utilization``, ``outline``) in ``make ci RELEASE=2.0`` and
       ``make signoff-floorplan``; its bad input, a die 5% wider (``make floorplan-cases``); sign-off's
       ``goals`` check (``die_area_um2``)
   * - D2
     - The flow, checks and constraints that releases 1.3 and 1.4 build from were written for the 4:1
       strip (aspect, macro rows, pin sides, the SRAM clock root, the feed points from the base layout),
       so changing ``flow/`` in place would change the scripts of both releases and their rebuilt DEFs.
     - high
     - Releases 1.3 and 1.4 build from their own copy under ``releases/1.3`` (flow, checks,
       constraints, and their settings in ``signoff/iru_1_3.common.toml``). The derivative has its own
       settings, scripts and check expectations in ``flow/``: 2:1, the die area, four pin sides, chained
       pins at equal x, macros N or FS, in the floorplan check and the hand-off read-back.
     - a clean rebuild of releases 1.3 and 1.4 from the copy (both final DEFs byte for byte the released
       ones); ``make signoff RELEASE=1.0`` to ``1.4`` on one clean checkout with their record checks;
       each new expectation's bad input (``make floorplan-cases``, ``make handoff-readback``)
   * - D3
     - A work bank turned to R90 or R270 so that its pins face a west-to-east flow has its upright Metal4
       supply bars parallel to the Metal5 straps, so only the few that a strap overlaps get a via.
     - high
     - Every SRAM keeps N or FS with its pin edge facing north or south into the band of logic; the flow
       is served by where the macros stand along x.
     - floorplan check (``macro orientations N or FS``, each macro's own orientation) and its bad input,
       work bank 2 turned to W; sign-off's ``macros`` and ``grid`` checks
   * - D4
     - The SRAM clock branch's root stood on the core's top row at the clock pin's x. With ``clk`` in the
       middle of the west edge that is outside the core and about 480 um north of the pin, and the stage
       only trimmed a lead that was too long.
     - medium
     - The root stands beside the west ``clk`` pin on the core's first sites at the pin's height. The
       stage stops, after writing its report, when the lead ends outside its plan of 0.5 ns by more than
       0.05 ns in either direction.
     - ``11_clock_tree.rpt`` of the recorded run (lead 0.503 ns after three delay buffers); the stage's
       bad input, a plan of 0.9 ns that the branch cannot reach (``make clock-lead-case``: lead 0.823 ns,
       the stage stops and writes no database)
   * - D5
     - ``scan_out[i]`` meets the next instance's ``scan_in[i]`` by a wire, both ports have a minimum delay
       of 0.0 ns, and the hand-off models covered ``func`` only, so shift-mode hold between two instances
       rested on their skew staying below about 0.2 ns at the fast corner, with no model to show it.
     - high
     - A lock-up latch (``sg13g2_dllrq_1``, reset tied inactive) on the chain's clock ahead of each
       ``scan_out[i]``, open while the clock is low; the hand-off adds the ``shift`` mode's timing models
       at three corners, whose scan outputs are timed from the falling edge; the integration notes give
       the skew that ``ring_out`` to ``ring_in`` and each chained scan pair tolerate.
     - floorplan check (``lock-up latches``: last flop, latch, mux, clock and select of each chain);
       ``make scan-shift`` in lock-up mode (each bit still standing 1 ns after the next edge) and its bad
       input, chain 3's latch passed by; ``make handoff-readback`` (shift models against the block's own
       shift timing at three corners)
   * - L1
     - Release 1.4's patched RTL and bench copy is made only for ``RELEASE=1.4``, in a folder that its rule
       deletes and remakes.
     - low
     - Release 2.0 makes its own copy the same way under ``build/iru-2.0/src``, named by
       ``design_2_0.json``.
     - sign-off's ``design``, ``bench``, ``rtl`` and ``equiv`` checks of ``iru-2.0``
   * - L2
     - The IR feed points of a release that is not a new layout come from release 1.0's DEF.
     - low
     - Release 2.0 is a new layout: its feed points come from its own final DEF
       (``signoff/iru_2_0.power.toml``).
     - sign-off's ``ir`` check of ``iru-2.0``
   * - L3
     - The scan chains were cut into bands that start and end at the east end, where 1.3's scan pins
       stand; with ``scan_in`` on the north edge and ``scan_out`` on the south they would end with a hop
       across the block.
     - medium
     - The chains are cut anew: the macro-free east end into one riser a core chain under its pins, the
       rest into one stripe a core chain walked west and back east, each chain from the top of its riser
       down through its stripe to the bottom. The ring's chain walks its fenced registers from north to
       south.
     - the scan chain report (hops at both ends, in the record); floorplan check (``scan chains``)
   * - G1
     - A lock-up latch alone ahead of ``scan_out`` would launch at the falling edge in ``func`` too, about
       0.4 ns past the port's 2.8 ns budget at 6.400 ns (worked by hand from the insertion delay and the
       latch's delay).
     - medium
     - A mux (``sg13g2_mux2_1``) passes the latch by while ``scan_en`` is low, so in ``func`` the port
       follows the chain's last flop as before and the latch times only in ``shift``.
     - sign-off's ``slack`` check in both modes; the ``func`` models' rising-edge arcs and the ``shift``
       models' falling-edge arcs of ``scan_out`` (``make handoff-readback``)
   * - G2
     - Unfenced, the placer drew the ring's ring_clk registers west along the north band toward the
       settings' users (x from 60 to 1,690 um), so chain 7 ran 5,366 um between its flops and ended
       1,961 um from ``scan_out[7]``.
     - medium
     - The ring's ring_clk registers and clock gates are fenced in a 36 um strip east of the macro rows,
       from the north edge to the south edge.
     - the scan chain report: chain 7 runs 1,679 um between its flops, 26 um from ``scan_in[7]``
   * - G3
     - The lock-up cells' nets first took their cells' names (``scan_lockup_0`` for a latch and its
       output), and sign-off's netlist reader stopped on them: ``rtl``, ``equiv``, ``structure``,
       ``crossings``, ``power``, ``ir`` and ``gatesim`` ended in errors, and 13 nets had no parasitics.
     - high
     - The nets are named apart from the cells (``scan_lockup_q_N``, ``scan_lockup_hi_N``,
       ``scan_lockup_out_N``).
     - the next sign-off run, where all of those checks passed
   * - G4
     - With the stripes given to the risers from west to east, the southernmost stripe's chain had no
       riser below it and ended 484 um from its ``scan_out``.
     - low
     - The northernmost and southernmost stripes go to the two westmost risers.
     - the scan chain report: the longest end hop of a core chain is 312 um
   * - G5
     - The ends of the chains still hop: the core chains start 157 to 213 um from their ``scan_in`` and
       end 172 to 312 um from their ``scan_out`` (along x and y), since the east end's top and bottom rows hold no flop,
       and chain 7 ends 389 um from ``scan_out[7]``, since the ring's registers reach no lower than
       370 um in their fence; ``ring_out``'s own wire runs the same way.
     - low
     - Open: the hops are wires of the 25 MHz shift and ring paths, repaired for slew and timed in
       both modes; pulling flops into the corners was not tried.
     - sign-off's ``slack`` and ``electrical`` checks in ``shift``; ``make scan-shift``

Release 2.1, area recovery of the 2:1 derivative
------------------------------------------------

The plan of release 2.1 (*Viborg-IRU architecture plan*, Release 2.1 plan: area recovery of the 2:1
derivative) was read, by reading only, against the sorter, the sorting element, the engine's sort stage,
scatter and turnarounds, the floorplan's sizing and the release 2.0 records before the work began. That
reading gave A1, A2 and the lesser points L4 to L6, each fixed in the plan (*Viborg-IRU design review of the
architecture plan*, Review of the release 2.1 plan). H1 to H6 come from release 2.1's own work: its first
layouts, its sign-off runs, its hand-off figures and its targeted mutants. H2 is a weakness that stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Without the scatter, the first inverse stage would issue in the cycle after the last forward
       write, while element k settles only k + 2 cycles after the last pair entered. With K of 4, bin 511
       the strongest in the last pair and bin 0 fifth, the lookup would still find bin 0 in element 3 and
       keep five bins. Dropping the wait would also move every port 72 cycles earlier at the reset
       settings.
     - high
     - The first inverse stage issues once the sorter has announced rank K - 1, K + 2 cycles after the
       last forward write as in release 2.0 (at once for K of 0). The sorter's clock stays on and its
       indices as they settled until the first inverse stage hands over. The lookup sits in the read
       pipeline two cycles after issue, four cycles after element K - 1 settles. The sorter asserts that
       no lookup comes while a counted element still has a bin coming in or holds none
       (``lookup_after_settling``), and the engine that the first inverse stage issues only after rank
       K - 1 (``lookup_after_kept_ranks``).
     - the model case ``kept_edges`` (strongest bin in the last pair, bin 0 or 256 at rank K, with K of 4
       and 17) as an extra bench of ``iru-2.1``; ``make port-compare`` (every output port against release
       2.0's at every edge on the 12 bench runs and ``kept_edges``) and its two bad inputs, an engine one
       cycle early, which only the ports show (``FAIL first difference``, clk edge 15962), and one without
       the wait, which fires ``lookup_after_settling`` and mismatches on chirp 0
   * - A2
     - By the floorplan script's sizing, 523,000 um2 of cells give 1,800,253 um2 at 52% but 1,843,430 um2
       at 51%, and the project's settings kept the die bound at 1,980,000 um2, so the floorplan stage and
       its check would pass a die over 1,810,000 um2.
     - high
     - The die is sized at 52%. The bound of 1,810,000 um2 is in release 2.1's settings, the floorplan
       stage stops on a larger die, and the floorplan check holds the die and the setting to it. The stage
       reports the largest cell area whose rounded die stays within the bound (523,457 um2 with scan).
     - floorplan check (``die area``, ``setting die_area_goal``) in ``make ci RELEASE=2.1`` and ``make
       signoff-floorplan``; its bad input, a die 10% wider (``FAIL die area 1,810,626 um2``, ``make
       floorplan-cases``); sign-off's ``goals`` check (``die_area_um2`` at most 1,810,000)
   * - L4
     - Hold delay cells could look like a lever of the area recovery.
     - low
     - They are not one: they come after the clock tree, so neither the synthesis figure nor the die
       sizing counts them, and removing them would spend the fast corner's hold margin.
     - the area report by unit from the synthesized netlist (``make area-report``), which has no delay
       cell
   * - L5
     - Releases 1.3, 1.4 and 2.0 build from ``rtl/`` (1.4 and 2.0 through release 1.4's patch, whose hunk
       lies beside the scatter), so changing ``rtl/`` would change their rebuilt layouts.
     - medium
     - Release 2.1's RTL is its own copy under ``rtl_2_1/`` with release 1.4's change in it, and its bench
       copy takes only the testbench's part of the patch. Release 2.0's flow and checks are kept under
       ``releases/2.0``.
     - a clean rebuild of release 2.0 from its copy (final DEF byte for byte the released one); the
       re-check of releases 1.0 to 2.0 on one clean checkout with their record checks
   * - L6
     - The first synthesis's sizing rule for ``K_MAX`` could be read as applying to an area recovery.
     - low
     - ``K_MAX`` stays 17, since it is part of the function at the ports (K above it acts as 17).
     - sign-off's ``design`` and ``bench`` checks (iteration 4,754 cycles); ``make port-compare``
   * - H1
     - With ``kept_edges`` as a thirteenth run of the design's bench, sign-off's ``design`` check failed
       (``bench/runs: 13 runs (at most 12)``).
     - low
     - ``kept_edges`` runs as an extra bench of ``iru-2.1`` (for coverage and mutants) and in the
       project's own port comparison and targeted mutants, which a release run does not drop.
     - sign-off's ``design`` check; ``make port-compare``; ``make changed-mutants``
   * - H2
     - With the risers ending at the core's east edge, as in release 2.0, the column east of the macro
       rows, 136 um wide with the ring's fence in it, held no core flop beyond x 1,722 um, so the middle
       chains ran from their pins to their stripes in one hop (up to 822 um in and 830 um out).
     - low
     - The risers end at the macro rows' east end, where the core flops stop, one a chain in the order of
       their pins. The core chains now start 298 to 311 um from ``scan_in`` and end 301 to 365 um from
       ``scan_out``, against 157 to 213 um and 172 to 312 um in release 2.0; chain 7 ends 218 um from
       ``scan_out[7]`` (2.0: 389 um). Open: the pins stand at least 48 um east of the nearest riser.
     - the scan chain report in the record; sign-off's ``slack`` and ``electrical`` checks in ``shift``;
       ``make scan-shift``
   * - H3
     - On the routed wires the fast corner's hold into the SRAMs' data pins came out about 60 ps below the
       repair's estimate, +0.032 ns at sign-off against release 2.0's +0.036 ns, and the butterfly's
       product paths about 0.1 ns slower than on the global routes.
     - medium
     - A scripted ECO stage on the routed database (``flow/14_hold_eco.tcl``) extracts the wires,
       repairs setup to 0.3 ns and then hold to 0.07 ns, and routes the touched nets again.
     - the ECO stage's report and the final stage's figures; sign-off's ``slack`` check
   * - H4
     - The targeted mutant with bit 15 of the sort key stuck at 0 survived every run, since no case had a
       forward bin of magnitude 32,768 or more against weaker kept bins.
     - medium
     - ``kept_edges`` has two more chirps with such a bin (34,000 with K of 4, 32,769 with K of 17), and
       the model checks that a key without bit 15 changes their kept sets.
     - ``make changed-mutants`` (27 of 27 caught) and its bad input, an equivalent mutant, which must
       survive
   * - H5
     - In the smaller die the ``ring_clk`` tree reaches the ring's registers later (0.408 ns mean at the fast
       corner against 0.384 ns), and ``ring_out`` to the next ``ring_in`` tolerated 0.435 ns of skew at the
       fast corner, below release 2.0's 0.481 ns.
     - medium
     - The ECO stage puts a delay cell (``ring_in_delay``, ``sg13g2_dlygate4sd1_1``) behind ``ring_in``'s
       pin buffer: 0.517 ns. ``ring_in``'s setup keeps over 38 ns of its 40 ns period at the slow corner.
     - ``make chain-skew RELEASE=2.1`` and its bad input, a read-back without ``ring_in``'s fast hold line
   * - H6
     - The stage geometry registers' implicit else cannot be reached, since their clock is gated by
       start or stage_end. With the scatter gone the branch count fell, so this one branch, which release
       2.0 also leaves, took branch coverage from 99.8% to 99.6%.
     - low
     - The branch is excluded in ``iru-2.1`` with its reason.
     - sign-off's ``coverage`` check

Release 1.5, area recovery of the four-channel product
------------------------------------------------------

The plan of release 1.5 (*Viborg-IRU architecture plan*, Release 1.5 plan: area recovery of the four-channel
product) was read, by reading only, against the 4:1 flow of releases 1.3 and 1.4, the Makefile's release
machinery and the constraints that releases 2.0 and 2.1 share before the work began. That reading gave P1 to P3 and the lesser points L7 to L9, each fixed in the plan (*Viborg-IRU design
review of the architecture plan*, Review of the release 1.5 plan). Q1 to Q4 come from release 1.5's own work:
its coverage, its second grade, its port comparison and its first layout's ring skew. Q1 is a weakness that stays open, and so is the part of
L8 that no fix was applied to. No RTL change was made: release 1.5 builds from release 2.1's RTL as it is.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The 4:1 flow of releases 1.3 and 1.4 keeps release 1.1's die (2,812.32 x 703.08 um) and pins, and its
       floorplan stage takes the kept die. Release 1.5's netlist would get release 1.4's die of 1,977,286 um2,
       over the bound, at about 43.5% start utilization. The pin script would place the north pins at y
       702.72 um on a 642.60 um die, and the ring and scan pins at x 2,811.96 um on a 2,570.40 um die. That
       flow also has no die bound, no ECO stage on the routed database and no stop on a short SRAM clock
       lead, and any edit to it changes the stages of releases 1.3 and 1.4.
     - high
     - Release 1.5 has its own flow under ``releases/1.5/flow``, begun from release 1.3's without the kept
       die and the kept pins. Its settings hold ``die_area_goal`` at 1,700,000 um2, and the floorplan stage
       sizes the die at 52% of release 1.5's netlist with scan, stops on a die over the goal and reports the
       largest cell area whose rounded die stays within it. The pin plan is generated from release 1.4's pins
       (``make pin-plan``) and keeps each edge's order. The north and south groups start one halo east of
       their macro rows at release 1.4's pitch of 0.96 um, the east pins keep release 1.4's heights scaled to
       the new die height, and the pin stage stops on a pin that has no place or lies off its edge. From
       release 2.1's flow come the SRAM clock lead held to its plan of 0.5 ns within 0.05 ns in both
       directions, the ECO stage on the routed database and the rerouting of wire junctions. Release 1.4's
       metal-only ECO scripts are not carried, and ``releases/1.3`` is not changed.
     - floorplan check (``die area``, ``setting die_area_goal``, pin order on each edge) in ``make ci`` and
       ``make signoff-floorplan``; its four bad inputs (``make floorplan-cases``): a die 5% wider (``FAIL
       outline 2698.92 x 642.60 um, 4.200:1`` and ``FAIL die area 1,734,326 um2``), ``in_valid`` 5 um below
       the north edge (``FAIL north pins``), ``in_data[0]`` moved 3.36 um east (``FAIL north pin order``,
       ``in_data[10]`` where the plan has ``in_data[0]``) and work bank 2 turned to W (``FAIL`` on
       ``u_work_bank2.u_macro``, W where FS is wanted); ``make clock-lead-case``; sign-off's ``goals`` check
       (``die_area_um2`` at most 1,700,000); the clean rebuild of releases 1.3 and 1.4 on a clean checkout of
       35a536f, with both final DEFs byte for byte the released ones
   * - P2
     - The Makefile's lists keyed by release go empty without a word for a release that has no entry.
       ``make signoff RELEASE=1.5`` would run none of release 1.4's ring, test-mode, wire-junction or case
       checks and no power breakdown, and its IR feed points would come from release 1.0's layout. With the
       default moved to 1.5, the landing check would lose the test-mode testbench.
     - high
     - Every list keyed by release (``NEW_LAYOUT``, ``SOURCE_COPY``, ``HOLD_ECO``, ``COLUMN``,
       ``FLOORPLAN_CASES``, ``CI_CHECKS``, ``RELEASE_CHECKS``, ``AFTER_SIGNOFF``, ``IDLE_CONFIG``,
       ``FROZEN_START``, ``CHAIN_SKEW``) has an entry for every release from 1.0 to 2.1 and for 1.5, and a
       release missing from one stops make with ``release X has no entry in the Makefile's list KEY_*``.
       Release 1.5's feed points come from its own final DEF (``signoff/iru_1_5.power.toml``). The landing
       check runs ``make ci`` for 1.5, the default, and for 1.4, 2.0 and 2.1.
     - ``make release-lists-case`` in ``make ci`` (``make -n RELEASE=1.5 UNLIST=AFTER_SIGNOFF signoff`` must
       stop with that message); sign-off's ``ir`` check of ``iru-1.5``; ``make signoff RELEASE=1.5`` with
       its release checks
   * - P3
     - Moving release 2.1's constraints into a folder of its own would take release 2.0's away: release 2.0
       builds from ``constraints/``, and ``signoff/iru.common.toml``, which ``iru-2.0`` and ``iru-2.1``
       include, names ``constraints/iru_func.sdc`` and ``constraints/iru_shift.sdc``.
     - medium
     - Nothing moves. Release 1.5 has its own folder with its own copies of the constraints
       (``releases/1.5/constraints`` at 156.25 MHz, ``releases/1.5/constraints_142`` at 142 MHz).
     - the re-check of releases 1.0 to 2.1 on one clean checkout of 35a536f
   * - L7
     - Release 1.4 had no figure for the skew that ``ring_out`` to the next ``ring_in`` tolerates, so release
       1.5's figure had nothing to be held against.
     - medium
     - The figure was measured first from release 1.4's released models, read back from its hand-off in the
       re-check: the next instance's ``ring_clk`` may be later by at most 0.696 ns at the fast corner (1.126
       typical, 1.916 slow) and earlier by at most 39.041 ns (38.446 typical, 37.414 slow). For 1.4 and 1.5
       the figure takes ``ring_out`` to ``ring_in`` in ``func`` only, since the four-channel SoC chains the
       rings but not the scan chains.
     - ``make chain-skew RELEASE=1.5`` (0.758 ns at the fast corner in the record run on a clean checkout of bd85898) and its bad input, a read-back without the fast
       corner's hold line of ``ring_in``
   * - L8
     - The plan took release 2.1's loss of sorter loop slack (+0.403 ns against release 2.0's +0.856 ns
       after detailed placement, slow corner, ideal clocks) to come from the chain lying in the band beside
       the engine. As stated that does not hold: release 2.1's elements stand closer together (mean register
       spread 62 um against 103 um) and their neighbour wires cost the same (0.66 against 0.68 ns). Of the
       0.453 ns, 0.246 ns is the kept-set lookup, whose compares the placer puts between each element and the
       engine, so that the far end of the chain drives loads up to 435 um away (97 fF). Another 0.224 ns is in
       the netlist, where synthesis built release 2.1's compare as a ripple of 18 ``a221oi`` cells.
     - low
     - No fix. In release 1.5's 4:1 die the chain folds east through the macro-free end (99.2% of the
       elements' registers east of the macro rows), the farthest held-bin load is 239 um (61.7 fF at most),
       and the worst loop slack after placement is +0.672 ns (release 1.4: +0.812 ns). The loop does not bind,
       and no timing exception names the sorter. Open: the rest of the gap to release 1.4 is the synthesized
       compare.
     - ``make sorter-loop`` and its bad input, a DEF with no sorter cell; the loop figures in release 1.5's
       run record
   * - L9
     - The integration notes had no section for release 1.5, whose pin coordinates, die and chain skew
       differ from release 1.4's.
     - low
     - A section on release 1.5 gives what changed for the SoC.
     - *Viborg-IRU integration notes*, Release 1.5
   * - Q1
     - Release 2.1's exclusion text ``end else if (stage_end) begin`` matches lines 184 and 248 of
       ``iru_fft_engine.sv``, which read the same, and leaves out three points, two of them reached.
       Sign-off's exclusion matches the text of a line, and it reports the unreachable arm (the implicit else
       of the stage geometry registers' update) under line 248, the line of its if. Texts that name the line
       (``iru_fft_engine.sv:248``, ``:248``) or the kind (``else``, a tab and the text) matched no point. An
       explicit empty else with a comment of its own, tried in a scratch copy of the RTL, was still reported
       at line 248 and added an uncovered line, so it was dropped.
     - low
     - Release 1.5 has no exclusion and leaves out no point. Open: the target of one point left out is not
       met. It would need line 248's text to differ from line 184's in an RTL copy of release 1.5's own,
       which would leave out both arms of line 248, and that was not done.
     - sign-off's ``coverage`` check, which lists the arm as the one unreached branch point
       (100% of lines and 99.8% of branches, 504 of 505 with the arm at line 248 unreached, and 99.6%
       of branches by the design's own bench alone, in the record run on a clean checkout of bd85898)
   * - Q2
     - The 142 MHz grade signs off release 1.5's layout as it is, so its runs use release 1.5's build folder,
       and its check reports, logs, verification, hand-off and sign-off run would land on those of the
       156.25 MHz grade.
     - low
     - ``GRADE=142``, which make takes with ``RELEASE=1.5`` only, reads the layout from ``build/iru-1.5`` and
       keeps its reports and logs in ``build/iru-1.5/grade_142``, its verification in
       ``build/verif-1.5-142``, its hand-off in ``build/handoff-1.5-142`` and its sign-off run in
       ``build/backend/signoff-1.5-142``, so both grades' sign-offs can run side by side on one build.
     - ``make signoff RELEASE=1.5 GRADE=142`` on release 1.5's build (``SIGNOFF PASS iru-1.5-142``, 29 checks passed, in the record run on a clean checkout of bd85898)
   * - Q3
     - The first difference of ``make port-compare``'s early-engine bad input moves with the clock: it comes
       at ``clk`` edge 15962 at 6.400 ns and at 15894 at 7.042 ns, so one expected edge would fail the check
       at the other grade.
     - low
     - The expected edge is set per grade.
     - ``make port-compare RELEASE=1.5`` with and without ``GRADE=142``
   * - Q4
     - On release 1.5's first layout ``ring_out`` to the next ``ring_in`` tolerated 0.443 ns of skew at the
       fast corner (1.158 ns slow), against release 1.4's 0.696 ns, so four chained rings would have had less
       room for the SoC's ``ring_clk`` tree than with release 1.4.
     - medium
     - The ECO stage puts two delay cells (``sg13g2_dlygate4sd3_1``, then ``sg13g2_dlygate4sd1_1``) behind
       ``ring_in``'s pin buffer, named in the settings as ``ring_in_delay_cells``; the stage stops if a cell
       does not end up alone behind the one before it.
     - ``make chain-skew RELEASE=1.5`` (0.758 ns at the fast corner in the record run on a clean checkout of bd85898)

Release 3.0, the long-chirp derivative
--------------------------------------

The plan of release 3.0 (*Viborg-IRU architecture plan*, Release 3.0 plan: a long-chirp derivative with
512-word memories) was read, by reading only, against the kit's SRAM Liberty files, release 1.5's flow,
clock-tree stage, records and power breakdown, the model, the benches and the Makefile before the work
began. The die sizing (2,963.52 x 740.88 um for 478,000 um2 of cells with scan at 52%, a ceiling of about
508,900 um2 under the bound of 2,250,000 um2), the macro area (619,084 um2), the band between the macro rows
(335.5 um), the iteration (``10,383 + K`` cycles), a chirp's processing (about 53,040 cycles against 58,165
of arrival), the bank mapping on ten-bit indices, the first forward stage and the Liberty access times were
recomputed and agree. The reading gave M1 to M3 and the lesser points L10 and L11, each fixed in the plan
(*Viborg-IRU design review of the architecture plan*, Review of the release 3.0 plan). No target of the
specification was relaxed. The derivations are in *Viborg-IRU specification*, Release 3.0, the long-chirp
derivative.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan scaled release 1.5's power goal of 24.0 mW by cell area, but the work banks set the figure.
       Release 1.5 at 142 MHz spends 7.51 mW of its 21.20 mW in the work-bank SRAMs. At 1,024 samples the
       banks make 204,800 accesses per chirp in 59,000 cycles against 92,160 in 29,500 (1.11 times the
       rate), at 36.0 pJ a read and 42.3 pJ a write against 26.0 and 33.4 pJ, so the banks alone take about
       11.0 mW. The workload comes to about 24.7 mW with nothing else changed and about 25.8 mW with the
       engine's longer busy time and the added cells, and the goal of 24.0 mW would fail.
     - high
     - The goal is derived from the macros' access energies and duty and set at 27.0 mW in release 3.0's
       locked limits. A power run on the first routed netlist, ahead of the ECO stage, checks the estimate
       before closure, since sign-off's power check refuses the placed database (its extraction finds no
       routed net).
     - ``make early-power``, with its breakdown by unit against the estimate;
       sign-off's ``goals`` check (``power_mw`` at most 27.0 under the sustained workload at the typical
       corner); ``make idle-power``. Result on bf3b528: 25.58 mW before the ECO stage, 25.59 mW at
       sign-off with 11.65 mW in the work-bank SRAMs, 2.60 mW idle (*Release 3.0: the long-chirp
       derivative*)
   * - M2
     - Release 1.5's clock-tree stage can only add buffers ahead of the SRAM branch, which shortens the
       lead, and it stops when the lead ends more than 0.05 ns from its plan. Its unbuffered branch gave
       0.676 ns (the recorded clock-lead case), so a plan of 0.8 ns stops the stage. With release 1.5's
       lead of 0.5 ns, its routed read endpoint (+0.826 ns at 6.400 ns with a lead of 0.451 ns), scaled to
       7.042 ns and the 512x64's access, gives about +0.19 ns. That is under the ECO stage's setup margin
       of 0.3 ns, on endpoints that have no logic to repair.
     - medium
     - The lead is planned at 0.65 ns within 0.05 ns in both directions, which gives about +0.35 ns on
       the reads. If release 3.0's unbuffered branch gives less than 0.60 ns, the branch is made faster
       (its root moved or driven harder) and the plan is not lowered. The read data's hold at the fast
       corner bounds the lead at about 2.0 ns. Open: at the low end of the band the estimate is +0.30 ns,
       no more than the ECO margin.
     - the clock-tree stage's stop outside 0.60 to 0.70 ns and its kept bad input, a plan of 0.9 ns, on
       which the stage must stop and write no database (``make clock-lead-case``); ``make sram-paths`` on
       the routed layout (setup of the read endpoints at the slow corner, hold of the read data at the fast
       corner); sign-off's ``slack`` check. Result on bf3b528: an 8x root gave 0.584 ns in a first trial,
       so the root is a 16x buffer, and the lead is 0.670 ns with no buffer ahead of the branch; the read
       endpoints have +0.361 ns and more at the slow corner and their hold +1.888 ns and more at the fast
       corner
   * - M3
     - The Makefile builds the cases of releases 1.4, 2.0, 2.1 and 1.5 by running the model's case writer,
       and the model and the twiddle script fixed 512 points at module level. A chirp-length parameter
       therefore changes files that four released builds run, and a slip would change their cases
       without a message. Release 1.5 also runs the test-mode testbench as an extra bench, the only bench
       that kills the ring's reset-bypass mutant, and it expects ``out_last`` on sample 511, so on release
       3.0's RTL it fails.
     - high
     - The model takes the chirp length as a parameter only under a byte-equal check: at 512 points every
       released case file and the committed twiddle ROM are written again and held to sums made from
       release 1.5's model. Release 3.0 has 1,024-sample copies of the top-level and test-mode testbenches
       under ``tb_3_0/``, and shares the ring's testbench, which knows no chirp length.
     - ``make model-512`` and its kept bad input, release 1.4's ``workload`` written at 1,024 points, which
       must fail on that file alone; ``make bench-test-mode RELEASE=3.0`` and its bad input, the ring
       synchronizer with its bypass stuck at 0; sign-off's ``bench`` check of ``iru-3.0``; a clean rebuild
       of releases 1.0 to 2.1 and 1.5 with their final DEFs unchanged. Result: all 24 outputs equal to
       their sums after the bad input failed on its one file; the test-mode copy failed on the patched RTL
       and passed on release 3.0's; the re-check is in *Release 3.0: the long-chirp derivative*
   * - L10
     - The width of the macro-free east end, through which the sorting chain folds, was not yet stated for
       the 512-word macros. The work-bank row is the longer of the two rows and sets it.
     - low
     - It is stated as about 1,216 um wide (the core's 2,943.36 um less the work-bank row's 1,727.04 um).
     - the floorplan stage's report; ``make sorter-loop`` after placement and the sorter loop on the
       routed layout
   * - L11
     - The iteration budget of 10,700 cycles had no stated origin.
     - low
     - It is stated as the 512-sample budget of 4,800 cycles scaled by the butterfly count (10,240 of
       4,608), which gives 10,667, against an iteration of 10,400 cycles at ``K_MAX``.
     - ``FIGURE iteration_cycles`` in run ``settings`` (at most 10,700 in the testbench) and
       ``FIGURE chirp_cycles`` in run ``workload`` (below 59,000); sign-off's ``goals`` check
       (``bench_iteration_cycles``, ``bench_chirp_cycles``)
