# ============================================================================
# extra_status.tcl : EXTRA status bit as a metal-only change
# ============================================================================

# The peak unit's change for release 1.2 in spare cells: one flag per
# candidate set, cleared where the set's search starts and set by a valid
# candidate that meets a full set, and header bit 4 from the flag of the
# set being reported, gated off on error reports. The set-full compare is
# built from the count and capacity registers, since synthesis merged the
# peak unit's own compare into the count logic.

# Base signals, tapped where their buffer trees have room near the
# candidate sets
set tap_floor 1.0
set tap_near [place_of [register_named u_peak.u_search.candidate_set]]
proc base_q {name} {
    return [tap_point [pin_net [register_named $name] Q] $::tap_near $::tap_floor]
}
set candidate_valid [base_q u_peak.u_search.candidate_valid]
set candidate_first [base_q u_peak.u_search.candidate_first]
set candidate_set   [base_q u_peak.u_search.candidate_set]
set refine_set      [base_q u_peak.refine_set]
puts "change: taps [lmap net [list $candidate_valid $candidate_first $candidate_set $refine_set] { $net getName }]"
set peak_reset      [pin_net [register_named u_peak.refine_set] RESET_B]

# Header beat logic of the base: the status bits come inverted from the
# order rows' multiplexer (and4 cells) into the data registers' inputs, and
# the header select pairs with the RANK bit (nand4) in bit 3's input
set status_low {}
foreach bit {0 1 2} {
    set net [fanin_of_kind [register_named u_peak.rf_wr_data\[$bit\]] D and4]
    lappend status_low [tap_point $net $tap_near $tap_floor]
}
set rank_inputs [fanin_by_kind [register_named u_peak.rf_wr_data\[3\]] D]
set rank_pin [lindex [lsearch -index 1 -inline $rank_inputs nand4] 0]
set select_pin [string map {1 2 2 1} $rank_pin]
set write_header [tap_point [lindex [lsearch -index 0 -inline $rank_inputs $select_pin] 2] $tap_near $tap_floor]
set data_4 [register_named u_peak.rf_wr_data\[4\]]

# Flags, on the main clock, in the scan chains that they stand in
set flops [list \
    u_peak.set_extra\[0\] sky130_fd_sc_hd__sdfrtp_1 [list D gate:next_0 RESET_B $peak_reset] clk \
    u_peak.set_extra\[1\] sky130_fd_sc_hd__sdfrtp_1 [list D gate:next_1 RESET_B $peak_reset] clk]

set gates {}
# Set-full compare, one per set, then the candidate's set
foreach set {0 1} {
    foreach bit {0 1 2} {
        lappend gates extra_diff_${set}_$bit sky130_fd_sc_hd__xor2_1 [list \
            A [base_q u_peak.set_count\[$set\]\[$bit\]] B [base_q u_peak.set_capacity\[$set\]\[$bit\]]] ""
    }
    lappend gates extra_diff_low_$set sky130_fd_sc_hd__or2_1 [list A gate:extra_diff_${set}_0 B gate:extra_diff_${set}_1] ""
    lappend gates extra_full_$set sky130_fd_sc_hd__nor2_1 [list A gate:extra_diff_low_$set B gate:extra_diff_${set}_2] ""
}
lappend gates extra_full sky130_fd_sc_hd__mux2_1 [list A0 gate:extra_full_0 A1 gate:extra_full_1 S $candidate_set] ""
lappend gates extra_more sky130_fd_sc_hd__and2_1 [list A $candidate_valid B gate:extra_full] ""

# Flag update: cleared by the first angle, else set by a candidate more
foreach set {0 1} {
    lappend gates extra_keep_$set sky130_fd_sc_hd__nor2_1 [list A gate:u_peak.set_extra\[$set\] B gate:extra_more] ""
    lappend gates extra_held_$set sky130_fd_sc_hd__nor2_1 [list A $candidate_first B gate:extra_keep_$set] ""
}
lappend gates next_0 sky130_fd_sc_hd__mux2_1 [list A0 gate:extra_held_0 A1 gate:u_peak.set_extra\[0\] S $candidate_set] ""
lappend gates next_1 sky130_fd_sc_hd__mux2_1 [list A0 gate:u_peak.set_extra\[1\] A1 gate:extra_held_1 S $candidate_set] ""

# Header bit 4: the reported set's flag on a header beat without error.
# The header select comes last in the base, so it meets two nand2 alone:
# the new data input is old | (header & flag & no error).
lappend gates extra_flag sky130_fd_sc_hd__mux2_1 [list A0 gate:u_peak.set_extra\[0\] A1 gate:u_peak.set_extra\[1\] S $refine_set] ""
lappend gates extra_flag_n sky130_fd_sc_hd__nand2_1 [list A gate:extra_flag B [lindex $status_low 0]] ""
lappend gates extra_status_n sky130_fd_sc_hd__nand2_1 [list A [lindex $status_low 1] B [lindex $status_low 2]] ""
lappend gates extra_reported sky130_fd_sc_hd__nor2_1 [list A gate:extra_flag_n B gate:extra_status_n] ""
lappend gates extra_header_n sky130_fd_sc_hd__nand2_1 [list A $write_header B gate:extra_reported] ""
lappend gates extra_data_n sky130_fd_sc_hd__inv_1 [list A [pin_net $data_4 D]] ""
lappend gates extra_data_4 sky130_fd_sc_hd__nand2_1 [list A gate:extra_data_n B gate:extra_header_n] [list $data_4 D]
