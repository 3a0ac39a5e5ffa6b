# ECO 1 on the release 1.1 layout
# the ECO's nets route on these layers alone; the base wires of every other net stay as they are
set eco_signal_layers M2-M5
set eco_top_layer M5

# a spare of another kind stands in for a gate at this cost in um of distance: AOI22 with its B
# pins left tied low for a NAND2, NOR2 with B tied low for an inverter
set eco_stand_in_cost 3.0
set eco_stand_ins {nand2 aoi22 inv nor2}
