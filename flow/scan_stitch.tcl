# ============================================================================
# scan_stitch.tcl -- scan enable and chains stitched by placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# PNR_DIR moves the stage to another folder, for trials on a copy
set stage_dir [expr {[info exists ::env(PNR_DIR)] ? [file normalize $::env(PNR_DIR)] : $build_dir}]

read_db $stage_dir/5_gplace.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Input port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Remove a net that nothing reads, with the tie or buffers that drive it
proc sweep_tie {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return 0
        }
        set driver [$pin getInst]
    }
    set input "NULL"
    if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master]} {
            return 0
        }
        if {[string match BUF* $master]} {
            set input [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        sweep_tie $input
    }
    return 1
}

# Net on an output pin, made if the pin is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over columns of equal count, northward on even columns
proc serpentine {entries columns} {
    set entries [lsort -integer -index 1 $entries]
    set count [llength $entries]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last  [expr {($column + 1) * $count / $columns - 1}]
        set slice [lsort -integer -index 2 [lrange $entries $first $last]]
        if {$column % 2} {
            set slice [lreverse $slice]
        }
        lappend order {*}$slice
    }
    return $order
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

# The asynchronous flops mark the synchroniser instances. Every flop under
# the same instance is left out, so that no chain passes through a stage of a
# synchroniser or its extra reset stages.
set sync_prefixes {}
foreach inst [$block getInsts] {
    if {[string match DFFASR* [[$inst getMaster] getName]]} {
        set name [$inst getName]
        lappend sync_prefixes [string range $name 0 [string last / $name]]
    }
}
set sync_prefixes [lsort -unique $sync_prefixes]

set core_flops {}
set fab_flops  {}
set left_out   {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]

    set in_sync 0
    foreach prefix $sync_prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} {
            set in_sync 1
        }
    }
    if {$in_sync} {
        lappend left_out $name
        continue
    }

    lassign [centre $inst] x y
    switch -- [clock_port [$inst findITerm CLK]] {
        core_clk { lappend core_flops [list $inst $x $y] }
        fab_clk  { lappend fab_flops  [list $inst $x $y] }
        default  { error "no clock port found behind $name/CLK" }
    }
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Core flops go to vertical strips of equal count from west to east, which
# matches scan_in 0 to 7 on the west and 8 to 14 on the east of the south
# edge. An even number of columns in each strip brings every chain back to
# the south edge.
set core_chains 15
set columns     4

set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set core_count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $core_count / $core_chains}]
    set last  [expr {($chain + 1) * $core_count / $core_chains - 1}]
    lappend chains [serpentine [lrange $core_flops $first $last] $columns]
}
lappend chains [serpentine $fab_flops $columns]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_en [[$block findBTerm scan_en] getNet]

# Nets that carry scan_en through the buffers that placement added
set scan_en_nets [list $scan_en]
for {set i 0} {$i < [llength $scan_en_nets]} {incr i} {
    foreach pin [[lindex $scan_en_nets $i] getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend scan_en_nets [[$inst findITerm Y] getNet]
        }
    }
}

# Flops swapped by the scan stage carry their own tie on SI and SE
set old_ties {}
foreach chain $chains {
    foreach entry $chain {
        set inst [lindex $entry 0]
        foreach pin {SI SE} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend old_ties $net
                $iterm disconnect
            }
        }
    }
}

# Leaf clock gates come from synthesis with SE tied low. The root and macro
# gates already have scan_en.
set leaf_gates {}
set leaf_named 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {[lsearch -exact $scan_en_nets $net] >= 0} continue

    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "[$inst getName]/SE is neither tied nor on scan_en"
    }
    lappend old_ties $net
    $iterm disconnect
    lappend leaf_gates $inst
    if {[string match *leaf_gate_* [$inst getName]]} {
        incr leaf_named
    }
}

# The enable is given its own tree of three levels: a root buffer, one
# trunk buffer for each chain and one leaf buffer for each run of flops
# along a chain. Left to repair_design, the 4,800 loads on one net became
# a string of 17 buffers, 1.5 ns deep.
proc add_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

