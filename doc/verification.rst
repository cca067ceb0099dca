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
   * - ``E n``
     - the next 512 ``O`` records are the expected output of chirp ``n``
       (decimal)
   * - ``O data last repaired overflow``
     - one expected output sample

Records are in input order. The ``E`` block of a chirp follows the ``I``
record that closes it, which for a chirp without ``in_last`` on sample 511 is
that sample, ahead of the discarded ones. Samples that the block discards after a missing ``in_last`` come as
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
     - chirps at one per 29,500 cycles, samples at 2.5 MS/s, five iterations,
       K at its largest in some chirps, ``out_ready`` high; prints
       ``FIGURE chirp_cycles`` and ``FIGURE iteration_cycles``
   * - ``backpressure``
     - random ``out_ready`` and random input gaps
   * - ``fast_input``
     - samples back to back, hits at samples 0, 1, 510 and 511 with guard 15
   * - ``framing``
     - more than eight gaps, ``in_last`` early, late and missing
   * - ``ring``
     - updates during arrival and during processing, back-to-back updates
   * - ``reset_core``
     - core reset in mid-traffic, a sample offered in the first cycle after
       the release
   * - ``reset_ring``
     - ring reset in mid-traffic and during an update, ring access in the first
       cycles after the release
   * - ``detector``
     - a step to a strong tone over several chirps, long bursts, and a floor of 0
   * - ``arithmetic``
     - tones with known kept bins, and the full-scale chirp that overflows a
       forward stage
   * - ``settings``
     - iterations 0, 5, 6 and 7, K of 0 and above ``K_MAX``

``chirp_cycles`` is the longest time from a chirp's last input sample to its
last output sample. ``iteration_cycles`` is the difference between the latency
(last input sample to first output sample) of a chirp with five iterations and
one with four, both with every K at 63, which acts as ``K_MAX``.

What every run checks
---------------------

Every run compares each output sample's data, ``out_last``, ``out_repaired``
and ``out_overflow`` with the expected records, requires exactly 512 samples
per chirp with ``out_last`` only on sample 511, and requires data, flags and
``out_valid`` to hold while ``out_valid`` is 1 and ``out_ready`` is 0.
``in_ready`` and ``out_valid`` must be low at every edge of a core reset, and
no output may be X or Z after power-up. ``ring_out`` must equal bit 0 of the
testbench's own copy of the shift register at every ``ring_clk`` edge, and a
61-bit pattern shifted through must come back in order. A sample in mid-chirp
may wait at most 13 cycles for ``in_ready``: five for the previous sample's
pair write and up to eight rewritten words at guard 15. A watchdog ends a run
after 100,000 cycles without progress.

In ``ring``, every taken update is followed by a second ``ring_update`` two to
four ``ring_clk`` cycles later with a different shift register, which must be
ignored. In ``reset_ring`` the testbench shifts at the first edge after the
release and updates at the second, which must both be ignored, shifts at the
third, which must be taken, and updates at the fourth. The ``arithmetic`` run
has a chirp of 18 tones kept at K = 13, so that two swapped ranks change the
kept set.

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
   * - scan shift simulation
     - ``make scan-shift``
     - a random pattern comes out of every ``scan_out`` after exactly its
       chain's length on the final netlist; it must first fail on a copy with
       one flop of chain 3 bypassed
   * - model tests
     - ``python3 -m pytest model``
     - the transform against a floating-point DFT on single tones, rounding,
       saturation, twiddles, gaps, and the detector cases of the design review

The sign-off command runs the testbench on the RTL, on the synthesized
netlist and on the final netlist, measures line and branch coverage, and
plants mutants. At RTL freeze the runs reached 100% of lines and branches,
with two points excluded (the ``scan_mode`` bypass of the reset synchronizer,
which only the tester takes), and caught 27 of 30 mutants over all modules and
19 of 20 in control logic.

The four survivors cannot be seen at the ports in functional operation. A
lane-0 valid bit of sorting element 0 stuck at 1 acts only in cycles without
candidates, and the bin it displaces reaches each element after that element
has been read. The ``scan_mode`` bypass is taken only in test mode. The
engine's clock gate forced open only refreshes registers whose use is
qualified by valid bits. A read enable during a write to chirp buffer 1
returns write-through data that nothing reads.

