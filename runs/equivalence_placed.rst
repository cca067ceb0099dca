Equivalence of the netlist after global placement
=================================================

The landing check proves the last netlist of its flow, the one written after
global placement with scan flip-flops in place, equal to the RTL, with
``scan_en`` and ``scan_mode`` held at 0. The first attempt ran for 22 minutes
and ended undecided, while the synthesized netlist proved equal in 25 s.

The inputs did not belong together. The netlist had been written from a
placement database left over from an earlier synthesis, while the reference
and the synthesis stages came from a later one: the netlist held 6,709
flip-flops against 6,759 in the synthesis, with 53 engine registers missing
and 3 extra, which the checker reported as registers without a partner.

The flow now writes the placed netlist by a make rule from the current
database, so the content stamps keep it in step with synthesis, and removes
``scan_out`` from both the reference and a copy of the netlist. On matching
inputs all 5,415 register names of that build were the same in synthesis and
placement, and the proof took about 10 s. A copy of the netlist with one
NAND2 changed to a NOR2 ran into the 600 s budget and ended with exit 2,
pointing at that cell, so an undecided proof fails the landing check.
