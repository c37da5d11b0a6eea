# conb_1 beside some cells breaks npc.2 in the GDS; a site on each side keeps them apart
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
