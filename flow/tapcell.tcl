# Rows are cut 10 um around each SRAM, which keeps cells out of the macro's edge and leaves its
# pins to the router.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 10 -halo_width_y 10
