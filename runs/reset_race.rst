Reset races with a ring transfer
================================

Review case S4 is fixed by the delayed reset of the holding register, but no
bench run had hit the window in which a ring reset meets the core's copy of
that register. The new run ``reset_race`` does so, and also runs the same
points with a core reset in place of the ring reset. Sign-off takes twelve
bench runs at most and the bench already had eleven, so both kinds of reset
share this one run, the ring cases first.

Each case loads the old settings, shifts in the new ones and pulses
``ring_update`` at an edge chosen so that the reset edge falls at the wanted
phase. The reset is asserted 1 ns after edge ``d`` of the update, for ``d``
from 0 to 9, the edges in which *Viborg-IRU interface* lets the handshake be
busy. The phase is the time from the reset edge to the next ``clk`` rising
edge, at 0.5, 1.5, 3.5 and 5.5 ns (within 0.15 ns), which gives 40 points for
each kind of reset. The old and new settings are bitwise complements
(``iterations`` 100 against 011, ``guard`` 0101 against 1010, and so on), and
the chirp after each case has bursts that only the old threshold takes as hits,
so the two settings give different gaps as well as different repairs. The
model writes the output for both, and the testbench prints which one the chirp
matched.

The interface said only that a transfer cut by a ring reset completes with
the whole value or not at all, and it called the updated value the old one.
It now says that the outcome is settled by the time the staging register must
hold the new value, 100 ns after the update edge, so the run accepts the old
settings after a ring reset only before that time. After a core reset it
accepts only the new settings, because the interface serves a pending request
after the release and the core then fetches the holding register, which the
update has loaded.

Both kinds passed on the RTL (the working tree on top of commit 07548c0,
``signoff run signoff/iru.toml -j 4 --only design,bench,coverage,mutants
--out build/bench_check``) and on the synthesized and final netlists from all
four starts (``--only gatesim --out build/bench_gatesim``)::

    RACE 0 chirp 0: ring reset at edge 0 after the update (1.0 ns), clk rising 0.63 ns after that edge: new settings
    RACE 10 chirp 10: ring reset at edge 0 after the update (1.0 ns), clk rising 1.64 ns after that edge: old settings
    RACE 40 chirp 40: core reset at edge 0 after the update (1.0 ns), clk rising 0.47 ns after that edge: new settings
    iru_tb reset_race: ring reset at 40 points, next chirp with the new settings 37 times, the old 3, neither 0
    iru_tb reset_race: core reset at 40 points, next chirp with the new settings 40 times, the old 0, neither 0

========================== ======== ======== ======== ========
Next chirp, by phase       0.5 ns   1.5 ns   3.5 ns   5.5 ns
========================== ======== ======== ======== ========
ring reset at edge 0       new      old      old      old
ring reset at edges 1 to 9 new      new      new      new
core reset at edges 0 to 9 new      new      new      new
========================== ======== ======== ======== ========

The outcome of a ring reset is decided at edge 0 alone. The core takes the
update exactly when a ``clk`` rising edge falls between the update edge and
the reset, that is when its request synchronizer has sampled the request
before the reset drops it. From edge 1 on, 41 ns after the update, the core
has always copied the new value, well inside the 100 ns of the interface.

To see that the run catches the fault of S4 itself, we built the bench on a
copy of the RTL outside the project in which the ring reset clears the holding
register at once. The run failed at the first case, where the core copied
reset values that match neither setting, while ``reset_ring``, ``reset_core``
and ``ring`` all passed on that copy::

    ERROR 160061.139 ns: chirp 0 after the ring reset at edge 0 after the update (1.0 ns), clk rising 0.63 ns after that edge matches neither settings, first at sample 40: ...

A second copy, in which a core reset suppresses the core's copy and leaves
the staging register marked as valid, failed at edge 0 of every core phase,
where the chirp ran with the old settings.

What the run cannot show: it runs in zero-delay simulation, so the request
synchronizer is never metastable, and the reset lands 1 ns after the edge in
every case, not anywhere within the cycle. The sign-off crossing check covers
the synchronizer. A mix of the two settings shows in the output only where it
moves a hit or a gap or changes a K in use, so a mix confined to ``k4``, which
neither setting uses, would pass. The run takes about two thirds of the RTL
simulation time of the bench (8.7 of 12.7 s in the run above).
