# ============================================================================
# pins.tcl : block pins in rows along the die edges
# ============================================================================

# Port names of the patterns, buses in bit order
proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    }
    return $names
}

# Nearest routing track of a layer in one direction
proc on_track {layer axis position} {
    set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set target [dbu $position]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [microns $best]
}

# One pin every pitch along an edge, from start (x on south and north, y on west)
proc place_pin_row {patterns edge layer start pitch width height} {
    set position $start
    foreach name [pin_names $patterns] {
        switch $edge {
            south { set location [list [on_track $layer x $position] 0.0] }
            north { set location [list [on_track $layer x $position] $height] }
            west  { set location [list 0.0 [on_track $layer y $position]] }
        }
        set size [expr {$edge eq "west" ? {1.0 0.30} : {0.30 1.0}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}
