# Release 1.4: out_repaired on the gap samples of every chirp that is not flagged
#
# The word store took merge AND gap from the nand2 beside the engine's read_gap flops, whose output also
# selects the repaired data. The store now takes the gap flags alone: its pins on the true form move to the
# read_gap nets, and its pins on the inverted form move to the inverter and the nor2 (its other input left
# on the tie) of spare group 32, 31 to 61 um from the store. The select of the repaired data keeps the
# nand2, so a bypassed chirp's gap samples keep their blanked value. The flag register then takes its old
# input only when the stored word is not flagged (below).
#
# Each use line takes a spare cell into the logic and clears its dont_touch. Each pin line gives the
# instance, its cell, the pin, the net it must be on now ("-" for none), and the net it moves to. A net line
# makes a new net. A layers line names the lowest and highest layer on which the touched nets are routed.

# Inverted gap flags
use spare_32_inv  sg13g2_inv_1
use spare_32_nor  sg13g2_nor2_1
net eco_gap_low_n
net eco_gap_high_n
pin spare_32_inv  sg13g2_inv_1   A   spare_32_tie0_out  u_sequencer.u_engine.read_gap[4]
pin spare_32_inv  sg13g2_inv_1   Y   -                  eco_gap_low_n
pin spare_32_nor  sg13g2_nor2_1  A   spare_32_tie0_out  u_sequencer.u_engine.read_gap[5]
pin spare_32_nor  sg13g2_nor2_1  Y   -                  eco_gap_high_n

# Word store, low sample
pin _51376_  sg13g2_a22oi_1  A2  _03002_  u_sequencer.u_engine.read_gap[4]
pin _51384_  sg13g2_a22oi_1  B1  _03002_  u_sequencer.u_engine.read_gap[4]
pin _51387_  sg13g2_a22oi_1  B1  _03002_  u_sequencer.u_engine.read_gap[4]
pin _51381_  sg13g2_o21ai_1  A2  _02999_  eco_gap_low_n

# Word store, high sample
pin _51378_  sg13g2_a22oi_1  A2  _03223_  u_sequencer.u_engine.read_gap[5]
pin _51389_  sg13g2_a22oi_1  B1  _03223_  u_sequencer.u_engine.read_gap[5]
pin _51383_  sg13g2_o21ai_1  A2  _03220_  eco_gap_high_n
pin _51386_  sg13g2_o21ai_1  A2  _03220_  eco_gap_high_n

# Flag register cleared in a flagged chirp. The overflow register's input gate (a21oi) gives
# NOT(_26583_ AND _26584_ OR _03881_): with _03881_ low (a word available), NOT(_26583_ AND _26584_) is the
# stored word's overflow bit. The nand2 of spare group 14 forms that bit from the same two nets, and the
# mux2 of the group gives _03881_ OR that bit (its select and its input 1 both on _03881_). The flag
# register's input gate (nor2b, 97 um from the group) takes that OR in place of _03881_, so that it gives 0
# for a flagged word. Only nets on Metal1 to Metal3 are touched: the flag register's own input net and
# the overflow register's, which run on Metal4 and Metal5, keep their wires.
use spare_14_nand  sg13g2_nand2_1
use spare_14_mux   sg13g2_mux2_1
net eco_word_flagged
net eco_clear
pin spare_14_nand  sg13g2_nand2_1  A   spare_14_tie0_out  _26583_
pin spare_14_nand  sg13g2_nand2_1  B   spare_14_tie0_out  _26584_
pin spare_14_nand  sg13g2_nand2_1  Y   -                  eco_word_flagged
pin spare_14_mux   sg13g2_mux2_1   A0  spare_14_tie0_out  eco_word_flagged
pin spare_14_mux   sg13g2_mux2_1   A1  spare_14_tie0_out  _03881_
pin spare_14_mux   sg13g2_mux2_1   S   spare_14_tie1_out  _03881_
pin spare_14_mux   sg13g2_mux2_1   X   -                  eco_clear
pin _52946_        sg13g2_nor2b_1  A   _03881_            eco_clear

# The touched nets are routed again on Metal1 to Metal3 alone, with every other wire held
layers Metal1 Metal3
