# Placement rows, cut around the macros to keep their 10 um halo free of cells

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
