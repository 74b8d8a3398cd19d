# ============================================================================
# trim.tcl -- threshold swaps on the routed ECO's database
# ============================================================================
#
# Reads the routed ECO's database (10_eco.odb) with its extracted wires
# (10_eco.spef) and writes 10_2_trim.odb. Every change is a threshold
# swap, which keeps each cell's footprint and pins, so the routed wires
# stand and no route follows. In order:
#
#   1. Port registers outside the window get their clock cells swapped, as
#      in the skew stage, in both directions. The ECO's own route wires the
#      clock nets again after the skew stage has judged them.
#   2. Cells with setup slack to spare go one flavour slower (SL to L, L
#      to R), in passes from the largest slack down, for power: an LVT
#      cell takes 3 to 5% less internal energy in RVT, an SLVT one 10 to
#      15% less in LVT, and leaks a tenth. Each pass is undone on every
#      path that it takes under the setup floor, every hold path that it
#      takes under the hold floor and every pin that it takes over a slew,
#      capacitance or fanout limit.
#   3. Hold paths under the hold floor get their data cells, the launching
#      register among them, one flavour slower where the setup slack
#      through the cell allows.
#
# Setup is judged with scan_en held low, as in the functional mode (the
# shift mode's period is 10 ns); hold with scan_en free, so that shift
# paths count too. Slacks are the worst over the slow, fast and typical
# corners.

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] clock_swap.tcl]

read_eco_stage $build_dir/10_eco.odb $build_dir/10_eco.spef

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set log [open $reports/trim.rpt w]

# report_corners leaves scan_en free
proc corners {title} {
    report_corners $title
    set ::scan_mode free
}

# Floors, in ps. The release targets are +25 ps of setup at SS and +10 ps
# of hold at FF. Sign-off extracts the wires itself; on r28 its figures
# equalled this extraction's (setup +101.0 ps at SS, hold +0.73 ps at FF),
# so the setup floor keeps twice the target, and the hold floor 3 ps above
# it.
set setup_floor 50.0
set hold_floor  13.0

corners "routed ECO"

# scan_en held low for setup, free for hold; set only on a change, since
# each change times the block again
proc timing_mode {side} {
    set mode [expr {$side eq "max" ? "func" : "free"}]
    if {$mode ne $::scan_mode} {
        if {$mode eq "func"} {
            set_case_analysis 0 [get_ports scan_en]
        } else {
            unset_case_analysis [get_ports scan_en]
        }
        set ::scan_mode $mode
    }
}

# Worst setup or hold over the corners, in ps
proc worst_slack {side} {
    timing_mode $side
    return [expr {min([corner_slack slow $side], [corner_slack fast $side], [corner_slack typical $side])}]
}

set setup_before [worst_slack max]
set hold_before  [worst_slack min]
set electrical_before [electrical_violations $reports/trim_electrical_before.rpt]
puts [format "Before: setup %.1f ps, hold %.1f ps, electrical violations %d" \
    $setup_before $hold_before $electrical_before]

proc flavor_counts {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set flavor [master_flavor [[$inst getMaster] getName]]
        if {$flavor ne "" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
            dict incr counts $flavor
        }
    }
    return $counts
}
set counts_before [flavor_counts]
puts "Cells by flavour before: $counts_before"

# ----------------------------------------------------------------------------
# 1. Port-register window
# ----------------------------------------------------------------------------

# The clock report's window is +-30 ps of the mean at SS; the stage aims
# 5 ps inside it, as the skew stage does. The first round walks a port
# register's clock path up only through cells whose registers all lie
# more than 15 ps beyond the mean on the same side. A register that it
# leaves outside the window hangs on a cell shared with registers nearer
# the mean. The second round, on offsets measured again, also swaps cells
# whose registers all lie on the register's side of the mean, but only
# cells of at most max_below registers, about five leaves of the tree
# stage's 12 sinks: on the skew stage's database of run r30 with a 12 ps
# window, the same walk without that bound climbed to the trunk's delay
# buffers and left a port register 51.7 ps after the mean, and with it
# the farthest went from 20.3 to 28.3 ps. The second round is undone if
# it leaves the farthest port register farther from the mean than it was,
# as it was there.
set window    25.0
set max_below 64
set rounds    [list {15.0 ""} [list 0.0 $max_below]]

set port_names [lmap pin [port_register_clocks] {get_full_name $pin}]

# Farthest port register from the mean at SS, in ps
proc port_extreme {offsets names} {
    set worst 0.0
    foreach name $names {
        if {[dict exists $offsets $name]} {
            set worst [expr {max($worst, abs([lindex [dict get $offsets $name] 1]))}]
        }
    }
    return $worst
}

