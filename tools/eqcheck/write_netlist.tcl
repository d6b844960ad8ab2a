# ============================================================================
# write_netlist.tcl : layout netlist for the equivalence check
# ============================================================================

read_db $env(EQCHECK_DB)

# Cells with power pins alone (taps, fill, decaps) hold no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $env(EQCHECK_NETLIST)

# Copy without the scan outputs, which the RTL ties off
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $physical $env(EQCHECK_CHECK_NETLIST)
