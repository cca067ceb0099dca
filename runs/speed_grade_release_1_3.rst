Release 1.3: the 156.25 MHz grade
=================================

Release 1.3 is the block with ``clk`` at 6.400 ns, on release 1.2's footprint and pins. This record
starts from release 1.2's RTL laid out at the new clock, then gives each change with its reason and
its figures.

Release 1.2's RTL at 6.400 ns
-----------------------------

The measurement build is commit 88f64f4: release 1.2's RTL, flow and floorplan plan with release
1.3's constraints (``clk`` at 6.400 ns, crossings and reset paths bounded by 6.4 ns). Synthesis at
the new clock gives 32,254 cells and 517,809 um2 (release 1.2: 31,230 and 507,497 um2), 599,478 um2
with scan, so the start utilization is 51.78% on the kept die. Sign-off's slack and power checks
(``signoff run signoff/iru_156mhz.toml --only slack,power``) on its routed layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 7.042 ns (4f930d3)
     - Release 1.2's RTL at 6.400 ns
   * - setup slack, func slow (ns)
     - +0.453
     - +0.223
   * - setup slack, shift slow (ns)
     - +2.715
     - +2.407
   * - hold slack, worst corner (ns)
     - +0.060
     - +0.054
   * - ``power_mw``
     - 22.256
     - 25.182
   * - internal / switching (mW)
     - 17.156 / 5.092
     - 19.341 / 5.832
   * - clock / sequential / combinational / macro (mW)
     - 3.335 / 7.695 / 3.688 / 7.539
     - 4.020 / 8.489 / 4.388 / 8.285
   * - workload run (ns) and energy (nJ)
     - 1,852,736 and 41,235
     - 1,684,531 and 42,419

Timing closes with release 1.2's structure: no endpoint fails at any corner or mode. Power misses
the goal of 25.0 mW by 0.18 mW. Release 1.2's power scaled by the clock alone (7.042/6.4) would be
24.49 mW; the rest comes from two lines of the breakdown below.

Endpoints by path class
~~~~~~~~~~~~~~~~~~~~~~~

``make path-classes`` lists every setup endpoint of ``func`` at the slow corner with OCV and the
uncertainties, with its worst path, and sums them by path class (``scripts/path_classes.py``). Near
means a slack from 0 to 0.5 ns. After detailed placement the clocks are ideal and the wires
estimated, so the SRAM read data, which the routed layout times against the SRAM branch's early
clock, lies near there and not after routing.

.. list-table:: Routed, sign-off's slow-corner parasitics (11,982 endpoints)
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Near
     - Worst (ns)
     - Worst path
   * - resets
     - 357
     - 0
     - 0
     - +3.641
     - ``u_core_reset_sync.stages[1]`` to ``g_element[12].u_element.out_valid[0]/RESET_B``
   * - SRAM read data
     - 256
     - 0
     - 0
     - +0.814
     - ``u_chirp_buffer0.u_macro/A_DOUT[22]`` to ``u_chirp_buffer0.read_data[22]``
   * - SRAM inputs
     - 450
     - 0
     - 0
     - +3.648
     - ``u_chirp_buffer0.write_q`` to ``u_chirp_buffer0.u_macro/A_WEN``
   * - clock gate enables
     - 25
     - 0
     - 0
     - +0.967
     - ``u_writer.index[1]`` to ``u_writer.u_pair_gate.u_gate/GATE``
   * - sorter decision loop
     - 5,775
     - 0
     - 0
     - +0.693
     - ``g_element[16].u_element.held_bin[32]`` to ``g_element[16].u_element.held_bin[3]``
   * - sorter entry
     - 236
     - 0
     - 2
     - +0.420
     - ``u_butterfly.y[16]`` to ``u_sorter.entry_bin[114]``
   * - sorter read-out
     - 89
     - 0
     - 0
     - +0.738
     - ``u_sorter.read_rank[4]`` to ``u_sorter.kept_index[4]``
   * - butterfly stages
     - 668
     - 0
     - 29
     - +0.222
     - ``u_butterfly.cosine_q[2]`` to ``u_butterfly.product_re_q[33]``
   * - twiddle ROM
     - 67
     - 0
     - 0
     - +0.873
     - ``u_engine.twiddle_index[2]`` to ``u_twiddle_rom.twiddle_cos[6]``
   * - engine addresses and work bank write data
     - 1,152
     - 0
     - 0
     - +0.907
     - ``u_engine.butterfly_index[48]`` to ``u_work_bank1.write_data_q[7]``
   * - burst detector
     - 138
     - 0
     - 0
     - +0.542
     - ``u_detector.average[4]`` to ``u_detector.average[20]``
   * - chirp writer and buffers
     - 1,595
     - 0
     - 0
     - +0.735
     - ``u_writer.index[1]`` to ``u_writer.write_address[4]``
   * - output
     - 628
     - 0
     - 0
     - +1.448
     - ``u_output.write_pointer[0]`` to ``u_output.store_data[110]``
   * - ring and its synchronizers
     - 327
     - 0
     - 0
     - +4.947
     - ``u_ring.staging_valid`` to ``u_ring.staging_valid``
   * - sequencer and sorter control
     - 56
     - 0
     - 0
     - +1.549
     - ``u_engine.butterfly_valid[1]`` to ``u_sequencer.command_keep[1]``
   * - ports
     - 163
     - 0
     - 0
     - +0.606
     - ``in_valid`` to ``u_writer.g_buffer[0].u_buffer_gate.u_gate/GATE``

