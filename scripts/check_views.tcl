# avellino_rfa timing model check

source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl

set final_dir $::env(VIEWS_FINAL)
set corner $::env(VIEWS_CORNER)
set model_file $::env(VIEWS_LIB)
set table_file $::env(VIEWS_TABLE)

# Tolerance and loads
# At the load it was written at (no port load), every figure of the model is one of the block's own
# arrivals, printed to 1e-5 ps, so a fresh session must agree within 1 ps. At the 10 fF port load the
# model adds the driver's delay into a lumped 10 fF, which should exceed what 10 fF adds behind the
# port net's resistance, so there the model may be later than the block but must not be earlier.
set tolerance 1.0
set port_loads {0 10}
set interfaces {l2_ ln_ fn_ apb_ scan_}

set failures {}
proc fail {reason} {
    global failures corner
    lappend failures $reason
    puts "views: $corner FAIL $reason"
}

# Read the model
# Every line must be one the writer produces. Times are in ps and loads in fF.
proc table_numbers {text number} {
    set numbers {}
    foreach field [split [string map {\" "" " " ""} $text] ,] {
        if {![string is double -strict $field]} { error "line $number: not a number: $field" }
        lappend numbers $field
    }
    return $numbers
}

proc read_model {path} {
    set channel [open $path r]
    set model [dict create]
    set stack {}
    set number 0
    set units {}
    while {[gets $channel line] >= 0} {
        incr number
        set text [string trim $line]
        if {$text eq "" || [regexp {^/\*.*\*/$} $text]} continue

        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> group name]} {
            lappend stack [list $group $name]
            switch $group {
                pin { set pin $name }
                timing { set arc [dict create related "" type ""] }
                cell_rise - cell_fall - rise_constraint - fall_constraint - rise_transition - fall_transition {
                    set table [dict create template $name index {} values {}]
                }
            }
            continue
        }

        if {$text eq "\}"} {
            if {![llength $stack]} { error "line $number: unbalanced brace" }
            lassign [lindex $stack end] group name
            set stack [lrange $stack 0 end-1]
            switch $group {
                cell_rise - cell_fall - rise_constraint - fall_constraint - rise_transition - fall_transition {
                    set values [dict get $table values]
                    set index [dict get $table index]
                    if {$name eq "scalar" ? [llength $values] != 1 : [llength $values] != [llength $index]} {
                        error "line $number: $group of $pin has [llength $values] values for [llength $index] loads"
                    }
                    dict set arc tables $group [list $index $values]
                }
                timing {
                    set key [list $pin [dict get $arc related] [dict get $arc type]]
                    if {[dict exists $model arcs $key]} { error "line $number: second $key arc" }
                    dict set model arcs $key [dict get $arc tables]
                }
            }
            continue
        }

        if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $text -> key value]} {
            set group [lindex $stack end 0]
            if {$group eq "pin" && $key in {direction capacitance}} {
                dict set model pins $pin $key $value
            } elseif {$group eq "timing" && $key eq "related_pin"} {
                dict set arc related $value
            } elseif {$group eq "timing" && $key eq "timing_type"} {
                dict set arc type $value
            } elseif {$group eq "library" && $key eq "time_unit"} {
                lappend units $value
            }
            continue
        }

        if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> key value]} {
            set group [lindex $stack end 0]
            if {$key eq "capacitive_load_unit"} {
                lappend units [string map {" " ""} $value]
            } elseif {$key in {index_1 values} && $group ne "lu_table_template"} {
                if {$group ni {cell_rise cell_fall rise_constraint fall_constraint rise_transition fall_transition}} {
                    error "line $number: $key outside a table"
                }
                dict set table [expr {$key eq "values" ? "values" : "index"}] [table_numbers $value $number]
            }
            continue
        }

        error "line $number: unparsed: $text"
    }
    close $channel
    if {[llength $stack]} { error "end of file inside [lindex $stack end 0]" }
    if {[lsort $units] ne {1,fF 1ps}} { error "units are $units, not 1ps and 1,fF" }
    return $model
}

