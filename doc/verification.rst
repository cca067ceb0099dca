Viborg-IRU verification
=======================

The block is verified against a bit-exact reference model at chirp level
(``model/``). The model writes each testbench run's stimulus and expected
output into ``tests/cases/``, and the self-checking top-level testbench
(``tb/iru_tb.sv``) drives the ports with that stimulus, with timing of its own
for each run, and compares every output sample and flag bit for bit. The
testbench is written from *Viborg-IRU interface* and this document, not from
the RTL.

Reference model
---------------

``model/iru_model.py`` follows *Viborg-IRU specification*: detector, blanking,
gap list, framing, per-chirp settings, forward transform, keep-K with ties to
the lower bin, scatter, inverse transform, merge, iterations, read-out and
flags. ``model/test_model.py`` checks the fixed-point transform against a
floating-point DFT on single tones and runs in CI. ``model/make_cases.py``
writes the testbench's case files in ``tests/cases/``. ``K_MAX`` is read
from the RTL's top-level parameter, so the cases follow it.

Case files
----------

One file per run, ``tests/cases/NAME.txt``, one record per line, fields
separated by spaces, numbers in hexadecimal without a prefix. Lines that start
with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``S value``
     - 61-bit ring value that must be in force from the next chirp on. The
       testbench shifts it in and pulses ``ring_update`` at a time of its
       choice after the previous chirp's first sample and early enough that the
       update is complete before the next chirp's first sample.
   * - ``C n``
     - chirp ``n`` (decimal, from 0) starts with the next ``I`` record
   * - ``I data last``
     - one input sample: 32-bit data and the ``in_last`` bit
   * - ``X core``
     - the testbench resets the core before offering the next sample
   * - ``X ring``
     - the testbench resets the ring before offering the next sample
   * - ``X nested``
     - the testbench holds the ring in reset for 24 ``ring_clk`` cycles and
       resets and releases the core inside that time
   * - ``U value kind``
     - 61-bit ring value that the testbench updates so that the update meets
       another request, at a point of its choice: a reset of the ring or the
       core that cuts the transfer (``ring``, ``core``), the next chirp's first
       sample (``first``), an update of the settings in force a few cycles
       before (``spacing``), a core reset (``during``), or the release of a
       core reset (``release``)
   * - ``E n``
     - the next 512 ``O`` records are the expected output of chirp ``n``
       (decimal)
   * - ``A n``
     - after the ``E`` block of the chirp that follows a ``U`` record, the
       next 512 ``O`` records are its output had the core kept the settings
       from before the update, that is had the update been cut or ignored
   * - ``O data last repaired overflow``
     - one expected output sample

A ``spacing`` update, and a ``release`` update that follows another one, can
differ from the settings in force only in the bits shifted in between, so its
value is the settings in force shifted by one bit. Records are in input order.
The ``E`` block of a chirp follows the ``I`` record that closes it, which for a
chirp without ``in_last`` on sample 511 is that sample, ahead of the discarded
ones. Samples that the block discards after a missing ``in_last`` come as
``I`` records with no ``C`` record. A chirp cut by ``X core`` has no ``E``
block but keeps its number, and the testbench also drops every chirp that had started before the
reset and whose ``out_last`` it had not yet received.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - eight chirps in a row at one per 29,500 cycles, samples at 2.5 MS/s,
       five iterations with every K at ``K_MAX`` (programmed as 63 or as
       ``K_MAX``), every other chirp with eight gaps at guard 15,
       ``out_ready`` high; prints ``FIGURE chirp_cycles``
   * - ``backpressure``
     - random ``out_ready`` and random input gaps, and ``out_last`` of chirp 1
       held for 12,000 cycles once chirp 2 has arrived
   * - ``fast_input``
     - samples back to back, hits at samples 0, 1, 510 and 511 with guard 15
   * - ``framing``
     - more than eight gaps, ``in_last`` early, late and missing
   * - ``ring``
     - updates during arrival and during processing, back-to-back updates, an
       update edge at 41 points from 120 ns before a chirp's first transfer to
       20 ns after it, second updates at spacings of 4, 5, 9 and 10
       ``ring_clk`` cycles, and a two-cycle update pulse
   * - ``reset_core``
     - core reset in mid-traffic, a sample offered in the first cycle after
       the release, updates during a core reset, and updates at ``ring_clk``
       edges 1 to 14 after the release, eleven of them with the release at
       points of an earlier update's handshake
   * - ``reset_ring``
     - ring reset in mid-traffic and during an update, ring access in the first
       cycles after the release, and a core reset inside a ring reset of 24
       cycles
   * - ``detector``
     - a step to a strong tone over several chirps, long bursts, a floor of 0,
       a multiple of 0 with a floor of 2048, a multiple of 0xFF over a
       full-scale average, and a floor of 65535
   * - ``arithmetic``
     - tones with known kept bins, and the full-scale chirp that overflows a
       forward stage
   * - ``settings``
     - iterations 0, 5, 6 and 7, K of 0 and above ``K_MAX``, then five against
       four iterations at K 63, each chirp sent once the one before has left;
       prints ``FIGURE iteration_cycles``
   * - ``reset_race``
     - a ring reset, then a core reset, at each ``ring_clk`` edge from a taken
       update until the handshake is idle, at four phases of ``ring_clk``
       against ``clk``, with old and new settings that differ in every bit

