# ============================================================================
# floorplan.tcl -- outline, macros, rows, taps and pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Area after the scan swap, with each plain flop counted at its SDFH twin
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set site        [[$db findMaster $tap_master] getSite]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set store_ram      [$db findMaster $store_master]
set queue_ram      [$db findMaster $queue_master]
set ram_width      [expr {double([$store_ram getWidth]) / $dbu}]
set ram_height     [expr {double([$store_ram getHeight]) / $dbu}]
set regfile_width  [expr {double([$queue_ram getWidth]) / $dbu}]
set regfile_height [expr {double([$queue_ram getHeight]) / $dbu}]

# The outline was frozen with the RTL, at 48% of the frozen netlist's area
# rounded up to whole sites and rows. Later netlists keep it, since the
# chip's floorplan and the bumps are drawn to it.
set core_sites  3750
set core_rows   469
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set margin_x    [expr {40 * $site_width}]
set margin_y    [expr {8 * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# A pin channel holds 14 um of rows between the halos of its two macros
set min_rows 14.0
set channel  [expr {$min_rows + 2 * $macro_halo}]

# Store band, west to east: halo, way 0 with pins east, channel, ways 1
# and 2 back to back with no rows between them, way 2's pins facing a
# second channel, way 3, halo. That is 4 x 16.72 + 2 x 14 + 6 x 0.5, or
# 97.88 um, and nothing more.
set store_band [expr {4 * $ram_width + 2 * $channel + 2 * $macro_halo}]

# Decode and queue bands share the rest by the area each must hold: the
# decode units' cells, and the merge and queue cells with the six queue
# macros. The queue band never shrinks below its two macro columns, their
# 14 um channel and a 14 um strip of rows on each side.
set band_area [dict create decode 0.0 queue 0.0]
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] /] 0]
    set band [switch -glob -- $unit {
        u_input - u_steer - g_simple* - u_complex { string cat decode }
        u_merge - u_queue                         { string cat queue }
        default                                   { continue }
    }]
    set master [$inst getMaster]
    dict set band_area $band [expr {[dict get $band_area $band] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set rest       [expr {$core_width - $store_band}]
set queue_need [expr {2 * $regfile_width + $channel + 2 * ($min_rows + $macro_halo)}]
set queue_band [expr {$rest * [dict get $band_area queue] / ([dict get $band_area decode] + [dict get $band_area queue])}]
set queue_band [expr {max($queue_band, $queue_need)}]
set decode_band [expr {$rest - $queue_band}]

puts [format "Cell area after scan  %10.1f um2" $cell_area]
puts [format "Macro area            %10.1f um2" $macro_area]
puts [format "Decode band           %10.2f um, %.0f um2 of decode cells" $decode_band [dict get $band_area decode]]
puts [format "Store band            %10.2f um" $store_band]
puts [format "Queue band            %10.2f um, %.0f um2 of merge and queue cells and macros, %.2f um needed" \
    $queue_band [dict get $band_area queue] $queue_need]
puts [format "Core                  %10.2f x %.2f um" $core_width $core_height]
puts [format "Die                   %10.2f x %.2f um" $die_width $die_height]
puts [format "Utilization           %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]
set store_left  [expr {$core_left + $decode_band}]
set queue_left  [expr {$store_left + $store_band}]

# Band edges stay in the database for the floorplan check
odb::dbDoubleProperty_create $block store_west $store_left
odb::dbDoubleProperty_create $block queue_west $queue_left

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Store macros
# ----------------------------------------------------------------------------

# Store macro k sits in way k mod 4, and in the upper half of the address
# space for k of 4 and above. Its index is the last number in the path of
# the wrapper that holds it.
proc macro_index {inst} {
    set wrapper [join [lrange [split [$inst getName] /] 0 end-1] /]
    return [lindex [regexp -all -inline {[0-9]+} $wrapper] end]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [macro_index $inst] $inst
        }
    }
    return [lsort -integer -stride 2 -index 0 $found]
}

set store_macros [macros_of $store_master]
if {[dict keys $store_macros] ne {0 1 2 3 4 5 6 7}} {
    error "store macros found with indices [dict keys $store_macros], expected 0 to 7"
}

# Columns west to east: way 0 faces east across the first channel to way 1,
# the pinless backs of ways 1 and 2 abut, and way 2 faces way 3.
set store_x0 [snap [expr {$store_left + $macro_halo}] $site_width]
set way_x [list \
    $store_x0 \
    [expr {$store_x0 + $ram_width + $channel}] \
    [expr {$store_x0 + 2 * $ram_width + $channel}] \
    [expr {$store_x0 + 3 * $ram_width + 2 * $channel}]]
set way_orient {MY R0 MY R0}

# The upper half stands one M4 pitch above the lower one, as the stacked
# queue banks do. Abutted (r14), the upper macros' lowest pin (48 nm above
# their edge) lay 48 nm from the lower macros' full-size M4 obstruction,
# against the 72 nm that wide metal needs on M4: the detailed route ended on
# one spacing marker at each of the four upper macros' first read-data pin
# (runs/r14_rebuild.rst). One pitch keeps the pins on track and leaves 96 nm;
# the 48 nm gap lies inside the macros' halos, so no row enters it, and the
# floorplan check still reads the halves as flush.
set m4_pitch    [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]
set store_pitch [expr {$ram_height + $m4_pitch}]

dict for {index inst} $store_macros {
    set way  [expr {$index % 4}]
    set half [expr {$index / 4}]
    place_macro -macro_name [$inst getName] \
        -location [list [lindex $way_x $way] [expr {$core_bottom + $half * $store_pitch}]] \
        -orientation [lindex $way_orient $way]
}

# ----------------------------------------------------------------------------
# Queue macros
# ----------------------------------------------------------------------------

set queue_macros [macros_of $queue_master]
if {[dict keys $queue_macros] ne {0 1 2 3 4 5}} {
    error "queue macros found with indices [dict keys $queue_macros], expected 0 to 5"
}

# Banks 0 to 2 north to south in the west column, pins east; banks 3 to 5
# in the east column, pins west. The channel between them takes the slack
# of the band, since it holds both rotations.
set queue_channel [expr {$queue_band - 2 * ($min_rows + $macro_halo) - 2 * $regfile_width}]
set queue_x [list \
    [snap [expr {$queue_left + $min_rows + $macro_halo}] $site_width] \
    [snap [expr {$queue_left + $min_rows + $macro_halo + $regfile_width + $queue_channel}] $site_width]]
set queue_orient {MY R0}

# place_macro puts the M4 pins on track, so stacked banks step by whole
# M4 pitches and stand 32 nm apart.
set queue_pitch  [expr {ceil($regfile_height / $m4_pitch) * $m4_pitch}]
set queue_bottom [snap [expr {$core_bottom + ($core_height - 3 * $queue_pitch) / 2}] $m4_pitch]

dict for {index inst} $queue_macros {
    set column [expr {$index / 3}]
    set row    [expr {$index % 3}]
    place_macro -macro_name [$inst getName] \
        -location [list [lindex $queue_x $column] [expr {$queue_bottom + (2 - $row) * $queue_pitch}]] \
        -orientation [lindex $queue_orient $column]
}

puts [format "Store columns at     %s um" [lmap x $way_x {format %.3f $x}]]
puts [format "Queue columns at     %s um, channel %.2f um" [lmap x $queue_x {format %.3f $x}] $queue_channel]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Taps every 50 um in each row, staggered by 25 um between rows, keep every
# cell within 25 um of a tap in its own row against the 30 um rule.
tapcell \
    -distance        25 \
    -tapcell_master  $tap_master \
    -endcap_master   $tap_master \
    -halo_width_x    $macro_halo \
    -halo_width_y    $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc track {layer_name axis value} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set pattern [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
    lassign $pattern origin count step
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set index [expr {round(($value * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# Spread pins evenly from start to stop along one edge, in the order given,
# taking the layers in turn
proc place_edge_pins {names edge layers start stop} {
    global die_width die_height
    set count [llength $names]
    set step [expr {$count > 1 ? ($stop - $start) / double($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
        set along [expr {$start + $index * $step}]
        switch $edge {
            west  { set location [list 0 [track $layer y $along]];            set size [list 0.5 $width] }
            east  { set location [list $die_width [track $layer y $along]];   set size [list 0.5 $width] }
            north { set location [list [track $layer x $along] $die_height];  set size [list $width 0.5] }
            south { set location [list [track $layer x $along] 0];            set size [list $width 0.5] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Port bits of one bus group, ordered by lane (lane width per bus), then bit
proc lane_order {widths} {
    set keyed {}
    dict for {bus width} $widths {
        foreach port [get_ports -quiet $bus*] {
            set name [get_name $port]
            if {![regexp "^${bus}(?:\\\[(\[0-9\]+)\\\])?\$" $name -> bit]} continue
            if {$bit eq ""} { set bit 0 }
            lappend keyed [list [expr {$bit / $width}] [lsearch [dict keys $widths] $bus] $bit $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]
}

proc names {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap p [get_ports $pattern] {get_name $p}]] {
            lappend found $port
        }
    }
    return $found
}

set pin_inset 2.0
suppress_message PPL 70

# Decode groups, slot 0 at the north end
set west_pins [concat [names {dg_valid dg_ready}] \
    [lane_order {dg_inst_valid 1 dg_length 4 dg_prefix 8 dg_bytes 120}]]
place_edge_pins $west_pins west {M4 M6} [expr {$core_top - $pin_inset}] [expr {$core_bottom + $pin_inset}]

# Micro-ops, lane 0 at the north end, then the credits
set east_pins [concat [lane_order {rn_uop_valid 1 rn_uop 64}] [names rn_credit_return*]]
place_edge_pins $east_pins east {M4 M6} [expr {$core_top - $pin_inset}] [expr {$core_bottom + $pin_inset}]

# Control port, clocks and resets at the centre, flush in the east half
set north_pins [names {hsel htrans* hwrite hsize* hburst* hprot* hmastlock hready haddr*
                       core_clk core_rst_n fab_clk fab_rst_n
                       hwdata* hrdata* hreadyout hresp}]
set north_span [expr {[llength $north_pins] * 8 * 0.048}]
set centre     [expr {$die_width / 2}]
place_edge_pins $north_pins north {M5} [expr {$centre - $north_span / 2}] [expr {$centre + $north_span / 2}]
place_edge_pins [names bf_flush] north {M5} [expr {$core_left + 0.75 * $core_width}] 0

# Scan, west of the store for chains 0 to 7 and east of it for 8 to 15
set west_scan {scan_en}
set east_scan {}
for {set chain 0} {$chain < 16} {incr chain} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$chain < 8} { lappend west_scan {*}$pair } else { lappend east_scan {*}$pair }
}
place_edge_pins $west_scan south {M5} [expr {$core_left + $pin_inset}] [expr {$store_left - $pin_inset}]
place_edge_pins $east_scan south {M5} [expr {$queue_left + $pin_inset}] [expr {$core_right - $pin_inset}]

set unplaced [lmap term [$block getBTerms] {expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}}]
if {[llength $unplaced] > 0} {
    error "ports left without a pin: $unplaced"
}

write_db $build_dir/2_floorplan.odb
