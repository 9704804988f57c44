# avellino_rfa router report reader

# Read the signal nets that a detailed-router violation report names
# Each violation lists its sources after "srcs:". A source is a net or an instance pin, with or
# without a kind before a colon, and its name may carry escapes that the database does not.
# Returns a dict of net name to dbNet; fails when violations are listed but no net can be read.
proc read_violation_nets {block report} {
    if {![file exists $report]} {
        error "repair: no violation report $report"
    }
    set channel [open $report r]
    set nets {}
    set violations 0
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
        if {![regexp {srcs:\s*(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {\S+} $sources] {
            regsub {^[a-zA-Z]+:} $source "" source
            set net NULL
            foreach name [list $source [string map {\\ ""} $source]] {
                if {$net eq "NULL"} { set net [$block findNet $name] }
                if {$net eq "NULL" && [string first / $name] > 0} {
                    set iterm [$block findITerm $name]
                    if {$iterm ne "NULL"} { set net [$iterm getNet] }
                }
            }
            if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    close $channel
    puts "repair: $violations violations name [dict size $nets] signal nets"
    if {$violations > 0 && ![dict size $nets]} {
        error "repair: the report lists $violations violations, but no signal net could be read from it"
    }
    return $nets
}