``chirp_cycles`` is the longest time in ``workload`` from a chirp's last input
sample to its last output sample. ``iteration_cycles`` is the difference
between the latency (last input sample to first output sample) of a chirp with
five iterations and the chirp after it with four, both with every K at 63,
which acts as ``K_MAX``. It comes from ``settings``, where neither chirp waits
for the read-out of the chirp before it.

What every run checks
---------------------

Every run compares each output sample's data, ``out_last``, ``out_repaired``
and ``out_overflow`` with the expected records, requires exactly 512 samples
per chirp with ``out_last`` only on sample 511, and requires data, flags and
``out_valid`` to hold while ``out_valid`` is 1 and ``out_ready`` is 0.
``in_ready`` and ``out_valid`` must be low at every edge of a core reset. After
power-up ``in_ready``, ``out_valid`` and ``scan_out`` may not be X or Z, the
three flags must be 0 while ``out_valid`` is 0, and ``out_data`` is checked for
X or Z only while ``out_valid`` is 1, because the interface leaves it undefined
otherwise. ``ring_out`` must equal bit 0 of the testbench's own copy of the
shift register at every ``ring_clk`` edge, and a 61-bit pattern shifted through
must come back in order. A watchdog ends a run after 100,000 cycles without
progress.

Two bounds of *Viborg-IRU interface*, both under Sample input, are checked in
every run. In mid-chirp, with ``in_valid`` high in every cycle since the
transfer before, a sample must be transferred within the stated number of
cycles of that transfer. The first sample of a chirp, samples discarded after
a missing ``in_last`` and the sample after a reset are not in mid-chirp. After
every core reset ``in_ready`` must rise within the fetch bound, counted from
the later of the two releases, and it may not rise while ``ring_rst_n`` is low
or before the third ``ring_clk`` edge after it rises.

In ``ring``, every taken update is followed by a second ``ring_update`` two to
four ``ring_clk`` cycles later with a different shift register, which must be
ignored. In ``reset_ring`` the testbench shifts at the first edge after the
release and updates at the second, which must both be ignored, shifts at the
third, which must be taken, and updates at the fourth. The ``arithmetic`` run
has a chirp of 18 tones kept at K = 13, so that two swapped ranks change the
kept set.

Requests that meet are placed as follows, and every case prints which settings
the chirp after it had. The run ``ring`` places an update edge against a
chirp's first transfer, from 120 ns before it to 20 ns after it in steps of 3.5
ns, so that every ``clk`` edge of that window falls between two points. The
chirp must have the new settings when the edge comes 100 ns or more before the
transfer and the old ones when it comes after the transfer, and either is
accepted in between. The chirp after it must always have the new settings. For
the second updates the testbench takes the settings in force again, shifts in
one bit at the edge before the second update and updates again, so that a
second update that the ring took late would load the old value. The outcome
follows the spacing table of the interface. In the last of these cases the
settings in force are taken with a two-cycle pulse, whose second cycle must be
ignored, and one bit is shifted in after it, so that a second cycle that the
ring took late would load the shifted value. Each chirp of these cases ends
with 64 full-scale samples, which are hits under either setting and reload the
detector's average at sample 511, so that the next chirp starts from the same
state whichever setting the chirp ran with.

In ``reset_core`` an update during a core reset, released 12 ``ring_clk``
cycles later or right after it, must be in force for the first chirp after
the release. The updates after a release follow the interface's rule for the
first 10 ``ring_clk`` cycles after a release, whatever was under way at the
release, and its spacing table otherwise. In
``reset_ring`` the core is reset and released inside a ring reset of 24
cycles, and the next chirp must run with the reset values. In ``backpressure``
the testbench holds ``out_ready`` low at ``out_last`` of chirp 1 until chirp 2
has arrived and for 12,000 cycles more. Chirp 3 must start before the hold
ends, and the first sample of chirp 2 must follow ``out_last`` in the next
cycle, which shows that chirp 2 was processed during the hold.

In ``workload`` every output sample is compared, no chirp may be dropped, and
no input sample may be held off at all, since ``in_ready`` must be high
whenever a sample comes at the planned rate. Every chirp must take the same
time to its first output, because every chirp runs five iterations at ``K_MAX``
and none writes a word after its last sample (*Viborg-IRU interface*, Sample
output), and the longest processing time must stay below 29,500 cycles. The run
prints one line per chirp (iterations, K, guard, gaps and times), the longest
chirp time, an upper bound on the iteration time (the latency over five
iterations) and the longest input hold-off.

Each case of ``reset_race`` loads the old settings, shifts in the new ones and
pulses ``ring_update`` at an edge chosen so that the reset edge falls at the
wanted phase, then asserts the reset 1 ns after edge ``d`` of that update
(``d`` from 0 to 9). The phases, the time from the reset edge to the next
``clk`` rising edge, are 0.5, 1.5, 3.5 and 5.5 ns, so that at edge 0 a
``clk`` edge falls between the update and the reset in the first phase only. A core reset comes before each ring case, so that the detector starts
afresh. The next chirp is compared with the model's output for both settings,
and the run prints which one it matched. After a ring reset either is
accepted up to 100 ns after the update edge and only the new settings after
that. After a core reset only the new settings are accepted, because the
request is served after the release. A chirp that matches neither (the reset
values, say, or a mix) fails the run. The old and new values are complements,
so any mix differs from both, but it shows in the output only where it moves a
hit or a gap or changes a K in use (``k4`` is used by neither).

