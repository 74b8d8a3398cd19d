# ============================================================================
# picture.tcl -- die pictures written directly as PNG
# ============================================================================

# One pixel for each quarter micron. The GUI's batch mode draws neither
# markers nor obstructions here, and hides no cell class, so pictures that
# need either are painted into a pixel array.
proc picture_new {block} {
    global picture
    set die [$block getDieArea]
    set scale [expr {0.25 * [$block getDbUnitsPerMicron]}]
    set width  [expr {int(ceil([$die dx] / $scale))}]
    set height [expr {int(ceil([$die dy] / $scale))}]
    set picture [dict create scale $scale width $width height $height \
        x0 [$die xMin] y0 [$die yMin] pixels [lrepeat $height [lrepeat $width {0 0 0}]]]
}

# Rectangle in database units
proc picture_paint {x0 y0 x1 y1 colour} {
    global picture
    set scale  [dict get $picture scale]
    set width  [dict get $picture width]
    set height [dict get $picture height]
    set left   [expr {max(0, int(($x0 - [dict get $picture x0]) / $scale))}]
    set right  [expr {min($width - 1, int(($x1 - [dict get $picture x0]) / $scale))}]
    set top    [expr {max(0, $height - 1 - int(($y1 - [dict get $picture y0]) / $scale))}]
    set bottom [expr {min($height - 1, $height - 1 - int(($y0 - [dict get $picture y0]) / $scale))}]
    set pixels [dict get $picture pixels]
    dict set picture pixels {}
    for {set row $top} {$row <= $bottom} {incr row} {
        for {set column $left} {$column <= $right} {incr column} {
            lset pixels $row $column $colour
        }
    }
    dict set picture pixels $pixels
}

# Eight-bit RGB PNG
proc picture_chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc picture_write {file} {
    global picture
    set raw ""
    foreach row [dict get $picture pixels] {
        append raw \x00 [binary format c* [concat {*}$row]]
    }
    set channel [open $file wb]
    puts -nonewline $channel "\x89PNG\r\n\x1a\n"
    puts -nonewline $channel [picture_chunk IHDR [binary format IIccccc \
        [dict get $picture width] [dict get $picture height] 8 2 0 0 0]]
    puts -nonewline $channel [picture_chunk IDAT [zlib compress $raw 9]]
    puts -nonewline $channel [picture_chunk IEND ""]
    close $channel
}
