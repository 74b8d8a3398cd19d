# ============================================================================
# marker_picture.tcl -- router markers drawn over the placed cells
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

foreach name {ODB DRC PNG} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

read_libraries
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# One pixel for each quarter micron, the picture written directly as PNG,
# since the GUI's batch mode draws neither markers nor obstructions here
set scale  [expr {0.25 * $dbu}]
set width  [expr {int(ceil([$die dx] / $scale))}]
set height [expr {int(ceil([$die dy] / $scale))}]
set pixels [lrepeat $height [lrepeat $width {0 0 0}]]

proc paint {x0 y0 x1 y1 colour} {
    upvar pixels pixels
    global scale width height die
    set column0 [expr {max(0, int(($x0 - [$die xMin]) / $scale))}]
    set column1 [expr {min($width - 1, int(($x1 - [$die xMin]) / $scale))}]
    set row0    [expr {max(0, $height - 1 - int(($y1 - [$die yMin]) / $scale))}]
    set row1    [expr {min($height - 1, $height - 1 - int(($y0 - [$die yMin]) / $scale))}]
    for {set row $row0} {$row <= $row1} {incr row} {
        for {set column $column0} {$column <= $column1} {incr column} {
            lset pixels $row $column $colour
        }
    }
}

# Cells and macros
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {90 110 90}
    } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
        paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {55 55 70}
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
    paint [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
          [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}] $colour
    dict incr by_layer $layer
    incr count
}
set listed [regexp -all {violation type} $report]
if {$count != $listed || $listed == 0} {
    error "read $count of $listed markers in $::env(DRC)"
}
puts "Markers drawn: $count ($by_layer)"

# PNG, eight-bit RGB
proc png_chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach row $pixels {
    append raw \x00 [binary format c* [concat {*}$row]]
}
set channel [open $::env(PNG) wb]
puts -nonewline $channel "\x89PNG\r\n\x1a\n"
puts -nonewline $channel [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $channel [png_chunk IDAT [zlib compress $raw 9]]
puts -nonewline $channel [png_chunk IEND ""]
close $channel
