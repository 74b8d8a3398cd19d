# ============================================================================
# scan.tcl -- swap plain flip-flops for their scan twins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build_dir/2_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# scan_replace finds no scan equivalents in the ASAP7 Liberty, so each flop
# is rebuilt by hand under its own name with the same clock, data and output
# nets. SI and SE are held low by a tie cell beside each flop until the
# chains are stitched by location after global placement.
set tie [$db findMaster $tie_master]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} continue

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }

    set tie_net  [odb::dbNet_create $block "scan_tie_net_$swapped"]
    set tie_cell [odb::dbInst_create $block $tie "scan_tie_$swapped"]
    [$tie_cell findITerm L] connect $tie_net
    [$flop findITerm SI] connect $tie_net
    [$flop findITerm SE] connect $tie_net
    incr swapped
}

# ----------------------------------------------------------------------------
# Flops left without a twin
# ----------------------------------------------------------------------------

# Only the reset synchronisers keep an asynchronous reset, since no ASAP7
# scan flop has one.
set kept {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFASRHQN} $master]} {
        lappend kept [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}

puts [format "Scan flops swapped     %6d" $swapped]
puts [format "Asynchronous flops     %6d" [llength $kept]]
foreach name $kept {
    puts "  $name"
}
if {[llength $plain] > 0} {
    error "flops without a scan twin: [join $plain {, }]"
}

write_db $build_dir/3_scan.odb
