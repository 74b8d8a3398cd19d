# ============================================================================
# eco.tcl -- setup, hold and slew repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $build_dir/9_route.odb both

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The kit has one extraction rule set, read by each corner.
proc extract {} {
    global platform_dir build_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/eco.spef
    }
}

extract
report_corners "routed"

set_case_analysis 0 [get_ports scan_en]
set worst_setup [expr {min([corner_slack slow max], [corner_slack fast max])}]
unset_case_analysis [get_ports scan_en]
set worst_hold  [expr {min([corner_slack slow min], [corner_slack fast min])}]
set electrical  [electrical_violations $reports/route_electrical.rpt]
puts "Slew, capacitance and fanout violations: $electrical"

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

# A clean routed database passes through unchanged, since rewriting it
# after extraction would drop the router's patches.
if {$worst_setup >= 0 && $worst_hold >= 0 && $electrical == 0 && $widened == 0} {
    puts "No repair needed"
    file copy -force $build_dir/9_route.odb $build_dir/10_eco.odb
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells as they were, to tell new, resized and moved cells afterwards
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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

# Slow clock leaves
# A leaf whose sinks see a slew near the 320 ps limit on the extracted
# wires is split: the sinks beyond the median distance from its buffer get
# a buffer of their own at their centre. The tree stage judged these
# leaves on its M5 estimate, and the routed wires are slower.
set leaf_slew  300.0
set leaf_cell  BUFx12f_ASAP7_75t_L
set split 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {[llength $sinks] < 4 || $worst < $leaf_slew} continue
    set sinks [lsort -real -index 0 $sinks]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach sink $far {
        lassign $sink distance x y iterm
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]]
    insert_buffer -buffer_cell $leaf_cell -net [get_nets [$net getName]] -load_pins $pins \
        -location $centre -buffer_name clkbuf_eco_$split -net_name clknet_eco_$split
    incr split
}
puts "Clock leaves split: $split"

# Tie cells
# Synthesis gives each unit one tie cell of each kind, so a tie net can
# reach 69 pins across 84 um and miss the slew limit. Each load gets a tie
# cell of its own beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_L/H TIEHIx1_ASAP7_75t_R/H} {
    if {[[ord::get_db] findMaster [lindex [split $tie /] 0]] ne "NULL"} {
        repair_tie_fanout -separation 0.5 $tie
    }
}

repair_design

# Setup with scan_en held low, as in the clock tree stage. Hold is repaired
# with plain buffers, as at global route, and setup once more after it.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -skip_buffer_removal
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
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![dict exists $before $name] ||
            [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
            break
        }
    }
}
puts "Nets routed again: $touched"

global_route -end_incremental \
    -congestion_report_file $reports/eco_congestion.rpt

# Ten threads, so that a sign-off run of the routed database fits beside
# it, and six passes, as the routed stage is capped: the router starts from
# the routed wires and routes the touched nets.
set_thread_count 10
detailed_route \
    -output_drc           $reports/eco_drc.rpt \
    -droute_end_iter      6 \
    -verbose 1

check_supplies
write_db $build_dir/10_eco.odb

extract
report_corners "after repair"
puts "Slew, capacitance and fanout violations: [electrical_violations $reports/eco_electrical.rpt]"