.. list-table:: After detailed placement, ideal clocks (11,974 endpoints)
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Near
     - Worst (ns)
     - Worst path
   * - SRAM read data
     - 256
     - 0
     - 256
     - +0.300
     - ``u_chirp_buffer0.u_macro/A_DOUT[33]`` to ``u_chirp_buffer0.read_data[33]``
   * - butterfly stages
     - 668
     - 0
     - 12
     - +0.401
     - ``u_butterfly.factor_re_q[4]`` to ``u_butterfly.product_re_q[32]``
   * - burst detector
     - 141
     - 0
     - 0
     - +0.526
     - ``u_detector.average[4]`` to ``u_detector.average[20]``
   * - sorter decision loop
     - 5,831
     - 0
     - 0
     - +0.660
     - ``g_element[16].u_element.held_bin[32]`` to ``g_element[16].u_element.held_bin[14]``
   * - sorter entry
     - 239
     - 0
     - 0
     - +0.712
     - ``u_butterfly.y[0]`` to ``u_sorter.entry_bin[114]``
   * - chirp writer and buffers
     - 1,607
     - 0
     - 0
     - +0.798
     - ``u_writer.index[0]`` to ``u_writer.write_address[6]``
   * - ports
     - 147
     - 0
     - 0
     - +0.844
     - ``out_ready`` to ``u_output.reserved[2]``
   * - sorter read-out
     - 93
     - 0
     - 0
     - +0.882
     - ``u_sorter.read_rank[3]`` to ``u_sorter.kept_index[6]``
   * - engine addresses and work bank write data
     - 1,295
     - 0
     - 0
     - +1.138
     - ``u_sequencer.current`` to ``u_engine.read_gap[0]``
   * - clock gate enables
     - 25
     - 0
     - 0
     - +1.507
     - ``u_writer.index[0]`` to ``u_writer.u_pair_gate.u_gate/GATE``

The placed table was taken before the resets and the twiddle ROM had classes of their own, so those
endpoints count there under the ring and the engine. The classes not listed at placement (SRAM
inputs, output, ring, sequencer) have more than 1.3 ns of slack.

The sorting element's loop, the mission's known bound, has 0.69 ns to spare at 6.400 ns after
routing. The worst class is the butterfly's product stage (two 17-bit products and their sum in one
cycle) at +0.222 ns, with 29 endpoints within 0.5 ns; release 1.2's worst path at 7.042 ns,
``butterfly_index`` to ``write_data_q``, has +0.907 ns here. No class calls for a register, so no
stage is added and the engine's turnaround L stays 7.

