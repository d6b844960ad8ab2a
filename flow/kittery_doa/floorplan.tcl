# ============================================================================
# floorplan.tcl : kittery_doa macro rows, keep-outs and pins
# ============================================================================

# Macro sizes from the views
proc macro_size {unit} {
    set master [[macro_of $unit] getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Lowest y at or above floor where a macro of this height has its top edge
# at the offset above the SRAM grid
proc top_on_grid {floor height} {
    global sram_grid sram_top_offset
    set steps [expr {ceil(($floor + $height - $sram_top_offset) / $sram_grid - 1e-9)}]
    return [expr {$steps * $sram_grid + $sram_top_offset - $height}]
}

# Macro places and keep-outs for a die of this size. Each keep-out holds a
# macro, its edge strip to the die edge, its halo on the band face and half
# of each channel; the rows' outer ends keep an end strip too.
proc macro_plan {width height north_shift} {
    global south_row north_row edge_strip band_halo end_strip channels input_gap_min
    foreach channel $channels {
        set plan [dict create channel $channel placed {} blocked {}]

        # South row, MX, packed against the east end
        set widths [lmap unit $south_row { lindex [macro_size $unit] 0 }]
        set row_width [expr {[tcl::mathop::+ {*}$widths] + ([llength $widths] - 1) * $channel}]
        set x [expr {$width - $end_strip - $row_width}]
        dict set plan input_gap $x
        foreach unit $south_row {
            lassign [macro_size $unit] w h
            set y [top_on_grid $edge_strip $h]
            set left [expr {$unit eq [lindex $south_row 0] ? $band_halo : $channel / 2}]
            set right [expr {$unit eq [lindex $south_row end] ? $end_strip : $channel / 2}]
            dict lappend plan placed [list $unit $x $y MX]
            dict lappend plan blocked [list [expr {$x - $left}] 0.0 [expr {$x + $w + $right}] [expr {$y + $h + $band_halo}]]
            set x [expr {$x + $w + $channel}]
        }

        # North row, R0, from the west end; revision 2 moves it south unchanged
        set x $end_strip
        foreach unit $north_row {
            lassign [macro_size $unit] w h
            set y [top_on_grid [expr {$height - $edge_strip - $h}] $h]
            if {$y + $h > $height - $edge_strip} {
                set y [expr {$y - $::sram_grid}]
            }
            set y [expr {$y - $north_shift}]
            set left [expr {$unit eq [lindex $north_row 0] ? $end_strip : $channel / 2}]
            set right [expr {$unit eq [lindex $north_row end] ? $band_halo : $channel / 2}]
            dict lappend plan placed [list $unit $x $y R0]
            dict lappend plan blocked [list [expr {$x - $left}] [expr {$y - $band_halo}] [expr {$x + $w + $right}] [expr {$height - $north_shift}]]
            set x [expr {$x + $w + $channel}]
        }
        dict set plan bay_west [expr {$x - $channel + $band_halo}]

        if {[dict get $plan input_gap] >= $input_gap_min} {
            return $plan
        }
    }
    error "the south row needs a die wider than [format %.0f $width] um: move the input pins into the first channel (plan, floorplan fallbacks)"
}

# Pins by interface
proc place_block_pins {width height plan north_shift} {
    global input_pins report_pins west_pins pin_horizontal pin_vertical pin_pitch band_halo
    set south_top 0.0
    foreach item [dict get $plan placed] {
        lassign $item unit x y orient
        if {$orient eq "MX"} {
            set south_top [expr {max($south_top, $y + [lindex [macro_size $unit] 1] + $band_halo)}]
        }
    }

    # Input stream, south edge, in the gap west of the steering banks
    set gap [dict get $plan input_gap]
    set count [llength [pin_names $input_pins]]
    place_pin_row $input_pins south $pin_vertical [expr {($gap - $count * $pin_pitch) / 2}] $pin_pitch $width $height

    # Reports, north edge, centred over the bay
    set bay_west [dict get $plan bay_west]
    set count [llength [pin_names $report_pins]]
    set start [expr {($bay_west + $width - $count * $pin_pitch) / 2}]
    place_pin_row $report_pins north $pin_vertical $start $pin_pitch $width [expr {$height - $north_shift}]

    # Clocks, reset and test, west edge, from the band's south side upwards,
    # so that they stay below half the height in both revisions
    place_pin_row $west_pins west $pin_horizontal [expr {$south_top + $pin_pitch}] $pin_pitch $width $height
}

# Unit regions
# The peak unit and the report port sit at the bay's north edge under the
# report pins, near the lanes; left free, the placer draws them west to the
# clock and reset pins. The parser sits by the input pins; left free, its
# state logic is drawn along the steering banks that it writes, 3.7 mm away.
# The core reset synchronizer sits beside the reset pin, since rst_n has half
# a period to reach it. The release register that resets the units and the
# slice that carries the parser's steering writes to the banks sit midway
# along the band, so that each hop spans half the die. The tracker's
# reset synchronizer is left free: its input has a whole core period and its
# release a whole tracker period.
proc place_unit_regions {width height plan north_shift} {
    global report_region core_margin_y band_halo parser_depth
    lassign $report_region region_width region_depth
    set top [expr {$height - $north_shift - $core_margin_y}]
    set centre [expr {([dict get $plan bay_west] + $width) / 2}]
    set box [list [expr {$centre - $region_width / 2}] [expr {$top - $region_depth}] [expr {$centre + $region_width / 2}] $top]
    set report [unit_region report [instances_named {u_report.* u_peak.*}] $box]

    # Core reset synchronizer, beside the reset pin
    set pin [[[block] findBTerm rst_n] getBBox]
    set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set x [microns [[[block] getCoreArea] xMin]]
    set box [list $x [expr {$y - 20}] [expr {$x + 40}] [expr {$y + 20}]]
    set reset [unit_region reset [instances_named {u_rst_core.*}] $box]

    # Reset release register and steering write slice, midway along the band
    set south_top 0.0
    set north_bottom $height
    foreach item [dict get $plan placed] {
        lassign $item unit x y orient
        lassign [macro_size $unit] w h
        if {$orient eq "MX"} {
            set south_top [expr {max($south_top, $y + $h)}]
        } else {
            set north_bottom [expr {min($north_bottom, $y)}]
        }
    }
    set x [expr {$width / 2}]
    set y [expr {($south_top + $north_bottom) / 2}]
    set box [list [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]]
    set middle [unit_region middle [instances_named {u_rst_relay.* u_st_slice.*}] $box]

    # Parser, beside the input pins in the gap west of the steering banks
    set core [[block] getCoreArea]
    set x [microns [$core xMin]]
    set y [microns [$core yMin]]
    set box [list $x $y [expr {[dict get $plan input_gap] - $band_halo}] [expr {$y + $parser_depth}]]
    set parser [unit_region parser [instances_named {u_parser.*}] $box]
    puts "regions: $report cells by the report pins, $reset by the reset pin, $middle in the middle, $parser by the input pins"
}
