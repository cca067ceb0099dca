Hand-off views and their read-back
==================================

``make handoff THREADS=4`` and then ``make handoff-readback THREADS=4`` were run on the working tree on
top of commit 07548c0, on the routed build of ``build/iru`` (only the views were written anew). The
hand-off now holds Liberty and SPEF at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the SDC
of both modes, as *Viborg-IRU integration notes* lists them. The typical SPEF is the nominal
extraction, since sign-off times the typical corner on nominal RC and scales only the slow (1.12) and
fast (0.88) capacitance. Writing the views took two minutes on four threads, and the read-back 50 s.

How the views are read back
---------------------------

A top of our own, ``iru_readback``, instantiates ``iru`` with every port wired straight to a port of
the top. Each session places the block from its LEF in a die with 40 um of margin all round and times
it from one corner's Liberty alone. The clocks are created at the block's periods, the block's own
margins file supplies the 5% derates, and the outputs carry the block's 20 fF load with no driver on
the inputs, which is how the models were written. Every input and output gets a zero delay against
both clocks, so that each arc is timed against its own clock.

The block's own figures come from the routed database with the same corner's SPEF and the
constraints that the model was written from, in a session with that corner alone. The port budgets are
read as plain delays from the clock edge there, because a reference pin would bring the tree's
latency and reconvergence credit into port paths that the model leaves out. For each port the check
takes the worst path and derives the same figure both ways:

* setup need: data delay from the pin, less the capture clock latency, plus the library setup time
* hold need: capture clock latency plus the library hold time, less the data delay
* clock-to-output: arrival at the output pin after the launching edge, late and early
* clock latency: earliest and latest arrival at the registers' and SRAMs' clock pins

A figure passes when the two agree within 5 ps. That is a tenth of the smallest sign-off slack of the
block (hold, +0.054 ns at the fast corner), so a model inside it cannot hide a miss that the SoC
would otherwise see, and it lies well above the rounding of the Liberty (10 fs) and the reports
(0.1 ps). A figure that has a partner on one side only fails, and so does a path that can't be read.

The same run also times the routed block at each corner under the written ``iru_func.sdc`` and
``iru_shift.sdc`` and under the project's constraints, and compares the worst setup and hold slack
with the same tolerance.

Port figures
------------

Each corner gave 194 figures (48 setup, 46 hold, 46 late and 46 early clock-to-output, 8 latencies)
and all 582 agreed. The largest difference was 2.0 ps (early clock-to-output of ``out_data[24]`` at
slow), 1.0 ps at typical and 0.8 ps at fast. The Liberty's early clock-to-output is a little shorter
than the block's on most outputs (35 of 46 at slow), which errs on the safe side for the SoC's hold
checks. Its cause was not traced. The table gives the worst port of each group, Liberty against the
block, in ns:

================================ ================= ================= =================
Figure (worst port)              slow              typical           fast
================================ ================= ================= =================
setup ``in_last``                0.3541 / 0.3541   0.1781 / 0.1781   0.0976 / 0.0976
hold ``in_last``                 0.7341 / 0.7340   0.4594 / 0.4594   0.3077 / 0.3076
setup ``in_data[14]``            -0.0383 / -0.0383 -0.0802 / -0.0802 -0.0812 / -0.0813
hold ``in_data[1]``              0.8805 / 0.8806   0.5488 / 0.5488   0.3678 / 0.3677
setup ``in_valid``               1.1584 / 1.1585   0.6816 / 0.6816   0.4219 / 0.4219
setup ``out_ready``              0.9215 / 0.9215   0.5502 / 0.5501   0.3387 / 0.3387
setup ``rst_n`` (recovery)       -0.2740 / -0.2740 -0.1776 / -0.1775 -0.1105 / -0.1105
setup ``ring_shift``             0.6580 / 0.6580   0.3553 / 0.3553   0.2059 / 0.2059
hold ``ring_in``                 0.6218 / 0.6218   0.3768 / 0.3768   0.2531 / 0.2531
setup ``ring_rst_n`` (recovery)  -0.6631 / -0.6631 -0.4170 / -0.4170 -0.2755 / -0.2754
hold ``scan_in[7]``              0.5591 / 0.5591   0.3573 / 0.3574   0.2396 / 0.2396
clock-to-output ``out_data[25]`` 2.6533 / 2.6533   1.6097 / 1.6096   1.0246 / 1.0246
early ``out_data[1]``            2.0502 / 2.0510   1.2554 / 1.2559   0.8157 / 0.8162
clock-to-output ``in_ready``     2.2922 / 2.2920   1.4035 / 1.4033   0.9028 / 0.9029
clock-to-output ``ring_out``     2.4162 / 2.4159   1.4680 / 1.4678   0.9385 / 0.9381
clock-to-output ``scan_out[7]``  2.0897 / 2.0893   1.2850 / 1.2847   0.8390 / 0.8384
``clk`` latency, earliest        0.6962 / 0.6962   0.4341 / 0.4341   0.2914 / 0.2914
``clk`` latency, latest          1.4018 / 1.4018   0.8682 / 0.8682   0.5702 / 0.5702
``ring_clk`` latency, latest     1.0118 / 1.0118   0.6346 / 0.6346   0.4249 / 0.4249
================================ ================= ================= =================

