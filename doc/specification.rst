Viborg-IRU specification
========================

Viborg-IRU repairs FMCW chirps that an interfering radar has hit. One instance
serves one receive channel of the 77 GHz traffic-radar SoC, which places four.
Samples arrive on the north edge, a burst detector marks the stretches that the
interferer hit (gaps) and blanks them, and the chirp is stored in one of two
ping-pong chirp buffers. We then run a programmed number of iterative
hard-thresholding passes over the stored chirp: a 512-point forward FFT, a
systolic chain that keeps the K strongest bins, an inverse FFT of only those
bins, and a merge that puts the inverse result into the gap samples and keeps the
measured samples elsewhere. The repaired chirp leaves on the south edge.

The keep-K step follows the systolic sorting chain of *An FPGA Implementation
of Iterative Hard Thresholding* (dissertation, section 4.2.5.1, The Sorter),
with two candidates per element per cycle in place of eight.

The block is one flat hard macro named ``iru`` in IHP SG13G2, with about
31,000 cells and six SRAM macros. Release 1.3 runs ``clk`` at 156.25 MHz on
the footprint of release 1.2, which stays the 142 MHz grade, and release 1.4
is release 1.3's layout with the flag rule of Read-out and flags changed in
metal. Release 1.5 replaces both grades on the four-channel SoC with one
smaller layout, signed off at each clock. Release 3.0 is a second macro for the
long-range variant of the SoC, with chirps of 1,024 samples (`Release 3.0, the
long-chirp derivative`_). What is seen at the ports and the
register ring is specified in the interface document (*Viborg-IRU interface*).
This document holds the arithmetic, the internal organization, the budgets and
the physical plan.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - 6.400 ns (156.25 MHz), 40 ns in ``shift``; 7.042 ns (142 MHz) in
       release 1.2, in release 1.5's 142 MHz grade and in release 3.0
     - everything but the register ring
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - ring shift register, holding register and their handshake

``rst_n`` and ``ring_rst_n`` are active low. Each is asserted asynchronously
and released through a two-flop reset synchronizer in its own domain. In
``scan_mode`` the synchronizers are bypassed so that the tester controls the
resets directly.

The sign-off modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and
``scan_mode`` are 0. In ``shift`` both are 1, both clocks run at 40 ns and every
flip-flop except the spares is on one of eight scan chains. Uncertainty is
210 ps for setup and 50 ps for hold in both modes, with 5% on-chip variation.
Setup is signed off at slow_1p08V_125C, and hold at slow_1p08V_125C and
fast_1p32V_m40C.

The two domains meet only at the register ring's handshake, which is described
under `Register ring`_.

The block is one flat level with no hardened partition, so the sign-off
timing of the routed block is already flat timing, and there is no hierarchy
to time across.

Operation
---------

Two chirps are always in flight: one arriving and one being processed or read
out. Each chirp buffer therefore carries its own copy of the settings
(iterations and K values), its own gap list, its length and its flag. These are
taken when the chirp's first sample is accepted or when the chirp is closed.
The chirp writer fills the buffers strictly in turn (0, 1, 0, ...), and the
sequencer processes them in the same order.

A chirp goes through these steps:

#. The detector classifies each sample, the writer pairs samples ``2w`` and
   ``2w+1`` in a register and writes them as word ``w`` of the chirp buffer.
   Samples in a gap are written as zero, including those already written
   before the gap was seen (backward blanking).
#. When the chirp is closed, it is handed to the sequencer. The sequencer
   starts on it as soon as the read-out of the previous chirp has finished,
   because both use the work banks.
#. The sequencer runs the programmed number of iterations (below), unless the
   chirp is flagged or the count is 0.
#. The read-out merges the stored chirp with the last inverse result and sends
   512 samples on the output stream. The chirp buffer is released as soon as
   the read-out has fetched its last word, when up to nine samples (eight in
   the output store and one in the output register) have still to leave, so
   the next chirp may start while the output store drains.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_writer``
     - ``iru_chirp_writer``
     - pairing, chirp-buffer writes and rewrites, framing, buffer hand-over,
       per-buffer settings and gap lists
   * - ``u_writer.u_detector``
     - ``iru_burst_detector``
     - magnitude, threshold, average and hits
   * - ``u_sequencer``
     - ``iru_sequencer``
     - chirp and iteration control, selection of the buffer's settings and
       gap list
   * - ``u_sequencer.u_engine``
     - ``iru_fft_engine``
     - address generation, bank mapping, the merge, the scatter of the kept
       bins, the read-out reads, twiddle ROM and butterfly
   * - ``u_sequencer.u_engine.u_butterfly``
     - ``iru_butterfly``
     - complex multiply, add and subtract, halving, rounding and saturation
   * - ``u_sequencer.u_sorter``
     - ``iru_sorter``, ``iru_sort_element``
     - chain of ``K_MAX`` elements that keep the strongest bins
   * - ``u_sequencer.u_output``
     - ``iru_output``
     - four-word output store, flags and the output stream
   * - ``u_ring``
     - ``iru_ring``
     - shift register, holding register, handshake and staging register
   * - ``u_chirp_buffer0``, ``u_chirp_buffer1``
     - ``iru_sram_256x64``
     - chirp buffers
   * - ``u_work_bank0`` to ``u_work_bank3``
     - ``iru_sram_256x32``
     - work banks
   * - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - ``iru_reset_sync``
     - reset synchronizers

Clock gates (``iru_clock_gate``) sit on the sorting chain, the engine's data
path, the engine's held word and held high half of the first stage, the
engine's pass settings and stage geometry, the output store and output
register, the detector's magnitude and
average registers, the writer's settings, sample, pairing and per-buffer
registers, the ring's shift, holding and staging registers, and, in every SRAM
wrapper, the address, write data and read data registers. The output
register's gate takes its enable from ``out_ready``. Synchronizers use
``iru_sync``.

Burst detector
--------------

The detector works on the magnitude ``m = |I| + |Q|`` of each accepted sample
(17 bits, with ``|-32768| = 32768``). It keeps ``A``, sixteen times an
exponential average of ``m``, in 21 bits.

