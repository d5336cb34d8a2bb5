# Tie cell padding

# Keep a site free on each side of every tie cell, which otherwise breaks
# npc.2 beside some neighbours (o21ai_0, and3_1).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# connect the supply pins of cells added since the grid was built
global_connect
