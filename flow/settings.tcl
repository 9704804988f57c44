# Flow settings by stage

# Libraries
set platform_dir $::env(PLATFORM_DIR)
set vt_flavours {LVT RVT SLVT}
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}
set site_name asap7sc7p5t

# Floorplan
# Utilization counts standard cells with taps and the macros over the core area.
set core_utilization 0.56
set aspect_minimum 1.0
set aspect_maximum 1.25
set core_margin 1.08

# Macro placement
set bank_channel 16.0
set column_gap 2.16
set channel_minimum 14.0
set macro_row_halo 1.0
set macro_orientations {R0 MY MX R180}

# Pins
set pin_layer_north_south M5
set pin_layer_east_west M6
set pin_depth 0.24

# Taps
# The kit allows 30 um from a cell to its tap, so taps every 25 um leave room.
set tap_distance 25

# Routing
set signal_layer_minimum M2
set signal_layer_maximum M7
set clock_layer_minimum M4
set power_layers {M8 M9}

# Power grid
# Every rail climbs to each M9 strap of its net that crosses it, and a thin M8 strap over the rail
# joins those stacks into the horizontal half of the mesh. The M9 pitch divides the bump pitch, so
# every bump pad lies over the same three straps of its net. Straps over 1 um wide need 1 um of
# spacing, which sets the M9 width.
set rail_width 0.018
set rail_pitch 0.54
set rail_strap_width 0.144
set m9_width 1.4
set m9_pitch 5.0
set m9_offset 1.495
set mesh_cut_pitch 0.114
set bank_cut_pitch 0.228
set table_cut_pitch 0.114
set mesh_clearance 0.05
set mesh_piece_minimum 0.3

# Bumps
set bump_pitch 50.0
set bump_pad 16.0

# Placement
# Cells keep one site free on each side, which leaves the router room for pin access on M1 and M2.
set place_density 0.60
set cell_padding 1
set utilization_ceiling 0.65

# Scan
set scan_chains {clk {0 1 2 3 4 5 6 7} pclk {8}}
set scan_band_height 6.0