# Look up a load table, extending the end segments as STA does
proc table_at {index values load} {
    set last [expr {[llength $index] - 1}]
    if {$last == 0} { return [lindex $values 0] }
    set segment 0
    while {$segment < $last - 1 && $load > [lindex $index [expr {$segment + 1}]]} { incr segment }
    set x0 [lindex $index $segment]
    set x1 [lindex $index $segment+1]
    set y0 [lindex $values $segment]
    set y1 [lindex $values $segment+1]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

puts "views: $corner reading the model $model_file"
if {[catch {read_model $model_file} model]} {
    fail "model not read: $model"
    set model {}
}

# Load the block at one corner
puts "views: $corner loading $final_dir/avellino_rfa.v"
read_layouts
foreach file [corner_library_files $corner] {
    read_liberty $file
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_verilog $final_dir/avellino_rfa.v
link_design avellino_rfa

# Read the hand-off SDC as the views were written
# flow/views.tcl skips set_driving_cell. write_timing_model itself sets aside port delays, port
# loads, derates and source latency while it characterizes, so these are skipped here and the
# derates are removed after a first pass that measures them.
foreach command {set_driving_cell set_input_delay set_output_delay set_load} {
    rename $command ${command}_kept
    proc $command {args} {}
}
read_sdc $final_dir/avellino_rfa_func.sdc
foreach command {set_driving_cell set_input_delay set_output_delay set_load} {
    rename $command ""
    rename ${command}_kept $command
}
puts "views: $corner reading $final_dir/avellino_rfa_$corner.spef"
read_spef $final_dir/avellino_rfa_$corner.spef
set_clock_latency -source 0 [all_clocks]
set sta_input_port_default_clock 1

# Sample the interface ports
# Each bus gives its first, middle and last bit and every single-bit port is taken.
set buses [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output}} continue
    set interface 0
    foreach prefix $interfaces {
        if {[string match $prefix* $name]} { set interface 1 }
    }
    if {!$interface} continue
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name {}
    }
}
set sample {}
foreach base [lsort [dict keys $buses]] {
    set bits [lsort -integer -unique [dict get $buses $base]]
    if {![llength $bits]} {
        lappend sample $base
        continue
    }
    foreach bit [lsort -integer -unique [list [lindex $bits 0] [lindex $bits [expr {[llength $bits] / 2}]] [lindex $bits end]]] {
        lappend sample "$base\[$bit\]"
    }
}
puts "views: $corner sampled [llength $sample] ports"

proc clock_port {clock} {
    return [get_full_name [lindex [$clock sources] 0]]
}

proc edge_name {edge} {
    return [expr {[$edge transition] in {^ rise} ? "rising" : "falling"}]
}

# Measure an input's checks
# A check is the largest of data arrival less capture clock latency plus the library margin over
# every register the input reaches, which is how write_timing_model forms it.
proc input_checks {name} {
    set port [get_ports $name]
    set found [dict create]
    foreach rf {rise fall} {
        set_input_delay -$rf 0 $port
        foreach {side role} {max setup min hold} {
            foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side \
                    -group_path_count 50 -endpoint_path_count 1] {
                set edge [$path_end target_clk_edge]
                if {$edge eq "NULL"} continue
                set data [$path_end data_arrival_time]
                set latency [$path_end target_clk_delay]
                set margin [$path_end margin]
                set value [expr {1e12 * ($side eq "max" ? $data - $latency + $margin : $latency - $data + $margin)}]
                set key [list [clock_port [$edge clock]] ${role}_[edge_name $edge] $rf]
                if {![dict exists $found $key] || $value > [dict get $found $key]} { dict set found $key $value }
            }
        }
        unset_input_delay -$rf $port
    }
    return $found
}