set clock_swaps {}
foreach round $rounds {
    lassign $round shared_limit limit
    set offsets [register_offsets]
    set extreme_before [port_extreme $offsets $port_names]
    set round_swaps {}
    foreach side {late early} {
        set outside [ports_outside $offsets $port_names $window $side]
        puts [format "Port registers %s by more than %.0f ps at SS (shared limit %.0f ps): %d" \
            $side $window $shared_limit [llength $outside]]
        foreach pin $outside {
            puts $log [format "port %-6s %+7.1f ps  %s  (shared limit %.0f ps)" $side \
                [lindex [dict get $offsets [get_full_name $pin]] 1] [get_full_name $pin] $shared_limit]
            swap_clock_path $pin $side $offsets $shared_limit round_swaps $limit
        }
    }
    if {$limit ne "" && [dict size $round_swaps] > 0} {
        set extreme_after [port_extreme [register_offsets] $port_names]
        if {$extreme_after > $extreme_before} {
            dict for {name change} $round_swaps {
                [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $change 0]]
            }
            puts [format "Second round undone: the farthest port register went from %.1f to %.1f ps" \
                $extreme_before $extreme_after]
            puts $log [format "undone %d swaps of the second round (%.1f to %.1f ps)" \
                [dict size $round_swaps] $extreme_before $extreme_after]
            set round_swaps {}
        }
    }
    # A cell swapped in both rounds keeps its first master as the old one
    dict for {name change} $round_swaps {
        if {[dict exists $clock_swaps $name]} {
            set change "[lindex [dict get $clock_swaps $name] 0] [lindex $change 1]"
        }
        dict set clock_swaps $name $change
    }
}
dict for {name change} $clock_swaps {
    puts $log [format "clock  %-50s %s" $name $change]
}
set offsets_after [register_offsets]
set port_offsets [lmap name $port_names {
    expr {[dict exists $offsets_after $name] ? [lindex [dict get $offsets_after $name] 1] : [continue]}
}]
puts [format "Clock cells swapped: %d; port registers now %+.1f to %+.1f ps of the mean at SS" \
    [dict size $clock_swaps] [tcl::mathfunc::min {*}$port_offsets] [tcl::mathfunc::max {*}$port_offsets]]
corners "after the clock swaps"

# ----------------------------------------------------------------------------
# Cells that may change
# ----------------------------------------------------------------------------

# The clock network: every buffer and clock gate reached from the clock
# ports through buffers and clock gates. It stays as the tree stage and
# the port window left it.
proc clock_network {} {
    set block [ord::get_db_block]
    set cells {}
    set nets {}
    foreach port {core_clk fab_clk} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $cells [$inst getName]]} continue
            if {[is_clock_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
                dict set cells [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $cells
}
set clock_cells [clock_network]
puts "Clock network cells, left as they are: [dict size $clock_cells]"

# One flavour slower, or "" for RVT, a cell without a flavour, a macro,
# a tap, tie or spare cell, or a clock network cell
proc slower_twin {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst isDoNotTouch] || [dict exists $::clock_cells [$inst getName]]
        || [regexp {^(TAPCELL|TIE|FILLER|DECAP)} $name]} {
        return ""
    }
    switch [master_flavor $name] {
        SL { return [flavor_twin $name L] }
        L  { return [flavor_twin $name R] }
    }
    return ""
}

# Register clock pins, which a cell's slack leaves out: a register's setup
# slack is its data pins' and its output's
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}

# The timer's cell of each database cell that may change, by name
set sta_cells {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && $inst ne "" && [slower_twin $inst] ne ""} {
        dict set sta_cells [$inst getName] $cell
    }
}
puts "Cells with a slower flavour, outside the clock network: [dict size $sta_cells]"

# Worst setup slack through a cell, in ps: over its signal pins, a
# register's clock pin aside
proc cell_setup_slack {inst} {
    timing_mode max
    set worst 1e9
    foreach pin [get_pins -of_objects [dict get $::sta_cells [$inst getName]]] {
        if {[$pin is_pwr_gnd] || [dict exists $::register_clock_pins [get_full_name $pin]]} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc swap {inst master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# Endpoints with setup under the floor, or hold under min(floor, before),
# and the cells of their worst paths
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && $inst ne ""} {
            dict set cells [$inst getName] $inst
        }
    }
    return [dict values $cells]
}

# The paths' cells are read at once: a path found by the timer does not
# outlive the next change to the database or to case analysis. Each item
# is the endpoint's cell ("" for a port) and the path's cells.
proc failing_paths {side floor} {
    timing_mode $side
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max [expr {$floor - 1e-3}]] {
        set end [$path_end pin]
        lappend found [list [expr {[$end is_top_level_port] ? "" : [sta::sta_to_db_inst [$end instance]]}] \
                           [path_cells $path_end]]
    }
    return $found
}

# Pins over a slew, capacitance or fanout limit, with their cells
proc electrical_cells {file} {
    electrical_violations $file
    set channel [open $file]
    set cells {}
    foreach line [split [read $channel] \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
        foreach pin [get_pins -quiet $name] {
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                if {[$driver is_top_level_port]} continue
                set inst [sta::sta_to_db_inst [$driver instance]]
                if {$inst ne "NULL" && $inst ne ""} {
                    dict set cells [$inst getName] $inst
                }
            }
        }
    }
    close $channel
    return [dict values $cells]
}

