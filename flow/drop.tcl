# ============================================================================
# drop.tcl -- static drop of the floorplanned grid at full load
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

# With Liberty read, the solver draws current beyond the power that is set,
# from the timer's own figure for each instance: the VDD drop read 0.98%
# with every set power at zero. The macro power is therefore estimated in
# this session, and the grid is analysed in a second session that reads
# the database alone, as the sign-off's IR check does.
set hand_over $build_dir/drop_power.tcl

if {![info exists ::env(DROP_GRID)]} {
    read_stage $build_dir/4_pdn.odb

    # The estimate takes full load at 75 mW, macros included. A store
    # macro draws its 1.5 mW adder and its Liberty clock power at half
    # rate, since four of the eight are enabled in a cycle. A queue macro
    # draws its 1.8 mW adder and both clocks every cycle. Cells share what
    # is left by area.
    set macro_adder [dict create $store_master 0.0015 $queue_master 0.0018]
    set clock_activity [dict create clk 1 wclk 2 rclk 2]

    # Clock activity first, since each change makes the power of every
    # cell be computed again.
    set macros [get_cells -hierarchical -filter "ref_name == $store_master || ref_name == $queue_master"]
    foreach inst [get_cells $macros] {
        dict for {pin activity} $clock_activity {
            set_power_activity -pins [get_pins -quiet [get_name $inst]/$pin] -activity $activity
        }
    }

    set scene [sta::cmd_scene]
    set macro_power [dict create]
    foreach inst [get_cells $macros] {
        set master [get_property $inst ref_name]
        dict set macro_power [[sta::sta_to_db_inst $inst] getName] \
            [expr {[lindex [sta::instance_power $inst $scene] 3] + [dict get $macro_adder $master]}]
    }

    # The kit gives M8 and M9 no resistance, which stops the analysis. A
    # value of 0.01 here is the 0.4 ohm a square that the sign-off uses.
    set_layer_rc -layer M8 -resistance 0.01
    set_layer_rc -layer M9 -resistance 0.01
    set layer_ohms [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
            dict set layer_ohms [$layer getName] [$layer getResistance]
        }
    }

    set channel [open $hand_over w]
    puts $channel [list set layer_ohms $layer_ohms]
    puts $channel [list set macro_power $macro_power]
    close $channel

    set ::env(DROP_GRID) 1
    exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr
    exit
}

read_db $build_dir/4_pdn.odb
source $hand_over

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
dict for {layer ohms} $layer_ohms {
    [$tech findLayer $layer] setResistance $ohms
}

# Typical corner, as the sign-off's power figure
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ----------------------------------------------------------------------------
# Cells spread evenly over the rows
# ----------------------------------------------------------------------------

# Unplaced cells are laid end to end along the rows with equal gaps, only
# for this analysis, which writes no database.
set rows {}
set row_length 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    incr row_length [expr {[$box xMax] - [$box xMin]}]
}
set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]

set cells {}
set cell_width 0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isPlaced]} continue
    lappend cells $inst
    incr cell_width [$master getWidth]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

set stretch    [expr {double($row_length) / $cell_width}]
set row_index  0
set row_start  0
set used       0
foreach inst $cells {
    set position [expr {$used * $stretch}]
    while {$position >= $row_start + [lindex $rows $row_index 2] - [lindex $rows $row_index 1]} {
        incr row_start [expr {[lindex $rows $row_index 2] - [lindex $rows $row_index 1]}]
        incr row_index
    }
    $inst setOrient [lindex $rows $row_index 3]
    $inst setLocation [expr {int([lindex $rows $row_index 1] + $position - $row_start)}] [lindex $rows $row_index 0]
    $inst setPlacementStatus PLACED
    incr used [[$inst getMaster] getWidth]
}

# ----------------------------------------------------------------------------
# Estimated power
# ----------------------------------------------------------------------------

# The grid is judged at the full-load power that the sign-off measured on
# the routed database and recorded (power_mw in runs/signoff.csv). Every
# current of the 75 mW estimate is scaled by that power over 75 mW, so the
# estimate keeps its own split between macros and cells.
set estimate 0.075
set record   [expr {[info exists ::env(SIGNOFF_RECORD)] ? $::env(SIGNOFF_RECORD) : "$root/runs/signoff.csv"}]
set full_load ""
set channel [open $record]
while {[gets $channel line] >= 0} {
    if {[regexp "^$design,power_mw,(\[0-9.eE+-\]+)\$" $line -> recorded]} {
        set full_load [expr {$recorded / 1000.0}]
    }
}
close $channel
if {$full_load eq "" || $full_load <= 0} {
    error "no power_mw of $design in $record"
}

set macro_total [tcl::mathop::+ {*}[dict values $macro_power]]
if {$macro_total >= $estimate} {
    error [format "the macros alone draw %.1f mW of the %.1f mW estimate" [expr {1000 * $macro_total}] [expr {1000 * $estimate}]]
}
set scale [expr {$full_load / $estimate}]

