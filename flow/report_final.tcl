# avellino_rfa final timing by mode

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load.tcl
source flow/corners.tcl

# Read the mode's own SDC at both corners, as sign-off does
set mode $::env(TIMING_MODE)
set ::env(SIGNOFF_MODE) $mode
set sdc_file constraints/avellino_rfa_$mode.sdc
set final_dir $flow_build/final
read_corner_libraries
read_db $final_dir/avellino_rfa.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/avellino_rfa_$corner.spef
}

# Write the mode's hand-off SDC
# Written after the tree, so the port delays carry this layout's mean clock arrival as plain numbers.
write_sdc -no_timestamp $final_dir/avellino_rfa_$mode.sdc

# Report slack and clocks
set reports $flow_build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/6_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -digits 1 > $reports/6_${mode}_hold.rpt
file delete $reports/6_${mode}_summary.txt
report_corner_summary "final $mode" $reports/6_${mode}_summary.txt
report_clock_figures "final $mode" $reports/6_${mode}_summary.txt
