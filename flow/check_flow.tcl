# ---------------------------------------------------------------------------
# check_flow.tcl : constraint, placement, supply and routing figures
# ---------------------------------------------------------------------------

# The last database that the flow reached, read with every corner and the
# level's own opening script (FLOW_OPEN), so macros get their views. Slack
# is read by check_slack.tcl, one corner a session.
set all_corners 1
set clock_tree_built $::env(FLOW_CLOCK_TREE_BUILT)
source $::env(FLOW_OPEN)

proc figure {name value} {
    puts [format "check_flow %-24s %s" $name $value]
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The timer's own warning names the count of endpoints without a check.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set illegal 0
if {[catch {check_placement -verbose} message]} {
    puts $message
    set illegal 1
}
figure illegal_placement $illegal

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
figure unplaced_instances $unplaced

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
figure unconnected_supply_pins $unconnected

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# A signal net with two or more pins and no wire is unrouted. Before the
# detailed route every such net counts, so the figure is read only there.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 20} {
            puts "unrouted net [$net getName]"
        }
    }
}
figure unrouted_nets $unrouted
