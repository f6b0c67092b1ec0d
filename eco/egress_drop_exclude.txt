# Spares left out of the egress drop, because the router can not reach one
# of their pins once the neighbouring wires are held. The mapping then takes
# the next nearest spare of a fitting kind.

# No access point on input B (DRT-0073)
spare_08_nand_2

# The output QN, routed out on M2, breaks the end-of-line spacing to the
# flop's own pin shapes in every range of layers (Lef58SpacingEndOfLine)
spare_08_flop_1

# A new wire to one of their pins meets a held neighbour or an obstruction
# of a clock net's spacing in every range of layers, on the mapping of
# release 1.3's top as it then stood (make eco-map, then make eco-route)
spare_02_mux_1
spare_08_mux_0
spare_01_nand_2
spare_05_nand_1
spare_03_oai_0
spare_03_oai_1
spare_01_mux_1
spare_03_mux_0
spare_04_mux_0

# Its data input, taken off its tie, leaves a piece of the tie's M2 under
# the minimum area (Min Area on spare_08_tied_4)
spare_08_flop_0
