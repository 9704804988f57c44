# Scan chain tracer

# Usage: tclsh scan_chains.tcl NETLIST CHAIN_FILE
lassign $argv netlist_file chain_file
set chain_clocks {clk clk clk clk clk clk clk clk pclk}
set broken 0

proc clean_net {name} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} {
        set name [string range $name 1 end]
    }
    return $name
}

proc complain {text} {
    global broken
    puts "scan: $text"
    incr broken
}

# Read instances and assigns
set handle [open $netlist_file]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text

set loads [dict create]
set drivers [dict create]
set cells [dict create]
set pins [dict create]
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
        set name "assign:[clean_net $target]"
        dict set cells $name assign
        dict set pins $name A [clean_net $source]
        dict set pins $name Y [clean_net $target]
        dict lappend loads [clean_net $source] [list $name A]
        dict set drivers [clean_net $target] $name
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> cell name connections]} {
        continue
    }
    if {![string match *_ASAP7_75t_* $cell]} {
        continue
    }
    set name [clean_net $name]
    dict set cells $name $cell
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)} $connections] {
        set net [clean_net $net]
        dict set pins $name $pin $net
        if {$pin in {Y Q QN GCLK}} {
            dict set drivers $net $name
        } else {
            dict lappend loads $net [list $name $pin]
        }
    }
}
puts "scan: read [dict size $cells] cells from $netlist_file"

# Find the next chain element behind a net, through buffers and inverters
proc next_elements {net parity depth} {
    global loads cells
    set found {}
    if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
        lappend found [list port $index $parity]
    }
    if {$depth > 16 || ![dict exists $loads $net]} {
        return $found
    }
    foreach load [dict get $loads $net] {
        lassign $load name pin
        set cell [dict get $cells $name]
        if {[string match SDFH* $cell] && $pin eq "SI"} {
            lappend found [list flop $name $parity]
        } elseif {([string match BUF* $cell] || [string match HB* $cell] || $cell eq "assign") && $pin eq "A"} {
            lappend found {*}[next_elements [dict get $::pins $name Y] $parity [expr {$depth + 1}]]
        } elseif {[string match INV* $cell] && $pin eq "A"} {
            lappend found {*}[next_elements [dict get $::pins $name Y] [expr {1 - $parity}] [expr {$depth + 1}]]
        }
    }
    return $found
}

# Trace a clock pin back to a port through buffers, inverters and clock gates
proc clock_root {net} {
    global drivers cells pins
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![dict exists $drivers $net]} {
            return $net
        }
        set name [dict get $drivers $net]
        set cell [dict get $cells $name]
        if {[string match ICG* $cell]} {
            set net [dict get $pins $name CLK]
        } elseif {[dict exists $pins $name A]} {
            set net [dict get $pins $name A]
        } else {
            return "$name ($cell)"
        }
    }
    return $net
}

# Walk each chain from scan_in to scan_out
set output [open $chain_file w]
set chained [dict create]
for {set chain 0} {$chain < 9} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    set inversions 0
    set clock [lindex $chain_clocks $chain]
    set ending ""
    while {$ending eq ""} {
        set candidates [next_elements $net 0 0]
        if {[llength $candidates] != 1} {
            set ending "broken after $length flops at net $net ([llength $candidates] scan loads)"
            break
        }
        lassign [lindex $candidates 0] kind target parity
        incr inversions $parity
        if {$kind eq "port"} {
            if {$target != $chain} {
                set ending "reaches scan_out\[$target\]"
            } else {
                set ending ok
            }
            break
        }
        if {[dict exists $chained $target]} {
            set ending "meets flop $target of chain [dict get $chained $target] again"
            break
        }
        dict set chained $target $chain
        set root [clock_root [dict get $pins $target CLK]]
        if {$root ne $clock} {
            complain "chain $chain flop $target is clocked from $root, not $clock"
        }
        incr length
        incr inversions
        set net [dict get $pins $target QN]
    }
    if {$ending ne "ok"} {
        complain "chain $chain $ending"
        continue
    }
    if {$length == 0} {
        complain "chain $chain has no flops"
        continue
    }
    puts $output "$chain $length [expr {$inversions % 2}] $clock"
    puts "scan: chain $chain on $clock: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}
close $output

# Count scan flops left out of every chain
set unchained 0
dict for {name cell} $cells {
    if {[string match SDFH* $cell] && ![dict exists $chained $name]} {
        incr unchained
    }
}
if {$unchained > 0} {
    complain "$unchained scan flops are on no chain"
}
exit [expr {$broken > 0}]