Threshold and hit
  ``T = max(threshold_floor, (threshold_multiple * A) >> 8)``.
  ``threshold_multiple`` has four fractional bits and ``A`` has four, so the
  shift by 8 gives an integer magnitude. A sample is a hit when ``m > T``.

Average update
  A sample that is not a hit updates ``A = A - (A >> 4) + m``. A hit leaves
  ``A`` unchanged, so that a long burst cannot raise its own threshold and end
  its gap early.

First sample
  The first sample accepted after a core reset is never a hit, and loads
  ``A = m << 4``.

Reload after a long hit run
  The detector counts consecutive hits. On the 64th hit in a row it loads
  ``A = m << 4`` from that hit and restarts the count at 0. That sample is
  still a hit and is blanked. The first sample after a core reset leaves the
  count at 0. This ends a lock-up in
  which the threshold stays below every sample, for example after a step to a
  strong target or with ``threshold_floor = 0`` and an average of 0. A run of
  64 samples (26 us) is longer than any burst that the interferer causes.

The average and the hit count carry over from chirp to chirp. Samples that the
writer discards (see framing below) do not reach the detector.

Worked example. With ``A = 16000`` (average 1,000), ``threshold_multiple =
4.0`` (0x40) and ``threshold_floor = 2048``, ``T = 4000``. A 30-sample burst of
magnitude 10,000 is a hit throughout, because ``A`` is frozen, and a second
such burst 20 samples later is detected too.

Guard widening and gaps
  Every hit at sample ``n`` blanks samples ``n-G`` to ``n+G`` (guard ``G``,
  0 to 15), clipped to the samples of the chirp actually received. A gap is a maximal run of blanked samples.
  Widened hits that overlap or touch therefore merge into one gap. The writer
  records up to eight gaps (first and last sample) in the buffer's gap list.
  A chirp with more than eight gaps is flagged.

Blanking backward
  When a gap opens at sample ``n``, samples ``n-G`` to ``n-1`` have already
  been accepted. Those still in the pairing register are cleared there. Those
  already written are rewritten as zero with the SRAM's bit mask, one word per
  cycle. ``in_ready`` is low while a rewrite or a pair write is pending, so no
  sample is lost when samples arrive back to back.

The chirp buffer therefore always holds the blanked chirp ``y``, with zero in
every blanked sample. The gap list only steers the merge and the flags. When a
chirp has more than eight gaps, the list keeps the first eight and the chirp is
flagged.

The writer takes at least four cycles per sample, five for the second sample
of a pair, plus one cycle per rewritten word. Back to back, the input runs at
about one sample every 4.7 cycles. A buffer is handed over two cycles after
its last write request, when that write is in the array.

Framing
-------

A chirp is exactly 512 samples, and ``in_last`` comes with sample 511.
``in_last`` always ends a chirp.

* ``in_last`` on sample ``n < 511`` (early): the chirp has length ``n+1`` and is
  flagged. The writer fills the rest of the buffer with zero words, one per
  cycle, so samples ``n+1`` to 511 read as zero.
* Sample 511 without ``in_last`` (late or missing): the chirp is closed with
  512 samples and flagged. Every further sample is accepted and discarded up
  to and including the next sample with ``in_last``. The sample after that
  starts a new chirp. Discarded samples need no buffer, so they are taken
  even while the next buffer is still full.

A core reset in mid-chirp is recovered in this way within one chirp: the rest
of the interrupted chirp arrives as a short, flagged chirp, and the next one is
aligned again.

Repair iterations
-----------------

Let ``y`` be the stored chirp, ``gap(n)`` true for samples inside a recorded
gap, and ``z`` the result of the previous iteration's inverse transform.
Iteration ``t`` (1 to N) does:

#. Merge: ``x[n] = z[n]`` where ``gap(n)``, else ``y[n]``. The first iteration
   uses ``x = y``.
#. Forward transform ``X = FFT(x) / 512`` (nine stages, each halving).
#. Keep the ``K_t`` strongest bins of ``X`` and set the others to zero.
#. Inverse transform ``z = IFFT(kept)``, unscaled, so that ``z`` has the scale
   of ``x``.

``N`` is the programmed ``iterations`` field, with values above 5 acting as 5.
``K_t`` is field ``k(t-1)``, with values above ``K_MAX`` acting as ``K_MAX``.
``K_t = 0`` keeps no bin, so ``z`` is zero.

Number formats and twiddles
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample is 32 bits with I in 31:16 and Q in 15:0, each a two's-complement
Q1.15 number. Twiddle ``W_k = exp(-j 2 pi k / 512)`` for ``k = 0 .. 255`` is
held as two 17-bit signed integers

``c_k = RNE(32768 cos(2 pi k / 512))``, ``s_k = RNE(32768 sin(2 pi k / 512))``,

so that ``W_k = (c_k - j s_k) / 32768`` and ``W_0 = 1`` exactly. ``RNE`` rounds
half to even. The table is generated by ``model/twiddle.py``.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every butterfly output component is the exact result rounded once:
``RNE_SAT(n, m)`` divides the exact integer ``n`` by ``2^m``, rounds half to
even (``q = floor(n / 2^m)``, ``r = n - q 2^m``, ``q + 1`` if ``r > 2^(m-1)``
or ``r = 2^(m-1)`` and ``q`` is odd), and clamps to [-32768, 32767].

Halving alone does not keep a forward value in range, because I and Q can
both be near full scale. A chirp with every sample at a corner of the Q1.15
square (I and Q each at +32767 or -32767, the quadrant following a quadratic
phase) reaches 46,339 LSB, or 1.414 of full scale, in the first forward
stages, so saturation is needed in both directions.

Forward butterfly
~~~~~~~~~~~~~~~~~

The forward transform is radix-2 decimation in frequency, natural order in and
bit-reversed order out. Stage ``s = 0 .. 8`` has span ``h = 256 >> s`` and pairs
positions ``p`` and ``p + h`` (``p mod 2h < h``), with ``k = (p mod h) << s``.
With ``u = a + b`` and ``v = a - b``:

* ``x = RNE_SAT(u, 1)`` in each component,
* ``y_re = RNE_SAT(v_re c_k + v_im s_k, 16)`` and
  ``y_im = RNE_SAT(v_im c_k - v_re s_k, 16)``, written below as
  ``y = RNE_SAT((a - b) W_k, 16)``.

The first stage therefore pairs samples ``n`` and ``n + 256``, as every
radix-2 first stage must.

Inverse butterfly
~~~~~~~~~~~~~~~~~

The inverse transform is radix-2 decimation in time, bit-reversed order in and
natural order out. Stage ``s = 0 .. 8`` has span ``h = 1 << s`` and pairs ``p``
and ``p + h``, with ``k = (p mod h) << (8 - s)``. With
``t = b conj(W_k)``, that is ``t_re = b_re c_k - b_im s_k`` and
``t_im = b_im c_k + b_re s_k``:

* ``x = RNE_SAT(a 2^15 + t, 15)`` and ``y = RNE_SAT(a 2^15 - t, 15)``.

Magnitude, order and the kept set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last forward stage, storage position ``p`` holds the bin with natural
index ``bitrev9(p)``. Its magnitude is ``|re| + |im|``. A bin is stronger than
another if its magnitude is larger, or if the magnitudes are equal and its
natural index is lower. The kept set is the ``K_t`` strongest bins. Each keeps
its value and is written back at its own storage position, and every other
position is zero.

Work banks and schedule
~~~~~~~~~~~~~~~~~~~~~~~

The four 256x32 work banks form pair P (banks 0 and 1) and pair Q (banks 2 and
3). Within a pair, index ``i`` (nine bits) lives in bank ``XOR(i[8:0])`` at
word ``i[8:1]``. The two operands of every butterfly differ in one index bit,
so they always sit in different banks of a pair, in every stage and both
directions. Every stage reads one pair and writes the other:

.. list-table::
   :header-rows: 1

   * - Step
     - Reads
     - Writes
   * - forward stage 0
     - chirp buffer, and P for the merge from the second iteration on
     - Q
   * - forward stages 1 to 7
     - Q, P, Q, ... alternately
     - the other pair
   * - forward stage 8
     - P
     - zeros to Q, bins to the sorting chain
   * - scatter of the kept bins
     - sorting chain
     - Q
   * - inverse stages 0 to 8
     - Q, P, Q, ...
     - P, Q, P, ...; the result ends in P
   * - read-out
     - chirp buffer and P
     - output stream

The first forward stage reads chirp-buffer word ``w`` (samples ``2w`` and
``2w+1``) and word ``w+128`` (samples ``2w+256`` and ``2w+257``) on alternate
cycles, holds one word, and runs the butterflies ``(2w, 2w+256)`` and
``(2w+1, 2w+257)``, so the chirp buffer is read once per butterfly. The merge
reads pair P at the same words in the same cycles.

SRAM read data is registered right at the macro pins, with no logic in front of
that register, because the slow-corner clock-to-output is about 5.2 ns of the
7.04 ns period. The bank swap, the pair select and the twiddle product follow
that register. Address, write data and mask are registered in the SRAM wrapper
in front of the macro. The work banks write whole words, so their bit mask is
tied to ones.

Each wrapper clocks its registers only when the macro needs them. The address
register loads with a request, the write data and mask registers with a write,
and the read data register at the edge after a read, which is the only edge
whose data the engine takes (a read requested in cycle t is used in cycle
t + 3). The request and write flags themselves load every cycle.

The sorting chain
~~~~~~~~~~~~~~~~~

The last forward stage streams its two outputs per cycle into a chain of
``K_MAX`` sorting elements. Each element holds one bin (magnitude 17 bits,
index 9 bits, I and Q 32 bits). Every cycle it receives two candidates from its
upstream neighbour, keeps the strongest of the three, and passes the other two
down through registers. The three compares run in parallel on registered
values, so the loop is one compare, a three-way select and the write-back, and
it closes in one cycle with no timing exception. Element ``k`` holds the
``(k+1)``-th strongest bin once the last candidates have passed it. The
engine reads the elements in rank order as they settle and writes the first
``K_t`` into pair Q, each at the storage position it came from, so the scatter
overlaps the drain. The last forward stage has already written zeros to pair
Q.

Read-out and flags
------------------

Sample ``n`` of the output is

* ``y[n]`` if the chirp is flagged, if ``iterations = 0``, or if ``gap(n)`` is
  false,
* else ``z[n]`` of the last iteration.

``out_repaired`` is 1 exactly when ``gap(n)`` is true and the chirp is not
flagged, whatever the repair made of the sample: with ``iterations = 0`` the
sample is ``y[n]``, which is zero there. Releases 1.0 to 1.3 give 1 only
where the second case applies, so 0 throughout a chirp with
``iterations = 0``. The reference model holds both rules, and each release's
bench cases are its output under that release's rule. ``out_overflow`` is
1 on every sample of a flagged chirp. A flagged chirp is not processed at all:
it leaves with its gap samples zero and no repair.

Settings
--------

The settings come from the register ring (fields and bit order in the interface
document). The ring's holding register is copied into the core's staging
register through a handshake. At each chirp's first accepted sample the staging
register becomes the settings in force: the detector and writer use them for
that chirp, and a copy of ``iterations`` and ``k0`` to ``k4`` is stored with the
chirp buffer for the sequencer and the read-out. A chirp is processed with one
setting throughout.

Register ring
-------------

