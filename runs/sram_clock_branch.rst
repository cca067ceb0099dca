SRAM clock branch and hold at the SRAM inputs
=============================================

The SRAMs ask for about 1 ns of input hold at the slow corner and 0.4 ns at the fast one, more than a
flop's clock-to-output. Their clock pins therefore come off the clock while the registers' tree is
built (``flow/11_clock_tree.tcl``), and get a branch of their own from the clock port after it. The
stage then puts buffers ahead of the branch's root until it leads the registers' mean arrival by
0.5 ns at the slow corner, within 0.05 ns. Delay cells, allowed for hold repair alone, mend the rest
with a hold margin of 0.1 ns.

Build of ``build/iru`` at commit f92ecdd, the layout of the whole sign-off run, 1,174 SRAM input
pins::

    registers' mean clk arrival, slow (ns)  1.424
    SRAM branch lead, slow (ns)             0.537
    buffers ahead of the SRAM branch        1
    u_chirp_buffer0.u_macro/A_CLK      arrival 0.889 ns  slew 0.136 ns
    u_work_bank2.u_macro/A_CLK         arrival 0.889 ns  slew 0.152 ns

The six clock pins lie within 6 ps of each other.

Hold at the SRAM inputs
-----------------------

Worst hold slack at the SRAM input pins, and the number of those pins that miss hold at either
corner:

=============================== ========== ========== ============ ===================
Step                            slow (ns)  fast (ns)  pins missed  delay cells (um2)
=============================== ========== ========== ============ ===================
Ideal clocks, stitched          -0.669     -0.277     513          0
Tree with the SRAM branch       -0.209     -0.099     394          0
Hold repair, placed             0.250      0.100      0            469 (7,466)
Routed, extracted               0.176      0.065      0            479 (7,611)
Sign-off                        0.222      0.054      0            479 (7,611)
=============================== ========== ========== ============ ===================

The worst routed paths at the fast corner, as the flow reads them::

    u_chirp_buffer0.u_macro/A_DIN[11]    0.785    0.850    0.065 (MET)
    u_chirp_buffer0.u_macro/A_DIN[5]     0.786    0.867    0.081 (MET)
    u_chirp_buffer0.u_macro/A_DIN[0]     0.783    0.880    0.097 (MET)

The 479 delay cells (7,611 um2) stay within the budget of 1,000 cells and 16,000 um2. Of the 0.1 ns
margin that hold repair keeps, routing takes about 0.035 ns and sign-off's extraction another 0.01 ns
at the fast corner. The full reports are ``12_sram_hold.rpt`` and ``15_sram_hold.rpt``.

Without the branch
------------------

For comparison the netlist of commit 69f4d73 was taken through the tree with the clock pins left on
the clock, so that the builder placed them itself. It counts the SRAMs' own clock insertion delay, and
clocked the pins 0.79 to 0.94 ns at the slow corner against a mean register arrival of 1.54 ns, a lead
of 0.60 to 0.75 ns that varies by 0.16 ns between the macros. Only 14 pins then missed hold after the
tree, and hold repair added 109 delay cells (1,593 um2), with 0.717 ns of setup slack at the slow
corner. The same netlist with the branch (0.483 ns ahead) took 464 delay cells (7,488 um2) and had
0.731 ns. The larger lead costs setup on the write side of the SRAMs, where the address and data
registers have several nanoseconds to spare.

The flow keeps the planned lead of 0.5 ns. A lead of 0.6 to 0.75 ns, as the builder chooses by
itself, would save about three quarters of the delay cells.
