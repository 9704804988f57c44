# Library and stage loading

set flow_build $::env(FLOW_BUILD)
set sdc_file constraints/avellino_rfa_func.sdc

suppress_message STA 1212
suppress_message ODB 394
suppress_message PPL 70

proc read_libraries {} {
    global platform_dir vt_flavours macro_masters

    # Standard cells come first, so the session takes their units (ps and fF)
    foreach vt $vt_flavours {
        foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
            read_liberty $file
        }
    }
    foreach macro $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
}

proc read_layouts {} {
    global platform_dir vt_flavours macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        set tag [string map {VT ""} $vt]
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
}

proc set_parasitics {} {
    global platform_dir signal_layer_minimum signal_layer_maximum clock_layer_minimum
    source $platform_dir/setRC.tcl

    # Estimate clock wires on M5, whose resistance is far below the platform's clock default
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $signal_layer_minimum-$signal_layer_maximum
    set_routing_layers -clock $clock_layer_minimum-$signal_layer_maximum
}

proc open_stage {name} {
    global flow_build sdc_file
    puts "flow: reading $flow_build/$name.odb"
    read_libraries
    read_db $flow_build/$name.odb
    read_sdc $sdc_file
    set_parasitics
    set_cell_padding
}

proc set_cell_padding {} {
    global cell_padding
    set_placement_padding -global -left $cell_padding -right $cell_padding
}

proc save_stage {name} {
    global flow_build
    write_db $flow_build/$name.odb
    puts "flow: wrote $flow_build/$name.odb"
}

proc set_flow_dont_use {} {
    # The Makefile's list: the platform's exclusions, the scan flops and clock gates that the scripts
    # place, and the cells that crowd M2 pin access
    if {![info exists ::env(FLOW_DONT_USE)] || $::env(FLOW_DONT_USE) eq ""} {
        error "flow: FLOW_DONT_USE is not set; run the stage through make"
    }
    set_dont_use $::env(FLOW_DONT_USE)
}

proc report_cell_usage {tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    puts [format "flow: %s: %d standard cells, %.1f um2, %.1f%% SLVT" $tag $cells $area [expr {100.0 * $slvt / max($cells, 1)}]]
}