The ring shifts on ``ring_clk`` while ``ring_shift`` is 1. A ``ring_update``
copies the shift register into the holding register and raises a request
level. The core synchronizes it, copies the stable holding register into the
staging register and raises an acknowledge level, which the ring synchronizes
before lowering the request. The core then lowers the acknowledge. This
four-phase handshake starts from 0 in both domains after reset, and a request
that is still high after the core's reset is served, not taken as a starting
level. After its own reset the core raises a fetch request of its own, which
the ring serves with a request without changing the holding register. A ring
reset drops the request at once and returns the holding register to its reset
values three ``ring_clk`` edges later, after any copy in the core has
finished, so the core receives a whole update or none. It does so only while
the ring reset is seen at that edge and the two before, and ``ring_clk`` must
run during the ring reset for it to happen. An update is ignored while the
ring reset is asserted.

The core's request synchronizer and its acknowledge are not reset by the core
reset. A core reset during a transfer therefore lets the handshake finish
normally, where clearing the acknowledge would send the ring a second
acknowledge that it could take as the answer to its next request. Both start
at 0 at power-up, because the ring reset holds the request low then.

Crossings are these synchronized levels and the holding register, which is
stable while the core copies it. No other signal crosses between the domains.

Cycle budget
------------

One iteration takes ``4,609 + 18 L + K + 2`` cycles, or ``4,609 + 18 L`` at
``K = 0``, where ``L`` is the turnaround between two stages: the number of
cycles from the last read of a stage until the first read of the next, beyond
the 256 butterflies. The 4,609 cycles are 18 stages of 256 butterflies and the
held word of the first forward stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - 9 forward stages of 256 butterflies
     - 2,304
   * - 9 inverse stages of 256 butterflies
     - 2,304
   * - 18 stage turnarounds
     - 18 L
   * - held word in the first forward stage
     - 1
   * - sort drain and scatter after the last turnaround
     - K + 2, none at K = 0
   * - one iteration at L = 8 and K = 32
     - 4,787 of 4,800
   * - one iteration of the RTL at L = 7 and K = 16
     - 4,753

The single-port banks rule out overlapping two stages, because both would need
a read and a write in one bank in the same cycle. ``L = 8`` is therefore a hard
limit, and each pipeline stage beyond it costs 18 cycles an iteration.

The RTL has ``L = 7``: three cycles of bank read latency, the operand register
and the three stages of the butterfly, so its iteration takes ``4,737 + K``
cycles, or 4,735 at ``K = 0``. The butterfly registers its two product sums
before the final add and rounding, because the multiply, the add and the
saturation do not fit one cycle at the slow corner.

Five iterations take at most 23,935 cycles and the read-out 512 more. A chirp
takes 32,000 cycles to arrive at 156.25 MHz (512 samples at 2.5 MS/s, 29,082
cycles at 142 MHz), so the other buffer is
free in time whenever the processing time of a chirp, from its last input
sample to its last output sample, stays below the chirp period of 29,500
cycles. The testbench measures this as ``chirp_cycles`` and one iteration at
the largest K as ``iteration_cycles``. ``K_MAX`` enters only through the
programmed K, which it clamps, so at ``K = K_MAX`` the iteration grows by one
cycle per element.

Memories and size
-----------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - 784.48 x 118.78
     - chirp buffers
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4
     - 416.64 x 118.78
     - work banks

The six macros cover 384,000 um2. Their BIST inputs are tied inactive and
``A_DLY`` is tied to 1 inside the wrappers.

``K_MAX`` moves the size most. Each sorting element has about 177 flip-flops.
``K_MAX`` is set between 16 and 32 from the first synthesis so that the block
comes nearest 31,000 cells. The chosen value and the counts are recorded with
the runs.

Physical plan
-------------

Outline
  The outline is a 4:1 strip with a starting utilization of 52%, taken from
  the synthesized cell area and the macro area. With the planned 640,000 um2
  of cells and 384,000 um2 of macros the core is about 1.97 mm2, or about
  2,810 by 700 um. The floorplan script derives the real figure from the
  netlist: at ``K_MAX = 17`` the cells take 598,000 um2 once every flip-flop
  is a scan flip-flop, the core is 2,792 by 680 um at 51.7% starting
  utilization, and the die is 2,812 by 703 um. Release 1.5 sizes the same
  strip from its netlist of release 2.1's RTL: in its record run 442,692 um2 of
  cells with scan give a core of 2,550.24 by 619.92 um at 52.31% starting
  utilization and a die of 2,570.40 by 642.60 um (1,651,739 um2), within its
  bound of 1,700,000 um2.

Macros
  The chirp buffers sit in a row along the north edge from the west end,
  unflipped, so their pin edge faces south into the core. The work banks sit
  in a row along the south edge from the west end, mirrored so their pin edge
  faces north. The engine, sequencer, chirp writer and burst detector fill the
  band between the rows, where every SRAM bus has a short run to its pins. The
  sorting chain starts at the east end of that band and folds east through the
  macro-free end of the strip. The ring logic sits at the east end. Each macro
  gets a halo of about 20 um and a pin-side channel of at least 30 um.

Pins
  The sample input, ``clk`` and ``rst_n`` are on the north edge just east of
  the second chirp buffer, facing the decimation chain. The sample output is on
  the south edge just east of the last work bank, facing the range FFT. The ring
  and scan ports are at the east end. No pin sits above a macro.

Power grid
  Metal1 rails, Metal5 straps across each macro row to meet the SRAMs' Metal4
  supply pins, and TopMetal1 straps over the whole block, which are the block's
  supply pins. Signals route on Metal1 to Metal5. TopMetal2 is left to the SoC,
  which feeds the TopMetal1 straps where its own straps cross them. Those
  crossings are the sources of the IR analysis, and the static drop limit is 3%
  per rail.

Clock tree
  The tree is rooted at the ``clk`` pin with at most eight loads per driver.
  The SRAM clock pins are fed from an early branch, about 0.5 ns ahead of the
  logic at the slow corner. The SRAM input hold time is about 0.85 ns at the
  slow corner and 0.35 ns at the fast one, which is more than a flip-flop's
  clock-to-output, and the early branch also widens the read path's margin.
  Delay cells fix what hold is left, budgeted at 1,000 cells and 16,000 um2 in
  the pin channels.