Checks beyond the testbench
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it shows
   * - four-state reset check
     - ``make xcheck``
     - starting with every register unknown, no control output (``in_ready``,
       ``out_valid``, ``out_last``, ``out_repaired``, ``out_overflow``,
       ``ring_out``, ``scan_out``) is X or Z from 1,200 cycles after the
       resets on; it must first fail on a copy of the output stage without
       the reset of ``out_valid``
   * - four-state bench
     - ``make bench-four-state``
     - every run of the testbench passes in a four-state simulation with the
       kit's cell and SRAM models, so no unknown value reaches a checked
       output; it must first fail on the same copy of the output stage
   * - scan shift simulation
     - ``make scan-shift``
     - a random pattern comes out of every ``scan_out`` after exactly its
       chain's length on the final netlist; it must first fail on a copy with
       one flop of chain 3 bypassed
   * - register ring testbench
     - ``make ring-bench``
     - the ring and its two reset synchronizers alone, in six sweeps: core
       releases from 20 ns before an update edge to 300 ns after it, ring
       resets around a core release, core resets during a transfer, ring
       resets at every edge of the handshake (S4), updates during a long core
       reset, and the fetch. Holding must be stable at every staging load,
       each request gets one acknowledge, staging equals holding when
       ``staging_valid`` rises, the staging gate's enable changes only at
       ``clk`` edges, and an update at edge 11 after a release is taken. It
       must first fail on release 1.0's ring (sweep ``release``) and on the
       first form of release 1.1's copy term (sweep ``assert``)
   * - test-mode testbench
     - ``make bench-test-mode``
     - with ``scan_mode`` at 1 and ``scan_en`` at 0, the reset synchronizers
       pass both resets through: a settings word shifted in across a ring
       release reads back whole, ``in_ready`` rises at the ``clk`` edge that a
       bypassed core reset gives, resets asserted between edges act at once,
       and a chirp passes in test mode; the same checks with ``scan_mode`` at
       0 show the synchronized behaviour. It must first fail on a copy whose
       ring synchronizer has its bypass stuck at 0
       (``tests/cases/reset_bypass_ring_stuck.patch``)
   * - failing case on the routed netlists
     - ``make eco-bench``
     - ``reset_core`` in gate simulation from a random start: release 1.0's
       netlist must keep the old settings at edge 11 and fail, release 1.1's
       must pass
   * - release 1.4's cases
     - ``make cases-1.4``
     - release 1.3's cases written again by the model equal the locked ones
       byte for byte, and release 1.4's differ from them only in
       ``out_repaired`` 0 to 1 on blanked samples of chirps that carry no
       flag and in the chirps added to ``settings``; it must first fail on a
       copy of 1.4's cases with one flag taken off a repaired chirp
   * - release 1.4's failing case
     - ``make eco-bench-1.4``
     - ``settings`` with release 1.4's cases on the bench copy: release
       1.3's RTL and routed netlist must fail on ``out_repaired`` of chirp
       0's gap samples, release 1.4's must pass
   * - release 1.4's change file and cone
     - ``make eco-case-1.4``, ``make spare-cone-1.4``, ``make eco-timing-1.4``
     - the ECO stage stops at a change file that takes a functional cell for
       a spare and at a splice without the touched nets' wiring; the cone of
       the flag register at synthesis fits the spares within reach, and
       every spare of the change file is a placed spare within reach of the
       cells that it joins (it must first fail at a reach of 20 um); worst
       paths through the moved pins on both releases' final databases
   * - model tests
     - ``python3 -m pytest model``
     - the transform against a floating-point DFT on single tones, rounding,
       saturation, twiddles, gaps, and the detector cases of the design review
   * - power by unit and kind
     - ``make power-breakdown``
     - sign-off's instance power table sums to its ``power_mw``, every
       instance of the final netlist has a row, and each falls into a unit and
       a kind; it must first fail on the table without work bank 0's macro
   * - idle power
     - ``make idle-power``
     - sign-off's power check with the window on the last 2,000 ``clk``
       cycles of the workload run, after the last output and the ring's
       read-back (``signoff/iru_idle.toml``, and ``signoff/iru_1_1_idle.toml``
       for release 1.1)

The sign-off command runs the testbench on the RTL, on the synthesized
netlist and on the final netlist, measures line and branch coverage, and
plants mutants. At RTL freeze the runs reached 100% of lines and branches,
with two points excluded (the ``scan_mode`` bypass of the reset synchronizer,
which only the tester takes), and caught 27 of 30 mutants over all modules and
19 of 20 in control logic. With ``reset_race`` added and ``workload`` made
sustained, the runs of the working tree on top of commit 07548c0 reach the
same figures (``signoff run signoff/iru.toml --only bench,coverage,mutants``),
with 12.7 s of RTL simulation for the twelve runs. Release 1.1's RTL, with the
stricter ``reset_core``, reaches them too in its recorded sign-off
(``runs/eco_release_1_1.rst``): 100% of lines and branches, 90% of all mutants
and 95% of control mutants, with 10.9 s of RTL simulation.