Power at 6.400 ns
~~~~~~~~~~~~~~~~~

``make power-breakdown`` on the same run gives ``runs/power/release_1_3_measure_workload.rst``.
Against release 1.2 at 7.042 ns scaled by the clock ratio (1.100):

.. list-table::
   :header-rows: 1

   * - Line of the breakdown
     - Release 1.2, scaled to 6.4 ns (mW)
     - Release 1.2's RTL at 6.4 ns (mW)
     - Difference (mW)
   * - FFT engine, logic
     - 3.057
     - 3.429
     - +0.372
   * - FFT engine, flip-flops
     - 4.699
     - 4.763
     - +0.064
   * - clock tree
     - 3.562
     - 3.911
     - +0.349
   * - work banks (SRAMs 8.262 mW)
     - 10.064
     - 10.024
     - -0.040
   * - every other unit
     - 3.107
     - 3.055
     - -0.052

The engine's logic grew because synthesis at 6.4 ns sizes the butterfly's product stage harder
(1,024 cells more). The clock tree at 6.4 ns has 50 ``sg13g2_buf_16``, 338 ``sg13g2_buf_8`` and 507
``sg13g2_buf_4`` (release 1.2: 40, 280 and 555), and its insertion delay at the slow corner is 1.442 ns
(release 1.2: 1.630 ns). The tree builder aims at the same slew at the registers (83.6 ps) in both, so
no setting of the tree was changed for this.

Two lines of the register table in the same breakdown show power that buys nothing. Each register's
internal and switching power, summed by register name from ``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Power (mW)
     - Per flip-flop, internal / switching (uW)
     - Loaded
   * - ``u_engine.held_word``, ``u_engine.held_high``
     - 96
     - 0.388
     - 4.03 / 0.02
     - only while the first stage reads the chirp, but clocked by the engine clock through a hold mux
       whenever the engine runs (duty 0.74)
   * - ``u_engine`` pass settings and stage geometry (``readout``, ``inverse``, ``stage``, ``merge``,
       ``keep``, ``keep_any``, ``final_rank``, ``first_stage``, ``sort_stage``, ``last_stage``,
       ``span``, ``below``, ``twiddle_shift``, ``source_pair``)
     - 45
     - 0.270
     - 6.00 / 0.00
     - only as a pass or a stage starts, but on the ungated clock

Their switching power is near zero, so almost all of it is clock power into registers that hold.

The changes
-----------

Both changes answer the register lines above, and each was laid out on its own first, with the flow
unchanged, and judged by sign-off's slack and power checks (``--only slack,power``) on the routed
trial. Function, cycle counts and the engine's turnaround L stay as they were, so the bench's figures
do not move.

.. list-table::
   :header-rows: 1

   * - Change (commit)
     - Line of the breakdown
     - Setup, func slow (ns)
     - Hold (ns)
     - ``power_mw``
     - Against the goal of 25.0 mW
   * - none: release 1.2's RTL (88f64f4)
     -
     - +0.223
     - +0.054
     - 25.182
     - 0.182 over
   * - clock gates on the first stage's held word and held high half (2125404)
     - ``held_word``, ``held_high``: 96 flip-flops, 0.388 mW
     - +0.185
     - +0.079
     - 24.003
     - 0.997 under
   * - and a clock gate on the pass settings and stage geometry (3968691)
     - 45 flip-flops on the ungated clock, 0.270 mW
     - +0.302
     - +0.069
     - 23.972
     - 1.028 under

The held word and its high half now load through two gates whose enables are the first stage's
arriving read (``read_valid`` and not ``read_readout`` at the read latency) split by
``read_second``, in place of a hold mux on the engine clock. The pass settings and stage geometry,
which change only when a pass starts or a stage ends, take a gate enabled by ``start`` or
``stage_end``, and keep their priorities, so ``inverse`` and ``stage`` still hold when a pass end and
a stage end come together. Each gate's test enable is ``scan_en``, as for every other gate.

