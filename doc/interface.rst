Viborg-IRU interface
====================

This document gives what is seen at the ports of ``iru`` and in its register
ring, fully enough to verify the block from. The arithmetic of the repair is in
*Viborg-IRU specification*.

Releases 2.0 and 2.1, the 2:1 derivatives, have the same ports and behaviour.
Release 2.1 changes the sorting chain and the engine's first inverse stage
inside the block only: every output port carries the same value at every clock
edge as in release 2.0 for the same inputs, which ``make port-compare
RELEASE=2.1`` checks on every bench run.

Release 1.5, the four-channel product, has release 1.4's ports, register map
and timing at the ports, and release 1.2's port timing in its 142 MHz grade.
It carries release 2.1's sorting chain and first inverse stage inside the
block, and every output port carries the same value at every edge of ``clk``
and ``ring_clk`` as release 1.4's RTL does for the same inputs. ``make
port-compare RELEASE=1.5`` checks this on every bench run and on
``kept_edges``. Only the pin coordinates change (*Viborg-IRU integration
notes*, Release 1.5).

Release 3.0, for the SoC's long-range variant, has release 1.5's ports, names,
widths, edges, register map and reset values at 142 MHz, with chirps of 1,024
samples. What differs at the ports is listed under `Release 3.0, long
chirps`_, and everything else in this document holds for it.

Parameter
---------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Use
   * - ``K_MAX``
     - 17
     - length of the sorting chain, the largest number of bins that an
       iteration keeps

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 156.25 MHz (142 MHz in release 1.2, in release 1.5's
       142 MHz grade and in release 3.0)
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - north
     - a sample is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - north
     - the block takes the sample in this cycle
   * - ``in_data``
     - in
     - 32
     - ``clk``
     - north
     - I in 31:16, Q in 15:0, Q1.15 each
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - north
     - the sample is the chirp's last (sample 511, 1,023 in release 3.0)
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - south
     - an output sample is offered
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - south
     - the receiver takes the sample in this cycle
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - south
     - repaired sample, same format as ``in_data``
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - south
     - the sample is output sample 511 (1,023 in release 3.0)
   * - ``out_repaired``
     - out
     - 1
     - ``clk``
     - south
     - the sample was in a recorded gap of a chirp that is not flagged (flag
       table below)
   * - ``out_overflow``
     - out
     - 1
     - ``clk``
     - south
     - the chirp is flagged (more than eight gaps, or a framing error)
   * - ``ring_clk``
     - in
     - 1
     -
     - east
     - register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - east
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - east
     - serial data in
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - east
     - shift one bit in this cycle
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - east
     - copy the shift register to the holding register
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - east
     - serial data out, to the next block of the chain
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - east
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - east
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - east
     - scan chain outputs, tied low in the RTL

Inputs are sampled and outputs change on the rising edge of their clock. The
sample ports have a budget of 2.8 ns in and out against ``clk``, and the ring
ports 18 ns against ``ring_clk``.

Sample input
------------

A sample is transferred in a cycle in which ``in_valid`` and ``in_ready`` are
both 1. ``in_valid`` may rise and fall freely, and ``in_data`` and ``in_last``
only matter in a transfer. The block may hold ``in_ready`` low in any cycle,
and it does so:

* while ``rst_n`` is low, and after the core reset until the settings have been
  fetched from the ring (not before ``ring_rst_n`` has been released),
* after every accepted sample, while it is classified and written into the
  chirp buffer together with any backward rewrite,
* after an early ``in_last``, while the rest of the chirp buffer is filled with
  zeros,
* at a chirp's first sample while no chirp buffer is free, that is while the
  previous chirp is still being processed or read out and the next buffer is
  taken.

After a core reset, ``in_ready`` rises at most 9 ``clk`` cycles plus 6
``ring_clk`` cycles (298 ns at 156.25 MHz and 25 MHz, 303 ns at 142 MHz) after
``rst_n`` is released, or after ``ring_rst_n`` is released if that comes later. The core's reset
synchronizer and its fetch request take 3 ``clk`` cycles, the request passes
two ``ring_clk`` flops and is raised at the next edge, and the copied settings
reach ``in_ready`` 4 ``clk`` cycles after that. An update whose request the
core's synchronizer still holds at the first ``clk`` edge after the core's
reset ends is copied at that edge and needs no fetch. One whose handshake is
returning to idle adds up to 2 ``clk`` and 3 ``ring_clk`` cycles, because the
fetch waits until that handshake is idle. After a ring reset the
ring's own synchronizer adds 2 ``ring_clk`` cycles instead, which stays within
the same bound.

