# avellino_rfa power grid

source flow/settings.tcl
source flow/load.tcl
open_stage 2_4_tapcells

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails, the M7 links and the M8/M9 mesh
# The M9 straps start with VDD at an offset that puts three straps of the right net under every bump pad.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M7 -width $link_width -pitch $link_pitch -offset $link_offset \
    -spacing [expr {$link_pitch / 2 - $link_width}]
add_pdn_stripe -grid core_grid -layer M8 -width $mesh_width -pitch $m8_pitch -offset $m8_offset \
    -spacing [expr {$m8_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core_grid -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -starts_with POWER

# Join the layers
# A rail that lies under an M8 strap of the other net has no way up to M9, so every rail climbs to
# the vertical M7 links instead. Each link stack is one cut wide, which blocks the fewest M3 to M6
# tracks, and the cut pitches keep the V6 and V8 arrays within the deck's spacing rules.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M7} -cut_pitch $link_cut_pitch -max_columns 1
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch $mesh_cut_pitch
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Reach the banks' M4 supply pins from the M7 links that cross them
# The banks join at M7, so the M8 and M9 mesh runs on over them.
set bank_masters [lsearch -all -inline -glob $macro_masters fakeram_*]
define_pdn_grid -name bank_grid -macro -cells $bank_masters -voltage_domains CORE \
    -orient $macro_orientations -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank_grid -layers {M4 M7} -cut_pitch $macro_cut_pitch

# Give the register files dense M7 straps of their own
# A register file draws about three times a bank's current from a sixth of its area, so its straps
# cover most of it and each crossing with an M4 pin gets a full via array. The halo of 3 um above and
# below closes the 5.4 um gaps in the table column, so that no short link piece is left there.
set table_masters [lsearch -all -inline -glob $macro_masters fakeregfile_*]
define_pdn_grid -name table_grid -macro -cells $table_masters -voltage_domains CORE \
    -orient $macro_orientations -halo {1.0 3.0 1.0 3.0}
add_pdn_stripe -grid table_grid -layer M7 -width $table_strap_width -pitch $table_strap_pitch \
    -offset $table_strap_offset -spacing [expr {$table_strap_pitch / 2 - $table_strap_width}]
add_pdn_connect -grid table_grid -layers {M4 M7} -cut_pitch $macro_cut_pitch
add_pdn_connect -grid table_grid -layers {M7 M8} -cut_pitch $mesh_cut_pitch

pdngen

# Check both supplies
# Tie cells stand PLACED at the core corner until global placement, so only the grid is checked here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_5_pdn