proc centroid {entries} {
    set x 0
    set y 0
    foreach entry $entries {
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
    }
    return [list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]]
}

set leaf_size 24
set port_box [[$block findBTerm scan_en] getBBox]
set root [add_buffer BUFx16f_ASAP7_75t_R scan_en_root $scan_en [$port_box xMin] [$port_box yMax]]

set leaves {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set entries [lindex $chains $chain]
    set trunk [add_buffer BUFx12f_ASAP7_75t_R scan_en_trunk_$chain $root {*}[centroid $entries]]
    for {set first 0} {$first < [llength $entries]} {incr first $leaf_size} {
        set run [lrange $entries $first [expr {$first + $leaf_size - 1}]]
        lassign [centroid $run] x y
        set leaf [add_buffer BUFx4f_ASAP7_75t_R scan_en_leaf_${chain}_[expr {$first / $leaf_size}] $trunk $x $y]
        foreach entry $run {
            [[lindex $entry 0] findITerm SE] connect $leaf
        }
        lappend leaves [list $leaf $x $y]
    }
}

# Each opened gate joins the nearest leaf
foreach inst $leaf_gates {
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $leaf 0]
            set best_distance $distance
        }
    }
    [$inst findITerm SE] connect $best
}

# ----------------------------------------------------------------------------
# Chain connections
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set listing {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $bterm connect $net
    }

    set order 0
    foreach entry [lindex $chains $chain] {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        incr order
        lappend listing [format "%-5d %-5d %-6d %s" $chain [expr {$order - 1}] [expr {$order % 2}] [$inst getName]]
    }

    # scan_out leaves its tie and takes the last stage through a buffer
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $port connect $port_net
    }
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL"} {
        set old [$driver getInst]
        if {![regexp {^(BUF|TIE)} [[$old getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$old getName], not by a tie"
        }
        foreach pin [$old getITerms] {
            set input [$pin getNet]
            if {[$pin isInputSignal] && $input ne "NULL"} {
                lappend old_ties $input
            }
        }
        odb::dbInst_destroy $old
    }

    set last [lindex [lindex $chains $chain] end 0]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set location [$last getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
}

# The flops left out keep their ties. Each tie net shares its name with its
# tie cell, which a Verilog netlist cannot hold, so the net is renamed.
foreach name $left_out {
    set net [[[$block findInst $name] findITerm SE] getNet]
    if {$net ne "NULL" && [$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

set ties_removed 0
foreach net [lsort -unique $old_ties] {
    incr ties_removed [sweep_tie $net]
}

# ----------------------------------------------------------------------------
# Report and listing
# ----------------------------------------------------------------------------

puts [format "Synchroniser prefixes  %6d" [llength $sync_prefixes]]
puts [format "Flops left out         %6d" [llength $left_out]]
puts [format "Clock gates opened     %6d  (%d named leaf_gate)" [llength $leaf_gates] $leaf_named]
puts [format "Enable buffers         %6d" [expr {1 + [llength $chains] + [llength $leaves]}]]
puts [format "Tie nets removed       %6d" $ties_removed]
puts ""
puts "Chain  Clock      Flops  Parity  Wire (um)"
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set entries [lindex $chains $chain]
    set length [llength $entries]
    set clock [expr {$chain < $core_chains ? "core_clk" : "fab_clk"}]
    set span 0
    for {set i 1} {$i < $length} {incr i} {
        lassign [lindex $entries [expr {$i - 1}]] - x0 y0
        lassign [lindex $entries $i] - x1 y1
        incr span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts [format "%5d  %-8s  %6d  %6d  %9.0f" $chain $clock $length [expr {$length % 2}] [expr {double($span) / $dbu}]]
}

set file [open $stage_dir/scan_chains.txt w]
puts $file "# chain order parity instance"
puts $file "# parity counts the inversions from scan_in to the flop's QN"
foreach name $left_out {
    puts $file "# left out: $name"
}
puts $file [join $listing \n]
close $file

write_db $stage_dir/5_scan.odb