Within a chirp, two transfers are at least 4 cycles apart, 5 when the first of
them is an odd sample (whose pair write follows), and each word rewritten for
backward blanking adds one cycle. A hit rewrites at most eight words (guard 15),
so in mid-chirp a sample is taken at most 12 cycles after the one before (76.8 ns
at 156.25 MHz, 84.5 ns at 142 MHz).

Between chirps, the first sample discarded after sample 511 without ``in_last``
is taken at most 14 cycles after sample 511. The first sample of a chirp is
taken at most 14 cycles after the sample before, plus one cycle for each zero
word after an early ``in_last``. While both chirp buffers are in use, it is
taken at most 12 cycles after the chirp two before offers its ``out_last``
sample, if that is later.

At the planned rate of 2.5 MS/s (one sample every 62.5 cycles on average at
156.25 MHz, 56.8 at 142 MHz, and a chirp in 32,000 and 29,082 cycles)
``in_ready`` is high whenever a sample comes. Samples may also come back to
back.

A chirp is 512 samples, with ``in_last`` on sample 511. ``in_last`` always ends
a chirp. A chirp that ends early is zero-filled to 512 samples and flagged. If
sample 511 comes without ``in_last``, the chirp is closed and flagged, and
every further sample is taken and discarded up to and including the next one
with ``in_last``. Discarded samples need no buffer, so they are taken one per
cycle even while no chirp buffer is free.

Sample output
-------------

Every chirp that was accepted leaves as exactly 512 samples, in order, with
``out_last`` on sample 511. A sample is transferred when ``out_valid`` and
``out_ready`` are both 1. While ``out_valid`` is 1 and ``out_ready`` is 0, the
block holds ``out_data`` and the flags unchanged. ``out_ready`` may be held low
for any time. The output side then fills both chirp buffers and ``in_ready``
falls, but no sample is lost.

While ``out_valid`` is 0, ``out_last``, ``out_repaired`` and ``out_overflow``
are 0 and ``out_data`` is undefined. ``out_data`` then holds a stale sample, or
after power-up the contents of the unreset output store (X in a four-state
simulation until the first chirp has left).

.. list-table::
   :header-rows: 1

   * - Flag
     - Value
   * - ``out_repaired``
     - 1 on every sample inside a recorded gap of a chirp that is not flagged,
       whatever the repair made of it: with ``iterations`` of 1 or more the
       sample is the repaired one, with ``iterations`` 0 it leaves as zero.
       Releases 1.0 to 1.3 give 0 on the gap samples of a chirp with
       ``iterations`` 0, so 0 on every sample of such a chirp.
   * - ``out_overflow``
     - 1 on every sample of a flagged chirp, which is passed through with its
       gap samples zero and no repair

When the chirp before has left and ``out_ready`` is high, the first sample can
be transferred at the 13th ``clk`` edge after the one that transferred the
chirp's last input sample, plus one cycle for each word written after it (the
rewrites of a hit on the last sample, up to eight, and the zero words of an
early ``in_last``), plus the cycles of its iterations (none for a flagged chirp
or ``iterations`` 0). With five iterations, ``out_ready`` high and the chirp
before already read out, the last output sample leaves at most 29,500 cycles
after the last input sample.

Register ring
-------------

The ring is a 61-bit shift register on ``ring_clk``. In each cycle with
``ring_shift`` high it shifts one place toward bit 0: ``ring_in`` enters at bit
60 and bit 0 leaves. ``ring_out`` is the register's bit 0, so it shows the bit
that the next shift pushes out. Blocks are chained ``ring_out`` to ``ring_in``,
and a full load takes 61 shifts per block, the last block's bits first. Within
one block, the least significant bit of the last field (``k4[0]``) is shifted in
first.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Range and use
     - Reset
   * - ``threshold_multiple``
     - 60:53
     - multiple of the average magnitude, unsigned with 4 fractional bits
       (0x40 is 4.0, 0 to 15.9375). At 0 the threshold is the floor alone.
     - 0x40
   * - ``threshold_floor``
     - 52:37
     - least threshold magnitude, 0 to 65535. At 0 the threshold is the
       scaled average alone. A magnitude reaches 65536 only with I and Q
       both -32768, so at 65535 only that sample can be a hit.
     - 2048
   * - ``guard``
     - 36:33
     - guard width G, 0 to 15 samples blanked on each side of a hit, clipped
       to the chirp. At 0 only the hit sample is blanked.
     - 4
   * - ``iterations``
     - 32:30
     - number of repair iterations, 0 to 7. At 0 the chirp is passed through
       blanked, with ``out_repaired`` 1 on its gap samples (releases 1.0 to
       1.3: 0). 6 and 7 act as 5.
     - 4
   * - ``k0``
     - 29:24
     - K of iteration 1
     - 16
   * - ``k1``
     - 23:18
     - K of iteration 2
     - 16
   * - ``k2``
     - 17:12
     - K of iteration 3
     - 16
   * - ``k3``
     - 11:6
     - K of iteration 4
     - 16
   * - ``k4``
     - 5:0
     - K of iteration 5
     - 16

