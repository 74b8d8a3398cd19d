# ============================================================================
# spare_cells.tcl -- spare gate groups over the units
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# The kit has no 2:1 mux, so the group carries AO22x1, which makes one with
# an inverter of the group on the select. Regular threshold throughout, for
# the lowest leakage.
set spare_cells {
    inv_0  INVx2_ASAP7_75t_R
    inv_1  INVx2_ASAP7_75t_R
    inv_2  INVx2_ASAP7_75t_R
    buf_0  BUFx2_ASAP7_75t_R
    buf_1  BUFx2_ASAP7_75t_R
    nand2  NAND2x1_ASAP7_75t_R
    nor2   NOR2x1_ASAP7_75t_R
    aoi21  AOI21x1_ASAP7_75t_R
    oai21  OAI21x1_ASAP7_75t_R
    ao22   AO22x1_ASAP7_75t_R
    flop   DFFHQNx1_ASAP7_75t_R
}
set spare_tie  TIELOx1_ASAP7_75t_R
set group_size [expr {[dict size $spare_cells] + 1}]

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# A unit is the first level of the hierarchy, with generate indices
# dropped, so the five simple decoders count as one unit. Top-level
# buffers and ties belong to none.
set unit_cells {}
set logic_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match TAPCELL* [$master getName]]} continue
    incr logic_count
    set name [$inst getName]
    if {[string first / $name] < 0} continue
    set unit [lindex [split $name {/[\\.}] 0]
    lassign [$inst getLocation] x y
    dict lappend unit_cells $unit [list $x $y]
}

# Macro outlines grown by their halo and a micron, which no group's box may
# reach. Checking the start point alone (runs r21 to r25) let the group of
# the BIST unit end 0.73 um from store macro 7, inside the room a fix's
# wires need (design review, row T6).
set macro_margin [expr {int(($macro_halo + 1.0) * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
                           [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
}

# Box of a group from its start point: three rows, the lower one a row
# under the start, each as wide as its cells and their padding, and as
# much again for legalization
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set per_row    [expr {($group_size + 2) / 3}]
set group_masters [concat [list $spare_tie] [dict values $spare_cells]]
set group_width 0
for {set first 0} {$first < $group_size} {incr first $per_row} {
    set width 0
    foreach master_name [lrange $group_masters $first [expr {$first + $per_row - 1}]] {
        incr width [expr {[[$db findMaster $master_name] getWidth] + 2 * $site_width}]
    }
    set group_width [expr {max($group_width, $width)}]
}

proc spare_clear_of_macros {x y} {
    set x0 [expr {$x - $::group_width / 2}]
    set x1 [expr {$x + 3 * $::group_width / 2}]
    set y0 [expr {$y - 3 * $::row_height}]
    set y1 [expr {$y + 3 * $::row_height}]
    foreach box $::keep_out {
        lassign $box left bottom right top
        if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
            return 0
        }
    }
    return 1
}

# Group place in a slice of a unit: the cell nearest the slice's centre
# of mass, so that the group starts in the unit's own rows and never on a
# macro.
proc spare_anchor {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $points]}]
    set centre_y [expr {$sum_y / [llength $points]}]
    set best ""
    set best_distance 0
    foreach point $points {
        lassign $point x y
        if {![spare_clear_of_macros $x $y]} continue
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Groups per unit
# ----------------------------------------------------------------------------

# One percent of the planned 48,000 cells, which is the size of the
# finished block: placement here holds about 42,000, and the tree and
# repair add the rest. The groups are shared out by cell count, largest
# remainder first, and a unit whose share rounds to nothing gets none.
# Each unit is cut into columns of equal cell count from west to east and
# each column into rows from south to north, one group to a slice.
set planned_cells 48000
set total_groups  [expr {round(0.01 * $planned_cells / $group_size)}]

set unit_groups {}
set remainders  {}
set assigned    0
foreach unit [lsort [dict keys $unit_cells]] {
    set share [expr {double([llength [dict get $unit_cells $unit]]) * $total_groups / $logic_count}]
    dict set unit_groups $unit [expr {int($share)}]
    lappend remainders [list $unit [expr {$share - int($share)}]]
    incr assigned [expr {int($share)}]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$total_groups - $assigned - 1}]] {
    dict incr unit_groups [lindex $entry 0]
}

set anchors {}
dict for {unit groups} $unit_groups {
    if {$groups == 0} continue
    set points [dict get $unit_cells $unit]

    set columns [expr {int(ceil(sqrt($groups)))}]
    set points  [lsort -integer -index 0 $points]
    set count   [llength $points]
    set placed  0
    for {set column 0} {$column < $columns} {incr column} {
        set rows [expr {($groups - $placed + $columns - $column - 1) / ($columns - $column)}]
        set first [expr {$placed * $count / $groups}]
        set last  [expr {($placed + $rows) * $count / $groups - 1}]
        set strip [lsort -integer -index 1 [lrange $points $first $last]]
        set strip_count [llength $strip]
        for {set row 0} {$row < $rows} {incr row} {
            set slice [lrange $strip [expr {$row * $strip_count / $rows}] [expr {($row + 1) * $strip_count / $rows - 1}]]
            set anchor [spare_anchor $slice]
            if {$anchor eq ""} {
                error "no place clear of the macros for a spare group of $unit"
            }
            lappend anchors [list $unit $placed {*}$anchor]
            incr placed
        }
    }
}

# ----------------------------------------------------------------------------
# Cells, ties and supplies
# ----------------------------------------------------------------------------

# Every input of the group, the flop's clock among them, is held low by the
# group's own tie, and every output is left open. The cells start in a
# block of three rows at the anchor, and the placer legalizes them.
set spare_insts {}
set spare_nets  {}
set spare_groups {}
foreach anchor $anchors {
    lassign $anchor unit index anchor_x anchor_y
    set label  [regsub {^[ug]_} $unit {}]
    set prefix spare_${label}_${index}

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    dict for {role master_name} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$role]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend members $inst
    }

    set x $anchor_x
    set y [expr {$anchor_y - $anchor_y % $row_height - $row_height}]
    for {set i 0} {$i < [llength $members]} {incr i} {
        if {$i > 0 && $i % $per_row == 0} {
            set x $anchor_x
            incr y $row_height
        }
        set inst [lindex $members $i]
        $inst setLocation [expr {$x - $x % $site_width}] $y
        $inst setPlacementStatus PLACED
        incr x [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
    }

    lappend spare_insts {*}$members
    lappend spare_nets $low
    lappend spare_groups [list $prefix $unit $members]
}
global_connect

# ----------------------------------------------------------------------------
# Legalization and fixing
# ----------------------------------------------------------------------------

# FIRM keeps every later placement from moving them, and dont_touch keeps
# repair and the tree stage from resizing, buffering or removing them. A
# fix that takes a spare must clear dont_touch on the cell and on its tie
# net first, because OpenROAD will not disconnect a pin of either.
detailed_placement
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $spare_insts {$inst getName}]]
set_dont_touch [get_nets [lmap net $spare_nets {$net getName}]]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts ""
puts [format "Spare cells   %d in %d groups, against %d logic cells placed and %d planned" \
    [llength $spare_insts] [llength $spare_groups] $logic_count $planned_cells]
puts ""
puts "Group              Unit           x (um)   y (um)  Cells  Spread (um)"
foreach group $spare_groups {
    lassign $group prefix unit members
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst $members {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    puts [format "%-18s %-12s %8.1f %8.1f  %5d  %5.1f x %4.1f" $prefix $unit \
        [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] [llength $members] \
        [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
}
puts ""
