# ---------------------------------------------------------------------------
# scan_swap.tcl : top flip-flops replaced by their scan twins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_top.tcl]

# Every flop keeps its name and connections. SCE goes to the scan enable
# port; SCD stays open until the chains are stitched after placement.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match ${kit_flop_prefix}* $master_name]} {
        continue
    }
    regsub "^$kit_flop_prefix" $master_name $kit_scan_flop_prefix twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: $master_name has no scan twin $twin_name"
    }

    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${name}_swapped"
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm $kit_scan_enable_pin] connect $scan_enable_net
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    odb::dbInst_destroy $inst
    incr swapped
}

puts "scan_swap: $swapped flops swapped"
save_stage