Each K field holds 0 to 63. A value above ``K_MAX`` acts as ``K_MAX``. A K
of 0 keeps no bin, so that iteration's result is zero, and when it is the last
iteration the gap samples leave as zero with ``out_repaired`` 1, in every
release. From release 1.4 on, a chirp with ``iterations`` 0 gives the same
flags (releases 1.0 to 1.3 give 0 there), so the SoC reads the gap mask of
every chirp that is not flagged from ``out_repaired``. K fields of iterations
beyond ``iterations`` are not used.

The shift register resets to 0, the holding register to the values above.
``ring_out`` always shows the shift register, never the holding register or
the settings in force, so a readback returns the bits last shifted in. An
update leaves the shift register unchanged. The detector arithmetic that uses
the fields is in the specification.

Update
~~~~~~

``ring_update`` high at a ``ring_clk`` edge, with the ring idle, copies the
shift register into the holding register and starts a transfer into the core.
``ring_update`` and ``ring_shift`` must not be high in the same cycle. The
staging register in the core holds the new value within 100 ns of that edge.
It becomes the settings in force at the next chirp's first accepted sample. A
chirp whose first sample was accepted before that keeps its old settings to its
last output sample. Seen at the ports, an update whose ``ring_update`` edge is
100 ns or more before a chirp's first transfer is in force for that chirp, one
whose edge is after that transfer is in force from the next chirp, and one in
between may do either.

The ring is busy from a taken update until the four-phase handshake has
returned to idle. A ``ring_update`` while busy is ignored, and the shift
register keeps its value for a later update.

.. list-table::
   :header-rows: 1

   * - ``ring_update`` after a taken update (``ring_clk`` cycles)
     - Outcome
   * - 1 to 4
     - always ignored
   * - 5 to 9
     - taken or ignored
   * - 10 or more
     - always taken

These figures hold with ``clk`` at 156.25 MHz and at 142 MHz, since a faster
``clk`` only shortens the core's share of the handshake. A ``ring_update`` in
the first 10 ``ring_clk`` cycles after ``rst_n`` is released may also be
ignored, because the core's own fetch uses the handshake then. When the fetch
waits for a ring reset to end, the ring serves it after ``ring_rst_n`` rises,
and a ``ring_update`` in the first 14 ``ring_clk`` cycles after that may be
ignored. After either window, an update that also comes 10 or more cycles after
the last taken update is always taken, whatever was under way at the release.
An update whose transfer is still under way at the release serves as the core's
fetch, so it does not hold the ring for a second handshake. Release 1.0 gave a
window of 13 cycles when an update was under way at the release.

Resets
------

``rst_n`` and ``ring_rst_n`` may be asserted at any time, for at least four
cycles of their own clock, with that clock running. ``ring_clk`` may stop
while ``ring_rst_n`` is high. An update is still in the staging register within
100 ns of its edge, but the ring stays busy, and the fetch after a core reset
waits, until ``ring_clk`` runs again.

Core reset alone (``rst_n``)
  The chirp that is arriving and the chirp that is being processed or read out
  are dropped. ``in_ready`` and ``out_valid`` are low during the reset. An
  output chirp that was cut off ends without ``out_last``. After the release
  the core fetches the ring's holding register, and ``in_ready`` stays low
  until it has arrived. ``out_valid`` stays low until a new chirp has been
  processed. The detector's average starts again from the first
  sample. A sample that arrives in the first cycle after the release waits
  with ``in_valid`` high and is taken as sample 0 of a new chirp once
  ``in_ready`` rises. If the upstream was in mid-chirp, that chirp ends early
  at its ``in_last`` and is flagged.