The first change took the engine's flip-flops from 4.76 to 4.45 mW and its logic from 3.43 to
3.30 mW, and the second took the engine's flip-flops to 4.13 mW and those of the block from 8.22 to
7.88 mW. The clock tree moved by
more than either, from 3.91 mW to 3.23 mW and then to 3.39 mW, because each layout builds its tree
anew (909 and then 1,003 buffers). The two changes add three clock gates (35 in all) and no
register. Synthesis gave 31,753 cells after the first change and 32,003 after both (release 1.2's
RTL at 6.4 ns: 32,254).

Setup moved with each trial layout, not with the changes, since neither change touches a path of the
near classes. Release 1.2's RTL has +0.222 ns on the butterfly's product stage, and both trials keep
the same path near the top: the sorting element's loop stays above +0.6 ns in each.

A routing fault that sign-off found
-----------------------------------

The first whole sign-off run of the second trial's layout (``make signoff`` on commit 3968691) failed
its parasitics check at every corner::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 37749 loaded nets have no or partial parasitics (unrouted or open?): net6211

LVS passed on the same layout, and the flow's own extraction joins all nine pins of ``net6211``. In
sign-off's SPEF the resistor network of the net reaches eight pins, and the ninth (``_30669_/A``)
hangs on a node of its own. OpenROAD reads every path of a routed net from the DEF as a wire of its
own, so extraction joins the paths at their end points. On Metal2 at (964.80, 191.10) um, four
segments of ``net6211`` and a ``Via1`` meet, and extraction left the segment that runs up to
``_30669_`` off. The same layout has two more points where five wire items meet (three segments and
two vias) on ``_01542_`` and ``_20274_``, which extraction joined, and no earlier layout of the block
(releases 1.0 to 1.2, the measurement and the first trial) has a point of four segments and a via.

Detailed routing (``flow/14_detail_route.tcl``) now lists the nets with such a point
(``flow/checks/wire_junctions.py`` on a DEF written for it), removes their wires and routes them
again, up to three rounds. On this layout one round rerouted ``net6211`` alone, and the router gave
it another shape. Sign-off's parasitics, slack, power, antenna, routing and electrical checks on that
layout (``--only``) then passed with the same slack and power to the last digit (+0.302 ns, 23.972 mW).
``make wire-junctions`` holds the final layout to the rule and fails first on its kept bad input,
``net6211``'s old wiring (``tests/cases/wire_junction.def``).

Release 1.3 as recorded
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 6a61899, with an empty
``HOME``, gave ``SIGNOFF PASS iru-1.3: 30 passed`` with nothing pending and ``lock``, ``frozen`` and the
goals (``power_mw`` at most 25.0, die area, ``chirp_cycles`` and ``iteration_cycles``) among the
passing checks, and the project's own checks passed in the same run (hand-off read-back 599 checks,
scan shift, four-state runs, ring testbench, test-mode testbench, wire junctions, floorplan). The
run took 35 minutes on eight threads.