# Undoes the swaps of a pass (dictionary from instance name to old master)
# on the cells given; returns how many
proc undo {pass_var insts} {
    upvar 1 $pass_var pass
    set count 0
    foreach inst $insts {
        set name [$inst getName]
        if {[dict exists $pass $name]} {
            swap $inst [dict get $pass $name]
            dict unset pass $name
            incr count
        }
    }
    return $count
}

# Takes back a pass's swaps until setup, hold and the electrical limits
# hold again; returns how many swaps stand
proc settle {pass_var hold_floor} {
    upvar 1 $pass_var pass
    global setup_floor reports electrical_before
    for {set round 0} {$round < 20} {incr round} {
        set undone 0
        for {set setup_round 0} {$setup_round < 20} {incr setup_round} {
            set before $undone
            foreach path [failing_paths max $setup_floor] {
                incr undone [undo pass [lindex $path 1]]
            }
            if {$undone == $before} break
        }
        foreach path [failing_paths min $hold_floor] {
            incr undone [undo pass [lindex $path 1]]
        }
        if {[electrical_violations $reports/trim_electrical.rpt] > $electrical_before} {
            incr undone [undo pass [electrical_cells $reports/trim_electrical.rpt]]
        }
        if {$undone == 0} break
    }
    return [dict size $pass]
}

# ----------------------------------------------------------------------------
# 2. Power: slower flavours where setup has slack
# ----------------------------------------------------------------------------

# Hold must not fall under its floor, or under what it was where that is
# lower (slower data cells only add to hold, but an RVT register may want
# a longer hold time).
set hold_guard [expr {min($hold_floor, $hold_before)}]
set power_swaps {}
foreach threshold {400 300 220 170 130 100 80} {
    # Slacks are read before any swap of the pass, in one timing update
    set chosen {}
    foreach name [dict keys $sta_cells] {
        set inst [$block findInst $name]
        set twin [slower_twin $inst]
        if {$twin ne "" && [cell_setup_slack $inst] >= $threshold} {
            lappend chosen $inst $twin
        }
    }
    set pass {}
    foreach {inst twin} $chosen {
        dict set pass [$inst getName] [[$inst getMaster] getName]
        swap $inst $twin
    }
    set tried [dict size $pass]
    set kept [settle pass $hold_guard]
    dict for {name old} $pass {
        dict set power_swaps $name $old
    }
    puts [format "Power pass at %3d ps of setup slack: %5d swaps tried, %5d kept; setup %.1f ps, hold %.1f ps" \
        $threshold $tried $kept [worst_slack max] [worst_slack min]]
}
set power_changes [dict size $power_swaps]
dict for {name old} $power_swaps {
    puts $log [format "power  %-50s %s %s" $name $old [[[$block findInst $name] getMaster] getName]]
}

# ----------------------------------------------------------------------------
# 3. Hold: slower data cells on paths under the floor
# ----------------------------------------------------------------------------

set hold_swaps 0
for {set round 0} {$round < 6} {incr round} {
    set paths [failing_paths min $hold_floor]
    if {[llength $paths] == 0} break
    set chosen {}
    foreach path $paths {
        # The capturing register keeps its flavour: an RVT register may
        # want a longer hold time.
        lassign $path capture cells
        foreach inst $cells {
            if {[dict exists $chosen [$inst getName]] || $inst eq $capture
                || ![dict exists $sta_cells [$inst getName]]} continue
            set twin [slower_twin $inst]
            if {$twin eq "" || [cell_setup_slack $inst] < $setup_floor + 30.0} continue
            dict set chosen [$inst getName] [list $inst $twin]
        }
    }
    set pass {}
    foreach {name change} $chosen {
        lassign $change inst twin
        dict set pass $name [[$inst getMaster] getName]
        swap $inst $twin
    }
    if {[dict size $pass] == 0} break
    # Setup and the electrical limits take back what they must; hold is
    # judged against what it was.
    set kept [settle pass -1e9]
    incr hold_swaps $kept
    dict for {name old} $pass {
        puts $log [format "hold   %-50s %s %s" $name $old [[[$block findInst $name] getMaster] getName]]
    }
    puts [format "Hold round %d: %d endpoints under %.0f ps, %d swaps kept; hold %.1f ps" \
        $round [llength $paths] $hold_floor $kept [worst_slack min]]
    if {$kept == 0} break
}
set hold_left [llength [failing_paths min $hold_floor]]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

corners "trimmed"
set setup_after [worst_slack max]
set hold_after  [worst_slack min]
set electrical_after [electrical_violations $reports/trim_electrical_after.rpt]
set counts_after [flavor_counts]
puts "Cells by flavour after: $counts_after"
puts [format "After: setup %.1f ps, hold %.1f ps, electrical violations %d; swaps: clock %d, power %d, hold %d; hold endpoints under %.0f ps: %d" \
    $setup_after $hold_after $electrical_after [dict size $clock_swaps] $power_changes $hold_swaps $hold_floor $hold_left]
close $log

if {$electrical_after > $electrical_before || $setup_after < min($setup_floor, $setup_before)} {
    error "the swaps broke a limit that held before"
}

check_supplies
write_db $build_dir/10_2_trim.odb
