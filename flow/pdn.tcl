# avellino_rfa power grid

source flow/settings.tcl
source flow/load.tcl
open_stage 2_4_tapcells

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and the M9 straps
set mesh_spacing [expr {$m9_pitch / 2 - $mesh_width}]
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $m9_pitch -offset $mesh_offset

# Join the rails to the straps
# The stacked vias from M2 to M9 are two cuts wide, so that they block few signal tracks on M3 to
# M7 under each strap. Cuts stand 0.114 um apart, since the default arrays break the spacing rule
# on the upper cut layers.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# Reach the macros' M4 supply pins
define_pdn_grid -name sram_grid -macro -cells $macro_masters -voltage_domains CORE \
    -orient $macro_orientations -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram_grid -layers {M4 M9} -cut_pitch 0.114 -max_rows 2

pdngen

save_stage 2_5_pdn
