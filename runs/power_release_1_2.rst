Release 1.2: power recovery
===========================

Release 1.2 is a new layout of the block for lower power, with function, timing, footprint and
throughput as in release 1.1. This record starts from where release 1.1's power goes.

Release 1.1, measured
---------------------

Sign-off's power check gives release 1.1 27.76 mW under the sustained workload at the typical corner
(21.87 mW internal, 5.88 mW switching, 0.009 mW leakage, 4.87 mW of it in the clock network and
7.56 mW in the SRAMs). ``scripts/power_breakdown.py`` sums the check's ``power/instances.tsv`` by unit
and by kind (``make power-breakdown``). Registers, clock gates and macros keep their unit's name after
synthesis and are placed by it. Every other cell takes the unit of the nearest registers, gates or
macros that it feeds, found by a walk back from their inputs, and cells that feed none take the unit
of the registers that feed them. Buffers and inverters reached from the clock ports through clock
pins form the clock tree, delay cells and the buffers of hold repair (``hold*``) form the hold delay
cells, and ``spare_*`` the spares. The script fails when the table does not sum to sign-off's
``power_mw``, when a netlist instance has no row, or when a row with power names no instance. Its
kept bad input, the table without work bank 0's macro, must fail first.

The tables are in ``runs/power/release_1_1_workload.rst`` and, for the idle tail of the same run,
``runs/power/release_1_1_idle.rst``. The lines that the changes below answer:

.. list-table::
   :header-rows: 1

   * - Line of the breakdown
     - Workload
     - Idle
   * - work banks, flip-flops (424 registers in the wrappers, none behind a gate)
     - 2.930 mW
     - 2.601 mW
   * - chirp writer and buffers, flip-flops (404 of them in the two chirp buffer wrappers, ungated)
     - 2.746 mW
     - 2.812 mW
   * - clock tree (936 buffers and inverters)
     - 4.664 mW
     - 3.027 mW
   * - work banks, SRAMs
     - 7.521 mW
     - 0.000 mW
   * - FFT engine (632 of its 708 flip-flops behind a gate of enable duty 0.738)
     - 7.144 mW
     - 0.468 mW
   * - sorter and chain (3,063 flip-flops behind a gate of duty 0.043)
     - 1.381 mW
     - 0.006 mW
   * - hold delay cells (604 cells)
     - 0.071 mW
     - 0.000 mW

An ungated scan flip-flop that holds its value draws about 6.2 uW at 142 MHz from its clock pin alone
(the 64 mask registers of one chirp buffer draw 0.396 mW and switch no data). The six SRAM wrappers clock all of
their 828 registers on every edge, although a chirp buffer is accessed in about 3% of the cycles and
a work bank in 70%, and the work banks' 128 mask registers hold a constant. 4,727 of release 1.1's
5,736 flip-flop clock pins lie behind a clock gate.

Idle power, with the clock running, no samples and the ring quiet, is taken from the last 2,000
``clk`` cycles of the workload run (1,839,000 to 1,852,700 ns of 1,852,736), after the last output
and the ring's read-back, by ``signoff/iru_1_1_idle.toml``: 9.59 mW.

Release 1.1's clock tree (``make clock-report`` on its final database): 936 buffers and inverters
(566 ``sg13g2_buf_4``, 294 ``sg13g2_buf_8``, 52 ``sg13g2_buf_16``, 14 ``sg13g2_buf_2``,
8 ``sg13g2_buf_1``, 2 ``sg13g2_inv_8``) and 14 gates. At the registers of ``clk`` the insertion delay
is 1.506 ns on average at the slow corner, from 1.420 to 1.559 ns (skew 0.139 ns), and 0.586 ns at the
fast corner (skew 0.050 ns).