With the requests that meet added, the bench reaches 100% of lines and
branches and catches 27 of 30 and 19 of 20 mutants, with the same four
survivors and 15.9 s of RTL simulation for the twelve runs
(``signoff run signoff/iru.toml -j 4 --only design,bench,coverage,mutants``
on the working tree on top of commit 4c7775b, with the interface corrected as
below).

Release 1.2's RTL, with clock gates in the SRAM wrappers, passes the twelve
runs with the same ``chirp_cycles`` (24,294) and ``iteration_cycles`` (4,754),
reaches 100% of lines and branches with the same two exclusions, and catches
28 of 30 and 19 of 20 mutants, with three of the survivors below (the lane-0
valid bit, the ``scan_mode`` bypass and the read enable during a write), in
its recorded sign-off on a clean checkout of commit 7cf8552
(``runs/power_release_1_2.rst``). A first form of the read data gate, one
edge early, failed all twelve runs (*Viborg-IRU design review*, P1), so a
wrong enable there shows at the ports that the bench checks. A gate forced
open only repeats release 1.1's behaviour, whose extra loads only the macro's
pins see.

The four survivors cannot be seen at the ports in functional operation. A
lane-0 valid bit of sorting element 0 stuck at 1 acts only in cycles without
candidates, and the bin it displaces reaches each element after that element
has been read. The ``scan_mode`` bypass is taken only in test mode. The
engine's clock gate forced open only refreshes registers whose use is
qualified by valid bits. A read enable during a write to chirp buffer 1
returns write-through data that nothing reads.

Release 1.3 at 6.400 ns
-----------------------

Release 1.3's design description gives ``clk`` 6.400 ns, so sign-off runs the
locked testbench, its gate simulations and the power run at that clock, and the
Makefile's own bench targets take the period from the same file. Ten runs take
6.400 ns. ``ring`` and ``reset_race`` take 6.390 ns: their entries carry
``+period_ns=6.39`` ahead of the ``+period_ns=6.4`` that sign-off appends, the
testbench reads the first, and each run's first line states the period that it
took (``iru_tb ring: seed 1, clk 6.390 ns``). At exactly 6.400 ns, 40 ns is 6.25
``clk`` periods, so the ``clk`` edge after a ``ring_clk`` edge falls at only
four phases (0, 1.6, 3.2 and 4.8 ns). ``ring`` then cannot place every update
edge that it aims at against a chirp's first transfer, and ``reset_race`` cannot
reach its phase targets of 0.5, 1.5, 3.5 and 5.5 ns within 0.15 ns, so both end
at the watchdog. The two clocks are asynchronous, and 6.390 ns sweeps every
phase against 40 ns while being no slower than the target. Both runs at exactly
6.400 ns were tried on the RTL in four-state simulation, and both stopped at
the watchdog (``ring`` at cycle 157,833, ``reset_race`` at cycle 100,001).

The register ring's unit testbench (``make ring-bench``) is locked at 7.042 ns
and does not run at 6.400 ns. At 6.400 ns the ring is covered by the block
testbench: ``ring`` and ``reset_race`` at 6.390 ns, and ``reset_core``,
``reset_ring``, ``settings`` and ``workload`` at 6.400 ns. A faster ``clk``
only shortens the core's part of the handshake.

The locked testbench never enters test mode, so the ``scan_mode`` bypass of
the reset synchronizers was a survivor in every release up to 1.2. The
test-mode testbench (``tb/iru_test_mode_tb.sv``) checks the bypass at the ports
(table above) and is an extra bench of the sign-off configurations of
releases 1.3 and 1.4. It is among the locked files, with its bad input
``tests/cases/reset_bypass_ring_stuck.patch``, since the review of release
1.3.
It counts for coverage and mutants in a recorded run but not at a release,
where the locked bench alone binds. It covers the bypass line, so release
1.3's configuration has no coverage exclusion for it; release 1.2's keeps its
exclusion.

Release 1.3's two RTL changes put registers of the engine behind clock gates.
The recorded run drew no mutant on their enables, so each gate was forced
open in a scratch copy of the RTL and run in four-state simulation at
6.400 ns. With the held word's gate open, ``arithmetic`` fails with 121
mismatching samples and ``framing`` fails too, since the held word is then
overwritten by the next read before the first stage has used both halves. With the held high
half's gate open, all twelve runs pass, so no run sees the half's extra
loads, and its gate acts as a power-only enable, as the SRAM wrappers' gates
of release 1.2 do. With the stage gate open,
``arithmetic`` and ``framing`` pass, since its registers' own logic holds
them outside a pass start or a stage end. An enable stuck at 0 would leave
the engine without its first-stage operands or its stage geometry; that was
not run.

In release 1.3's recorded sign-off on a clean checkout of commit 6a61899,
the twelve runs pass at the clocks above with the same ``chirp_cycles``
(24,294) and ``iteration_cycles`` (4,754), and the test-mode testbench
passes. Coverage is 100% of lines and 99.8% of branches, and 29 of 30 mutants
over all modules and 19 of 20 in control logic are caught, the ``scan_mode``
bypass among them. The locked testbench alone, which binds at a release,
catches 28 of 30 and 19 of 20.