Ring reset alone (``ring_rst_n``)
  The shift register, the handshake and ``ring_out`` return to 0 at once, and
  no request is sent. The holding register returns to its reset values three
  ``ring_clk`` edges later. The core keeps its settings and every chirp in
  flight. A transfer that was under way either completes with the whole
  updated value or does not take place, and the core then keeps the settings
  it had. Which of the two happens is settled by the time the staging register
  must hold the new value (100 ns after the update edge), so a ring reset
  asserted later leaves the updated value in the core. The ring's logic leaves
  reset through its reset synchronizer, so ``ring_shift`` and ``ring_update``
  are ignored while ``ring_rst_n`` is low
  and at the first two ``ring_clk`` edges after it rises, and taken from the
  third edge on. This also holds for a ring reset that comes just after a core
  release. When an update's transfer is under way then, the core may have
  copied it at its first ``clk`` edge, up to 3 ``clk`` cycles after ``rst_n``
  rises, and it keeps that value.

Both resets
  At power-up both resets must be asserted together for at least four cycles
  of each clock. The core then fetches the reset values.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a ring update's copy into the staging register and a chirp's first
       sample at the same ``clk`` edge
     - the chirp takes the old settings, the next chirp the new ones
   * - ring shift or readback during a transfer into the core
     - allowed, and the transfer is not disturbed because it carries the
       holding register
   * - ring update during a core reset
     - the transfer completes, and the core copies the holding register
       again after the release, by its fetch or by a transfer still under way,
       so the update is in force from the first chirp after the release
   * - ring reset and a transfer into the core
     - the core receives the whole transfer or none of it
   * - release of the core reset during a ring reset
     - ``in_ready`` stays low until the ring has left its reset and served the
       fetch, and the core takes the reset values. An update may be ignored
       for 14 ``ring_clk`` cycles after ``ring_rst_n`` rises (Update).
   * - input sample and a backward rewrite of the chirp buffer
     - the rewrite goes first, and ``in_ready`` is low until it is done
   * - read-out of chirp c and processing of chirp c+1
     - processing of c+1 waits until the read-out has read the last word of c,
       because both use the work banks. Up to nine samples of c (eight in the
       output store and one in the output register) may still be waiting to
       leave when c+1 starts.
   * - output back-pressure and arrival
     - the read-out waits, the buffers fill, and ``in_ready`` stays low at the
       next chirp's first sample until the read-out frees a buffer. No sample
       is lost or reordered.
   * - output back-pressure at a chirp's last sample
     - the sample is held with ``out_last`` 1. The chirp's buffer is already
       free, so the next chirp is taken and processed meanwhile.

Release 3.0, long chirps
------------------------

Release 3.0 runs ``clk`` at 142 MHz (7.042 ns) only, and its ports keep the
names, widths, edges, clocks and budgets of the table above. The register
ring, its fields, bit order and reset values, the update spacing, the resets
and the requests that meet are unchanged, because no field holds a sample or
bin position. ``K_MAX`` is 17. The bounds of Sample input that count cycles
hold as they stand at 142 MHz: ``in_ready`` rises within 303 ns of the later
release after a core reset, in mid-chirp a sample is taken at most 12 cycles
after the one before, and between chirps the bounds of 14 and 12 cycles hold
with sample 1,023 in place of 511.

What the SoC sees differs in the chirp length and the processing time:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 3.0
   * - samples per chirp
     - 512
     - 1,024
   * - ``in_last``
     - with sample 511
     - with sample 1,023
   * - ``out_last``
     - with output sample 511
     - with output sample 1,023
   * - early ``in_last`` on sample ``n``
     - zero-filled to 512 samples, flagged
     - zero-filled to 1,024 samples, flagged
   * - sample 511 or 1,023 without ``in_last``
     - closed with 512 samples, flagged, input discarded through the next
       ``in_last``
     - closed with 1,024 samples, flagged, input discarded through the next
       ``in_last``
   * - a chirp at 2.5 MS/s
     - 29,082 cycles at 142 MHz
     - 58,165 cycles
   * - last output sample after the last input sample, five iterations,
       ``out_ready`` high, the chirp before already read out
     - at most 29,500 cycles
     - at most 59,000 cycles

Every accepted chirp leaves as exactly 1,024 samples, in order. Its first
output sample follows the rule of `Sample output`_, and one iteration takes
``10,383 + K`` cycles (10,381 at ``K = 0``, 10,400 at ``K_MAX``), so at one
chirp every 59,000 cycles ``in_ready`` is high whenever a sample comes. The
outline, the pin coordinates and the figures for the SoC are in *Viborg-IRU
integration notes* (Release 3.0: the long-range SoC).
