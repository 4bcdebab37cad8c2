# Well taps, with rows cut around the macros

# A 5 um halo keeps cells off the SRAM pins' access, and rows under 14 um wide get no taps, so they are dropped.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 5 -halo_width_y 5 -row_min_width 14
