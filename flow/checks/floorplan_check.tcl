# ============================================================================
# floorplan_check.tcl -- placed database against the floorplan and scan plan
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/6_place.odb"}]
read_db $odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc rule {name ok detail} {
    if {!$ok} { incr ::failures }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# ----------------------------------------------------------------------------
# Plan values
# ----------------------------------------------------------------------------

set aspect          1.6
set utilization_max 0.55
set utilization_min 0.40
set min_rows        14.0
set abut            0.05
set tap_reach       30.0
set top_signal      M7
set band_density    0.55
set bin_density     0.60
set bin_size        10.0
set bin_rows_min    25.0

set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set ratio [expr {$core_width / $core_height}]
rule outline [expr {abs($ratio - $aspect) < 0.02}] \
    [format "core %.2f x %.2f um, %.3f:1 against %.1f:1" $core_width $core_height $ratio $aspect]

set cell_area  0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
rule utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
    [format "%.1f%% of the core, %.0f%% to %.0f%% allowed" [expr {100 * $utilization}] \
        [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Band edges as the floorplan wrote them
proc band_edge {name} {
    set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
    if {$property eq "NULL"} {
        error "no band edge $name in the database"
    }
    return [$property getValue]
}
set store_west [band_edge store_west]
set queue_west [band_edge queue_west]

proc band_of {name} {
    global core_left core_right store_west queue_west
    return [dict get [list decode [list $core_left $store_west] store [list $store_west $queue_west] \
        queue [list $queue_west $core_right]] $name]
}

# The store band holds four columns, two pin channels and the outer halos
set ram      [[ord::get_db] findMaster $store_master]
set regfile  [[ord::get_db] findMaster $queue_master]
set store_need [expr {4 * [um [$ram getWidth]] + 2 * ($min_rows + 2 * $macro_halo) + 2 * $macro_halo}]
set queue_need [expr {2 * [um [$regfile getWidth]] + ($min_rows + 2 * $macro_halo) + 2 * ($min_rows + $macro_halo)}]
rule store_band [expr {abs($queue_west - $store_west - $store_need) < $abut}] \
    [format "%.2f um wide, %.2f um needed" [expr {$queue_west - $store_west}] $store_need]
rule queue_band [expr {$core_right - $queue_west >= $queue_need - $abut}] \
    [format "%.2f um wide, %.2f um needed" [expr {$core_right - $queue_west}] $queue_need]

set counts [dict create $store_master 0 $queue_master 0]
set bad_orient {}
set bad_region {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    dict incr counts $master
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    lassign [box_of $inst] left bottom right top
    lassign [band_of [expr {$master eq $store_master ? "store" : "queue"}]] low high
    if {$left < $low - $abut || $right > $high + $abut || $bottom < $core_bottom || $top > $core_top} {
        lappend bad_region [$inst getName]
    }
}
rule macro_count [expr {[dict get $counts $store_master] == 8 && [dict get $counts $queue_master] == 6}] \
    "[dict get $counts $store_master] store and [dict get $counts $queue_master] queue macros"
rule macro_orientation [expr {[llength $bad_orient] == 0}] \
    [expr {[llength $bad_orient] ? [join $bad_orient {, }] : "every macro R0 or MY"}]
rule macro_region [expr {[llength $bad_region] == 0}] \
    [expr {[llength $bad_region] ? "outside its band: [join $bad_region {, }]" : "store in the centre band, queue in the east band"}]

# Store macros stand on the south edge, two high
set off_edge {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $store_master} continue
    lassign [box_of $inst] left bottom right top
    set height [expr {$top - $bottom}]
    set level [expr {($bottom - $core_bottom) / $height}]
    if {abs($level - round($level)) * $height > $abut || round($level) > 1} {
        lappend off_edge [$inst getName]
    }
}
rule store_south_edge [expr {[llength $off_edge] == 0}] \
    [expr {[llength $off_edge] ? [join $off_edge {, }] : "two rows of four on the south edge"}]

# Distance from one side of a macro to the core edge or the next macro
proc gap {inst side} {
    global macros core_left core_right core_bottom core_top
    lassign [box_of $inst] left bottom right top
    switch $side {
        west  { set gap [expr {$left - $core_left}] }
        east  { set gap [expr {$core_right - $right}] }
        south { set gap [expr {$bottom - $core_bottom}] }
        north { set gap [expr {$core_top - $top}] }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_of $other] other_left other_bottom other_right other_top
        set beside_x [expr {$other_bottom < $top && $other_top > $bottom}]
        set beside_y [expr {$other_left < $right && $other_right > $left}]
        switch $side {
            west  { if {$beside_x && $other_right <= $left + 0.001} { set gap [expr {min($gap, $left - $other_right)}] } }
            east  { if {$beside_x && $other_left >= $right - 0.001} { set gap [expr {min($gap, $other_left - $right)}] } }
            south { if {$beside_y && $other_top <= $bottom + 0.001} { set gap [expr {min($gap, $bottom - $other_top)}] } }
            north { if {$beside_y && $other_bottom >= $top - 0.001} { set gap [expr {min($gap, $other_bottom - $top)}] } }
        }
    }
    return $gap
}

set narrow {}
set blocked_pins {}
foreach inst $macros {
    foreach side {west east south north} {
        set gap [gap $inst $side]
        if {$gap > $abut && $gap < $min_rows} {
            lappend narrow [format "%s %s %.2f um" [$inst getName] $side $gap]
        }
    }
    # Pins are on the west edge in R0 and on the east edge in MY
    set pin_side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
    if {[gap $inst $pin_side] < $min_rows} {
        lappend blocked_pins "[$inst getName] $pin_side"
    }
}
rule macro_spacing [expr {[llength $narrow] == 0}] \
    [expr {[llength $narrow] ? [join $narrow {, }] : "every macro flush or at least $min_rows um of rows from its neighbours and the core edge"}]
rule macro_pins_channel [expr {[llength $blocked_pins] == 0}] \
    [expr {[llength $blocked_pins] ? "pins not facing a channel: [join $blocked_pins {, }]" : "every macro's pins face a channel of $min_rows um or more"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set intruders {}
foreach inst $macros {
    lassign [box_of $inst] left bottom right top
    set left   [expr {$left - $macro_halo + 0.001}]
    set bottom [expr {$bottom - $macro_halo + 0.001}]
    set right  [expr {$right + $macro_halo - 0.001}]
    set top    [expr {$top + $macro_halo - 0.001}]
    foreach row [$block getRows] {
        lassign [box_of $row] row_left row_bottom row_right row_top
        if {$row_left < $right && $row_right > $left && $row_bottom < $top && $row_top > $bottom} {
            lappend intruders "row [$row getName]"
        }
    }
}
rule macro_halo [expr {$macro_halo > 0 && [llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] rows inside a halo, first [lindex $intruders 0]" : "no row within $macro_halo um of a macro"}]

set unplaced 0
set outside 0
foreach inst $cells {
    if {![$inst isPlaced]} { incr unplaced; continue }
}
rule cells_placed [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set taps_by_row {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set far 0
set worst 0.0
foreach inst $cells {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    # Row under the cell's centre, since a globally placed cell is off-row
    set row [expr {[$core yMin] + $row_height * int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height)}]
    set nearest 1e12
    if {[dict exists $taps_by_row $row]} {
        foreach tap [dict get $taps_by_row $row] {
            set nearest [expr {min($nearest, abs($tap - $centre))}]
        }
    }
    set nearest [um $nearest]
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $tap_reach} { incr far }
}
rule tap_distance [expr {$far == 0}] [format "farthest cell %.1f um from a tap in its row, %d beyond %.0f um" $worst $far $tap_reach]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_place {term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc edge_of {term} {
    global die dbu
    set box [[lindex [$term getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return none
}

set centre_low  [expr {[um [$die xMax]] / 3}]
set centre_high [expr {2 * [um [$die xMax]] / 3}]
set misplaced {}
set high_layer {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set edge [edge_of $term]
    lassign [pin_place $term] x y
    set wanted none
    switch -regexp -- $name {
        {^dg_}       { set wanted west }
        {^rn_}       { set wanted east }
        {^bf_}       { set wanted north-east }
        {^scan_}     { set wanted south }
        {^(h|core_|fab_)} { set wanted north-centre }
    }
    set ok [switch $wanted {
        north-east   { expr {$edge eq "north" && $x > [um [$die xMax]] / 2} }
        north-centre { expr {$edge eq "north" && $x > $centre_low && $x < $centre_high} }
        default      { expr {$edge eq $wanted} }
    }]
    if {!$ok} { lappend misplaced "$name ($edge)" }
    foreach box [[lindex [$term getBPins] 0] getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]} {
            lappend high_layer $name
        }
    }
}
rule pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] off their edge, first [lrange $misplaced 0 4]" : "dg west, rn east, bf north-east, control and clocks north centre, scan south"}]
rule pin_layers [expr {[llength $high_layer] == 0}] \
    [expr {[llength $high_layer] ? "above $top_signal: [lrange $high_layer 0 4]" : "every signal pin on $top_signal or below"}]

# Slot and lane order, slot 0 and lane 0 at the north end
proc lane_order_ok {widths} {
    set span {}
    dict for {bus width} $widths {
        foreach term [[ord::get_db_block] getBTerms] {
            if {![regexp "^${bus}(?:\\\[(\[0-9\]+)\\\])?\$" [$term getName] -> bit]} continue
            if {$bit eq ""} { set bit 0 }
            set lane [expr {$bit / $width}]
            set y [lindex [pin_place $term] 1]
            dict lappend span $lane $y
        }
    }
    set previous_bottom 1e9
    foreach lane [lsort -integer [dict keys $span]] {
        set ys [dict get $span $lane]
        if {[tcl::mathfunc::max {*}$ys] >= $previous_bottom} { return 0 }
        set previous_bottom [tcl::mathfunc::min {*}$ys]
    }
    return 1
}
rule slot_order [lane_order_ok {dg_inst_valid 1 dg_length 4 dg_prefix 8 dg_bytes 120}] \
    "decode slots north to south from slot 0"
rule lane_order [lane_order_ok {rn_uop_valid 1 rn_uop 64}] \
    "rename lanes north to south from lane 0"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set layer_ok 1
foreach range [list $signal_layers $clock_layers] {
    set high [lindex [split $range -] end]
    if {[[[ord::get_db_tech] findLayer $high] getRoutingLevel] > $top_level} { set layer_ok 0 }
}
set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend high_wires [$net getName]
            break
        }
    }
}
rule routing_layers [expr {$layer_ok && [llength $high_wires] == 0}] \
    "signals $signal_layers, clocks $clock_layers, [llength $high_wires] signal nets above $top_signal"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { dict set supply_layers [[$shape getTechLayer] getName] 1 }
        }
    }
}
rule supply_top [dict exists $supply_layers $supply_top] "supply straps on [lsort [dict keys $supply_layers]]"

