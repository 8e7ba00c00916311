# Rows stop a halo short of each macro.
cut_rows -halo_width_x $::env(UBR_HALO) -halo_width_y $::env(UBR_HALO)
