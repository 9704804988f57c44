# Scan flop replacement

# odb refuses swapMaster between cells with different pin lists, so each flop is rebuilt under its
# own name as the SDFH of the same drive and Vt, with its nets moved across.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set kept {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
        dict set connections $pin [[$inst findITerm $pin] getNet]
    }

    # Rebuild the flop as a scan flop
    $inst rename ${name}__plain
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr replaced
}

puts "scan: replaced $replaced flops by SDFH scan flops"
if {[llength $kept]} {
    # A sequential cell that has no scan twin would be left out of every chain
    foreach name $kept { puts "scan: no scan twin for $name" }
    error "scan: [llength $kept] sequential cells have no scan twin"
}
