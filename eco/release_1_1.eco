# Release 1.1: the core copies the holding register on every cycle of a request
#
# The copy term was request_core AND NOT acknowledge, from the nor2b beside the ring's core-side flops, and
# it becomes request_core alone. The nor2b's acknowledge input goes low, on the second tie net of spare
# group 44 (15 um away, six loads before), so no logic cell is needed.
#
# Each pin line gives the instance, its cell, the pin, the net it must be on now, and the net it moves to.
# A net line makes a new net.

pin _26268_  sg13g2_nor2b_1  A  u_ring.acknowledge  spare_44_tie1_out
