# avellino_rfa power grid

source flow/settings.tcl
source flow/load.tcl
open_stage 2_4_tapcells

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails, the M7 straps and the M8/M9 mesh
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset $m7_strap_offset \
    -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}]
foreach layer {M8 M9} {
    add_pdn_stripe -grid core_grid -layer $layer -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
        -spacing [expr {$mesh_pitch / 2 - $mesh_width}]
}

# Join the layers
# A rail that lies under an M8 strap of the other net has no way up to M9, so every rail climbs to
# the vertical M7 straps instead. The stacks are two cuts wide to block few tracks on M3 to M6, and
# the cut pitches keep V6 and V8 arrays within the spacing rules.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M7} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Reach the banks' M4 supply pins from the M7 straps that cross them
# Join the macros at M7 so that the M8 and M9 mesh runs on over them, which a stack to M9 would cut.
set bank_masters [lsearch -all -inline -glob $macro_masters fakeram_*]
define_pdn_grid -name bank_grid -macro -cells $bank_masters -voltage_domains CORE \
    -orient $macro_orientations -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank_grid -layers {M4 M7} -cut_pitch {0.34 0.08} -max_rows 2

# Give the narrow register files their own M7 straps
# The core M7 pitch can leave a 6 um macro with one net only. The halo of 3 um above and below
# closes the 5.4 um gaps in the table column, so that no short core M7 piece is left there without M8.
set table_masters [lsearch -all -inline -glob $macro_masters fakeregfile_*]
define_pdn_grid -name table_grid -macro -cells $table_masters -voltage_domains CORE \
    -orient $macro_orientations -halo {1.0 3.0 1.0 3.0}
add_pdn_stripe -grid table_grid -layer M7 -width $m7_strap_width -pitch $table_strap_pitch -offset $table_strap_offset \
    -spacing [expr {$table_strap_pitch / 2 - $m7_strap_width}]
add_pdn_connect -grid table_grid -layers {M4 M7} -cut_pitch {0.34 0.08} -max_rows 2
add_pdn_connect -grid table_grid -layers {M7 M8} -cut_pitch 0.114

pdngen

# Check both supplies
# Tie cells stand PLACED at the core corner until global placement, so only the grid is checked here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_5_pdn