.. list-table:: Setup and hold slack at every corner and mode (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.2 at 7.042 ns
     - Setup, release 1.2's RTL at 6.4 ns
     - Setup, release 1.3
     - Hold, release 1.3
   * - func, slow_1p08V_125C
     - +0.453
     - +0.223
     - +0.302
     - +0.240
   * - func, typ_1p20V_25C
     -
     - +1.691
     - +1.858
     - +0.134
   * - func, fast_1p32V_m40C
     -
     - +2.298
     - +2.406
     - +0.069
   * - shift, slow_1p08V_125C
     - +2.715
     - +2.407
     - +2.131
     - +0.240
   * - shift, typ_1p20V_25C
     -
     - +3.918
     - +3.741
     - +0.134
   * - shift, fast_1p32V_m40C
     -
     - +4.773
     - +4.653
     - +0.069

Sign-off's worst setup slack at 6.400 ns is +0.302 ns, on the butterfly's product stage
(``u_butterfly.factor_re_q[8]`` to ``u_butterfly.product_im_q[26]``). The flow's timer, with the same
constraints at a shorter period and sign-off's slow-corner SPEF of this layout, gives +0.002 ns at
6.10 ns and -0.048 ns at 6.05 ns, so the layout meets about 6.10 ns (164 MHz) at the slow corner.
That figure comes from the project's timer, not from a sign-off run at that period.

.. list-table:: Routed endpoints by path class, release 1.3 (``make path-classes``, 11,985 endpoints)
   :header-rows: 1

   * - Class
     - Endpoints
     - Near (0 to 0.5 ns)
     - Worst (ns)
     - Before (ns)
     - Worst path
   * - butterfly stages
     - 668
     - 25
     - +0.302
     - +0.222
     - ``u_butterfly.factor_re_q[8]`` to ``u_butterfly.product_im_q[26]``
   * - sorter entry
     - 236
     - 0
     - +0.560
     - +0.420
     - ``u_butterfly.y[2]`` to ``u_sorter.entry_bin[114]``
   * - burst detector
     - 138
     - 0
     - +0.585
     - +0.542
     - ``u_detector.magnitude_q[0]`` to ``u_detector.average[20]``
   * - engine addresses and work bank write data
     - 1,152
     - 0
     - +0.591
     - +0.907
     - ``u_engine.butterfly_index[48]`` to ``u_work_bank3.write_data_q[10]``
   * - sorter decision loop
     - 5,773
     - 0
     - +0.638
     - +0.693
     - ``g_element[1].u_element.out_bin[33]`` to ``g_element[2].u_element.held_bin[32]``
   * - clock gate enables
     - 28
     - 0
     - +0.755
     - +0.967
     - ``u_writer.index[2]`` to ``u_writer.u_pair_gate.u_gate/GATE``
   * - chirp writer and buffers
     - 1,590
     - 0
     - +0.766
     - +0.735
     - ``u_writer.guard[0]`` to ``u_writer.write_address[5]``
   * - SRAM read data
     - 256
     - 0
     - +0.862
     - +0.814
     - ``u_chirp_buffer0.u_macro/A_DOUT[19]`` to ``u_chirp_buffer0.read_data[19]``
   * - ports
     - 169
     - 0
     - +0.895
     - +0.606
     - ``out_ready`` to ``u_output.stored[2]``
   * - sorter read-out
     - 93
     - 0
     - +0.958
     - +0.738
     - ``u_sorter.read_rank[3]`` to ``u_sorter.kept_index[8]``
   * - twiddle ROM
     - 67
     - 0
     - +1.116
     - +0.873
     - ``u_engine.twiddle_index[2]`` to ``u_twiddle_rom.twiddle_sin[3]``
   * - output, sequencer, SRAM inputs, resets, ring
     - 1,838
     - 0
     - +1.732
     - +1.448
     - ``u_output.read_pointer[0]`` to ``u_output.out_data[8]``

No endpoint fails. After detailed placement with ideal clocks the same build has its worst slack,
+0.244 ns, on the butterfly too (``u_butterfly.inverse_q2`` to ``u_butterfly.x[29]``), 39 near
butterfly endpoints and the 256 SRAM read data endpoints near as before, and the sorting element's
loop at +0.812 ns.

Power, energy and idle power at the typical corner (``runs/power/release_1_3_workload.rst`` and
``runs/power/release_1_3_idle.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 7.042 ns
     - Release 1.2's RTL at 6.4 ns
     - Release 1.3
   * - ``power_mw`` (goal of 1.3: at most 25.0)
     - 22.256
     - 25.182
     - 23.972
   * - internal / switching / leakage (mW)
     - 17.156 / 5.092 / 0.009
     - 19.341 / 5.832 / 0.009
     - 18.325 / 5.638 / 0.009
   * - clock / sequential / combinational / macro (mW)
     - 3.335 / 7.695 / 3.688 / 7.539
     - 4.020 / 8.489 / 4.388 / 8.285
     - 3.502 / 7.884 / 4.300 / 8.286
   * - workload run (ns) and its energy (nJ)
     - 1,852,736 and 41,235
     - 1,684,531 and 42,419
     - 1,684,531 and 40,381
   * - idle, last 2,000 cycles of the run (mW)
     - 3.02
     -
     - 3.04

The workload needs 2.1% less energy in release 1.3 than in release 1.2, although it runs 10% faster.
By unit, against release 1.2's RTL at 6.4 ns: FFT engine 8.199 to 7.576 mW, work banks 10.024 to
10.056, sorter and chain 1.559 to 1.524, chirp writer and buffers 0.703 to 0.757, output 0.491 to
0.390, clock tree 3.911 to 3.388 mW. Idle power stays at release 1.2's 3.0 mW at a 10% faster clock:
the engine's idle power falls from 0.470 mW (release 1.2) to 0.220 mW, since its pass settings no
longer take the ungated clock, and the clock tree's rises from 1.553 to 1.717 mW with the clock.

.. list-table:: Size, placement and clock tree
   :header-rows: 1

   * - Figure
     - Release 1.2 at 7.042 ns
     - Release 1.2's RTL at 6.4 ns
     - Release 1.3
   * - cells synthesized (without buffers)
     - 31,230 (30,500)
     - 32,254 (31,432)
     - 32,003 (30,851)
   * - cell area synthesized, with scan (um2)
     - 507,497, 589,100
     - 517,809, 599,478
     - 516,862, 598,525
   * - start / routed utilization
     - 51.24% / 54.3%
     - 51.78% / 55%
     - 51.73% / 54.63%
   * - cells placed, fillers aside; cell area (um2)
     - 36,969; 646,777
     -
     - 37,747; 653,518
   * - hold delay cells at the SRAM inputs
     - 305
     - 312
     - 287
   * - clock gates
     - 32
     - 32
     - 35
   * - clock tree buffers and inverters
     - 924
     - 910
     - 1,003 (47 ``buf_16``, 258 ``buf_8``, 521 ``buf_4``, 138 ``buf_2``, 37 ``buf_1``, 2 ``inv_8``)
   * - ``clk`` insertion delay at the registers, slow (ns)
     - 1.630 (1.530 to 1.688)
     - 1.442 (1.359 to 1.515)
     - 1.447 (1.397 to 1.542)
   * - skew at the registers, slow / fast (ns)
     - 0.158 / 0.051
     - 0.156 / 0.052
     - 0.145 / 0.059
   * - ``clk`` insertion delay at the registers, fast (ns)
     - 0.633
     - 0.564
     - 0.568

The clock tree figures come from ``make clock-report`` on each final database. Sign-off's own mean
arrival at the registers is 1.444 ns slow, 0.919 ns typical and 0.620 ns fast (release 1.2: 1.620,
1.021 and 0.679 ns), so release 1.3's clock reaches its registers 0.18 ns earlier at the slow corner,
and the SoC balances its tree against the new figures (*Viborg-IRU integration notes*). The static IR
drop is 0.069% at 24.0 mW, DRC has no marker (main and extra rules), LVS is clean, the bench gives
``chirp_cycles`` 24,294 and ``iteration_cycles`` 4,754 as before, coverage is 100% of lines and
99.8% of branches, and 29 of 30 and 19 of 20 mutants are caught with the test-mode testbench (28 of
30 and 19 of 20 by the locked bench alone).

What was run and what was not
-----------------------------

* ``ring`` and ``reset_race`` at exactly 6.400 ns, in four-state simulation of the RTL, both ended at
  the watchdog (``watchdog: no progress at cycle 157833`` and ``at cycle 100001``), which is why their
  entries take 6.39 ns. Every other run is at 6.400 ns.
* No RTL change was made for timing, so none of the restructurings of the sorting element, the
  butterfly or the engine's addresses was tried. No layout setting was changed for the faster clock:
  the tree builder aims at the same slew, and repair margins, the SRAM branch's lead and the
  placement settings are those of release 1.2.
* The recorded run drew no mutant on the three new gates' enables. Each gate was forced open in a
  scratch copy of the RTL instead (four-state runs at 6.400 ns): the held word's gate then fails
  ``arithmetic`` (121 mismatching samples) and ``framing``, the held high half's passes all twelve
  runs, so that gate acts as a power-only enable, and the stage gate passes ``arithmetic`` and
  ``framing``. An enable stuck at 0 was not run.
* The shortest period rests on the project's timer at the slow corner in ``func``, not on sign-off.
* The wire junction rule is drawn from one failing net. Why sign-off's extraction splits that shape
  and not the two five-item points beside it was not found, so a later layout could meet another
  shape that it splits; the parasitics check would then fail again.

Earlier releases
----------------

Before the first change for release 1.3, release 1.2 moved to its own copy under ``releases/1.2``
(RTL, design description, flow and constraints), and releases 1.0 and 1.1 to constraints under
``releases/1.1`` (commit 29020c6), so that release 1.3's changes to ``rtl/``, ``flow/`` and
``constraints/`` touch none of them. A rebuild of release 1.2 from its copy gave the final DEF of its
recorded and release runs byte for byte.

On one clean checkout of commit a832fed, with an empty ``HOME``, run one after the other on five
threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Record
     - Time
   * - ``make signoff RELEASE=1.0``
     - ``SIGNOFF PASS iru-1.0: 30 passed``
     - 17 of 17
     - 31 min
   * - ``make signoff RELEASE=1.1``
     - ``SIGNOFF PASS iru-1.1: 31 passed``, ``frozen`` against release 1.0
     - 17 of 17
     - 46 min
   * - ``make signoff RELEASE=1.2``
     - ``SIGNOFF PASS iru-1.2: 31 passed``, ``frozen`` against release 1.1
     - 17 of 17
     - 34 min

Each run's project checks passed too. The final DEFs of releases 1.1 and 1.2 from that checkout equal
those of their release runs byte for byte. Later commits change none of the files under
``releases/``, their configurations or the locked testbench. In the Makefile and ``tools/tools.mk``
they only add targets and a command that release 1.3 alone runs (the test-mode testbench, the wire
junction check, the path-class report's bounds) and name release 1.3's configuration.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of the release commit 9254b76, with an
empty ``HOME``, took 18 minutes on eight threads and gave ``SIGNOFF PASS iru-1.3: 31 passed`` with
nothing open, ``lock``, ``frozen``, the goals (``power_mw`` 23.972 against 25.0) and ``record`` (17 of
17 against the recorded run) among the passing checks. At a release the test-mode testbench does not
count, so coverage is 100% of lines and 99.6% of branches, and 28 of 30 and 19 of 20 mutants are
caught, by the locked testbench alone. DRC ran the main rules only, as it does at a release of over
10,000 cells; the extra rules ran clean in the recorded run on the same layout. The project's checks
passed in the same run.

Status at release
-----------------

Release 1.3 (commit 9254b76, tag ``v1.3``) was replaced by release 1.4, its routed layout with a metal-only
change. Its RTL is frozen at commit 3968691, and release 1.4's RTL is that RTL with
``eco/release_1_4.patch``. ``make signoff RELEASE=1.3`` builds it from ``rtl/`` and ``releases/1.3`` into
``build/iru/`` and signs it off with ``signoff/iru_156mhz.toml`` (``iru-1.3``), which includes the locked
limits of the 156.25 MHz grade, holds the pins, pin order, ports and outline to release 1.2's final layout
in its ``[frozen]`` section and bounds ``power_mw`` at 25.0 mW.

Open at the release:

* Against release 1.2, the clock reaches the registers 0.18 ns earlier at the slow corner, 0.10 ns at the
  typical and 0.06 ns at the fast corner, and release 1.2's arrived 0.12 ns later than release 1.1's. The
  pins and outline stay, so the SoC must balance its clock tree against each release's insertion delay
  (*Viborg-IRU integration notes*).
* With the test-mode testbench two mutants survive (the sorter's lane-0 valid bit and a read enable during
  a chirp-buffer write), and three with the locked testbench alone, which binds at a release.
* The shortest period (about 6.10 ns, from the project's timer), the wire-junction rule and the runs at
  6.39 ns stay open as described above. All of release 1.3's spare cells are free.