Of the other survivors of release 1.2, the lane-0 valid bit of sorting
element 0 stuck at 1 acts only in cycles without candidates, and the bin that
it displaces reaches each element after that element has been read. A read
enable during a write to chirp buffer 1 returns write-through data that
nothing reads. Neither depends on the clock period, and release 1.3 leaves
both modules as they were.

Release 1.4's flag rule
-----------------------

The reference model holds each release's rule for ``out_repaired``
(``FLAG_RULES`` in ``model/iru_model.py``): in releases 1.0 to 1.3 a gap
sample is flagged only in a repaired chirp, from release 1.4 on in every
chirp that is not flagged. ``model/make_cases.py --release 1.4`` writes
release 1.4's cases into its build folder (``build/iru-1.4/src/tests/cases``);
release 1.3's, the default, are the locked ``tests/cases``. The case writer's
own check that a chirp with ``iterations`` 0 passes through follows the
release's rule. Release 1.4's ``settings`` run gains three chirps at its end:
a bypassed chirp with gaps, a repaired chirp and a flagged chirp with more
than 8 gaps. The locked testbench reads only the locked cases, so release
1.4 runs a copy of it whose one change is a ``+cases=`` setting naming the
case folder (``tests/cases`` by default); every run of release 1.4's design
description names its own folder. The model's tests run both rules.

In release 1.4's recorded sign-off on a clean checkout of commit 388a7e0,
the twelve runs pass with 1.4's cases at the clocks above with the same
``chirp_cycles`` (24,294) and ``iteration_cycles`` (4,754), on the RTL and
in gate simulation of the synthesized and final netlists. Coverage is 100%
of lines and 99.8% of branches, and 29 of 30 mutants and 19 of 20 in
control logic are caught, the same survivors as in release 1.3. The failing
case and its figures are in *Release 1.4: the gap flag in bypassed chirps,
made in metal*.

Release 2.0, the 2:1 derivative
-------------------------------

Release 2.0 runs release 1.4's bench copy and cases on its own copy of release
1.4's RTL (``build/iru-2.0/src``), so its functional verification is release
1.4's: in its recorded sign-off on a clean checkout of commit aac08e6 the twelve
runs pass with ``chirp_cycles`` 24,294 and ``iteration_cycles`` 4,754, on the
RTL and in gate simulation of the synthesized and final netlists; coverage is
100% of lines and 99.8% of branches, and 29 of 30 mutants and 19 of 20 in
control logic are caught, with release 1.4's survivors. What the derivative
adds is checked by its own targets, each after a bad input has failed:

* the floorplan check with the 2:1 plan (outline, die area against the goal,
  four pin sides, chained pins at equal x, macros N or FS, lock-up latches),
  on bad inputs made from the run's own placed DEF (``make floorplan-cases``);
* the scan-shift bench in lock-up mode, which checks each bit before the
  edge that follows it and again 1 ns after that edge, on a netlist with a
  flop passed by and on one with chain 3's latch passed by (``make
  scan-shift-case``);
* the clock tree stage's stop on an SRAM branch lead outside its plan, on a
  plan of 0.9 ns (``make clock-lead-case``);
* the hand-off read-back with the shift mode's models, on an abstract with a
  pin off its edge, a chained pin off its partner's x and a TopMetal2
  obstruction (``make handoff-readback``);
* the chained pins' skew tolerance from the models, on a read-back without
  ``ring_in``'s fast hold figure (``make chain-skew``).

The lock-up latches are compared in functional mode only, where the mux passes
them by: sign-off's ``equiv`` and ``rtl`` hold ``scan_en`` and ``scan_mode`` at
0 and leave ``scan_out`` out, and its ``structure`` check allows the eight
latches by name. Their behaviour in shift rests on the scan-shift bench in
zero-delay simulation and on sign-off's ``shift`` timing.

Release 2.1, area recovery of the 2:1 derivative
------------------------------------------------

Release 2.1 runs release 1.4's bench copy and cases on its own RTL (``rtl_2_1/``), whose sorter keeps
magnitude and index only and whose first inverse stage zeroes every bin outside the kept set. The locked
bench compares the outputs with the model bit for bit, but it does not compare their cycles, and no case
of release 1.4 puts a kept bin where a late sorter would show. Release 2.1 therefore adds:

* the model case ``kept_edges``, written by ``model/make_cases.py`` into a case folder of its own
  (``build/iru-2.1/src/tests/cases_2_1``). Its first four chirps put the strongest bin of the first forward
  pass in the last pair (bin 255 or 511) and bin 0 or 256 at rank K, with K of 4 and with K at ``K_MAX``;
  its last two put a forward bin of magnitude 32,768 or more against K weaker bins, so that the sort key's
  bit 15 decides the kept set. The model checks each of these itself. Sign-off takes at most 12 bench runs,
  so the case runs as an extra bench of ``iru-2.1`` and in the two checks below;
* ``make port-compare``, which runs every bench run and ``kept_edges`` on release 2.0's RTL and on release
  2.1's with a monitor bound into ``iru`` (``tests/iru_port_trace.sv``), and requires every output port to
  carry the same value at every edge of ``clk`` and ``ring_clk`` (``scripts/port_compare.py``). Two bad
  copies of the engine must fail first: one that issues the first inverse stage one cycle early, whose data
  stay right because the lookup comes two cycles after issue, so only the ports show it, and one that issues
  it without waiting for the sorter, which fires the assertion below and mismatches on chirp 0;