# ----------------------------------------------------------------------------
# Placement density by band and by bin
# ----------------------------------------------------------------------------

# Design review, finding R8: the loop logic must fit the two store channels
# and the rows north of the store. Cell area is counted against the row
# area of each band and of each 10 um bin (rows stop short of the macros).
# A band may hold its cells at no more than the core's own limit. A bin
# may hold them at no more than 0.60, 20% over the global placer's target
# of 0.50: the west strip at 0.58 to 0.61 was the densest part of the core
# in run r09, whose detailed route did not converge. Bins with less than
# 25 um2 of rows are left out, since one cell there decides the figure.
proc overlap {a0 a1 b0 b1} {
    set low  [expr {max($a0, $b0)}]
    set high [expr {min($a1, $b1)}]
    return [expr {$high > $low ? $high - $low : 0.0}]
}

# Adds the area of a box to each bin that it covers
proc spread {name left bottom right top} {
    upvar #0 $name area
    global core_left core_bottom bin_size bins_x bins_y
    set i0 [expr {max(0, int(floor(($left - $core_left) / $bin_size)))}]
    set i1 [expr {min($bins_x - 1, int(floor(($right - $core_left - 1e-6) / $bin_size)))}]
    set j0 [expr {max(0, int(floor(($bottom - $core_bottom) / $bin_size)))}]
    set j1 [expr {min($bins_y - 1, int(floor(($top - $core_bottom - 1e-6) / $bin_size)))}]
    for {set i $i0} {$i <= $i1} {incr i} {
        set x0 [expr {$core_left + $i * $bin_size}]
        set width [overlap $left $right $x0 [expr {$x0 + $bin_size}]]
        for {set j $j0} {$j <= $j1} {incr j} {
            set y0 [expr {$core_bottom + $j * $bin_size}]
            set area($i,$j) [expr {$area($i,$j) + $width * [overlap $bottom $top $y0 [expr {$y0 + $bin_size}]]}]
        }
    }
}

