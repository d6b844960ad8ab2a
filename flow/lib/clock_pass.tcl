# ============================================================================
# clock_pass.tcl : last clock pass of the routed ECO
# ============================================================================

# The shift-mode stage runs this pass last, in functional mode, after the
# limit repairs, where a revision's ECO settings give last_skew_target.
# Sign-off holds register clock pins to 150 ps at tt_025C_1v80, which is
# about 245 ps at the slow corner (run record r15). The timing rounds'
# useful skew leaves pins over it: skew buffers of drive 4 with up to ten
# registers, and registers taken to the net ahead of their leaf buffer,
# which crosses the band. The first get drive 8; the second, in groups of
# nearby registers, a clock buffer of their own on that net, which keeps
# most of their earlier edge. Capture registers that still miss the target,
# with room on their paths out and hold room at the fast corner over the
# skew passes' margin, then get one clock buffer more, sized by the
# registers that it drives (about 0.2 ns at the slow corner), and timing
# rounds repair what that costs their paths out.

proc firm_clock_pins {limit reach} {
    # Register clock pins over the limit, by the net that drives them
    set over [dict create]
    foreach cell [get_cells -quiet -hierarchical *] {
        if {![get_property $cell is_sequential] || [string match *sdlclkp* [get_property $cell ref_name]]} continue
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin eq "" || [get_property $pin slew_max] <= $limit} continue
        dict lappend over [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    set swaps [dict create]
    set groups {}
    dict for {net pins} $over {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction==output"]]
        if {[string match skew_buffer* [get_full_name $driver]]} {
            if {[get_property $driver ref_name] eq "sky130_fd_sc_hd__clkbuf_4"} {
                dict set swaps [get_full_name $driver] sky130_fd_sc_hd__clkbuf_8
            }
            continue
        }
        set left $pins
        while {[llength $left]} {
            lassign [pin_location [get_pins [lindex $left 0]]] x0 y0
            set near {}
            set rest {}
            foreach pin $left {
                lassign [pin_location [get_pins $pin]] x y
                if {abs($x - $x0) + abs($y - $y0) <= $reach} { lappend near $pin } else { lappend rest $pin }
            }
            lappend groups $near
            set left $rest
        }
    }
    puts "firm_clock_pins: [llength [concat {*}[dict values $over]]] register clock pins over $limit ns on [dict size $over] nets; [dict size $swaps] skew buffers to drive 8, [llength $groups] groups get a buffer"
    resize_routed $swaps
    if {![llength $groups]} return
    edit_routed {
        set nets {}
        foreach pins $groups {
            lassign [centre_of $pins] x y
            lappend nets [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
            set size [expr {[llength $pins] > 8 ? 16 : 8}]
            set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell sky130_fd_sc_hd__clkbuf_$size -location [list $x $y] \
                -buffer_name trunk_tap -net_name trunk_tap_net]
            lappend nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
        }
        lsort -unique $nets
    }
}

proc centre_of {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [pin_location [get_pins $pin]] px py
        set x [expr {$x + $px / [llength $pins]}]
        set y [expr {$y + $py / [llength $pins]}]
    }
    return [list $x $y]
}

# Capture registers under the target with setup_room on their paths out and
# hold_room plus the margin on their inputs (scan inputs aside, which
# pad_scan_holds serves) get a clock buffer, one for each leaf net
proc skew_failing_captures {target setup_room hold_room margin} {
    set sets [dict create]
    set short 0
    set seen [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
        set pin [get_property $path endpoint]
        if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || ![get_property $cell is_sequential]} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq "" || [dict exists $seen [get_full_name $clock_pin]]} continue
        dict set seen [get_full_name $clock_pin] 1
        set out [lindex [find_timing_paths -path_delay max -from $cell] 0]
        set room [expr {$out eq "" ? 1.0 : [get_property $out slack] - $target}]
        set inputs [lmap p [get_pins -of_objects $cell -filter "direction==input"] {expr {[regexp {/(CLK|SCD|SCE)$} [get_full_name $p]] ? [continue] : $p}}]
        set hold [lindex [find_timing_paths -path_delay min -to $inputs] 0]
        set hold_left [expr {$hold eq "" ? 1.0 : [get_property $hold slack] - $margin}]
        if {$room < $setup_room || $hold_left < $hold_room} {
            incr short
            continue
        }
        dict lappend sets [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
    }
    puts "skew_failing_captures: [dict size $seen] registers under $target ns, [dict size $sets] leaf nets get a buffer; $short without room"
    if {![dict size $sets]} return
    edit_routed {
        set nets {}
        dict for {leaf pins} $sets {
            lappend nets $leaf
            lassign [centre_of $pins] x y
            set size [expr {[llength $pins] > 12 ? 16 : [llength $pins] > 5 ? 8 : 4}]
            set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell sky130_fd_sc_hd__clkbuf_$size -location [list $x $y] \
                -buffer_name skew_buffer -net_name skew_net]
            lappend nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
        }
        lsort -unique $nets
    }
}

proc last_clock_pass {} {
    global sdc_file shift_sdc_file eco_rules clock_pin_slew tap_reach scan_hold_margin skew_hold_room
    global last_skew_target last_skew_setup last_skew_hold last_eco_rounds
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $eco_rules
    report_placed_timing last_pass_before
    firm_clock_pins $clock_pin_slew $tap_reach
    extract_parasitics -for_timing -ext_model_file $eco_rules
    report_placed_timing last_pass_firm
    skew_failing_captures $last_skew_target $last_skew_setup $last_skew_hold $skew_hold_room
    extract_parasitics -for_timing -ext_model_file $eco_rules
    pad_scan_holds $scan_hold_margin sky130_fd_sc_hd__clkdlybuf4s50_1 0.2
    eco_round $last_eco_rounds {}
    report_placed_timing last_pass
    read_sdc $shift_sdc_file
    set_propagated_clock [all_clocks]
}
