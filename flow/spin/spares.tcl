# ---------------------------------------------------------------------------
# spares.tcl : spin spares at the lookup and its write stage
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. open_design.tcl]

# ---------------------------------------------------------------------------
# Count and region
# ---------------------------------------------------------------------------
# The count is a share of the logic cells; taps do not count.
set cell_count 0
set anchor_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $kit_tap_cell} {
        continue
    }
    incr cell_count
    if {[string match $spare_anchor_pattern [$inst getName]]} {
        lappend anchor_cells $inst
    }
}
if {![llength $anchor_cells]} {
    error "spares: no instance matches $spare_anchor_pattern"
}
set spare_count [expr {int(ceil($spare_share * $cell_count)) - [llength $spare_write_group]}]

set x_values [lmap inst $anchor_cells { lindex [$inst getLocation] 0 }]
set y_values [lmap inst $anchor_cells { lindex [$inst getLocation] 1 }]
set x_low  [tcl::mathfunc::min {*}$x_values]
set x_high [tcl::mathfunc::max {*}$x_values]
set y_low  [tcl::mathfunc::min {*}$y_values]
set y_high [tcl::mathfunc::max {*}$y_values]

# The spares stand on a grid over the lookup's cells, widened where the
# lookup is too small to hold them one per grid cell of 8 x 4 rows.
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu $kit_site_width]
set row_height [ord::microns_to_dbu $kit_row_height]
set pitch_x [expr {8 * $row_height}]
set pitch_y [expr {4 * $row_height}]
set columns [expr {max(1, ($x_high - $x_low) / $pitch_x)}]
set lines   [expr {max(1, ($y_high - $y_low) / $pitch_y)}]
while {$columns * $lines < $spare_count} {
    incr columns
    incr lines
}
set x_center [expr {($x_low + $x_high) / 2}]
set y_center [expr {($y_low + $y_high) / 2}]
set x_start [expr {max([$core xMin], $x_center - $columns * $pitch_x / 2)}]
set y_start [expr {max([$core yMin], $y_center - $lines * $pitch_y / 2)}]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# Every input is tied low from a tie cell shared by each group. Gates are
# kept from repair; flops are left free for the clock tree builder.
set db [ord::get_db]
set group_size [llength $spare_group]
for {set index 0} {$index < $spare_count} {incr index} {
    set group [expr {$index / $group_size}]
    if {$index % $group_size == 0} {
        set tie [odb::dbInst_create $block [$db findMaster $kit_tie_cell] "spare_tie_$group"]
        set tie_net [odb::dbNet_create $block "spare_tie_low_$group"]
        [$tie findITerm $kit_tie_low_pin] connect $tie_net
    }

    set master [$db findMaster [lindex $spare_group [expr {$index % $group_size}]]]
    set inst [odb::dbInst_create $block $master "spare_$index"]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
        }
    }

    set column [expr {$index % $columns}]
    set line   [expr {$index / $columns}]
    set x [expr {min([$core xMax] - [$master getWidth], $x_start + $column * $pitch_x)}]
    set y [expr {min([$core yMax] - $row_height, $y_start + $line * $pitch_y)}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$index % $group_size == 0} {
        $tie setLocation [expr {min([$core xMax] - 10 * $site_width, $x + [$master getWidth] + $site_width)}] $y
        $tie setPlacementStatus PLACED
    }

    if {![string match ${kit_scan_flop_prefix}* [$master getName]]} {
        $inst setDoNotTouch 1
    }
}

# ---------------------------------------------------------------------------
# Write stage group
# ---------------------------------------------------------------------------
# A change to the lookup's decision lands in its write stage, so one group
# stands in a tight grid at the centre of the write stage's registers,
# every cell within spare_write_radius of it.
set write_cells {}
foreach inst [$block getInsts] {
    foreach pattern $spare_write_anchor_patterns {
        if {[string match $pattern [$inst getName]]} {
            lappend write_cells $inst
            break
        }
    }
}
if {![llength $write_cells]} {
    error "spares: no instance matches $spare_write_anchor_patterns"
}
set write_x [expr {[::tcl::mathop::+ {*}[lmap inst $write_cells { lindex [$inst getLocation] 0 }]] / [llength $write_cells]}]
set write_y [expr {[::tcl::mathop::+ {*}[lmap inst $write_cells { lindex [$inst getLocation] 1 }]] / [llength $write_cells]}]

set write_columns 4
set write_pitch_x [expr {12 * $site_width}]
set write_pitch_y [expr {2 * $row_height}]
set write_count [llength $spare_write_group]
set write_lines [expr {($write_count + $write_columns - 1) / $write_columns}]
set write_x0 [expr {$write_x - ($write_columns * $write_pitch_x) / 2}]
set write_y0 [expr {$write_y - ($write_lines * $write_pitch_y) / 2}]

set tie [odb::dbInst_create $block [$db findMaster $kit_tie_cell] "spare_tie_write"]
set tie_net [odb::dbNet_create $block "spare_tie_low_write"]
[$tie findITerm $kit_tie_low_pin] connect $tie_net
for {set index 0} {$index < $write_count} {incr index} {
    set master [$db findMaster [lindex $spare_write_group $index]]
    set inst [odb::dbInst_create $block $master "spare_write_$index"]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
        }
    }
    set x [expr {$write_x0 + ($index % $write_columns) * $write_pitch_x}]
    set y [expr {$write_y0 + ($index / $write_columns) * $write_pitch_y}]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match ${kit_scan_flop_prefix}* [$master getName]]} {
        $inst setDoNotTouch 1
    }
}
$tie setLocation [expr {[$core xMin] + (($write_x0 - [$core xMin]) / $site_width) * $site_width}] \
    [expr {[$core yMin] + (($write_y0 + $write_lines * $write_pitch_y - [$core yMin]) / $row_height) * $row_height}]
$tie setPlacementStatus PLACED

global_connect

puts [format "spares: write stage group of %d cells at (%.1f, %.1f) um, by %d registers" \
    $write_count [ord::dbu_to_microns $write_x] [ord::dbu_to_microns $write_y] [llength $write_cells]]
puts "spares: $spare_count spare cells for $cell_count cells, around [llength $anchor_cells] lookup cells"
save_stage