# Measure an output's clock-to-output delay at each port load
proc output_delays {name} {
    global port_loads
    set port [get_ports $name]
    set found [dict create]
    foreach clock [all_clocks] {
        set_output_delay 0 -clock $clock $port
        foreach load $port_loads {
            set_load $load $port
            foreach rf {rise fall} {
                foreach path_end [find_timing_paths -from $clock -${rf}_to $port -path_delay max \
                        -group_path_count 1 -endpoint_path_count 1] {
                    set key [list [clock_port $clock] rising_edge $rf $load]
                    dict set found $key [expr {1e12 * [$path_end data_arrival_time]}]
                }
            }
        }
        set_load 0 $port
        unset_output_delay -clock $clock $port
    }
    return $found
}

proc measure {sample} {
    set found [dict create]
    foreach name $sample {
        if {[get_property [get_ports $name] direction] eq "input"} {
            dict set found $name [input_checks $name]
        } else {
            dict set found $name [output_delays $name]
        }
    }
    return $found
}

# Measure with and without the SDC's derates
puts "views: $corner measuring with the SDC's derates"
set derated [measure $sample]
unset_timing_derate
puts "views: $corner measuring as write_timing_model does, without derates"
set block [measure $sample]

# Compare the model with the block
set table [open $table_file w]
puts $table [join {corner port kind clock edge load model block difference ocv status} "\t"]
set compared 0
foreach name $sample {
    set direction [get_property [get_ports $name] direction]
    set seen {}
    dict for {key value} [dict get $block $name] {
        if {$direction eq "input"} {
            lassign $key related type rf
            set load ""
            set kind [lindex [split $type _] 0]
            set table_name ${rf}_constraint
        } else {
            lassign $key related type rf load
            set kind clock_to_output
            set table_name cell_$rf
        }
        lappend seen [list $name $related $type]
        set ocv ""
        if {[dict exists $derated $name $key]} { set ocv [format %+.3f [expr {[dict get $derated $name $key] - $value}]] }
        set arc [list $name $related $type]
        if {![dict exists $model arcs $arc $table_name]} {
            set model_value ""
            set difference ""
            set status MISSING
            fail "$name: no $type $table_name arc to $related in the model"
        } else {
            lassign [dict get $model arcs $arc $table_name] index values
            if {$direction eq "output"} {
                set pin_load [dict get $model pins $name capacitance]
                set model_value [table_at $index $values [expr {$pin_load + $load}]]
            } else {
                set model_value [lindex $values 0]
            }
            set difference [expr {$model_value - $value}]
            set status ok
            if {$load ne "" && $load > 0 ? $difference < -$tolerance : abs($difference) > $tolerance} {
                set status OVER
                fail [format "%s %s %s %s: model %.3f ps, block %.3f ps, difference %.3f ps" \
                    $name $type $rf $load $model_value $value $difference]
            }
            set model_value [format %.3f $model_value]
            set difference [format %.3f $difference]
        }
        incr compared
        puts [format "views: %s %-18s %-13s %-4s %-3s %s model %9s block %9.3f difference %7s ocv %8s %s" \
            $corner $name $type $rf $load $related $model_value $value $difference $ocv $status]
        puts $table [join [list $corner $name $kind $related $rf $load $model_value [format %.3f $value] \
            $difference $ocv $status] "\t"]
    }

    # Flag model arcs that the block has no path for
    if {[dict exists $model arcs]} {
        dict for {arc tables} [dict get $model arcs] {
            lassign $arc pin related type
            if {$pin ne $name || $type in {min_clock_tree_path max_clock_tree_path}} continue
            if {$arc ni $seen} { fail "$name: model has a $type arc to $related that the block does not time" }
        }
    }
    if {![dict size [dict get $block $name]]} {
        puts "views: $corner $name has no timed arc in the block or the model"
    }
}
close $table

# Report the corner
if {$compared == 0} { fail "no arc compared" }
if {[llength $failures]} {
    puts "views: $corner compared $compared arcs, [llength $failures] failures"
    exit 1
}
puts "views: $corner compared $compared arcs within tolerance"
