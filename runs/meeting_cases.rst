Requests that meet
==================

The completed table of requests that meet in *Viborg-IRU interface* had cases
that no bench run showed. Sign-off takes twelve bench runs and the bench has
twelve, so each case went into the run whose theme it shares, with its
expected output from the model. Where the interface allows two outcomes, the
run accepts exactly those two and prints the one it saw. A chirp that follows
an update race ends with 64 full-scale samples, which are hits under either
setting and reload the detector's average, so the chirp after it is the same
whichever setting won.

The figures come from the working tree on top of commit 4c7775b, run as
``signoff run signoff/iru.toml -j 4 --only design,bench,coverage,mutants
--out build/bench2_check`` and ``--only gatesim --out build/bench2_gatesim``,
and after the interface's correction below as ``--out build/bench3_check``
and ``--out build/bench3_gatesim``.

============================== ============ ================================= =====================================
Case                           Run          Points                            Outcome
============================== ============ ================================= =====================================
update against a first         ``ring``     update edge from 120 ns before    new settings at the 29 edges 22.0 ns
transfer                                    to 20 ns after, 41 points         or more before, old at the 12 from
                                                                              18.6 ns before on; next chirp new
second update after a taken    ``ring``     spacing 4, 5, 9, 10, and the      ignored at 4, 5 and the pulse, taken
one                                         second cycle of a two-cycle pulse at 9 and 10
update during a core reset     reset_core   release 467 ns and 12 ns after    new settings both times
                                            the update
update after a core release    reset_core   edges 1, 4, 6, 9, 10, 11          taken at 1, 9, 10, 11, ignored at 4
                                                                              and 6
the same after an update taken reset_core   edges 11 and 14                   ignored at 11 (either allowed since
7 ns before the release                                                       the correction), taken at 14
core reset inside a ring reset reset_ring   cycle 8 of a 24-cycle ring reset  ``in_ready`` 205 ns after the ring's
                                                                              release, reset values in force
threshold extremes             detector     multiple 0 at floor 2048,         as the model, hits exactly above
                                            multiple 0xFF, floor 65535        2048 and only at -32768 - 32768j
``out_last`` held              backpressure 12,000 cycles after chirp 2 is    chirp 3 taken at once, chirp 2 one
                                            complete, both seeds              cycle after ``out_last``
============================== ============ ================================= =====================================

The first transfer takes the new settings exactly when the core's copy, at
the third ``clk`` edge after the update edge (14 to 21 ns), comes before it::

    RACE 28 chirp 61: update edge 22.04 ns before the chirp's first transfer: new settings (either allowed)
    RACE 29 chirp 63: update edge 18.58 ns before the chirp's first transfer: old settings (either allowed)
    RACE 35 chirp 75: update edge 2.31 ns after the chirp's first transfer: old settings (only the old allowed)

A probe of the RTL outside the project, over 30 trials, found the ring free
again from the sixth edge after a taken update, well inside the spacing table.
After a plain core release the fetch kept it busy from the fourth to the ninth
edge at most, which the window of 10 cycles covers.