* the assertions ``lookup_after_settling`` in the sorter (no lookup while a counted element has a bin
  coming in or holds none, that is before element K - 1 has settled) and ``lookup_after_kept_ranks`` in the
  engine (the first inverse stage issues only after rank K - 1 has been announced);
* ``make changed-mutants``, 27 targeted mutants of the changed sorter and engine control
  (``tests/mutants_2_1.tsv``: the lookup's compare, lanes and rank count, the operands' selects, the
  settling wait, the sorter's clear and active, the rank counter, the key and the last forward stage's
  writes), each of which a bench run or ``kept_edges`` must catch, after an equivalent mutant of the lookup
  has survived and failed the check. Eleven are caught by the assertions alone and the rest by mismatches;
* ``make area-report`` and ``make area-compare``, the cell area by unit from the synthesized netlist,
  after two bad inputs have failed (the netlist without one clock gate against its counts, and a cell that
  no unit owns).

In the recorded sign-off on a clean checkout of commit 5ac7062 the twelve runs pass with ``chirp_cycles``
24,294 and ``iteration_cycles`` 4,754, on the RTL and in gate simulation of the synthesized and final
netlists. By the design's bench alone, coverage is 100% of lines and 99.8% of branches, with the stage
registers' unreachable else left out (*Viborg-IRU design review*, H6), and 29 of 30 mutants and 19 of 20 in
control logic are caught, as in release 2.0.

The floorplan check and its bad inputs, the scan-shift benches, the clock tree stage's bad input, the
hand-off read-back and the chain-skew figures are release 2.0's, run on release 2.1's layout; the wide die
of the floorplan case is 10% wider, since a die 5% wider still meets release 2.1's bound.

Release 1.5, area recovery of the four-channel product
------------------------------------------------------

Release 1.5 builds from release 2.1's RTL (``rtl_2_1/``) and runs release 1.4's bench copy and cases on it:
the locked testbench with release 1.4's patch, copied to ``build/iru-1.5/src/tb``, and the cases that
``model/make_cases.py --release 1.4`` writes into ``build/iru-1.5/src/tests/cases``. Release 2.1's
``kept_edges`` case is written into ``build/iru-1.5/src/tests/cases_2_1`` and runs as an extra bench of both
``iru-1.5`` and ``iru-1.5-142``, beside the test-mode testbench. Since release 1.5 reads release 1.4's cases,
it also carries release 1.4's case rule, ``make cases-1.4``.

Release 1.5 replaces release 1.4 on the four-channel SoC, so its ports are compared with release 1.4's and
not with release 2.1's. ``make port-compare RELEASE=1.5`` first checks that both releases' case folders are
the same, then runs every bench run and ``kept_edges`` on release 1.4's RTL with its patch and on release
1.5's, and requires every output port to carry the same value at every edge of ``clk`` and ``ring_clk``. Its
two bad engines are release 2.1's. The engine one cycle early must fail with its first difference at ``clk``
edge 15962 at 6.400 ns and at edge 15894 at 7.042 ns (*Viborg-IRU design review*, Q3), and the engine that
does not wait for the sorter must fire ``lookup_after_settling`` and mismatch on chirp 0. With ``GRADE=142``
the comparison runs at 7.042 ns.

The 142 MHz grade
~~~~~~~~~~~~~~~~~

``iru-1.5-142`` signs off release 1.5's routed layout unchanged against ``design_1_5_142.json``, which is
``design_1_5.json`` with ``clk`` at 7.042 ns. All twelve runs take 7.042 ns, as in release 1.2. ``ring`` and
``reset_race`` need no ``+period_ns=6.39`` entry there, because 40 ns against 7.042 ns already sweeps every
phase (`Release 1.3 at 6.400 ns`_). The grade's verification is kept in ``build/verif-1.5-142``, apart
from the 156.25 MHz grade's.

Results
~~~~~~~

Release 1.5's figures come from its recorded sign-off on a clean checkout of bd85898, the 142 MHz grade's
from ``GRADE=142`` on a clean checkout of bd85898, and release 1.4's from its recorded sign-off on
388a7e0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iru-1.5``
     - ``iru-1.5-142``
     - release 1.4
   * - ``clk``
     - 6.400 ns (``ring`` and ``reset_race`` 6.390 ns)
     - 7.042 ns
     - 6.400 ns (``ring`` and ``reset_race`` 6.390 ns)
   * - ``chirp_cycles``, ``iteration_cycles``
     - 24,294, 4,754
     - 24,294, 4,754
     - 24,294, 4,754
   * - line and branch coverage
     - 100%, 99.8% (504 of 505, no exclusion)
     - 100%, 99.8% (504 of 505, no exclusion)
     - 100%, 99.8%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20

Release 1.5 has no coverage exclusion. Release 2.1's exclusion text matches two lines of the engine that read
the same and leaves out three points, two of them reached, and no other text picks out the unreachable arm
alone (*Viborg-IRU design review*, Q1). Coverage therefore lists that arm, the implicit else of the stage
geometry registers' update, as the one unreached branch point. The limit is 90% of branches.

Release 1.5's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

Beyond release 1.4's checks, release 1.5 runs the following on its own layout and Makefile, each after its
bad input has failed:

* the floorplan check with release 1.5's plan (outline, die area at most 1,700,000 um2, the setting
  ``die_area_goal``, the pin plan and the pin order on each edge), on four bad inputs made from the run's own
  placed DEF: a die 5% wider, ``in_valid`` 5 um below the north edge, ``in_data[0]`` moved 3.36 um east and
  work bank 2 turned to W (``make floorplan-cases``);
* the clock tree stage's stop on an SRAM branch lead outside its plan, on a plan of 0.9 ns (``make
  clock-lead-case``);
* the hand-off read-back, on a bad abstract made from release 1.5's own, with ``out_valid`` 5 um off the
  south edge and an obstruction on TopMetal2 (``make handoff-readback``);
* the skew that ``ring_out`` to the next ``ring_in`` tolerates, in ``func`` only, on a read-back without the
  fast corner's hold line of ``ring_in`` (``make chain-skew``);
* the cell area by unit from the synthesized netlist, with release 2.1's two bad inputs (``make
  area-report``), and its comparison with release 1.4's synthesized netlist (``make area-compare``);
* the sorter loop's figures from the placed database, on a DEF with no sorter cell (``make sorter-loop``);
* the Makefile's lists keyed by release, with release 1.5 left out of one (``make release-lists-case``).

Not run
~~~~~~~

Release 1.4's ``eco-case-1.4``, ``spare-cone-1.4``, ``eco-bench-1.4`` and ``eco-timing-1.4`` check its
metal-only change on release 1.3's routed layout. Release 1.5 is a new layout with that change already in its
RTL, so they are not run for it. Release 2.1's targeted mutants (``make changed-mutants``) are not run either,
since release 1.5's RTL is release 2.1's as it is. ``kept_edges`` runs on the RTL only: it is not
gate-simulated, and like the test-mode testbench it counts for coverage and mutants in a recorded run but does
not bind at a release, where the locked bench alone binds.

Release 3.0, the long-chirp derivative
--------------------------------------

Release 3.0 has its own RTL under ``rtl_3_0/``, release 1.5's with chirps of
1,024 samples, and its own cases and benches. Its functional verification is
therefore run afresh at the new length, and a released build must not notice
that the model now knows two lengths.

The model's chirp length
~~~~~~~~~~~~~~~~~~~~~~~~

The reference model takes the chirp length as a parameter (``--points`` of
``model/make_cases.py`` and ``model/twiddle.py``, 512 by default). Releases 1.4,
2.0, 2.1 and 1.5 build their cases from ``model/``, so at 512 the model must
give every released case file and the committed twiddle ROM byte for byte.
``make model-512`` writes release 1.3's and 1.4's cases, release 2.1's
``kept_edges`` and the twiddle ROM with the default commands, compares them
with ``tests/cases`` and the ROMs of ``rtl/`` and ``rtl_2_1/``, and holds all
24 files to the sums in ``tests/model_512.sha256``. Those sums were made from
release 1.5's model, before it took the parameter. The check must first fail
on its kept bad input, release 1.4's ``workload`` written at 1,024 points, and
it must fail on that file alone. It is one of release 3.0's release checks.

``python3 -m pytest -q model`` runs the model's own tests at both lengths. At
1,024 points the transform is held to a floating-point DFT on single tones, on
two tones with noise and on random chirps, and the inverse on sparse spectra.
The twiddle tables are checked for rounding and symmetry at both lengths, the
1,024-point table must hold the 512-point one at its even entries, and each
committed ROM must equal the one that the model writes. The bank mapping must
give every bank and word of a pair exactly once, and the ties across index bit
9 and ``in_last`` on sample 511 of a long chirp have tests of their own.

Cases and benches
~~~~~~~~~~~~~~~~~

Release 3.0's cases are written by ``python3 model/make_cases.py --release 1.4
--points 1024 --out tests/cases_3_0``. They follow release 1.4's flag rule and
contain the eleven bench runs and ``kept_edges``. ``make cases-3.0
RELEASE=3.0`` writes them again into the build and requires them to equal
``tests/cases_3_0`` byte for byte, after a copy with ``kept_edges`` written
at 512 points has failed it on that file alone. Note that without ``--out`` the writer replaces the
locked 512-sample cases in ``tests/cases``.

The runs keep their names and purpose, and the cases add the edges that the
longer chirp brings:

.. list-table::
   :header-rows: 1

   * - Run
     - Edges at 1,024 samples
   * - ``fast_input``
     - gaps at samples 0 and 1,023, and lone hits at samples 511 and 512 and a
       burst over 510 to 513, so that gaps cross the middle of the chirp and
       chirp-buffer words 255 and 256, where the first forward stage's halves
       meet
   * - ``framing``
     - eight gaps and nine gaps reaching the second half, ``in_last`` early
       (on samples 511 and 1,022 among others), late and missing
   * - ``settings``
     - iterations 0, 5, 6 and 7, K of 0 and of 17, and ``K_MAX`` of 17
   * - ``arithmetic``
     - tones with known kept bins, the full-scale chirp, and a tie between
       bins 300 and 724, which differ in index bit 9 (the tie must go to 300)
   * - ``kept_edges``
     - the strongest bin in the last pair (bins 511 and 1,023), bin 0 or 512 at
       rank K, kept bins at 0, 512 and 1,023, and bins whose magnitude needs
       bit 15 of the key, with K of 4 and 17

