# Well taps and end caps

source [file join [file dirname [info script]] load.tcl]
load_stage 2_2_floorplan

# A tap every 25 um keeps every cell within the kit's 30 um of one.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage 2_3_tapcell
