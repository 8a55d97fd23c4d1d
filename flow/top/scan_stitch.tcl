# ---------------------------------------------------------------------------
# scan_stitch.tcl : top scan segments stitched by placed location
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_top.tcl]

# ---------------------------------------------------------------------------
# Scan flops by clock domain
# ---------------------------------------------------------------------------
# A flop's domain is the port that its clock pin reaches back through
# buffers, inverters and clock gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

set domains [dict create $scan_clk_port {} $scan_pclk_port {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ${kit_scan_flop_prefix}* [$master getName]]} {
        continue
    }
    if {[$master findMTerm CLK] eq "NULL"} {
        error "scan_stitch: [$inst getName] ([$master getName]) is not clocked on the rising edge"
    }
    if {[[$inst findITerm $kit_scan_data_pin] getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName] is already stitched"
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', not from a scan clock"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# The flops of a domain are cut by height into one band per chain, with
# sizes that differ by one at most. Each chain enters and leaves on the west
# side, so it runs east along the lower half of its band and back west along
# the upper half. A synchronizer's first stage never ends a chain.
proc is_first_stage {inst} {
    foreach pattern $::scan_sync_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc order_bands {flops count} {
    set total [llength $flops]
    if {$total < $count} {
        error "scan_stitch: $total scan flops for $count chains"
    }
    set flops [lsort -integer -index 2 $flops]
    set chains {}
    set start 0
    for {set band 0} {$band < $count} {incr band} {
        set end [expr {($band + 1) * $total / $count}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $members] / 2}]
        set outward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set back    [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        set order [lmap entry [concat $outward $back] { lindex $entry 0 }]
        if {[is_first_stage [lindex $order end]]} {
            for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
                set candidate [lindex $order $index]
                if {![is_first_stage $candidate]} {
                    set order [concat [lreplace $order $index $index] [list $candidate]]
                    break
                }
            }
        }
        lappend chains $order
    }
    return $chains
}

# Chains take the bands in the order of their scan input pins, south first.
proc port_y {name} {
    lassign [[$::block findBTerm $name] getFirstPinLocation] found x y
    return $y
}

proc by_port_height {numbers} {
    set entries [lmap number $numbers { list $number [port_y $::scan_in_port\[$number\]] }]
    lmap entry [lsort -integer -index 1 $entries] { lindex $entry 0 }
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

proc stitch {input_net order} {
    set previous $input_net
    foreach inst $order {
        [$inst findITerm $::kit_scan_data_pin] connect $previous
        set previous [output_net $inst]
    }
    return $previous
}

# A net left with no load, and a tie cell or buffer left with no used
# output, go.
proc drop_if_unused {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        return
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            set inputs [lmap iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm getNet
            }]
            odb::dbInst_destroy $inst
            foreach input $inputs {
                drop_if_unused $input
            }
        }
    }
}

# clk chains: scan_in[i], the top segment, then u_part0's scan_in[i]
lassign $scan_partition_in partition_name partition_pin
set partition [$block findInst $partition_name]
set clk_chains [order_bands [dict get $domains $scan_clk_port] $scan_clk_chains]
set numbers {}
for {set number 0} {$number < $scan_clk_chains} {incr number} {
    lappend numbers $number
}
foreach chain [by_port_height $numbers] order $clk_chains {
    set input_net [port_net $scan_in_port\[$chain\]]
    set partition_input [$partition findITerm $partition_pin\[$chain\]]
    set old_net [$partition_input getNet]
    $partition_input disconnect
    if {$old_net ne $input_net} {
        drop_if_unused $old_net
    }
    set last_net [stitch $input_net $order]
    $partition_input connect $last_net
    puts "scan_stitch: chain $chain has [llength $order] top flops before $partition_name"
}

# pclk chain: scan_in[8] to scan_out[8]; the RTL ties that output low
set order [lindex [order_bands [dict get $domains $scan_pclk_port] 1] 0]
set chain $scan_pclk_chain
set out_port [$block findBTerm $scan_out_port\[$chain\]]
set old_net [$out_port getNet]
if {$old_net ne "NULL"} {
    $out_port disconnect
    drop_if_unused $old_net
}
$out_port connect [stitch [port_net $scan_in_port\[$chain\]] $order]
puts "scan_stitch: chain $chain has [llength $order] flops"

save_stage