The fast model has its own clock-to-output (``out_data[25]`` 1.025 ns against 2.653 ns slow), so no
corner's model carries another corner's delays.

Constraints
-----------

Worst slack of the routed block on the hand-off SPEF, project constraints against the written ones, in
ns:

================== ================= ================= ================= =================
Corner             func setup        func hold         shift setup       shift hold
================== ================= ================= ================= =================
slow_1p08V_125C    0.4272 / 0.4272   0.2230 / 0.2230   1.3296 / 1.3303   0.2229 / 0.2229
typ_1p20V_25C      2.4506 / 2.4507   0.1152 / 0.1152   3.5056 / 3.5057   0.1151 / 0.1151
fast_1p32V_m40C    3.0229 / 3.0228   0.0461 / 0.0461   4.6878 / 4.6877   0.0461 / 0.0461
================== ================= ================= ================= =================

The written files choose one reference pin for every port budget, nearest the mean arrival at all
three corners, where the project's constraints choose it again in each single-corner session. This is
the likely cause of the 0.7 ps in shift setup at slow.

Pins and layers
---------------

::

    pass  pins on their edges: 98 of 98
    pass  pins of a planned group
    pass  supply pins on TopMetal1
    pass  abstract clear of TopMetal2
    pass  GDS of iru clear of TopMetal2
    599 checks, 0 failed, tolerance 5 ps

The sample inputs, ``clk`` and ``rst_n`` touch the north edge, the sample outputs the south edge, and
the ring and scan ports the east edge. The supply pins are the TopMetal1 straps alone. The
obstructions lie on Metal1 to TopMetal1. The GDS has no shape on TopMetal2 or TopVia2 anywhere in its
hierarchy, the SRAMs included.

What disagreed
--------------

The first read-back stopped at the typical corner. The constraints had been written from a session
with all three corners loaded, and there every ``set_driving_cell`` (52 lines) named the slow
standard-cell library, which a typical or fast session does not load. ``flow/handoff_sdc.tcl`` now
writes those lines with the cell alone, so that each corner binds its own library, and both modes
then read at every corner with the slack above.

Three differences of convention remain and are stated for the SoC in *Viborg-IRU integration notes*:

* The models' clock tree delays carry no derate, and the timer adds none when it reports the latency
  at the block's clock pin. The SoC sees 0.696 to 1.402 ns for ``clk`` at slow, where the block's
  own latency with its 5% derates is 0.661 to 1.472 ns. The check therefore compares the latency
  without derates.
* The models' delay arcs carry no derate either, while their setup and hold checks hold the block's
  own. With the SoC's 5% derates the clock-to-output agrees exactly (``out_valid`` 2.5404 ns at slow).
  Without them it would be 5% short.
* The resets have a recovery arc against their clock in the models, while the constraints bound them
  by a maximum delay of 7 ns from the port that ignores the clock latency. The block's figure is taken
  with that bound lifted on the setup side, and it agrees with the arc.

The model writer warns that it leaves out exceptions with ``-through`` or ``-to``. Those are the
crossings between ``clk`` and ``ring_clk`` inside the block, and no port path reaches one. Such a path
would show in the block's reports as a bounded path with no clocked check, which the check refuses,
and every port figure had a partner on both sides.

Bad inputs
----------

Before the real views, the run reads ``tests/cases/readback_pin_off_edge.lef``, a copy of the
abstract's pins with ``out_valid`` moved 30 um inside the south edge and one obstruction on
TopMetal2, and ``tests/cases/readback_topmetal2.gdstxt``, a layout in GDS text form with one shape on
TopMetal2. The target passes only when the check exits with a finding and names all three faults::

    FAIL  pins on their edges: 97 of 98, misplaced out_valid at 1831.74 70.00 on no edge (wanted south)
    FAIL  abstract clear of TopMetal2, 1 obstructions on TopMetal2
    FAIL  GDS of iru clear of TopMetal2, 1 shapes on 134/0 (TopMetal2)
    199 checks, 3 failed, tolerance 5 ps

A copy of the slow Liberty with the late clock-to-output of ``out_valid`` raised by 10 ps failed the
timing comparison, with the SoC's derate on top::

    FAIL  slow_1p08V_125C  clock to output max  out_valid      clk       Liberty   2.5509 block   2.5404 difference +0.0105
    199 checks, 1 failed, tolerance 5 ps

That copy is not kept, because the Liberty is written anew with every layout.

What was not checked
--------------------

* The models hold the ``func`` mode only, so no ``shift`` timing was read back from Liberty.
* The Liberty is compared at one point of its tables: no input slew and the 20 fF load. The minimum
  period and pulse width arcs, pin capacitances, slew and capacitance limits were not compared.
* The Liberty's area (1,777,599 um2) is the cells' and macros', not the outline's (1,977,286 um2).
* Pins were checked for their edge, not for their place along it (east of the second chirp buffer,
  beyond the last work bank). The floorplan check covers that on the routed DEF.
* The netlist ``iru.v`` is a copy of the routed netlist and was not read back, nor were the LEF's
  antenna figures. The GDS was checked for TopMetal2 only, not against the LEF's outline or pins.
* No flat timing of the SoC with the netlist and SPEF was run.