The top-level testbench and the test-mode testbench are 1,024-sample copies
under ``tb_3_0/``. The top-level copy expects exactly 1,024 samples a chirp
with ``out_last`` on sample 1,023, sends the workload at one chirp every
59,000 cycles, requires ``iteration_cycles`` of at most 10,700 and
``chirp_cycles`` below 59,000, and holds ``out_last`` in ``backpressure`` for
26,000 cycles (two iterations of at most 10,700). Its watchdog ends a run after
200,000 cycles without progress, and a ``+cases=`` setting names the case
folder, ``tests/cases_3_0`` by default. The test-mode copy sends 1,024-sample
chirps at 7.042 ns. The register ring's testbench knows no chirp length, so
release 3.0 runs the same one as the other releases.

``workload`` sends eight chirps at one per 59,000 cycles with samples at
2.5 MS/s, five iterations with every K at ``K_MAX``, eight gaps at guard 15 in
every other chirp and gaps in both halves of every chirp. No chirp may be
dropped and no input sample held off. It prints ``FIGURE chirp_cycles``, and
``settings`` prints ``FIGURE iteration_cycles``.

Sign-off's ``iru-3.0`` runs the twelve bench runs with release 3.0's cases on
the RTL and in gate simulation of the synthesized and final netlists, and
measures coverage and mutants as for the other products. ``kept_edges`` and
the test-mode testbench run as its extra benches. ``make bench-test-mode
RELEASE=3.0`` must first fail on the ring synchronizer with its bypass stuck at
0 (``tests/cases/reset_bypass_ring_stuck.patch``, applied to release 3.0's
RTL). Release 2.1's assertions ``lookup_after_settling`` in the sorter and
``lookup_after_kept_ranks`` in the engine are carried over, together with the
engine's ``one_access_per_bank``. Release 3.0 has no earlier release at its
ports, so no port comparison is run.

Checks of the layout
~~~~~~~~~~~~~~~~~~~~

Release 3.0 runs release 1.5's project checks on its own layout, each after its
bad input has failed: the ring testbench, the test-mode testbench, the
wire-junction rule, the floorplan check and its bad inputs made from the run's
placed DEF (with the die bound of 2,250,000 um2), the clock tree stage's stop
on a plan of 0.9 ns (``make clock-lead-case``), the hand-off read-back, the
skew that ``ring_out`` to the next ``ring_in`` tolerates, the cell area by unit
and its comparison with release 1.5's netlist, the sorter loop after placement
and the Makefile's lists keyed by release. It adds the following:

* the SRAM clock lead, which the clock tree stage itself holds to its plan of
  0.65 ns within 0.05 ns in both directions (the stage stops otherwise, and
  ``make clock-lead-case`` is its bad input);
* ``make sram-paths``, a report of the worst setup slack of the SRAM read data
  endpoints at the slow corner and their hold at the fast corner on the routed
  layout, each with the hand-off parasitics of its corner;
* ``make early-power``, sign-off's power check on the first routed netlist
  under the sustained workload, ahead of the ECO stage, with its breakdown by
  unit, held to the estimate of *Viborg-IRU specification* (Release 3.0, the
  long-chirp derivative) and the goal of 27.0 mW before closure. The power
  check refuses the placed database, whose extraction finds no routed net, so
  the routed database before the ECO stage is the earliest that it can judge;
* the sorter loop's slack on the routed layout, read from the path classes
  with sign-off's slow parasitics, beside the figures after placement, since
  the held indices are one bit wider and feed the kept-set lookup.

Power, idle power and the path classes follow the sign-off run as for release
1.5.

Interface corrected by a run
----------------------------

``reset_core`` first failed at one case, on the RTL and on both netlists. An
update is taken 7.6 ns before ``rst_n`` rises, and a second update comes at
the 11th ``ring_clk`` edge after the release, which is also the 11th after the
first update. The interface then had an update taken 10 or more cycles after
a taken update and outside the first 10 cycles after a core release, so the
second update had to be taken. The block ignored it, and the next chirp ran
with the first update's settings::

    RACE 8 chirp 14: update at ring_clk edge 11 after a core release that came 7.6 ns after a taken update: old settings (only the new allowed)

The first update's copy fell inside the core reset, which kept
``staging_valid`` low, so the core's fetch after the release waited until that
handshake was idle and then ran a handshake of its own. The ring stayed busy
until the 12th edge after the release. For release 1.0 the interface was
widened to a window of 13 cycles in that case and the RTL was left as it was.

Release 1.1 changes the RTL instead. The core copies the holding register on
every cycle of a request, so a transfer still under way at the release serves
as the fetch, and the single rule of *Viborg-IRU interface* holds again. The
run judges edge 11 strictly, and its release points now span an update's
handshake: the release comes 2 to 34 ``clk`` falling edges after a taken
update, or 1 or 2 ``clk`` periods before its edge, and the second update comes
at edge 11 (at edge 14 for one point). Release 1.0's RTL still fails the run
at the first case, and passes it with ``+release=1.0``, which restores the
13-cycle rule for building and signing off release 1.0. ``make eco-bench``
runs the case on both releases' routed netlists in gate simulation (release
1.0 sees the old settings, release 1.1 the new), and ``runs/eco_release_1_1.rst``
records the change.
