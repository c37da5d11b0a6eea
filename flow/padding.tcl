# pad conb_1 by a site on each side, because beside some cells it breaks npc.2 in the GDS
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