Scan and clock gating
  Every flip-flop of the logic is a scan flip-flop on one of eight chains,
  stitched by location after global placement, with the ``ring_clk``
  flip-flops on a chain of their own. The spare flip-flops are on no chain. No
  chain ends on a synchronizer's first stage. Every register group that idles
  sits behind a clock gate whose test enable is ``scan_en``, the sorting chain
  above all.

Spare cells
  About 1% of the cell area is kept as spare cells, so that a later fix can be
  made in metal alone. A group holds an inverter, a buffer, a NAND2, a NOR2, a
  2-input mux and a scan flip-flop (``sg13g2_inv_1``, ``sg13g2_buf_2``,
  ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_mux2_1`` and
  ``sg13g2_sdfrbpq_1``), 110.7 um2 in all. Their 14 inputs are tied low, and
  at the kit's fanout limit of 8 that takes two ``sg13g2_tielo`` cells, so a
  group covers 125.2 um2 in two rows, 16.8 um wide. The groups are placed
  after detailed placement. There the cells take 627,037 um2, and 1% of that
  is 6,270 um2, or 50 groups. The rows outside the macro keep-outs cover
  1,392,262 um2, so 50 groups on a square lattice are 167 um apart
  (the square root of 1,392,262 / 50). Lattice points that fall into a
  keep-out are dropped, and of the lattices within 15% of that pitch the one
  with 18 columns and 4 lines, 155.1 um by 170.1 um apart, keeps the count
  nearest 50. The block therefore holds 51 groups, 408 cells and 6,385 um2,
  which is 1.0% of the routed cell area of 662,154 um2. These figures come
  from ``make route`` on the working tree on top of commit 07548c0.

  Each group goes to the nearest place within a quarter step of its lattice
  point that no flip-flop or clock gate covers. The flip-flops and clock gates
  are locked while the combinational cells under the groups move aside, so the
  clock tree is built on the same sinks as without spares. The spare cells are
  fixed and marked dont_touch, so that the clock tree, timing repair and the
  later legalizations neither move, resize nor remove them. The spare
  flip-flop's clock is tied low with its other inputs. Sign-off takes such a
  flip-flop for neither an unclocked register nor an unconstrained endpoint,
  and finds no constant output, unread input or undriven net in the spares,
  so they need no entry in the sign-off configuration.

RTL freeze
----------

The RTL of release 1.0 was frozen at commit 8151635, after the first full
pass to GDS and the whole sign-off run. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and is made as an
engineering change order with its own sign-off configuration.

Release 1.1 changes one line of the register ring for the failing case of
``reset_core`` (*Viborg-IRU verification*, Interface corrected by a run): the
core's copy term is the synchronized request alone. The RTL is frozen again
at commit b764fb1. The change is made in metal on release 1.0's routed layout
(``eco/release_1_1.eco``). Releases 1.0 and 1.1 keep their RTL, design
description and flow under ``releases/``, so that both still build as
released.

Release 1.2 recovers power in a new layout on the same floorplan plan. Its RTL
changes the SRAM wrappers alone: clock gates on their address, write data and
read data registers, and no mask registers in the work banks. Function, cycle
counts and every port stay as in release 1.1. The RTL is frozen again at
commit 7cf8552, and ``runs/power_release_1_2.rst`` records the change with its
reason from the power breakdown of release 1.1. Release 1.2 keeps its RTL,
design description, flow and constraints under ``releases/1.2``.

Release 1.3 is the 156.25 MHz grade, a new layout on release 1.2's floorplan
plan. Release 1.2's RTL laid out at 6.400 ns met every timing bar but drew
25.18 mW against the goal of 25.0 mW, so its two RTL changes are power changes
in the FFT engine, each with its line of the power breakdown at 6.4 ns: clock
gates for the first stage's held word and held high half (commit 2125404), and
one for the pass settings and stage geometry, which change only as a pass or a
stage starts (commit 3968691). Function, cycle counts, pipeline depth
(``L = 7``) and every port stay as in release 1.2. The RTL is frozen again at
commit 3968691, and ``runs/speed_grade_release_1_3.rst`` records both changes.

Release 1.4 changes the rule of ``out_repaired`` (Read-out and flags): the SoC
runs its calibration and interference-survey chirps with ``iterations`` 0 and
needs the gap mask of every chirp that is not flagged, which release 1.3 gives
only for repaired chirps. The change is made in metal on release 1.3's routed
layout, through four of the spare cells, with the change file
``eco/release_1_4.eco``. Its RTL change, two lines in the FFT engine's word
flags and the output register, is the patch ``eco/release_1_4.patch``, which
the build applies to a copy of ``rtl/`` that release 1.4's own design
description names, so that release 1.3's RTL, flow and constraints stay as
released and still build. The same patch gives the copy of the testbench a
setting for its case folder. The select of the repaired data keeps its term
(merge and gap), so a bypassed chirp's gap samples stay blanked. Data,
``out_last``, ``out_overflow``, cycle counts, latencies and every port stay as
in release 1.3. ``runs/eco_release_1_4.rst`` records the change.

Release 2.0 is a second macro for the SoC's imaging variant, which stacks its
receive channels in columns: release 1.4's function at 156.25 MHz in a 2:1
outline at 52% start utilization (1,973.28 x 986.58 um), laid out anew for a
west-to-east data flow. Its RTL is release 1.4's, synthesized afresh from its
own copy; no RTL change was made. The samples enter in the middle of the west
edge with ``clk`` and ``rst_n``, the outputs leave in the middle of the east
edge, the ring and scan inputs stand on the north edge east of the macro rows,
and ``ring_out`` and each ``scan_out[i]`` on the south edge at the x of their
input, so that the SoC chains a column by straight wires. The chirp buffers
take the west end of the two macro rows, the work banks the middle, and the
sorter and output stage the macro-free east end. Each ``scan_out[i]`` leaves
through a lock-up latch on its chain's clock, which a mux passes by while
``scan_en`` is low, so ports, modes, port budgets and functional behaviour are
release 1.4's. The flow, checks and constraints of releases 1.3 and 1.4 are
kept under ``releases/1.3``. ``runs/release_2_0.rst`` records the derivative,
and *Viborg-IRU integration notes* (Release 2.0) gives its pins, chaining and
figures.

Release 2.1 is release 2.0 with its standard-cell area recovered, in a
smaller 2:1 die sized the same way (1,814.40 x 907.20 um, 1,646,024 um2 at 52%
start utilization). Its RTL is its own copy under ``rtl_2_1/``, and releases
1.3, 1.4 and 2.0 still build from ``rtl/``. The sorting chain keeps magnitude
and index only, 26-bit bins and 81 flip-flops an element in place of 177, so
the kept bins' sample words are no longer carried to a scatter. The last
forward stage writes its results into pair Q as every other stage does, and
the first inverse stage reads them with every operand whose bin is not among
the first ``K_t`` ranks selected from nothing, so that it enters the
butterfly as zero. The kept set is looked up by bin position. Butterfly ``j``
of the first inverse stage holds storage positions ``2j`` and ``2j+1``, which
are bins ``{0, bitrev8(j)}`` and ``{1, bitrev8(j)}``, and the engine compares
``bitrev8(j)`` with the held indices of the first ``K_t`` elements in the
cycle before the operands are registered, beside the banks' registered data.
The first inverse stage still issues ``K_t + 2`` cycles after the last
forward write (at once for ``K_t = 0``), once the sorter has announced rank
``K_t - 1``, so an iteration stays ``4,737 + K_t`` cycles (4,735 at
``K_t = 0``, 4,754 at ``K_MAX`` = 17) and every port carries the same values
in the same cycles as in release 2.0. The sorter's clock stays on, and its
indices stay as they settled, until
the first inverse stage hands over. Ties, rounding, saturation, the gap merge,
``K_t = 0``, ``iterations = 0``, flagged chirps, resets, test mode and
back-pressure are unchanged. ``runs/release_2_1.rst`` records the release,
and *Viborg-IRU integration notes* (Release 2.1) gives what changed for the
SoC.

Release 1.5 is the four-channel SoC's product, in place of releases 1.4 and
1.2. It is release 1.4's function, ports and pin plan with release 2.1's
sorter and first inverse stage, built from ``rtl_2_1/`` as it is, in a 4:1 die
of 2,570.40 x 642.60 um sized at 52% start utilization. Each edge keeps
release 1.4's pins in release 1.4's order, and the east pins keep their
heights scaled to the new die height. The same routed layout is signed off at
156.25 MHz as ``iru-1.5`` and, unchanged, at 142 MHz as ``iru-1.5-142``.
Nothing changed at the ports against release 1.4: data, flags, cycle counts,
modes, port budgets and scan ports are release 1.4's. Its flow and both
grades' constraints are under ``releases/1.5``, and nothing that releases 1.0
to 2.1 build from has changed. *Viborg-IRU integration notes* (Release 1.5)
gives the pin coordinates and what changed for the SoC.

Release 3.0 is a second macro for the long-range variant of the SoC, with
release 1.5's function on chirps of 1,024 samples. Its RTL is its own copy
under ``rtl_3_0/``, begun from ``rtl_2_1/``, and its flow and constraints are
under ``releases/3.0``. Nothing that releases 1.0 to 2.1 and 1.5 build from
has changed, except that the reference model takes the chirp length as a
parameter (`Release 3.0, the long-chirp derivative`_).

Release 3.0, the long-chirp derivative
--------------------------------------

The long-range variant of the traffic-radar SoC samples 1,024 complex beat
samples per chirp at the same 2.5 MS/s, and places four instances as 4:1
strips between the decimation chain (north) and the range FFT (south), as the
four-channel SoC does. Its core clock is 142 MHz. Release 3.0 is that macro:
release 1.5's function with a chirp of 1,024 samples, built on the kit's
512-word SRAMs and signed off at 7.042 ns only. Everything in this document
holds for it with the changes below.

What changes with the chirp length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A chirp is exactly 1,024 samples, and ``in_last`` comes with sample 1,023.
  An early ``in_last`` zero-fills the buffer to sample 1,023, and a chirp whose
  sample 1,023 comes without ``in_last`` is closed there and flagged, with the
  framing rules otherwise as above. ``out_last`` comes with output sample
  1,023.
* The forward transform is ``X = FFT(x) / 1024`` in ten stages, each halving.
  Forward stage ``s = 0 .. 9`` has span ``h = 512 >> s`` and
  ``k = (p mod h) << s``, so the first stage pairs samples ``n`` and
  ``n + 512``. The inverse transform has ten stages, unscaled and saturating,
  with ``h = 1 << s`` and ``k = (p mod h) << (9 - s)``. Rounding, saturation
  and the butterflies are as above.
* Sample indices, bin indices, storage positions and the gap list's first and
  last samples are ten bits. Storage position ``p`` holds bin
  ``bitrev10(p)`` after the last forward stage.
* A sorting element holds a 27-bit bin, magnitude (17 bits) and index (ten
  bits). The order is unchanged: the larger magnitude is stronger, and at equal
  magnitude the lower natural index. A real cosine at bin 300 puts nearly the
  same magnitude into bin 724, and where the two tie, bin 300 must win although
  the lower nine bits of 724 (212) are smaller.
* Butterfly ``j`` (0 to 511) of the first inverse stage holds storage
  positions ``2j`` and ``2j+1``, which are bins ``{0, bitrev9(j)}`` and
  ``{1, bitrev9(j)}``. The kept-set lookup compares ``bitrev9(j)`` with the
  lower nine bits of the held indices, and index bit 9 selects the operand.
  Bins 300 and 812, for example, are the two operands of one butterfly, and a
  held index of 812 keeps only the second.

``K_MAX`` stays 17. It bounds the number of strong reflections that a chirp
keeps, and that number does not grow with the chirp's length. K is also part
of the function at the ports (a K field above 17 acts as 17), and the ring's K
fields are unchanged.

