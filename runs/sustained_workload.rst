Sustained workload
==================

The bench run ``workload`` now holds the block at the rate of the statement of
work for eight chirps in a row. A chirp starts every 29,500 cycles and its
samples come at 2.5 MS/s (57 cycles apart, 284 for every five, which is 56.8
cycles on average). Every chirp runs five iterations with every K at
``K_MAX = 17``, programmed as 63 in four chirps and as 17 in the other four,
and ``out_ready`` stays high. Every other chirp has eight gaps at guard 15, the
most the gap list holds without flagging the chirp, and the others have three
gaps at guard 4.

Before, the run had six chirps, one of them at four iterations and two with K
below ``K_MAX``, because it also measured the iteration time from five against
four iterations. That measurement moved to the run ``settings``, which now ends
with a five-iteration and a four-iteration chirp at K 63. There each chirp is
sent only once the chirp before it has left, so neither of the two waits for a
read-out, and the testbench refuses the pair if one of them did.

The run compares every output sample with the model, fails if a chirp is
dropped, and fails if any input sample is held off at all, since
*Viborg-IRU interface* has ``in_ready`` high whenever a sample comes at the
planned rate. Every run also checks the interface's mid-chirp bound, a
transfer at most 12 cycles after the one before while ``in_valid`` stays high,
which ``fast_input`` reaches and the planned rate never comes near. Every
chirp must also reach its first output after the same time, because the
latency follows the settings, which shows that K = 63 and K = 17 act alike.

The figures were first taken on the working tree on top of commit 07548c0
(``signoff run signoff/iru.toml -j 4 --only design,bench,coverage,mutants
--out build/bench_check``), and the lines below are from the bench check of
the whole sign-off on a clean checkout of commit cf688c1 (*Whole sign-off of
the released block*), where they were the same::

    iru_tb workload: 8 of 8 chirps checked, 0 dropped at core resets, 4096 samples compared, 0 mismatches
    iru_tb workload: 4096 input samples in 263098 cycles, a sample held off 0 cycles at the input and 0 at the output
    iru_tb workload: chirp 0: iterations 5, K 63 63 63 63 63, guard 4, 3 gaps, output from 23783 to 24294 cycles after the last input
    iru_tb workload: chirp 3: iterations 5, K 17 17 17 17 17, guard 15, 8 gaps, output from 23783 to 24294 cycles after the last input
    iru_tb workload: chirps 8 in a row, first samples 29500 to 29500 cycles apart, 0 dropped
    iru_tb workload: gaps per chirp 3 8 3 8 3 8 3 8
    FIGURE chirp_cycles 24294
    iru_tb workload: longest chirp 24294 cycles from its last input to its last output, below 29500 required
    iru_tb workload: longest input hold-off 0 cycles, none allowed at the planned rate

    FIGURE iteration_cycles 4754
    iru_tb settings: one iteration at the largest K takes 4754 cycles, chirp 6 at five iterations against chirp 7 at four, at most 4800 required

The before column is the same command with ``--only bench`` on commit 07548c0
itself (``build/bench_base``).

=============================== ============================ ============================
Figure                          commit 07548c0               working tree
=============================== ============================ ============================
chirps in a row                 6, one at four iterations    8, all at five iterations
K                               16, 63, and 8 to 63 mixed    ``K_MAX`` in every iteration
gaps per chirp                  3                            3 and 8 (guard 15) in turn
longest chirp (of 29,500)       24,294                       24,294
one iteration (of 4,800)        4,754 (``workload``)         4,754 (``settings``)
longest input hold-off          0, not checked               0, checked
RTL simulation of all runs      4.6 s, 11 runs               12.7 s, 12 runs
=============================== ============================ ============================

The RTL simulation time follows the machine's load (the same runs took 8.9 s
in an earlier pass), and most of it is the new run ``reset_race``.

The same run passed on the synthesized and on the final netlist, from three
random starts and from all ones, with the same chirp time of 24,294 cycles and
no hold-off (``signoff run signoff/iru.toml -j 4 --only gatesim --out
build/bench_gatesim``, 24 of 24 items). Lines and branches stayed at 100%, and
the mutants at 27 of 30 and 19 of 20, with the same four survivors.

The power check of that sign-off run takes its activity from this run, now
1.85 ms long, on the final netlist with its parasitics at the typical corner:
27.76 mW in all (21.87 internal, 5.88 switching, 0.009 leakage), of which the
clock takes 4.87 mW and the SRAMs 7.56 mW. The earlier, shorter run gave
26.08 mW on the same layout (``runs/spare_cells.rst``), because the new run
keeps the engine busy in every chirp at five iterations. The static IR drop
at that power is 0.083% on VDD and 0.071% on VSS.

Each new check was seen to fail once on a copy of the testbench outside the
project. With ``out_ready`` held low for the first 70,000 cycles, the run
failed on a hold-off of 10,926 cycles, a chirp time of 40,902 cycles and
unequal latencies. Sending the chirps at the brisk pace, each once the one
before had left, failed on a hold-off of 11 cycles at the planned rate. With
``settings`` at the brisk pace, where the five- and four-iteration chirps wait
for read-outs, the run failed because ``iteration_cycles`` could not be
measured.

The upper bound on the iteration time in ``workload`` includes the fixed
start of the read-out, so it is not the figure that sign-off reads.
