# ============================================================================
# extra_status.tcl : EXTRA status bit as a metal-only change
# ============================================================================

# The peak unit's change for release 1.2 in spare cells: one flag per
# candidate set, cleared where the set's search starts and set by a valid
# candidate that meets a full set, and header bit 4 from the flag of the
# set being reported, gated off on error reports. The set-full compare is
# built from the count and capacity registers, since synthesis merged the
# peak unit's own compare into the count logic.
#
# A drive-1 spare reaches the 0.5 ns slew limit at the slow corner on about
# 50 um of wire, so each group of gates sits in one cluster, and only base
# nets (tapped where their drivers reach the cluster) and buf_4 outputs
# cross between clusters:
#   compare    one per set: the set-full compare with a valid candidate
#   flags      both flags, their update, and the reported set's flag
#   status     the header select and the three error bits, as one signal
#   data       the reported flag, gated by the status, into data bit 4 of
#              the report's header beat

set tap_floor 1.0
proc base_q {name point} {
    return [tap_point [pin_net [register_named $name] Q] $point $::tap_floor]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Header beat logic of the base: the status bits come inverted from the
# order rows' multiplexer (and4 cells) into the data registers' inputs, and
# the header select pairs with the RANK bit (nand4) in bit 3's input. The
# old input of data bit 4 is its register's D net.
set status_nets {}
foreach bit {0 1 2} {
    lappend status_nets [fanin_of_kind [register_named u_peak.rf_wr_data\[$bit\]] D and4]
}
set rank_inputs [fanin_by_kind [register_named u_peak.rf_wr_data\[3\]] D]
set rank_pin [lindex [lsearch -index 1 -inline $rank_inputs nand4] 0]
set select_pin [string map {1 2 2 1} $rank_pin]
set header_net [lindex [lsearch -index 0 -inline $rank_inputs $select_pin] 2]
set data_4 [register_named u_peak.rf_wr_data\[4\]]
set old_data [pin_net $data_4 D]

# The old input of data bit 4 at a cluster: from its driver, or, for an
# a22o, built again from its four inputs where they reach the cluster
# better. Gives the reach ratio and the inputs ({} for the driver).
proc old_plan {point} {
    set driver [[$::old_data getFirstOutput] getInst]
    set ratio [lindex [tap_either $::old_data $point $::tap_floor {0}] 2]
    set inputs {}
    if {[regexp {__a22o_} [[$driver getMaster] getName]]} {
        set worst 0.0
        set taps {}
        foreach pin {A1 A2 B1 B2} {
            lassign [tap_either [pin_net $driver $pin] $point $::tap_floor {0}] net parity here
            set worst [expr {max($worst, $here)}]
            lappend taps $pin [list $net $here]
        }
        if {$worst < $ratio} {
            set ratio $worst
            set inputs $taps
        }
    }
    return [list $ratio $inputs]
}

# Taps of a group at a cluster: name {net parities} pairs in, the taps and
# the worst reach ratio out, a buf_4 hop to another cluster counted too: an
# unloaded spare buf_4 reaches about hop_reach um at the slow corner
set hop_reach 600.0
proc group_taps {inputs point {hops {}}} {
    set taps [dict create]
    set worst 0.0
    set detail {}
    foreach {name net parities} $inputs {
        lassign [tap_either $net $point $::tap_floor $parities] tap parity ratio
        dict set taps $name [list $tap $parity $ratio]
        set worst [expr {max($worst, $ratio)}]
        append detail [format " %s %.2f" $name $ratio]
    }
    if {[info exists ::env(CHANGE_VERBOSE)]} {
        puts "change: at $point$detail"
    }
    foreach hop $hops {
        set worst [expr {max($worst, [distance $point $hop] / $::hop_reach)}]
    }
    return [list $taps $worst]
}
proc register_q {name} {
    return [pin_net [register_named $name] Q]
}
set peak_reset [lindex [logic_source [pin_net [register_named u_peak.refine_set] RESET_B]] 1]
set flag_inputs [list \
    first [register_q u_peak.u_search.candidate_first] {0} \
    set [register_q u_peak.u_search.candidate_set] {0 1} \
    reported [register_q u_peak.refine_set] {0} \
    reported_n [register_q u_peak.refine_set] {1} \
    reset $peak_reset {0}]

# The candidate's capacity, insert_capacity in the RTL: the capacity of the
# candidate's set. Where synthesis kept a bit of it as a net, a compare
# takes that net: it equals the set's own capacity whenever the set's flag
# can change, and its driver is stronger than the capacity registers. Such
# a net is the output of a cell that both capacity registers of the bit
# reach within two levels, whose cone three levels back (buffers and
# inverters passed) holds those two registers and the candidate's set alone.
proc is_register {inst} {
    return [regexp {__(sdf|sedf|df|edf|dlx)} [[$inst getMaster] getName]]
}
proc cone_registers {inst depth} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return {*}
        }
        set source [$driver getInst]
        if {[is_register $source]} {
            lappend found [$source getName]
        } elseif {[regexp {__(buf|bufbuf|clkbuf|inv|clkinv)_[0-9]+$} [[$source getMaster] getName]]} {
            lappend found {*}[cone_registers $source $depth]
        } elseif {$depth > 1} {
            lappend found {*}[cone_registers $source [expr {$depth - 1}]]
        } else {
            return {*}
        }
    }
    return [lsort -unique $found]
}
proc reached {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} continue
        lappend found $inst
        set out [[$inst getFirstOutput] getNet]
        if {$depth > 1 && $out ne "NULL"} {
            lappend found {*}[reached $out [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $found]
}
set selected_capacity {}
foreach bit {0 1 2} {
    set registers [lsort [list [register_named u_peak.set_capacity\[0\]\[$bit\]] \
        [register_named u_peak.set_capacity\[1\]\[$bit\]] [register_named u_peak.u_search.candidate_set]]]
    set names [lsort [lmap inst $registers { $inst getName }]]
    set choice ""
    foreach inst [reached [register_q u_peak.set_capacity\[0\]\[$bit\]] 2] {
        if {$inst ni [reached [register_q u_peak.set_capacity\[1\]\[$bit\]] 2]} continue
        if {[cone_registers $inst 3] ne $names} continue
        if {$choice eq "" || [drive_strength $inst] > [drive_strength $choice]} {
            set choice $inst
        }
    }
    lappend selected_capacity [expr {$choice eq "" ? "" : [[$choice getFirstOutput] getNet]}]
    puts "change: candidate's capacity bit $bit: [expr {$choice eq "" ? "none" : "[$choice getName] ([[$choice getMaster] getName])"}]"
}

proc compare_inputs {set} {
    set inputs [list valid [register_q u_peak.u_search.candidate_valid] {0}]
    foreach bit {0 1 2} {
        lappend inputs count_$bit [register_q u_peak.set_count\[$set\]\[$bit\]] {0}
        set capacity [lindex $::selected_capacity $bit]
        if {$capacity eq ""} {
            set capacity [register_q u_peak.set_capacity\[$set\]\[$bit\]]
        }
        lappend inputs capacity_$bit $capacity {0}
    }
    return $inputs
}

# Clusters by query, for all groups at once: each group's worst tap (the
# old input's for the data cluster) and each buf_4 hop between groups,
# counted as a share of its reach; the assignment whose shares, from the
# worst down, are least wins. A cluster serves one group, and only
# clusters with the group's spares count: two free flops of the main clock
# for the flags, one cell of each master that a group takes for the rest.
proc status_inputs {} {
    set inputs {}
    foreach net $::status_nets name {status_0 status_1 status_2} {
        lappend inputs $name $net {0}
    }
    lappend inputs header $::header_net {0}
    return $inputs
}
set needs [dict create \
    flags {{sky130_fd_sc_hd__sdfrtp_1 clk 2} sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__nand2_1
        sky130_fd_sc_hd__o21ai_1 sky130_fd_sc_hd__or2_1 sky130_fd_sc_hd__and2_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__buf_4} \
    compare_0 {sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__or2_1
        sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__and2_1 sky130_fd_sc_hd__buf_4} \
    data {sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__a21oi_1 sky130_fd_sc_hd__and2_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__buf_4} \
    status {sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__buf_4}]
dict set needs compare_1 [dict get $needs compare_0]
proc has_spares {cluster needs} {
    foreach need $needs {
        lassign $need master root count
        set free [in_cluster [unused_spares $master] [dict create x $cluster] x]
        if {$root ne ""} {
            set free [lmap inst $free { expr {[clock_root [$inst findITerm CLK]] eq $root ? $inst : [continue]} }]
        }
        if {[llength $free] < ($count eq "" ? 1 : $count)} {
            return 0
        }
    }
    return 1
}
set registers {}
foreach set {0 1} {
    foreach bit {0 1 2} {
        lappend registers [place_of [register_named u_peak.set_count\[$set\]\[$bit\]]]
        lappend registers [place_of [register_named u_peak.set_capacity\[$set\]\[$bit\]]]
    }
}
lappend registers [net_place $old_data]
set middle [centre $registers]
set groups {flags compare_0 compare_1 data status}
set share [dict create]
foreach item [spare_clusters] {
    lassign $item cluster point
    if {[distance $point $middle] > 700.0} continue
    dict set places $cluster $point
    foreach group $groups {
        if {![has_spares $cluster [dict get $needs $group]]} continue
        switch $group {
            flags     { set ratio [lindex [group_taps $flag_inputs $point] 1] }
            compare_0 { set ratio [lindex [group_taps [compare_inputs 0] $point] 1] }
            compare_1 { set ratio [lindex [group_taps [compare_inputs 1] $point] 1] }
            data      { set ratio [lindex [old_plan $point] 0] }
            status    { set ratio [lindex [group_taps [status_inputs] $point] 1] }
        }
        dict lappend share $group [list $cluster $ratio]
    }
}
# The six best clusters of each group are tried
foreach group $groups {
    dict set share $group [lrange [lsort -real -index 1 [dict get $share $group]] 0 5]
}
proc hop {a b} {
    return [expr {[distance [dict get $::places $a] [dict get $::places $b]] / $::hop_reach}]
}
# Shares sorted from the worst: the first that differs by more than 0.01
# decides
proc worse {a b} {
    foreach x $a y $b {
        if {$x > $y + 0.01} {
            return 1
        }
        if {$y > $x + 0.01} {
            return 0
        }
    }
    return 0
}
set best ""
foreach f [dict get $share flags] {
    lassign $f cf rf
    foreach c0 [dict get $share compare_0] {
        lassign $c0 cc0 r0
        if {$cc0 eq $cf} continue
        foreach c1 [dict get $share compare_1] {
            lassign $c1 cc1 r1
            if {$cc1 in [list $cf $cc0]} continue
            foreach d [dict get $share data] {
                lassign $d cd rd
                if {$cd in [list $cf $cc0 $cc1]} continue
                foreach t [dict get $share status] {
                    lassign $t ct rt
                    if {$ct in [list $cf $cc0 $cc1 $cd]} continue
                    set cost [lsort -real -decreasing [list $rf $r0 $r1 $rd $rt \
                        [hop $cc0 $cf] [hop $cc1 $cf] [hop $cf $cd] [hop $ct $cd]]]
                    if {$best eq "" || [worse $best $cost]} {
                        set best $cost
                        set choice [list $cf $cc0 $cc1 $cd $ct]
                    }
                }
            }
        }
    }
}
lassign $choice flag_cluster compare_0 compare_1 data_cluster status_cluster
set compare_cluster [list $compare_0 $compare_1]
set flag_point [dict get $places $flag_cluster]
set compare_point [list [dict get $places $compare_0] [dict get $places $compare_1]]
set data_point [dict get $places $data_cluster]
set status_point [dict get $places $status_cluster]
set old_inputs [lindex [old_plan $data_point] 1]
puts [format "change: flags in %s, compares in %s, data in %s, status in %s (worst at %.2f of its reach)" \
    $flag_cluster $compare_cluster $data_cluster $status_cluster [lindex $best 0]]

set flops {}
set gates {}
set clusters [dict create]
proc place_in {cluster names} {
    foreach name $names {
        dict set ::clusters $name $cluster
    }
}
proc report_taps {group taps} {
    foreach name [dict keys $taps] {
        lassign [dict get $taps $name] net parity ratio
        puts [format "change: %s %s tapped at %s (parity %d, %.2f of its reach)" $group $name [$net getName] $parity $ratio]
    }
}
# A tap near its reach enters the cluster through one relay, a spare xor2
# with its other input on the cluster's low tie, which the change places
# at the cluster's edge nearest the tap: the branch ends at one pin there,
# not at each gate that takes the signal.
set relay_share 0.7
proc relay {name net ratio cluster} {
    if {$ratio < $::relay_share} {
        return $net
    }
    set low [[block] findNet ${cluster}_low]
    lappend ::gates extra_relay_$name sky130_fd_sc_hd__xor2_1 [list A $net B $low] ""
    dict set ::clusters extra_relay_$name $cluster
    puts "change: $name enters $cluster through a relay"
    return gate:extra_relay_$name
}

# Each set's compare: count against capacity, the third bit by an inverter
# and a mux (a cluster has two xor2), with a valid candidate; a buf_4 takes
# it to the flag cluster
foreach set {0 1} {
    set taps [lindex [group_taps [compare_inputs $set] [lindex $compare_point $set]] 0]
    report_taps compare_$set $taps
    foreach name [dict keys $taps] {
        set tapped($name) [lindex [dict get $taps $name] 0]
    }
    foreach bit {0 1} {
        lappend gates extra_diff_${set}_$bit sky130_fd_sc_hd__xor2_1 [list A $tapped(count_$bit) B $tapped(capacity_$bit)] ""
    }
    lappend gates extra_capacity_n_$set sky130_fd_sc_hd__inv_1 [list A $tapped(capacity_2)] ""
    lappend gates extra_diff_${set}_2 sky130_fd_sc_hd__mux2_1 [list \
        A0 $tapped(capacity_2) A1 gate:extra_capacity_n_$set S $tapped(count_2)] ""
    lappend gates extra_diff_low_$set sky130_fd_sc_hd__or2_1 [list A gate:extra_diff_${set}_0 B gate:extra_diff_${set}_1] ""
    lappend gates extra_full_$set sky130_fd_sc_hd__nor2_1 [list A gate:extra_diff_low_$set B gate:extra_diff_${set}_2] ""
    lappend gates extra_more_$set sky130_fd_sc_hd__and2_1 [list A $tapped(valid) B gate:extra_full_$set] ""
    lappend gates extra_more_copy_$set sky130_fd_sc_hd__buf_4 [list A gate:extra_more_$set] ""
    place_in [lindex $compare_cluster $set] [list extra_diff_${set}_0 extra_diff_${set}_1 extra_capacity_n_$set \
        extra_diff_${set}_2 extra_diff_low_$set extra_full_$set extra_more_$set extra_more_copy_$set]
}

# Flags: each cleared by the first angle of its set, else set by a candidate
# that meets the full set; the candidate's set selects. Set 0 takes nor2
# gates, set 1 an or2 and an and2 with the inverted first angle, as a
# cluster has two nor2. The reported set's flag is a mux of nand2 gates
# (the o21ai with its A inputs joined is the third), with a buf_4 to the
# data cluster.
set taps [lindex [group_taps $flag_inputs $flag_point] 0]
report_taps flags $taps
foreach name [dict keys $taps] {
    lassign [dict get $taps $name] tapped($name) flipped($name) reach($name)
}

foreach set {0 1} {
    lappend flops u_peak.set_extra\[$set\] sky130_fd_sc_hd__sdfrtp_1 [list D gate:extra_next_$set RESET_B $tapped(reset)] clk
}
set flag_0 gate:u_peak.set_extra\[0\]
set flag_1 gate:u_peak.set_extra\[1\]
# The first angle enters by one pin: an inverter, or, near its reach, the
# a21oi as an inverting relay (its other inputs on the ties) whose output
# the inverter turns back for set 0
if {$reach(first) < $relay_share} {
    lappend gates extra_first_n sky130_fd_sc_hd__inv_1 [list A $tapped(first)] ""
    set first_held gate:extra_first_n
    set first_keep $tapped(first)
    set first_cells extra_first_n
} else {
    lappend gates extra_first_n sky130_fd_sc_hd__a21oi_1 [list A1 $tapped(first) \
        A2 [[block] findNet ${flag_cluster}_high] B1 [[block] findNet ${flag_cluster}_low]] ""
    lappend gates extra_first sky130_fd_sc_hd__inv_1 [list A gate:extra_first_n] ""
    set first_held gate:extra_first_n
    set first_keep gate:extra_first
    set first_cells {extra_first_n extra_first}
    puts "change: first enters $flag_cluster through a relay"
}
lappend gates extra_keep_0 sky130_fd_sc_hd__nor2_1 [list A $flag_0 B gate:extra_more_copy_0] ""
lappend gates extra_held_0 sky130_fd_sc_hd__nor2_1 [list A $first_keep B gate:extra_keep_0] ""
lappend gates extra_any_1 sky130_fd_sc_hd__or2_1 [list A $flag_1 B gate:extra_more_copy_1] ""
lappend gates extra_held_1 sky130_fd_sc_hd__and2_1 [list A gate:extra_any_1 B $first_held] ""
foreach set {0 1} {
    set ours [expr {$set ^ $flipped(set) ? "A1" : "A0"}]
    set other [expr {$ours eq "A1" ? "A0" : "A1"}]
    lappend gates extra_next_$set sky130_fd_sc_hd__mux2_1 [list $ours gate:extra_held_$set $other [set flag_$set] S $tapped(set)] ""
}
lappend gates extra_pick_0 sky130_fd_sc_hd__nand2_1 [list A $tapped(reported_n) B $flag_0] ""
lappend gates extra_pick_1 sky130_fd_sc_hd__nand2_1 [list A $tapped(reported) B $flag_1] ""
lappend gates extra_flag sky130_fd_sc_hd__o21ai_1 [list A1 gate:extra_pick_0 A2 gate:extra_pick_0 B1 gate:extra_pick_1] ""
lappend gates extra_flag_copy sky130_fd_sc_hd__buf_4 [list A gate:extra_flag] ""
place_in $flag_cluster [list u_peak.set_extra\[0\] u_peak.set_extra\[1\] extra_keep_0 extra_held_0 extra_any_1 \
    {*}$first_cells extra_held_1 extra_next_0 extra_next_1 extra_pick_0 extra_pick_1 extra_flag extra_flag_copy]

# Status: a header beat without error, from the header select and the three
# inverted status bits, with a buf_4 copy for the data cluster
set status_taps [lmap net $status_nets { tap_point $net $status_point $tap_floor }]
lappend gates extra_status_a sky130_fd_sc_hd__nand2_1 [list A [lindex $status_taps 1] B [lindex $status_taps 2]] ""
lappend gates extra_status_b sky130_fd_sc_hd__nand2_1 [list A [lindex $status_taps 0] B [tap_point $header_net $status_point $tap_floor]] ""
lappend gates extra_status sky130_fd_sc_hd__nor2_1 [list A gate:extra_status_a B gate:extra_status_b] ""
lappend gates extra_status_copy sky130_fd_sc_hd__buf_4 [list A gate:extra_status] ""
place_in $status_cluster {extra_status_a extra_status_b extra_status extra_status_copy}

# Data bit 4: the reported flag on such a beat, else the old input; the new
# data input is old | (status & flag), driven by the cluster's buf_4. The
# old input comes from its driver, or is built again from its inputs (see
# old_plan).
if {[llength $old_inputs]} {
    set old_net [dict create]
    foreach {pin tap} $old_inputs {
        lassign $tap net ratio
        puts [format "change: old input of data bit 4 built again: %s from %s (%.2f of its reach)" $pin [$net getName] $ratio]
        dict set old_net $pin [relay old_$pin $net $ratio $data_cluster]
    }
    lappend gates extra_old_b sky130_fd_sc_hd__and2_1 [list A [dict get $old_net B1] B [dict get $old_net B2]] ""
    lappend gates extra_old_n sky130_fd_sc_hd__a21oi_1 [list \
        A1 [dict get $old_net A1] A2 [dict get $old_net A2] B1 gate:extra_old_b] ""
    lappend gates extra_reported_n sky130_fd_sc_hd__nand2_1 [list A gate:extra_status_copy B gate:extra_flag_copy] ""
    lappend gates extra_data sky130_fd_sc_hd__nand2_1 [list A gate:extra_old_n B gate:extra_reported_n] ""
    lappend gates extra_data_4 sky130_fd_sc_hd__buf_4 [list A gate:extra_data] [list $data_4 D]
    place_in $data_cluster {extra_old_b extra_old_n extra_reported_n extra_data extra_data_4}
} else {
    lappend gates extra_data_n sky130_fd_sc_hd__a21oi_1 [list A1 gate:extra_status_copy A2 gate:extra_flag_copy B1 $old_data] ""
    lappend gates extra_data sky130_fd_sc_hd__inv_1 [list A gate:extra_data_n] ""
    lappend gates extra_data_4 sky130_fd_sc_hd__buf_4 [list A gate:extra_data] [list $data_4 D]
    place_in $data_cluster {extra_data_n extra_data extra_data_4}
}

# Base nets that the flag logic starts from (for the change's report)
set candidate_valid [register_q u_peak.u_search.candidate_valid]
set candidate_first [register_q u_peak.u_search.candidate_first]
set candidate_set   [register_q u_peak.u_search.candidate_set]
