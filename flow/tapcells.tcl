# avellino_rfa tap cells

source flow/settings.tcl
source flow/load.tcl
open_stage 2_3_pins

# Place taps and end caps
# The kit's tap cell also serves as end cap, so every row segment beside a macro starts and ends
# on a tap however short it is.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_row_halo \
    -halo_width_y $macro_row_halo

save_stage 2_4_tapcells
