Project checks on their bad inputs
==================================

The two project checks of the layout flow were run on the bad inputs kept in ``tests/cases/``, to see
that each one rejects what it is meant to reject. ``make check-cases`` repeats both runs and passes
only when each check ends with a finding (exit 1), not with a crash.

Sorter exceptions
-----------------

``tests/cases/sorter_exception.sdc`` holds four exceptions that reach the sorter and one that keeps
clear of it (the ring crossing). The check found all four and passed the fifth::

    $ python3 flow/checks/sdc_exceptions.py tests/cases/sorter_exception.sdc
    tests/cases/sorter_exception.sdc:4: set_multicycle_path: pattern u_sorter.gen_element[*].u_element.held*/CLK can match u_sorter
    tests/cases/sorter_exception.sdc:7: set_false_path: pattern */RESET_B can match u_sorter
    tests/cases/sorter_exception.sdc:10: set_max_delay: no -from, -to or -through list keeps it off paths of clk inside u_sorter
    tests/cases/sorter_exception.sdc:14: set_false_path: pattern u_sort*/D can match u_sorter
    5 exceptions checked against u_sorter, 4 findings

The constraints of both modes give no finding: 20 exceptions were checked against the sorter's full
path in the synthesized netlist, u_sequencer.u_sorter.

Floorplan targets
-----------------

``tests/cases/floorplan_flipped_bank.def`` is a small hand-written DEF with the six SRAMs, two
stitched scan flops, a spare flop and a few pins. It breaks the outline, a macro orientation in each
row, a pin channel, the pin sides, the supply layer, the chain count, and puts the spare flop on a
chain. ``make check-cases`` on commit 2172df3 (spare cells added) gave 14 failed items of 40::

    FAIL  start utilization                        37.42% (target 52%)
    FAIL  outline                                  1800.00 x 600.00 um, 3.000:1
    FAIL  u_chirp_buffer1.u_macro orientation      FS (wanted N)
    FAIL  u_work_bank2.u_macro orientation         N (wanted FS)
    FAIL  u_chirp_buffer0.u_macro keep-out         1 rows and 0 cells inside
    FAIL  north pins                               2 pins, misplaced: clk at 400.0 599.6
    FAIL  south pins                               1 pins, misplaced: out_valid at 900.0 599.6
    FAIL  no pin above a macro                     clk, out_valid
    FAIL  supply pins                              ['TopMetal2']
    FAIL  TopMetal2 unused
    FAIL  scan chains                              1 chains: scan_in[0] 2; scan_in[0] stops where second_flop drives no SCD pin and no scan_out port
    FAIL  spare flops off the chains               0 of 1 with SCD on a tie cell, not: spare_0_flop
    FAIL  ring_clk chain                           0 ring_clk flops on no chain, not a chain of their own
    FAIL  scan chain ends                          1 ends, 0 synchronizer first stages
    40 checks, 14 failed

The first record of this case, at commit ceba0d7, before the chain trace and the spare cells, had 11 failed items of 36.

The five settings items passed, since the case is read with the flow's own settings. The bad input
has no placed cell inside a keep-out, so that part of the keep-out item was not exercised.

Scan chains in the routed design
--------------------------------

The chain item first stopped at the inverter pairs that timing repair puts
between flops, and reported 754, 396 and 249 flops for chains of 800 and 801.
It passed only because it counted chains. With the trace taken through
buffers, delay cells and inverter pairs, the routed DEF of commit 0828c26
gives the true lengths::

    pass  scan chains                   8 chains: scan_in[0] 800, scan_in[1] 801, ... scan_in[7] 131
    pass  scan flops on one chain each  5736 of 5736
    pass  ring_clk chain                131 ring_clk flops on scan_in[7] 131
    pass  scan chain ends               8 ends, 5 synchronizer first stages

A copy of that DEF with one SCD pin moved, so that chain 0 forks after its
100th flop, fails two items::

    FAIL  scan chains                   8 chains: scan_in[0] 100, scan_in[1] 801, ...
    FAIL  scan flops on one chain each  5036 of 5736, missing 700
    39 checks, 2 failed

The copy is not kept, because it is a 47 MB DEF.
