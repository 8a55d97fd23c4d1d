# ---------------------------------------------------------------------------
# top_spares.tcl : spare cells along the context channel
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. top open_top.tcl]

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------
# The count is a share of the top's own cells; taps, macros and the
# bank registers at the SRAM pins do not count.
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $kit_tap_cell} {
        continue
    }
    incr cell_count
}
set spare_count [expr {int(ceil($top_spare_share * $cell_count))}]
set lanes [llength $partition_names]
set lane_count [expr {($spare_count + $lanes - 1) / $lanes}]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# Each lane gets an equal share on a grid over the middle of its own and
# its ranger's cells, which stand in the context channel above its
# partition. Every input is tied low from a tie cell beside its spare,
# since a tie net shared along the grid would add long wires to the most
# crowded band of the top. The spares are kept from repair.
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu $kit_site_width]
set row_height [ord::microns_to_dbu $kit_row_height]
set pitch_x [expr {[ord::microns_to_dbu $top_spare_pitch_x] / $site_width * $site_width}]
set pitch_y [expr {[ord::microns_to_dbu $top_spare_pitch_y] / $row_height * $row_height}]
set group_size [llength $spare_group]

set index 0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set x_values {}
    set y_values {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $top_spare_anchor_patterns {
            if {[string match [format $pattern $lane] $name]} {
                lassign [$inst getLocation] x y
                lappend x_values $x
                lappend y_values $y
                break
            }
        }
    }
    if {![llength $x_values]} {
        error "top_spares: no cell of lane $lane matches $top_spare_anchor_patterns"
    }
    set x_values [lsort -integer $x_values]
    set y_values [lsort -integer $y_values]
    set count [llength $x_values]
    set x_low  [lindex $x_values [expr {$count / 10}]]
    set x_high [lindex $x_values [expr {$count * 9 / 10}]]
    set y_mid  [lindex $y_values [expr {$count / 2}]]

    set columns [expr {max(1, ($x_high - $x_low) / $pitch_x)}]
    set lines   [expr {($lane_count + $columns - 1) / $columns}]
    set y_start [expr {$y_mid - $lines * $pitch_y / 2}]

    for {set slot 0} {$slot < $lane_count && $index < $spare_count} {incr slot} {
        set tie [odb::dbInst_create $block [$db findMaster $kit_tie_cell] "spare_tie_$index"]
        set tie_net [odb::dbNet_create $block "spare_tie_low_$index"]
        [$tie findITerm $kit_tie_low_pin] connect $tie_net
        set master [$db findMaster [lindex $spare_group [expr {$slot % $group_size}]]]
        set inst [odb::dbInst_create $block $master "spare_$index"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }

        set x [expr {$x_low + ($slot % $columns) * $pitch_x}]
        set y [expr {$y_start + ($slot / $columns) * $pitch_y}]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
        set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $tie setLocation [expr {min([$core xMax] - 10 * $site_width, $x + [$master getWidth] + $site_width)}] $y
        $tie setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr index
    }
    puts [format "top_spares: lane %d, %d spares over x %.0f to %.0f um at y %.0f um" $lane $slot \
        [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_mid]]
}

global_connect

puts "top_spares: $index spare cells for $cell_count cells"
save_stage
