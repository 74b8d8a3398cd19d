# ============================================================================
# bumps.tcl -- bump feed points for the sign-off IR analysis
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 2

set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_dir/2_floorplan.odb"}]
set grid_odb      [expr {[info exists ::env(GRID_ODB)] ? $::env(GRID_ODB) : "$build_dir/4_pdn.odb"}]
set output        [expr {[info exists ::env(BUMPS)] ? $::env(BUMPS) : "$root/signoff/polecat_ms_bumps.toml"}]

read_db $floorplan_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------

# Same grid as the floorplan drop analysis: 50 um pitch, VDD and VSS
# alternating, a VDD and VSS pair over the centre of the queue cluster.
set bump_pitch 50.0
set bump_pad   16.0

set queue_xs {}
set queue_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $queue_master} continue
    set box [$inst getBBox]
    lappend queue_xs [$box xMin] [$box xMax]
    lappend queue_ys [$box yMin] [$box yMax]
}
if {[llength $queue_xs] == 0} {
    error "no $queue_master in $floorplan_odb"
}
set queue_x [expr {([tcl::mathfunc::min {*}$queue_xs] + [tcl::mathfunc::max {*}$queue_xs]) / 2.0 / $dbu}]
set queue_y [expr {([tcl::mathfunc::min {*}$queue_ys] + [tcl::mathfunc::max {*}$queue_ys]) / 2.0 / $dbu}]

set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Bump centres over the die, as {x y} in um, by rail
proc bump_grid {origin_x origin_y} {
    global bump_pitch die_width die_height
    set bumps [dict create VDD {} VSS {}]
    for {set i -1} {$origin_x + $i * $bump_pitch < $die_width} {incr i} {
        for {set j -1} {$origin_y + $j * $bump_pitch < $die_height} {incr j} {
            set x [expr {$origin_x + $i * $bump_pitch}]
            set y [expr {$origin_y + $j * $bump_pitch}]
            if {$x < 0 || $y < 0} continue
            dict lappend bumps [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}] [list $x $y]
        }
    }
    return $bumps
}

# The pair over the queue cluster stands either one above the other or side
# by side. The die is 131 um high, so the side-by-side pair puts three rows
# of bumps over it where the other gives two, and the grid with more bumps
# on its poorer rail is kept.
set best_count -1
foreach {origin_x origin_y} [list \
        [expr {fmod($queue_x, 2 * $bump_pitch)}] [expr {fmod($queue_y - $bump_pitch / 2, 2 * $bump_pitch)}] \
        [expr {fmod($queue_x - $bump_pitch / 2, 2 * $bump_pitch)}] [expr {fmod($queue_y, 2 * $bump_pitch)}]] {
    set grid  [bump_grid $origin_x $origin_y]
    set count [expr {min([llength [dict get $grid VDD]], [llength [dict get $grid VSS]])}]
    puts [format "Grid origin (%.3f, %.3f): %d bumps on the poorer rail" $origin_x $origin_y $count]
    if {$count > $best_count} {
        set bumps $grid
        set best_count $count
    }
}

# ----------------------------------------------------------------------------
# Straps under each pad
# ----------------------------------------------------------------------------

# The grid stage's database is read beside the floorplan, since the
# floorplan has no straps yet.
set grid_db [odb::dbDatabase_create]
odb::read_db $grid_db $grid_odb
set grid_block [[$grid_db getChip] getBlock]

# Centre lines of a net's straps on one layer, in um
proc strap_centres {net layer} {
    global dbu
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box getDY] > [$box getDX]} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            } else {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
    return [lsort -real -unique $centres]
}

# A pad feeds its rail's M9 straps wherever they cross the rail's M8
# straps under it, so each bump gives several points on M9.
set points [dict create]
foreach net_name {VDD VSS} {
    set net [$grid_block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name in $grid_odb"
    }
    set columns [strap_centres $net M9]
    set rows    [strap_centres $net M8]
    foreach bump [dict get $bumps $net_name] {
        lassign $bump bump_x bump_y
        set feeds {}
        foreach x $columns {
            if {abs($x - $bump_x) > $bump_pad / 2} continue
            foreach y $rows {
                if {abs($y - $bump_y) > $bump_pad / 2} continue
                lappend feeds [list $x $y]
            }
        }
        if {[llength $feeds] == 0} {
            error "no $net_name straps cross under the bump at ($bump_x, $bump_y)"
        }
        dict lappend points $net_name [list $bump_x $bump_y $feeds]
    }
}

# ----------------------------------------------------------------------------
# Sign-off sources
# ----------------------------------------------------------------------------

set channel [open $output w]
puts $channel "# Generated by flow/bumps.tcl (make bumps) from [file tail $floorplan_odb] and [file tail $grid_odb]"
puts $channel "# ============================================================================"
puts $channel "# [file tail $output] -- bump feed points of VDD and VSS"
puts $channel "# ============================================================================"
puts $channel ""
puts $channel "\[power.sources\]"
foreach net_name {VDD VSS} {
    set count 0
    puts $channel "$net_name = \["
    foreach bump [dict get $points $net_name] {
        lassign $bump bump_x bump_y feeds
        puts $channel [format "    # bump at (%.3f, %.3f)" $bump_x $bump_y]
        foreach feed $feeds {
            puts $channel [format "    \[\"M9\", %8.3f, %8.3f\]," {*}$feed]
            incr count
        }
    }
    puts $channel "\]"
    puts [format "%-4s %2d bumps, %3d feed points" $net_name [llength [dict get $points $net_name]] $count]
}
close $channel
puts "wrote $output"
