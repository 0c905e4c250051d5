source [file join [file dirname [info script]] common.tcl]

read_stage 1_2_pins

# rows stop 2.7 um from each SRAM, outside the 2 um halo of its grid: a rail at the halo's edge gets
# no strap and no via, and its cells saw 8% of drop
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

save_stage 1_3_taps