The ports, their names, widths and edges, the register ring's fields, bit
positions and reset values, and the reset and mode rules are release 1.5's.
No ring field holds a sample or bin position, so the register map needs no
change. The detector, guard widening, the gap list of eight, backward blanking,
the per-buffer settings, ties, rounding and both flags are unchanged.

Memories and bank mapping
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2
     - 784.48 x 191.34
     - chirp buffers, 512 words of two samples
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 4
     - 416.64 x 191.34
     - work banks, 512 complex samples each

The six macros cover 619,084 um2 (release 1.5: 384,315 um2). They sit behind
wrappers of their own (``iru_sram_512x64``, ``iru_sram_512x32``) with the BIST
inputs tied inactive, ``A_DLY`` tied to 1, and release 1.2's clock gates on
the address, write data and read data registers.

Within a bank pair, sample index ``i`` (ten bits) lives in bank
``XOR(i[9:0])`` at word ``i[9:1]``. Each bank therefore holds 512 of the
pair's 1,024 samples, and the two operands of every butterfly, which differ in
one index bit, sit in different banks. The first forward stage reads
chirp-buffer word ``w`` (samples ``2w`` and ``2w+1``) and word ``w+256``
(samples ``2w+512`` and ``2w+513``) on alternate cycles, holds one word, and
runs the butterflies ``(2w, 2w+512)`` and ``(2w+1, 2w+513)``. With ten stages
in each direction the last forward stage writes pair P rather than Q:

.. list-table::
   :header-rows: 1

   * - Step
     - Reads
     - Writes
   * - forward stage 0
     - chirp buffer, and P for the merge from the second iteration on
     - Q
   * - forward stages 1 to 8
     - Q, P, Q, ... alternately
     - the other pair
   * - forward stage 9
     - Q
     - P, and the bins to the sorting chain
   * - inverse stage 0
     - P, with every bin outside the kept set taken as zero
     - Q
   * - inverse stages 1 to 9
     - Q, P, Q, ...
     - P, Q, P, ...; the result ends in P
   * - read-out
     - chirp buffer and P
     - output stream

The twiddle ROM holds the 512 factors ``W_k = exp(-j 2 pi k / 1024)`` for
``k = 0 .. 511``, with ``c_k = RNE(32768 cos(2 pi k / 1024))`` and
``s_k = RNE(32768 sin(2 pi k / 1024))``, behind a nine-bit index. It is
generated by ``python3 model/twiddle.py --points 1024
rtl_3_0/iru_twiddle_rom.sv`` and committed with the model. Its even entries
are the 512-point table.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - 10 forward stages of 512 butterflies
     - 5,120
   * - 10 inverse stages of 512 butterflies
     - 5,120
   * - 20 stage turnarounds at L = 7
     - 140
   * - held word in the first forward stage
     - 1
   * - sort drain after the last forward stage
     - K + 2, none at K = 0
   * - one iteration at ``K = K_MAX = 17``
     - 10,400 of 10,700

One iteration therefore takes ``10,383 + K`` cycles, or 10,381 at ``K = 0``,
and each pipeline stage beyond ``L = 7`` would cost 20 cycles. The budget of
10,700 cycles is the 512-sample budget of 4,800 scaled by the butterfly count
(4,800 x 10,240 / 4,608 = 10,667), rounded up to whole hundreds.

A chirp takes 409.6 us to arrive (1,024 samples at 2.5 MS/s), which is 58,165
cycles at 7.042 ns, so one chirp every 59,000 cycles (415.5 us) is the
sustained rate. Five iterations at ``K_MAX`` take 52,000 cycles and the
read-out 1,024. With about a dozen cycles of start and output latency, as in
release 1.5's recorded sign-off (24,294 cycles against 24,282), a chirp's processing time from its
last input sample to its last output sample is about 53,040 cycles. That
leaves about 5,960 cycles of the period for output back-pressure. The
testbench prints the longest processing time as ``FIGURE chirp_cycles`` and
one iteration at ``K_MAX`` as ``FIGURE iteration_cycles``.

Clock and the SRAM clock lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512-word macros are slower than the 256-word ones. The kit's Liberty gives
these ``A_CLK`` to ``A_DOUT`` delays at the sharpest clock edge and the
lightest load (the rising arc at the slow corner, which is the longer, and the
falling arc at the fast corner, which is the shorter):

.. list-table::
   :header-rows: 1

   * - Macro
     - slow_1p08V_125C (ns)
     - fast_1p32V_m55C (ns)
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 5.13
     - 1.84
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 5.15
     - 1.85
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 6.38
     - 2.30
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 6.42
     - 2.32

At 6.400 ns the 512x64's read access alone is longer than the period, and the
models carry no minimum cycle time that timing would flag, so release 3.0 is
not offered at 156.25 MHz. At 7.042 ns the access leaves 0.63 ns of the period
at the slow corner, which the uncertainty, the on-chip variation and the
register's setup more than use up without a lead of the SRAM clock.

The read data are registered at the macro pins with no logic in front of the
register, so these endpoints have nothing that timing repair could speed up.
Their setup slack is estimated from release 1.5's routed read endpoint, which
had +0.826 ns at 6.400 ns with a lead of 0.451 ns in its record run
(``runs/release_1_5.rst``, path classes and clock tree). At 7.042 ns the period
gives 0.642 ns more, the 512x64's longer access takes 1.05 x (6.4165 - 5.1510)
= 1.33 ns with the late derate, and each nanosecond of lead gives 1.05 ns back:

