# ============================================================================
# eco.tcl : kittery_doa revision 2, routed ECO settings
# ============================================================================

source [file join [file dirname [info script]] .. kittery_doa eco.tcl]

# The shift-mode limit rounds see no functional timing. In revision 2 they
# repaired 86 pins on the solver lanes' long wires and took functional
# setup from -0.41 to -1.53 ns (run record r13); without them the stage
# only buffers the scan outputs and resizes slow drivers, and sign-off
# read 6 pins over the slew limit.
set shift_eco_rounds 0

# Useful skew and the last clock pass as in revision 1's settings

# Signal nets too are routed again where the router took them far round:
# 364 nets of the first routed layout of the patched copy ran over twice
# their span plus 100 um (342 mm of wire, 331 of the 395 nets over the slew
# aim), and routed again alone they took 138 mm (run record r18)
set reroute_kinds {CLOCK SIGNAL}

# Clock trunks whose loads this extraction reads over the ECO's aim get a
# copy of their driver for the loads on one side. Five trunks of the layout
# of commit b04bfca's flow, clkbuf_16 on 1.3 to 1.5 mm of wire, read 0.51
# to 0.63 ns at sign-off; copies made in the last stage cured them but
# moved the gated trees' arrivals after the last clock pass, and setup
# went from +0.06 to -0.21 ns (run record r18, section 7).
set trunk_slew 0.42

# Reset lines to the registers whose recovery the reset tree misses
set reset_line_slack 0.5

# Far loads of long wires over the slew aim get a buffer of their own
set split_slew_limit 0.42
set split_reach      250
set upsize_registers 0
set resize_passes    2
# Registers and hold buffers whose output wires are still over the slew aim
# get a buffer beside them
set register_slew_limit 0.36
