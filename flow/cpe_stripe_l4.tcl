# cpe_stripe_l4 flow settings

# run
set top cpe_stripe_l4

# floorplan: outline
# The floorplan sizes the die from the netlist until the outline is frozen with the derivative's RTL.
set die_width ""