.. list-table::
   :header-rows: 1

   * - SRAM clock lead (ns)
     - Estimated worst read slack, slow corner (ns)
   * - 0.50 (release 1.5's plan)
     - +0.19
   * - 0.60
     - +0.30
   * - 0.65
     - +0.35
   * - 0.70
     - +0.40

The ECO stage on the routed database repairs setup to a margin of 0.3 ns, and
with 0.5 ns of lead the read endpoints would stand under it with no logic to
repair. The lead is therefore planned at 0.65 ns and held within 0.05 ns of the
plan in both directions. Note that the low end of that band meets the ECO
margin with no room to spare.

The lead is bounded above by the hold of the read data at the fast corner. The
data leave the macro no sooner than 0.95 x 2.30 = 2.19 ns after its clock, and
the register needs them held for the hold uncertainty of 0.05 ns and its own
hold (at most 0.10 ns for ``sg13g2_sdfrbpq_1``), so the lead at the fast
corner may grow to about 2.0 ns. The lead also helps the hold at the SRAM
inputs. The data and mask pins have a hold time of up to 1.05 ns at the slow
corner (0.91 ns on the 512x32, 0.85 ns on the address) and 0.41 ns at the fast
one, and the lead adds to the launching flip-flop's clock-to-output of about
0.37 ns at the slow corner. With 0.65 ns the slow corner's hold is nearly met
without delay cells, so fewer are needed than in release 1.5.

The clock-tree stage can only shorten the lead, by putting buffers ahead of
the SRAM branch, and release 1.5's branch gave 0.676 ns with none (its
``make clock-lead-case`` in the same record). If release
3.0's unbuffered branch gives less than 0.60 ns, the branch is made faster (its
root moved or driven harder) and the plan is not lowered.

Die and floorplan
~~~~~~~~~~~~~~~~~

The die is a 4:1 strip sized at 52% start utilization of release 3.0's own
netlist with scan, as in release 1.5: core margins of 10.08 um (x) and
11.34 um (y), rows of 3.78 um and sites of 0.48 um. The expected 478,000 um2
of cells with scan and the macros' 619,084 um2 need a core of 2,109,777 um2. The
die height that gives it is 740.17 um, which rounds to 190 rows, so the core is
2,943.36 x 718.20 um and the die 2,963.52 x 740.88 um (2,195,613 um2) at 51.90%
start utilization. The bound of 2,250,000 um2 holds up to about 508,900 um2 of
cells with scan after rounding (a die of 2,993.76 x 748.44 um), and the next
row would take the die to 2,263,159 um2.

The band between the two macro rows is 718.20 - 2 x 191.34 = 335.52 um
(release 1.5: 382.36 um), and the pin channels take 30 um of it on each side.
The four work banks and their gaps of 20.16 um span 1,727.04 um, so the
macro-free east end is about 1,216 um wide. The SRAM buses of both rows share
the narrower band, so congestion is read at global route before the band or
the halos are settled.

The floorplan is release 1.5's, derived by its scripts for the taller macros.
The chirp buffers sit along the north edge from the west end (R0) and the work
banks along the south edge (MX). The engine, writer, detector and sequencer
fill the band, the sorting chain folds east through the macro-free end next to
the engine's kept-set lookup and the last work bank, and the ring sits at the
east end. The pins follow release 1.5's plan, placed anew: ``in_*``, ``clk``
and ``rst_n`` on the north edge one halo east of the chirp buffers, ``out_*``
on the south edge one halo east of the work banks, and the ring and scan ports
on the east edge. The grid, clock gates, scan chains and spare cells follow
release 1.5's rules.

Power
~~~~~

The work banks set the power figure, not the cell area. Release 1.5 draws
21.20 mW at 142 MHz under the sustained workload, 7.51 mW of it in the
work-bank SRAMs (``runs/power/release_1_5_142_workload.rst``, from its
recorded sign-off). Release 3.0 makes 20 stages x 2,048 accesses x 5 iterations
= 204,800 bank accesses per chirp in 59,000 cycles, against 18 x 1,024 x 5
= 92,160 in 29,500, which is 1.11 times the rate. Half the accesses are reads
and half writes. The typical-corner energies of the 512x32 are 36.0 pJ a read
and 42.3 pJ a write, against 26.0 and 33.4 pJ for the 256x32, so an access
costs 1.32 times as much.

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate (mW)
   * - release 1.5 at 142 MHz, sustained workload
     - 21.20
   * - work banks, 7.51 x 1.11 x 1.32 = 11.0 mW
     - +3.5
   * - FFT engine busy 90% of the period rather than 82%
     - +0.6
   * - added cells (wider counters, addresses and indices, kept-set compares,
       the larger twiddle ROM)
     - +0.55
   * - release 3.0
     - 25.8

The goal is at most 27.0 mW. The estimate rests on the typical-corner models
and on release 1.5's activity. If the added cells switched like release 1.5's
average flip-flop and logic cell, they would take about 1.1 mW and the total
would be 26.3 mW. A power run on the first routed netlist, ahead of the ECO
stage, checks the estimate before closure.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - setup and hold
     - every corner and mode, 5% on-chip variation, 210 ps setup and 50 ps hold
       uncertainty, ``clk`` at 7.042 ns
   * - ``ring_clk`` and scan shift
     - 40 ns (25 MHz)
   * - sample ports
     - 2.8 ns in and out, ``in_*`` on the north edge, ``out_*`` on the south
   * - ring ports
     - 18 ns in and out, east edge
   * - results
     - bit for bit equal to the reference model at 1,024 samples
   * - routing
     - signals on Metal1 to Metal5, nothing on TopMetal2
   * - static IR drop
     - at most 3% per rail
   * - DRC and LVS
     - 0 markers, LVS clean
   * - scan and clock gating
     - full scan on eight chains, clock gates on every idle register group
   * - one iteration (``iteration_cycles``)
     - at most 10,700 cycles
   * - one chirp (``chirp_cycles``)
     - at most 59,000 cycles, with every chirp of the sustained workload
       repaired in five iterations
   * - power
     - at most 27.0 mW under the sustained workload at the typical corner,
       idle power recorded
   * - cells with scan
     - at most 500,000 um2 in synthesis
   * - die
     - at most 2,250,000 um2, 4:1 at 52% start utilization
   * - cell count
     - at most 53,000

The locked limits ``signoff/iru_3_0.limits.toml`` hold the timing, ports,
layers, IR drop, cell count and the four goals (both cycle figures, the die
area and power), and the die bound is also in the floorplan settings and the
floorplan check. The fast corner's hold margin and the ring skew tolerance are
reported beside release 1.5's.
