First pass from the placed block to GDS
=======================================

The stages after detailed placement were brought up in one pass: scan stitching, the clock tree with
its SRAM branch, timing repair in both modes at both corners, global routing with antenna repair,
fillers and detailed routing, and the final database. The GDS was merged from the final DEF and the
kit's layouts, and the whole sign-off ran on it. The netlist was that of ``K_MAX = 17`` with the
three-stage butterfly (30,655 cells after layout, 5,736 flops).

The layout itself came out clean at the first try: no global-route overflow, no router or antenna
violation, and setup and hold met at every corner. The sign-off run failed on three checks, none of
them in the layout's metal.

Findings
--------

``electrical`` failed on one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: in_valid

``in_valid`` drove a buffer and a NAND gate already after global placement, where ``buffer_ports``
had left it because the synthesized netlist put a buffer there. The scan stage now puts a buffer alone
on every port whose net reaches logic (``buffer_bare_ports`` in ``flow/settings.tcl``). It found two
such ports on the next build.

``sdc`` failed on the scan ports in both modes::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives
         input_ns (the SDC has [0, 2.8] ns against the mean clock arrival at slow_1p08V_125C)
    fail input_delay/shift: scan_in[0], ... (the SDC has [0, 10] ns ...)

The limits give no budget for the scan ports, so the sign-off configuration now gives the ones that
the constraints use: 2.8 ns in ``func`` and 10 ns in ``shift``, in and out.

``record`` had no row yet in ``runs/signoff.csv``. The final run is made with ``--record``.

Two more changes came out of the pass:

* The stitching put the ``ring_clk`` flops on chain 7, but the constraints timed every scan port
  against ``clk``. In ``shift`` the path from ``scan_in[7]`` to the head of the ring chain then became a
  clock crossing, bounded to 7 ns while the port alone took 10, and missed by 3.7 ns before any
  repair. ``scan_in[7]`` and ``scan_out[7]`` are now timed against ``ring_clk``.
* The tree builder's non-default rules name TopMetal2 in the DEF, which the floorplan check rejects
  although no wire uses it. The tree now keeps the default wire rule.

Figures
-------

Sign-off figures of the first run, and the same checks with ``--only slack,electrical,sdc`` on the
rebuilt layout with the fixes above:

============================= ============= =============
Figure                        First run     After fixes
============================= ============= =============
setup slack, slow (ns)        0.451         0.524
hold slack, fast (ns)         0.083         0.068
hold slack, slow (ns)         0.290         not run
electrical                    FAIL (1 port) PASS
sdc                           FAIL (4)      PASS
router violations             0             not run
drc, lvs                      PASS, PASS    not run
IR drop, typical (%)          0.075         not run
============================= ============= =============

The sign-off run took 32 minutes, 25 of them in the DRC deck's extra rules. The layout from the
netlist took under four minutes on four threads.