set bins_x [expr {int(ceil($core_width / $bin_size))}]
set bins_y [expr {int(ceil($core_height / $bin_size))}]
array set row_area {}
array set placed_area {}
for {set i 0} {$i < $bins_x} {incr i} {
    for {set j 0} {$j < $bins_y} {incr j} {
        set row_area($i,$j) 0.0
        set placed_area($i,$j) 0.0
    }
}
foreach row [$block getRows] {
    lassign [box_of $row] left bottom right top
    spread row_area $left $bottom $right $top
}
# Every cell that is not a macro counts, taps and end caps included. With
# cells unplaced (the cells_placed rule fails), density is not judged.
set unplaced_all 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
        incr unplaced_all
        continue
    }
    lassign [box_of $inst] left bottom right top
    spread placed_area $left $bottom $right $top
}

if {$unplaced_all > 0} {
    rule density 0 "$unplaced_all cells unplaced, so no density is judged"
} else {
    foreach band {decode store queue} {
        lassign [band_of $band] low high
        set rows 0.0
        set used 0.0
        for {set i 0} {$i < $bins_x} {incr i} {
            set centre [expr {$core_left + ($i + 0.5) * $bin_size}]
            if {$centre < $low || $centre >= $high} continue
            for {set j 0} {$j < $bins_y} {incr j} {
                set rows [expr {$rows + $row_area($i,$j)}]
                set used [expr {$used + $placed_area($i,$j)}]
            }
        }
        set density [expr {$rows > 0 ? $used / $rows : 1.0}]
        rule ${band}_density [expr {$rows > 0 && $density <= $band_density}] \
            [format "%.3f of %.0f um2 of rows, at most %.2f" $density $rows $band_density]
    }

    set worst {0.0 0 0}
    set over 0
    set judged 0
    for {set i 0} {$i < $bins_x} {incr i} {
        for {set j 0} {$j < $bins_y} {incr j} {
            if {$row_area($i,$j) < $bin_rows_min} continue
            incr judged
            set density [expr {$placed_area($i,$j) / $row_area($i,$j)}]
            if {$density > $bin_density} { incr over }
            if {$density > [lindex $worst 0]} { set worst [list $density $i $j] }
        }
    }
    lassign $worst density i j
    rule bin_density [expr {$judged > 0 && $over == 0}] \
        [format "%d of %d bins over %.2f, densest %.3f at (%.1f, %.1f)" $over $judged $bin_density \
            $density [expr {$core_left + $i * $bin_size}] [expr {$core_bottom + $j * $bin_size}]]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Spare flops stay plain and out of the chains, with their clock on the
# group's tie.
set plain {}
set async {}
set open_scan {}
set scan_count 0
set spare_flops 0
set spare_clocked {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]Q} $master] && [string match spare_* [$inst getName]]} {
        incr spare_flops
        set clock [[$inst findITerm CLK] getNet]
        set driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            lappend spare_clocked [$inst getName]
        }
    } elseif {[regexp {^DFF[HL]Q} $master]} {
        lappend plain [$inst getName]
    } elseif {[regexp {^DFFASR} $master]} {
        if {![string match "*sync*" [$inst getName]]} { lappend async [$inst getName] }
    } elseif {[regexp {^SDF[HL]} $master]} {
        incr scan_count
        foreach pin {SI SE} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend open_scan "[$inst getName]/$pin" }
        }
    }
}
rule scan_flops [expr {[llength $plain] == 0 && $scan_count > 0}] \
    [expr {[llength $plain] ? "[llength $plain] plain flops, first [lindex $plain 0]" : "$scan_count scan flops, no plain flop left"}]
rule scan_pins [expr {[llength $open_scan] == 0}] \
    [expr {[llength $open_scan] ? "[llength $open_scan] open SI or SE pins" : "SI and SE of every scan flop connected"}]
rule spare_flops [expr {[llength $spare_clocked] == 0}] \
    [expr {[llength $spare_clocked] ? "[llength $spare_clocked] spare flops off their tie, first [lindex $spare_clocked 0]" : "$spare_flops spare flops, each clock on its tie"}]
rule async_flops [expr {[llength $async] == 0}] \
    [expr {[llength $async] ? "asynchronous flops outside synchronisers: [lrange $async 0 4]" : "asynchronous flops only in synchronisers"}]

puts ""
if {$failures > 0} {
    puts "floorplan check: $failures rules failed"
    exit 1
}
puts "floorplan check: every rule met"
