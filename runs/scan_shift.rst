Scan shift through the stitched chains
======================================

``make scan-shift`` simulates the final netlist with the kit's cell and SRAM models. The bench, which
``scripts/scan_shift.py`` writes from ``scan_chains.txt``, holds ``scan_mode`` and ``scan_en`` high,
runs ``clk`` and ``ring_clk`` at 40 ns and feeds a random pattern into every ``scan_in``. Each
``scan_out`` must return the pattern after exactly its chain's length, bit for bit over 64 bits. The
kit's flop models change Q in the same time step as their clock, and a flop behind more zero-delay
clock buffers would take the new value, so the bench's copy of the models gives Q a delay of 100 ps.

The chains of ``build/iru`` at commit 69f4d73 as stitched, south to north, each starting and ending at
the east end:

===== ========== ======= ============================ ===================================
Chain Clock      Flops   Wire between flops (um)      Last flop
===== ========== ======= ============================ ===================================
0     clk        800     15,038                       ``u_sorter.g_element[14]...out_bin[110]``
1     clk        801     14,449                       ``u_sorter.g_element[14]...held_bin[51]``
2     clk        801     14,262                       ``u_sorter.g_element[12]...out_bin[52]``
3     clk        800     14,651                       ``u_sorter.g_element[12]...out_bin[113]``
4     clk        801     14,534                       ``u_sorter.g_element[11]...out_bin[55]``
5     clk        801     14,682                       ``u_sorter.g_element[11]...held_bin[53]``
6     clk        801     14,871                       ``u_sorter.g_element[10]...out_bin[57]``
7     ring_clk   131     4,548                        ``u_ring.holding[50]``
===== ========== ======= ============================ ===================================

The final netlist passed::

    SCAN PASS: 8 chains, 64 bits through each

``make scan-shift-case`` runs the same bench on a copy of the netlist in which the SCD pin of the flop
after ``u_writer.g_buffer[0].gap_first[70]`` (the middle of chain 3) takes that flop's own input, so
the chain is one flop short. The run exited 1 with every edge of the pattern out of place, from the
first cycle at which data reached ``scan_out[3]``::

    chain 3 cycle 803: scan_out 0, expected 1
    chain 3 cycle 804: scan_out 1, expected 0
    ...
    SCAN FAIL: 38 bits out of place
    ERROR: build/iru/scan_shift/skipped/scan_shift_tb.v:71: scan shift failed

Each run takes about five seconds. The whole sign-off run at commit f92ecdd repeated both on its own
netlist with the same outcome. There the bypassed flop was
``u_sequencer.u_engine.u_butterfly.factor_re_q[2]``.
