# ============================================================================
# hold_eco.tcl -- hold repair on the routed ECO's extracted wires
# ============================================================================
#
# Reads the trim stage's database (10_2_trim.odb, the routed ECO's wires
# and so its extraction 10_eco.spef) and writes hold/10_1_eco.odb: hold
# buffers where an endpoint lies under hold_margin at any corner, placed
# and legalized, their nets without wires and with new global routes.
# eco_route.tcl then routes it in the folder hold/, as it routes the
# routed ECO (every signal net again from its guides; nets that no repair
# touched came out within 0.3 ps of their extraction in r29).
#
# The routed ECO repairs hold before its own route, on the extraction of
# the route before it, where a net that the repair changes keeps its old
# parasitics. In r29 a register output that hold repair had relieved of
# all loads but one kept 21.4 fF there (1.4 fF routed), and a leaf net
# that had gained six buffer copies kept 28.5 fF (57.4 fF routed): hold
# read 44.7 and 26.0 ps in the ECO and +2.1 and +4.1 ps at FF after its
# route. Here only the few nets that this repair touches are stale, and a
# hold buffer beside its load leaves the rest of the net as it was.

source [file join [file dirname [info script]] eco_common.tcl]
read_eco_stage $build_dir/10_2_trim.odb $build_dir/10_eco.spef

set block   [ord::get_db_block]
set out_dir $build_dir/hold
set reports $out_dir/reports
file mkdir $reports

report_corners "trimmed"

# The release target is +10 ps at FF; 5 ps for the stale and new nets.
set hold_margin 15

set worst_hold [expr {min([corner_slack slow min], [corner_slack fast min], [corner_slack typical min])}]
puts [format "Worst hold over the corners: %.1f ps (margin %.0f ps)" $worst_hold $hold_margin]
if {$worst_hold >= $hold_margin} {
    puts "No repair needed"
    file copy -force $build_dir/10_2_trim.odb $out_dir/10_1_eco.odb
    file mtime $out_dir/10_1_eco.odb [clock seconds]
    exit
}

# Cells and nets as they were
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

# The detailed placer's grid is built once with every cell held (see
# eco.tcl: insert_buffer legalizes through it).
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

# Hold with plain buffers, as in the routed ECO; repair_timing keeps the
# setup slack of the paths that it changes.
repair_timing -hold -hold_margin $hold_margin

set_case_analysis 0 [get_ports scan_en]
set setup [corner_slack slow max]
unset_case_analysis [get_ports scan_en]
puts [format "After the repair: setup %.1f ps at SS (func), hold %.1f ps at FF" $setup [corner_slack fast min]]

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

# Nets whose pins are new, resized or moved lose their wires and get new
# global routes.
set touched 0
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

global_route -end_incremental -congestion_report_file $reports/hold_congestion.rpt

check_supplies
write_db $out_dir/10_1_eco.odb
