# ============================================================================
# targets.tcl -- SLVT share, utilization, drop and release margins
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]
set_thread_count 2

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set final_odb     [setting FINAL_ODB     $build_dir/final.odb]
set final_netlist [setting FINAL_NETLIST $build_dir/final.v]
set floorplan_odb [setting FLOORPLAN_ODB $build_dir/2_floorplan.odb]
set grid_odb      [setting GRID_ODB      $build_dir/4_pdn.odb]
set drop_log      [setting DROP_LOG      $build_dir/logs/4_drop.log]
set limits_file   $root/signoff/polecat_ms.limits.toml
set record_file   [setting SIGNOFF_RECORD $root/runs/signoff.csv]

set slvt_max         0.32
set utilization      0.48
set utilization_band 0.005

set failures 0
proc rule {name ok detail} {
    if {!$ok} { incr ::failures }
    puts [format "%-4s  %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Cells that carry logic: no macro, tap, endcap or filler
proc logic_cell {master} {
    if {[$master isBlock]} { return 0 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { return 1 }
    }
    return 0
}

proc open_db {path} {
    if {![file isfile $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        error "no design in $path"
    }
    return [$chip getBlock]
}

# ----------------------------------------------------------------------------
# SLVT share of the final database and netlist
# ----------------------------------------------------------------------------

if {[catch {
    set block [open_db $final_odb]
    set cells 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![logic_cell $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    if {$cells == 0} { error "no logic cells in $final_odb" }
    set share [expr {double($slvt) / $cells}]
    rule slvt_database [expr {$share <= $slvt_max}] \
        [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%), %s" $slvt $cells [expr {100 * $share}] \
            [expr {100 * $slvt_max}] [file tail $final_odb]]
} message]} {
    rule slvt_database 0 $message
}

# Kit cells by threshold flavour, without taps, fillers and decaps
if {[catch {
    if {![file isfile $final_netlist]} { error "no netlist $final_netlist" }
    set channel [open $final_netlist]
    set text [read $channel]
    close $channel
    set counts [dict create R 0 L 0 SL 0]
    foreach {line cell flavour} [regexp -all -inline -line {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s} $text] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
        dict incr counts $flavour
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    if {$cells == 0} { error "no kit cells in $final_netlist" }
    set share [expr {double([dict get $counts SL]) / $cells}]
    rule slvt_netlist [expr {$share <= $slvt_max}] \
        [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%), %s" [dict get $counts SL] $cells \
            [expr {100 * $share}] [expr {100 * $slvt_max}] [file tail $final_netlist]]
} message]} {
    rule slvt_netlist 0 $message
}

# ----------------------------------------------------------------------------
# Spare cells clear of the macros
# ----------------------------------------------------------------------------

# Every spare cell's box stays 1.5 um from every macro outline, the
# macros' 0.5 um halo and a micron of room for the fix's own wires
# (design review, row T6)
set spare_clearance 1.5
if {[catch {
    set block  [open_db $final_odb]
    set dbu    [$block getDbUnitsPerMicron]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
    set spares [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
    if {[llength $macros] == 0} { error "no macros in $final_odb" }
    if {[llength $spares] == 0} { error "no spare cells in $final_odb" }
    set nearest ""
    set nearest_gap 1e9
    foreach inst $spares {
        set box [$inst getBBox]
        foreach macro $macros {
            set dx [expr {max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax], 0)}]
            set dy [expr {max([$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax], 0)}]
            set gap [expr {hypot($dx, $dy) / $dbu}]
            if {$gap < $nearest_gap} {
                set nearest_gap $gap
                set nearest [$inst getName]
            }
        }
    }
    rule spare_clearance [expr {$nearest_gap >= $spare_clearance - 1e-6}] \
        [format "%d spare cells, nearest %.3f um from a macro (%s; at least %.1f um), %s" \
            [llength $spares] $nearest_gap $nearest $spare_clearance [file tail $final_odb]]
} message]} {
    rule spare_clearance 0 $message
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# The floorplan holds the netlist before the scan swap, so each plain
# flip-flop is counted at the area of its scan twin, as the outline was set.
if {[catch {
    set block [open_db $floorplan_odb]
    set db    [[$block getChip] getDb]
    set dbu   [$block getDbUnitsPerMicron]
    set area  0.0
    set plain 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![logic_cell $master]} continue
        set own [expr {double([$master getWidth]) * [$master getHeight]}]
        set plain [expr {$plain + $own}]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set twin_master [$db findMaster $twin]
            if {$twin_master eq "NULL"} { error "no scan twin $twin in $floorplan_odb" }
            set own [expr {double([$twin_master getWidth]) * [$twin_master getHeight]}]
        }
        set area [expr {$area + $own}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    if {$core_area <= 0} { error "no core area in $floorplan_odb" }
    set start [expr {$area / $core_area}]
    rule utilization [expr {abs($start - $utilization) <= $utilization_band}] \
        [format "%.2f%% of the core with scan flip-flops, %.2f%% before the swap (%.0f%% within %.1f points)" \
            [expr {100 * $start}] [expr {100 * $plain / $core_area}] [expr {100 * $utilization}] \
            [expr {100 * $utilization_band}]]
} message]} {
    rule utilization 0 $message
}

# ----------------------------------------------------------------------------
# Floorplan drop of the bump-fed grid
# ----------------------------------------------------------------------------

# The drop analysis runs three bump arrangements on each rail, and every
# one must meet the specification's limit at the full-load power that the
# sign-off recorded. A log charged with any other power fails.
if {[catch {
    set channel [open $limits_file]
    set limits [read $channel]
    close $channel
    if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> drop_limit]} {
        error "no ir_drop_pct in $limits_file"
    }

    set channel [open $record_file]
    set record [read $channel]
    close $channel
    if {![regexp -line "^$design,power_mw,(\[0-9.eE+-\]+)\$" $record -> recorded]} {
        error "no power_mw of $design in $record_file"
    }

    if {![file isfile $drop_log]} { error "no drop log $drop_log" }
    if {[file isfile $grid_odb] && [file mtime $drop_log] < [file mtime $grid_odb]} {
        error "$drop_log is older than [file tail $grid_odb]"
    }
    set channel [open $drop_log]
    set log [read $channel]
    close $channel

    if {![regexp -line {^Full load\s+([0-9.]+) mW, power_mw (\S+) in } $log -> charged charged_record]} {
        error "$drop_log states no full-load power from the sign-off record"
    }
    rule drop_power [expr {$charged_record == $recorded}] \
        [format "grid charged with %.1f mW, sign-off full load %s mW (power_mw in %s)" $charged $recorded \
            [file tail $record_file]]

    set rows [regexp -all -inline -line {^(aligned|shifted|signoff)\s+(VDD|VSS)\s+(\d+)\s+([0-9.]+) %\s+(.*)$} $log]
    set seen {}
    foreach {line grid net bumps drop place} $rows {
        lappend seen "$grid $net"
        rule "drop_${grid}_$net" [expr {$drop <= $drop_limit}] \
            [format "%.2f%% with %d bumps (at most %.1f%%; %.2f%% at 1.25 times against 3%%), worst at %s" \
                $drop $bumps $drop_limit [expr {1.25 * $drop}] $place]
    }
    foreach grid {aligned shifted signoff} {
        foreach net {VDD VSS} {
            if {"$grid $net" ni $seen} { rule "drop_${grid}_$net" 0 "no figure in $drop_log" }
        }
    }
} message]} {
    rule drop 0 $message
}

# ----------------------------------------------------------------------------
# Release 1.1 margins from the sign-off run
# ----------------------------------------------------------------------------

# Each figure is the sign-off run's own, read from its report. A figure
# that the report lacks fails.
set signoff_report [setting SIGNOFF_REPORT $root/build/signoff/full/report.json]
set margins {
    setup_slack_func_SS_ns  min  0.025  "setup at SS, func"
    setup_slack_shift_SS_ns min  0.025  "setup at SS, shift"
    hold_slack_func_FF_ns   min  0.010  "hold at FF, func"
    hold_slack_shift_FF_ns  min  0.010  "hold at FF, shift"
    clock_slew_ps           max  54.0   "register clock-pin slew at TT"
    port_skew_ns            max  0.0529 "port-register skew of core_clk, worst corner"
}
if {[catch {
    package require json
    if {![file isfile $signoff_report]} { error "no sign-off report $signoff_report" }
    set channel [open $signoff_report]
    set figures [dict get [json::json2dict [read $channel]] figures]
    close $channel
    foreach {figure bound target title} $margins {
        if {![dict exists $figures $figure]} {
            rule "target_$figure" 0 "no figure $figure in $signoff_report"
            continue
        }
        set value [dict get $figures $figure]
        set ok [expr {$bound eq "min" ? $value >= $target : $value <= $target}]
        rule "target_$figure" $ok [format "%s %s (release 1.1 target %s %s)" $title $value \
            [expr {$bound eq "min" ? "at least" : "at most"}] $target]
    }
} message]} {
    rule target_margins 0 $message
}

puts "$failures failed"
exit [expr {$failures > 0}]
