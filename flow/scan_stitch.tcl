# Scan chain stitching by placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

# Trace a clock pin back through buffers and clock gates to its port
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[repeater_input $inst] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Trace a data pin back through buffers and inverters to a flop or a port
proc data_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst] }
        if {![is_repeater $inst]} { return {} }
        set net [[repeater_input $inst] getNet]
    }
    return {}
}

# Find the flops that a flop's output reaches through buffers and inverters alone
proc data_loads {net} {
    set flops {}
    set others 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                lappend flops $inst
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            } else {
                incr others
            }
        }
        if {[llength [$current getBTerms]]} { incr others }
    }
    return [list $flops $others]
}

# Sort the scan flops by clock domain
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $root]} {
        error "scan: [$inst getName] is clocked from '$root', which has no chain"
    }
    dict set domain_of $inst $root
}

# Find the synchronizers
# A flop whose data comes from the other clock or from a reset port, and that feeds one flop and
# nothing else, is a first stage. It is kept directly ahead of its second stage in the chain, so
# that it still feeds that flop alone. Held data that a handshake qualifies feeds logic instead.
set next_stage {}
set first_stages 0
dict for {inst root} $domain_of {
    set source [data_source [[$inst findITerm D] getNet]]
    if {![llength $source]} continue
    lassign $source kind object
    set foreign [expr {($kind eq "port" && $object in {rst_n presetn}) || ($kind eq "flop" && [dict get $domain_of $object] ne $root)}]
    if {!$foreign} continue
    lassign [data_loads [[$inst findITerm QN] getNet]] loads others
    if {[llength $loads] != 1 || $others} continue
    dict set next_stage $inst [lindex $loads 0]
    incr first_stages
}
puts "scan: $first_stages synchronizer first stages"

# Group the flops into units that stay together
set followers {}
dict for {first second} $next_stage { dict set followers $second 1 }
set units {}
dict for {inst root} $domain_of {
    if {[dict exists $followers $inst]} continue
    set unit [list $inst]
    set tail $inst
    while {[dict exists $next_stage $tail]} {
        set tail [dict get $next_stage $tail]
        lappend unit $tail
    }
    lassign [$inst getLocation] x y
    dict lappend units $root [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $unit]
}

proc port_y {name} {
    global dbu
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc connect_port_net {port_name} {
    global block
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

# Snake each band from the east edge and back, so each chain starts and ends near its pins
set report [open $flow_build/scan_chains.txt w]
dict for {root chains} $scan_chains {
    set members [lsort -real -decreasing -index 1 [dict get $units $root]]
    set total 0
    foreach unit $members { incr total [llength [lindex $unit 2]] }
    set chains [lsort -command {apply {{a b} {
        expr {[port_y scan_in\[$b\]] > [port_y scan_in\[$a\]] ? 1 : -1}
    }}} $chains]
    set count [llength $chains]
    set index 0
    set taken 0
    foreach chain $chains {
        incr index
        set quota [expr {round(double($total) * $index / $count) - $taken}]
        set band {}
        set flops 0
        while {$flops < $quota && [llength $members]} {
            set members [lassign $members unit]
            lappend band $unit
            incr flops [llength [lindex $unit 2]]
        }
        incr taken $flops

        # Cut the band into an even number of strips and alternate their direction
        set top [lindex $band 0 1]
        set bottom [lindex $band end 1]
        set strips [expr {max(2, 2 * round(($top - $bottom) / (2 * $scan_band_height)))}]
        set strip_height [expr {max(($top - $bottom) / $strips, 1e-3)}]
        set order {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            set row {}
            foreach unit $band {
                set position [expr {min(int(($top - [lindex $unit 1]) / $strip_height), $strips - 1)}]
                if {$position == $strip} { lappend row $unit }
            }
            set direction [expr {$strip % 2 == 0 ? "-decreasing" : "-increasing"}]
            foreach unit [lsort -real $direction -index 0 $row] {
                lappend order {*}[lindex $unit 2]
            }
        }

        # Wire the chain from scan_in through every flop to scan_out
        set previous [connect_port_net scan_in\[$chain\]]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set out_port [$block findBTerm scan_out\[$chain\]]
        set old_net [$out_port getNet]
        $out_port disconnect
        $out_port connect $previous

        # Remove the tie cell that held the port low in the RTL
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            set driver [driver_of $old_net]
            set loads [expr {[llength [$old_net getITerms]] - ($driver ne "" ? 1 : 0)}]
            if {$loads == 0} {
                if {$driver ne ""} { odb::dbInst_destroy [$driver getInst] }
                odb::dbNet_destroy $old_net
            }
        }

        puts "scan: chain $chain on $root has [llength $order] flops in $strips strips"
        puts $report "chain $chain clock $root flops [join [lmap inst $order { $inst getName }]]"
    }
}
close $report
