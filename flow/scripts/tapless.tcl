# SG13G2 has no tap or end cap cells: only the rows under the macros and their keep-out are cut
cut_rows -halo_width_x $::env(LRE_HALO_X) -halo_width_y $::env(LRE_HALO_Y)
