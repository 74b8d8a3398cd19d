# ============================================================================
# marker_picture.tcl -- router markers drawn over the placed cells
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] picture.tcl]

foreach name {ODB DRC PNG} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

read_libraries
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
picture_new $block

# Cells and macros
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        picture_paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {90 110 90}
    } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
        picture_paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {55 55 70}
    }
}

# Markers, grown to about three pixels and coloured by layer
set colours {M1 {255 255 255} M2 {255 60 60} V2 {255 160 60} M3 {255 220 0}
             V3 {200 255 0} M4 {60 200 255} V4 {60 120 255} M5 {200 100 255}}
set grow [expr {int(0.35 * $dbu)}]
set channel [open $::env(DRC)]
set report [read $channel]
close $channel
set count 0
set by_layer {}
foreach {match x0 y0 x1 y1 layer} [regexp -all -inline \
        {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $report] {
    set colour [expr {[dict exists $colours $layer] ? [dict get $colours $layer] : {255 255 255}}]
    picture_paint [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
                  [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}] $colour
    dict incr by_layer $layer
    incr count
}
set listed [regexp -all {violation type} $report]
if {$count != $listed || $listed == 0} {
    error "read $count of $listed markers in $::env(DRC)"
}
puts "Markers drawn: $count ($by_layer)"

picture_write $::env(PNG)
