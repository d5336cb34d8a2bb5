# Tap cells

# Cut the rows under each SRAM and its halo, then tap every 14 um.
set halo $::env(FLOORPLAN_HALO)
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo
