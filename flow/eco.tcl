# ============================================================================
# eco.tcl -- setup, hold, slew and clock-pin slew repair on the routed database
# ============================================================================
#
# Reads the routed database after the skew stage's threshold swaps
# (9_1_skew.odb, the same wires as 9_route.odb and so its extraction) and
# writes 10_1_eco.odb: the repaired and legalized database, whose changed
# nets have lost their wires and carry new global routes; eco_route.tcl
# routes them.

source [file join [file dirname [info script]] eco_common.tcl]
read_eco_stage $build_dir/9_1_skew.odb $build_dir/9_route.spef

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

report_corners "routed"

# Hold is repaired to hold_margin ps on the extracted wires. The global
# route repairs hold to 20 ps on estimates, and the extracted wires read up
# to 15 ps less (r23: +19.0 ps at global route, +5.2 ps extracted at FF),
# so a margin of 5 ps here left +4.1 ps at sign-off (r23) against the
# target of +10 ps. The ECO's own route wires every net again, the clock
# nets too, and moves hold both ways: r24 +3.8 ps extracted before it,
# +6.3 ps after; r28 repaired to 13 ps and read +0.73 ps at FF after it,
# on a scan input fed straight from a register (no cell between, so
# nothing after the route can slow it without a new route). The margin
# is the target and that loss of 12.3 ps, rounded up.
set hold_margin 25
set setup_margin 30

set_case_analysis 0 [get_ports scan_en]
set worst_setup [expr {min([corner_slack slow max], [corner_slack fast max])}]
unset_case_analysis [get_ports scan_en]
set worst_hold  [expr {min([corner_slack slow min], [corner_slack fast min])}]
set electrical  [electrical_violations $reports/route_electrical.rpt]
puts "Slew, capacitance and fanout violations: $electrical"
puts "Register clock pins over $clock_pin_slew_limit ps at the typical corner: [clock_pins_over $clock_pin_slew_limit]"

# Leaves are split from 50 ps on, which leaves 10 ps for the change of
# wires in the ECO's own route.
set leaf_slew_target 50.0
set slow_clocks [slow_clock_nets $leaf_slew_target]
puts "Clock nets with register pins over $leaf_slew_target ps at the typical corner: [dict size $slow_clocks]"

# Trunk wires at the plain width
# The clock tree stage gives the trunks a rule of twice the width and
# spacing. Where a wide trunk wire meets a via or a cell pin of the plain
# width, the joined shape is no rectangle, which M2 to M7 forbid: in r11,
# 1,334 of the 1,406 'Rect Only' markers after the third pass lay on clock
# nets, none of them cleared by the router's passes. The rule keeps its
# double spacing and takes the layers' own width, and the trunks route
# again.
set tech [[ord::get_db] getTech]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set widened 0
if {$trunk_rule ne "NULL"} {
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set rule [$trunk_rule getLayerRule $layer]
        if {$rule ne "NULL" && [$rule getWidth] != [$layer getWidth]} {
            $rule setWidth [$layer getWidth]
            incr widened
        }
    }
}
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets $net
    }
}
puts "Trunk rule layers set to the plain width: $widened, trunk nets: [llength $trunk_nets]"

# A routed database that meets the sign-off limits passes through
# unchanged, since rewriting it after extraction would drop the router's
# patches: the ECO's detailed route sweeps the whole block for a few
# nets (on r15, 54 nets to route took 78 minutes for the first pass on six
# threads, left 1,025 markers, and the second pass had not ended after 40
# minutes). Clock leaves are judged here at the 60 ps limit; once the ECO
# runs, they are split from 50 ps, the margin for its own rerouted wires.
if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin && $electrical == 0 && $widened == 0
    && [clock_pins_over $clock_pin_slew_limit] == 0} {
    puts "No repair needed"
    file copy -force $build_dir/9_1_skew.odb $build_dir/10_1_eco.odb
    # A copy keeps its source's time, older than the extraction that make
    # compares it with; stamped now, the stage does not run again.
    file mtime $build_dir/10_1_eco.odb [clock seconds]
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and nets as they were, to tell new, resized and moved cells and
# nets whose pins changed afterwards (repair swaps commutative pins and
# removes buffers without moving any cell)
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# The detailed placer's grid is built once with every cell held, since
# insert_buffer -location legalizes through it and crashes (signal 8 in
# pointOffMacro) on a database read from disk.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Delay chains above clock gates
# The tree stage moves them already; the ECO moves what that left, with
# the slack of the routed wires.
set chains_moved [move_gate_chains 50.0]
puts "Delay chains moved below their gates: $chains_moved"

# Slow clock leaves
# In r11 the register clock pins of 20 leaf nets had 63 to 361 ps of slew
# at the typical corner against the 60 ps limit, while their buffers'
# outputs had 6 to 80 ps: the leaves' sinks spread over up to 100 um (the
# port registers along the east edge) and the router laid those nets on
# M2 and M3, whose resistance gave single segments of 1.8 kohm. Each such
# net's sinks are divided by halving along the longer side until a group
# spans at most leaf_span um (half perimeter) and holds at most leaf_sinks
# pins.
#
# Where the net's driver is a clock buffer, the group nearest to it stays
# on it and each other group gets a copy of that buffer at the group's
# centre, driven from the buffer's own input: its registers stay at the
# tree's level. A buffer added below the leaf instead (r28) put one more
# stage into the clock of the groups' registers, after the skew stage had
# judged them: 12 port registers came 37.7 to 54.7 ps after the mean at
# SS, against the project's window of 30 ps and the release target of
# 52.9 ps. Below any other driver (a clock gate), and where the sinks form
# one group, each group gets a leaf buffer at its centre, driven by the
# net.
set leaf_cell  BUFx12f_ASAP7_75t_L
set leaf_span  20.0
set leaf_sinks 12

# Distance from a cell's origin to a group's centre, in um
proc group_distance {inst centre} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [expr {abs($x / double($dbu) - [lindex $centre 0]) + abs($y / double($dbu) - [lindex $centre 1])}]
}

