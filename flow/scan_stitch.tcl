# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_design.tcl]

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ${kit_scan_flop_prefix}* [$master getName]]} {
        continue
    }
    if {[$master findMTerm CLK] eq "NULL"} {
        error "scan_stitch: [$inst getName] ([$master getName]) is not clocked on the rising edge"
    }
    set scan_data [$inst findITerm $kit_scan_data_pin]
    if {[$scan_data getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName] is already stitched"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    error "scan_stitch: $flop_count scan flops for $scan_chain_count chains"
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# The flops are cut by height into one band per chain, with sizes that
# differ by one at most. A chain runs west to east along its band, from its
# scan input on the west edge to its scan output on the east edge, and the
# chains take the bands in the order of their scan input pins.
proc port_y {name} {
    set bterm [$::block findBTerm $name]
    lassign [$bterm getFirstPinLocation] found x y
    return $y
}

proc is_first_stage {inst} {
    foreach pattern $::scan_sync_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend chains [list $chain [port_y $scan_in_port\[$chain\]]]
}
set chains [lmap entry [lsort -integer -index 1 $chains] { lindex $entry 0 }]

set flops [lsort -integer -index 2 $flops]
set band_start 0
for {set band 0} {$band < $scan_chain_count} {incr band} {
    set band_end [expr {($band + 1) * $flop_count / $scan_chain_count}]
    set members [lsort -integer -index 1 [lrange $flops $band_start [expr {$band_end - 1}]]]
    set band_start $band_end

    # A synchroniser's first stage may not end the chain: the last flop
    # that is none moves to the end.
    set order [lmap entry $members { lindex $entry 0 }]
    if {[is_first_stage [lindex $order end]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $order $index]
            if {![is_first_stage $candidate]} {
                set order [concat [lreplace $order $index $index] [list $candidate]]
                break
            }
        }
    }
    set chain_order([lindex $chains $band]) $order
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_q_[$inst getName]"]
        $q connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous [port_net $scan_in_port\[$chain\]]
    foreach inst $chain_order($chain) {
        [$inst findITerm $kit_scan_data_pin] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties the scan output low. The tie net goes, and its tie cell
    # with it where the cell drives nothing else.
    set out_port [$block findBTerm $scan_out_port\[$chain\]]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
        $out_port disconnect
        set ties [lmap iterm [$tie_net getITerms] { $iterm getInst }]
        set only_ties [expr {[llength [$tie_net getBTerms]] == 0}]
        foreach tie $ties {
            if {[[$tie getMaster] getName] ne $kit_tie_cell} {
                set only_ties 0
            }
        }
        if {$only_ties} {
            odb::dbNet_destroy $tie_net
            foreach tie $ties {
                set driving 0
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set driving 1
                    }
                }
                if {!$driving} {
                    odb::dbInst_destroy $tie
                }
            }
        }
    }
    $out_port connect $previous
    puts "scan_stitch: chain $chain has [llength $chain_order($chain)] flops"
}

save_stage