set scene [sta::cmd_scene]
dict for {name power} $macro_power {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no macro $name in [file tail $build_dir/4_pdn.odb]"
    }
    psm::set_inst_power $inst $scene [expr {$power * $scale}]
}
set cell_power [expr {($estimate - $macro_total) * $scale}]
foreach inst $cells {
    set master [$inst getMaster]
    psm::set_inst_power $inst $scene [expr {$cell_power * [$master getWidth] * [$master getHeight] / $cell_area}]
}
puts [format "Estimate              %8.1f mW" [expr {1000 * $estimate}]]
puts [format "Full load             %8.1f mW, power_mw %s in %s" [expr {1000 * $full_load}] $recorded [file tail $record]]
puts [format "Macro power           %8.1f mW" [expr {1000 * $macro_total * $scale}]]
puts [format "Cell power            %8.1f mW" [expr {1000 * $cell_power}]]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# The bump grid is set so that a VDD and VSS pair stands over the centre of
# the queue cluster. The second run shifts it by half a pitch in x and y,
# and the third takes the bumps that the sign-off feeds.
set bump_pitch 50.0
set bump_pad   16.0
set queue_box  [odb::newSetFromRect 0 0 0 0]
set queue_xs {}
set queue_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $queue_master} continue
    set box [$inst getBBox]
    lappend queue_xs [$box xMin] [$box xMax]
    lappend queue_ys [$box yMin] [$box yMax]
}
set queue_x [expr {([tcl::mathfunc::min {*}$queue_xs] + [tcl::mathfunc::max {*}$queue_xs]) / 2.0 / $dbu}]
set queue_y [expr {([tcl::mathfunc::min {*}$queue_ys] + [tcl::mathfunc::max {*}$queue_ys]) / 2.0 / $dbu}]

set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Write the bumps of one rail whose centres lie over the die
proc write_bumps {file net origin_x origin_y} {
    global bump_pitch bump_pad die_width die_height supply
    set polarity [expr {$net eq "VDD" ? 0 : 1}]
    set voltage  [expr {$net eq "VDD" ? $supply : 0.0}]
    set count 0
    set channel [open $file w]
    for {set i -1} {$origin_x + $i * $bump_pitch < $die_width} {incr i} {
        for {set j -1} {$origin_y + $j * $bump_pitch < $die_height} {incr j} {
            set x [expr {$origin_x + $i * $bump_pitch}]
            set y [expr {$origin_y + $j * $bump_pitch}]
            if {$x < 0 || $y < 0 || ($i + $j) % 2 != $polarity} continue
            puts $channel [format "%.3f,%.3f,%.1f,%.3f" $x $y $bump_pad $voltage]
            incr count
        }
    }
    close $channel
    return $count
}

# Write the bumps of one rail from the sign-off's feed points, whose file
# gives each bump's centre in a comment above its points
proc write_signoff_bumps {file net} {
    global root bump_pad supply
    set feeds $root/signoff/polecat_ms_bumps.toml
    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set rail ""
    set count 0
    set input [open $feeds]
    set channel [open $file w]
    while {[gets $input line] >= 0} {
        if {[regexp {^(VDD|VSS) = \[} $line -> rail]} continue
        if {$rail eq $net && [regexp {^\s*# bump at \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} {
            puts $channel [format "%.3f,%.3f,%.1f,%.3f" $x $y $bump_pad $voltage]
            incr count
        }
    }
    close $channel
    close $input
    if {$count == 0} {
        error "no $net bumps in $feeds"
    }
    return $count
}

# Worst drop in the voltage file, as a percentage of the supply, and where
proc worst_drop {file net} {
    global supply
    set worst 0.0
    set place ""
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set place "$instance at ($x, $y)"
        }
    }
    close $channel
    return [list [expr {100.0 * $worst / $supply}] $place]
}

set origin_x [expr {fmod($queue_x, 2 * $bump_pitch)}]
set origin_y [expr {fmod($queue_y - $bump_pitch / 2, 2 * $bump_pitch)}]
set results {}
foreach grid {aligned shifted signoff} {
    foreach net {VDD VSS} {
        set sources $build_dir/bumps_${grid}_$net.csv
        set voltages $build_dir/voltage_${grid}_$net.csv
        switch $grid {
            aligned { set count [write_bumps $sources $net $origin_x $origin_y] }
            shifted { set count [write_bumps $sources $net [expr {$origin_x + $bump_pitch / 2}] [expr {$origin_y + $bump_pitch / 2}]] }
            signoff { set count [write_signoff_bumps $sources $net] }
        }
        analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
        lappend results [list $grid $net $count {*}[worst_drop $voltages $net]]
    }
}

puts ""
puts "Grid      Net   Bumps   Worst drop   Place"
foreach result $results {
    lassign $result grid net count drop place
    puts [format "%-9s %-5s %5d   %8.2f %%   %s" $grid $net $count $drop $place]
}
puts [format "Limit                   %8.2f %%" 2.4]
