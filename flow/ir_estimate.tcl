# avellino_rfa static IR estimate

source flow/settings.tcl
source flow/load.tcl
set corner [expr {[info exists ::env(IR_CORNER)] ? $::env(IR_CORNER) : "SS"}]
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "3_place"}]
set supply [dict get {SS 0.63 TT 0.70} $corner]

# Read the libraries of the corner and the placed database
puts "ir: reading $flow_build/$stage.odb at $corner, $supply V"
foreach vt $vt_flavours {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $file
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $flow_build/$stage.odb
read_sdc $sdc_file
set_parasitics

# Give M8 and M9 the extraction rules' resistance
# The platform leaves both at zero, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check both supplies on the placed cells
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Estimate the standard-cell power
set activity 0.15
estimate_parasitics -placement
set_power_activity -global -activity $activity
report_power

# Set each macro to its assumed power
# The macro views carry power of their own, so each macro is topped up from its leakage, with no
# activity on its pins, to exactly the assumed figure.
set macro_mw {fakeram_256x64 2.0 fakeregfile_64x64 1.2 fakeregfile_32x46 0.8}
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set_power_activity -pins [get_pins -of_objects [get_cells [$inst getName]]] -activity 0.0
}
set macro_total 0.0
set macro_own 0.0
foreach inst $macros {
    set watts [expr {[dict get $macro_mw [[$inst getMaster] getName]] * 1e-3}]
    set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts - $own}]
    set macro_total [expr {$macro_total + $watts}]
    set macro_own [expr {$macro_own + $own}]
}
set cells [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] - $macro_own}]
puts [format "ir: standard cells %.2f mW at activity %.2f, %d macros %.1f mW, total %.2f mW" \
    [expr {$cells * 1e3}] $activity [llength $macros] [expr {$macro_total * 1e3}] \
    [expr {($cells + $macro_total) * 1e3}]]

# Feed each net at its bump pads
set site_file $flow_build/bump_sites.txt
if {![file exists $site_file]} {
    error "ir: $site_file is missing, run flow/bumps.tcl first"
}
set sites [split [string trim [read [open $site_file]]] "\n"]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    set source_file $flow_build/ir_${corner}_$net.vsrc
    set out [open $source_file w]
    foreach site $sites {
        lassign $site site_net x y pad
        if {$site_net ne $net} continue
        puts $out "$x,$y,$pad,[expr {$net eq "VDD" ? $supply : 0.0}]"
    }
    close $out
}

# Solve each net and report its worst drop
foreach net {VDD VSS} {
    set voltage_file $flow_build/ir_${corner}_$net.voltage
    analyze_power_grid -net $net -vsrc $flow_build/ir_${corner}_$net.vsrc -voltage_file $voltage_file
    set worst 0.0
    set count 0
    set data [open $voltage_file]
    while {[gets $data line] >= 0} {
        set fields [split $line ","]
        if {[llength $fields] < 2 || ![string is double -strict [lindex $fields end]]} continue
        set volts [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} { set worst $drop }
        incr count
    }
    close $data
    puts [format "ir: %s %s worst instance drop %.2f mV, %.2f%% of %.2f V, over %d instances" \
        $corner $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply $count]
}
