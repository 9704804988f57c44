# avellino_rfa timing model and abstract

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load.tcl
source flow/corners.tcl

# Load one corner only
# With several corners in one session the fast model takes the slow clock-to-output, so each
# corner is written from a session of its own.
set corner $::env(VIEW_CORNER)
set final_dir $flow_build/final
foreach file [corner_library_files $corner] {
    read_liberty $file
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $final_dir/avellino_rfa.odb

# Read the functional SDC without its port drivers
# write_timing_model adds the clock port's driving cell to every arc, which would make hold at the
# top look 25 ps better than it is, so set_driving_cell is skipped while the SDC is read.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell ""
rename set_driving_cell_skipped set_driving_cell
read_spef $final_dir/avellino_rfa_$corner.spef

# Write the Liberty model
# The model holds the tree's own latency, so the source latency is set to zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name avellino_rfa_$corner -cell_name avellino_rfa $final_dir/avellino_rfa_$corner.lib
puts "views: wrote $final_dir/avellino_rfa_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $final_dir/avellino_rfa.lef
    puts "views: wrote $final_dir/avellino_rfa.lef"
}