proc group_centre {group} {
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc sink_groups {sinks span count} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {([llength $sinks] <= $count && $dx + $dy <= $span) || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
                   [sink_groups [lrange $sorted $half end] $span $count]]
}

set split 0
set split_nets 0
dict for {net worst} $slow_clocks {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    set groups [sink_groups $sinks $leaf_span $leaf_sinks]
    set driver [$net getFirstOutput]
    set leaf [expr {[llength $groups] > 1 && $driver ne "NULL" && [is_clock_buffer [$driver getInst]]
                    && [[[$driver getInst] findITerm A] getNet] ne "NULL" ? [$driver getInst] : ""}]
    puts [format "Clock net %s: %d sinks, %.1f ps at the typical corner, %d groups, %s" \
        [$net getName] [llength $sinks] $worst [llength $groups] \
        [expr {$leaf ne "" ? "copies of [$leaf getName]" : "leaf buffers below it"}]]
    set kept -1
    if {$leaf ne ""} {
        set nearest {}
        set index 0
        foreach group $groups {
            lappend nearest [list $index [group_distance $leaf [group_centre $group]]]
            incr index
        }
        set kept [lindex [lsort -real -index 1 $nearest] 0 0]
    }
    set index 0
    foreach group $groups {
        if {$index == $kept} {
            incr index
            continue
        }
        incr index
        set cell [expr {$leaf ne "" ? [[$leaf getMaster] getName] : $leaf_cell}]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
            -load_pins [lmap sink $group {lindex $sink 2}] \
            -location [group_centre $group] -buffer_name clkbuf_eco_$split -net_name clknet_eco_$split
        if {$leaf ne ""} {
            # The copy, the new driver of the group's first sink, takes the
            # leaf buffer's input net in place of its output
            set sink [sta::sta_to_db_pin [lindex $group 0 2]]
            set copy [[[$sink getNet] getFirstOutput] getInst]
            if {[$copy getMaster] ne [$leaf getMaster]} {
                error "no copy of [$leaf getName] drives [[$sink getInst] getName]"
            }
            set input [$copy findITerm A]
            $input disconnect
            $input connect [[$leaf findITerm A] getNet]
        }
        incr split
    }
    incr split_nets
}
puts "Clock nets split: $split_nets, clock buffers added: $split"

# Tie cells
# Synthesis gives each unit one tie cell of each kind, so a tie net can
# reach 69 pins across 84 um and miss the slew limit. Where a pin of the
# routed database's electrical report lies on a tie net, each load gets a
# tie cell of its own beside it. Run on every ECO, the repair gave r15's
# routed database 555 tie cells (142 + 8 + 405) and as many new nets to
# route, though none of its tie nets missed a limit.
proc tie_net_violations {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set count 0
    foreach line $lines {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
                incr count
            }
        }
    }
    return $count
}
set tie_violations [tie_net_violations $reports/route_electrical.rpt]
puts "Electrical violations on tie nets: $tie_violations"
if {$tie_violations > 0} {
    foreach tie {TIELOx1_ASAP7_75t_L/L TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_L/H TIEHIx1_ASAP7_75t_R/H} {
        if {[[ord::get_db] findMaster [lindex [split $tie /] 0]] ne "NULL"} {
            repair_tie_fanout -separation 0.5 $tie
        }
    }
}

# Slews with the margin of global route, since the ECO's own route wires
# every signal net again
repair_design -slew_margin $slew_margin

# Setup with scan_en held low, as in the clock tree stage. Hold is repaired
# with plain buffers, as at global route, and setup once more after it.
# Setup is repaired to setup_margin ps (set above). The skew stage clocks
# the swapped registers earlier, which takes time from the paths into them
# (on r24, swaps at every late register took setup at SS from +78.0 ps to
# +40.8 ps), and the target at SS is +25 ps.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal
unset_case_analysis [get_ports scan_en]

# Only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins are new, resized or moved lose their wires and route
# again, as do the trunks once their rule has changed.
set touched 0
if {$widened > 0} {
    foreach net $trunk_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} continue
    set changed [expr {![dict exists $pins_before [$net getName]]
                       || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$changed} break
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![dict exists $before $name] ||
            [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            set changed 1
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "Nets routed again: $touched"

global_route -end_incremental \
    -congestion_report_file $reports/eco_congestion.rpt

# Every net keeps its guides. The detailed router of this OpenROAD keeps
# the wires of only the nets that it routes: r21's ECO cleared the guides
# of the nets that kept their wires, and its route left 66 of 49,451 nets
# wired. The ECO route therefore routes the whole block again.
set to_route 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
        incr to_route
    }
}
puts "Nets to route again after the changes: $to_route"

write_db $build_dir/10_1_eco.odb