Two bounds of the interface are now checked in every run. The mid-chirp bound
is the interface's own statement, a transfer at most 12 cycles after the one
before while ``in_valid`` stays high, in place of the testbench's earlier
limit of 13 cycles of hold-off. ``fast_input`` reaches exactly 12, and no run
exceeds it. The fetch after a core reset had no firm bound ("about 10
``ring_clk`` cycles"), so we derived one from the synchronizer depths and the
handshake and stated it under Sample input: 9 ``clk`` cycles plus 6
``ring_clk`` cycles, 303 ns. Over 105 core releases in the twelve runs the
longest was 257 ns, after an update taken just before the release.

The testbench also checked ``out_data`` for X or Z while ``out_valid`` was 0,
where the interface leaves it undefined, and so failed in a four-state
simulation. It now checks that the flags are 0 then, and checks ``out_data``
only while ``out_valid`` is 1. We ran all twelve runs in the team's
four-state simulator from the command line, with the kit's cell and SRAM
models as ``make xcheck`` takes them.

========================================= ================== ============================
Figure                                    commit 4c7775b     working tree
========================================= ================== ============================
``settings``, four-state, unknown outputs 3,177, BENCH FAIL  0, BENCH PASS
runs passing, four-state                  not run            12 of 12
runs passing on the RTL                   12 of 12           12 of 12
mid-chirp bound                           13 cycles hold-off 12 cycles between transfers
fetch bound                               none               303 ns, longest 257 ns
RTL simulation of all runs                10.0 s             15.9 s
largest case file                         1.9 MB             1.9 MB (``ring`` 1.8 MB)
========================================= ================== ============================

The before column is ``--only design,bench`` on commit 4c7775b itself
(``build/bench2_base``), and the simulation times follow the machine's load.
Lines and branches stay at 100% and the mutants at 27 of 30 and 19 of 20,
with the same four survivors (``build/bench3_check``). Every run passes on the
synthesized and the final netlist from all four starts
(``build/bench3_gatesim``), and in the four-state simulator
(``make bench-four-state``).

What failed, and the correction
-------------------------------

``reset_core`` first failed at one case on the RTL, and on the synthesized and
final netlists from all four starts (``build/bench2_check`` and
``build/bench2_gatesim``). An update is taken 7.6 ns before ``rst_n`` rises,
and a second update at the 11th ``ring_clk`` edge after the release was
ignored::

    ERROR 906231.459 ns: chirp 14 after the update at ring_clk edge 11 after a core release that came 7.6 ns after a taken update ran with the old settings

The interface then had that update taken, since it is 11 cycles after a taken
update and after the first 10 cycles of the release. The fetch waits for the
first update's handshake to go idle, about six cycles, and then runs its own,
so the ring is busy until the 12th edge. The probe found the same for updates
taken 6 to 38 ns before the release, and the update at edge 12 was taken in
every case.

That order is the designed one, and the fetch bound under Sample input already
counts the wait. The window after a release had been worked out without it,
so the interface now gives 13 cycles when an update is under way at the
release, and the RTL is unchanged. The case stays in ``reset_core`` and accepts
either outcome at edge 11, where it sees the old settings, and the second case
after such an update moved from edge 12 to edge 14, past the new window, where
it must see the new settings and does.

Bad inputs
----------

Each new check failed once on a copy of the RTL outside the project:

========================================== ============== ==============================================
Copy                                       Run            What failed
========================================== ============== ==============================================
request delayed 16 ``clk`` cycles in the   ``ring``       old settings at the 6 edges 102 to 120 ns
core                                                      before the transfer and at spacing 10;
                                                          fetch 313 ns
writer reloads the thresholds at a         ``ring``       a mix of the settings at the 12 edges from
chirp's second sample                                     18.6 ns before the transfer on
ring takes an update that met a busy       ``ring``       new settings at spacing 4 and after the
handshake once it is idle                                 pulse
no copy during a core reset and no fetch   ``reset_core`` old settings after both updates during a reset
fetch synchronizer of six flops            ``reset_core`` fetch up to 363 ns; update at edge 11 ignored
staging valid at the release, no fetch     ``reset_ring`` ``in_ready`` during the ring reset; chirp with
                                                          the old settings
floor compared with >=                     detector       chirp 6 flagged with more than eight gaps
product of the multiple cut to 24 bits     detector       chirps 5, 7 and 8
multiple read as 7 bits                    detector       chirp 7 alone
magnitude clamped at 65535                 detector       chirp 9 alone
next chirp processed once ``out_valid``    backpressure   chirp 2 11,688 and 14,225 cycles after
falls                                                     ``out_last``
``out_overflow`` not qualified by a stored framing,       a stale 1 while idle (28,508 cycles); X
word                                       ``settings``   while idle in the four-state simulator
one more cycle after a rewrite of an even  fast_input     13 cycles between transfers
sample
========================================== ============== ==============================================

The second cycle of a two-cycle pulse meets the same shift register as the
first, so a ring that took it at once would change nothing at the ports. The
case shows only a second cycle taken late, by shifting in one bit after it.
The sweep lands each update edge within 0.3 ns of its point and never at
exactly a ``clk`` edge, the update cases after a release use one phase each,
and all of it runs in zero-delay simulation, so the fetch bound was not
reached at its worst phase.
