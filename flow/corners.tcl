# Two-corner loading

# Library sets by kind and release, as the platform names them. The FF corner also ships a newer
# SIMPLE_RVT release, which would define its cells twice if both were read.
set corner_processes {slow SS fast FF}
set library_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc corner_library_files {corner} {
    global platform_dir vt_flavours corner_processes library_releases
    set process [dict get $corner_processes $corner]
    set files {}
    foreach vt $vt_flavours {
        dict for {kind release} $library_releases {
            set matches [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${process}_nldm_${release}.lib*]
            if {[llength $matches] != 1} {
                error "corners: expected one $kind $vt $process library, found [llength $matches]"
            }
            lappend files [lindex $matches 0]
        }
    }
    return $files
}

# Read the slow and fast views
# The SRAM views are typical only, so both corners read the same file and the SDC derates them.
proc read_corner_libraries {} {
    global platform_dir macro_masters corner_processes
    define_corners {*}[dict keys $corner_processes]
    dict for {corner process} $corner_processes {
        foreach file [corner_library_files $corner] {
            read_liberty -corner $corner $file
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
        }
    }
}

# Open a stage with both corners, clocks propagated
# The SDC places its port budgets at the mean clock arrival only once the tree exists, and it can
# be read only once a session after that, so tree_built is set before the SDC is read.
proc open_corner_stage {name {tree_built 1}} {
    global flow_build sdc_file
    puts "flow: reading $flow_build/$name.odb at corners slow and fast"
    read_corner_libraries
    read_db $flow_build/$name.odb
    set ::clock_tree_built $tree_built
    read_sdc $sdc_file
    set_flow_exceptions
    set_parasitics
}

# Bound scan_en into the APB domain
# The flow SDC times scan_en on clk with about 6 ns of budget, but at the pclk scan flops the clk to
# pclk crossing bound of one core period would take over, and they would fail by 300 ps once the tree
# exists. A bound from the port itself wins over the clock-to-clock one. Sign-off never reads this
# bound: it holds scan_en low in func, and the shift SDC gives scan_en a budget of its own.
proc set_flow_exceptions {} {
    if {[info exists ::env(SIGNOFF_MODE)]} return
    set period [get_property [get_clocks clk] period]
    set_max_delay [expr {5 * $period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
}

# Report slack and clock figures at each corner
proc report_corner_summary {tag file} {
    set channel [open $file w]
    foreach corner {slow fast} {
        set setup [sta::worst_slack -corner $corner -max]
        set total [sta::total_negative_slack -corner $corner -max]
        set hold [sta::worst_slack -corner $corner -min]
        set hold_total [sta::total_negative_slack -corner $corner -min]
        set line [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
            $tag $corner $setup $total $hold $hold_total]
        puts $line
        puts $channel $line
    }
    close $channel
}

# Report clock arrival and clock-pin slew
# Arrivals are the midpoint of early and late at each register and macro clock pin. The slew is the
# worst over both corners, so the slow corner sets it.
proc report_clock_figures {tag file} {
    set channel [open $file a]
    dict for {clock pins} [::clock_arrival::latencies] {
        foreach corner {slow fast} {
            set times {}
            dict for {pin corners} $pins {
                if {[dict exists $corners $corner]} { lappend times [expr {1e12 * [dict get $corners $corner]}] }
            }
            set times [lsort -real $times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set line [format "%s: %s %s latency mean %.1f ps, min %.1f ps, max %.1f ps, skew %.1f ps over %d sinks" \
                $tag $clock $corner $mean [lindex $times 0] [lindex $times end] \
                [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
            puts $line
            puts $channel $line
        }
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [concat [sta::all_registers -clock_pins] [get_pins -hierarchical -filter "is_clock"]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set line [format "%s: worst clock-pin slew %.1f ps at %s" $tag $worst $worst_pin]
    puts $line
    puts $channel $line
    close $channel
}
