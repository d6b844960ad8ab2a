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
# Unused spare cells, whose inputs are all on their tie nets, are left out:
# the checker pairs registers one to one, and a spare flop has no partner.
# A spare flop's scan hop is joined again, so the chain is as it was before
# the spares; in function mode it carries nothing. A spare flop that a
# change uses takes the name of the register that it implements (its output
# net's), as synthesis names that register.
set block [ord::get_db_block]
set unused {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_*_tie [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
        if {![string match spare_*_low [[$iterm getNet] getName]] && ![string match spare_*_high [[$iterm getNet] getName]]} {
            set free 0
        }
    }
    if {$free} {
        lappend unused $inst
    }
}
foreach inst $unused {
    set data [$inst findITerm SCD]
    if {$data ne "NULL"} {
        set source [$data getNet]
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[$load getInst] ne $inst} {
                $load disconnect
                $load connect $source
            }
        }
    }
    odb::dbInst_destroy $inst
}
foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} {
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}
puts "write_netlist: [llength $unused] unused spare cells left out of the checked copy"

# Lockup latches pass a chain between the clocks in shift mode alone; a
# synthesized netlist has none, so where it is the golden they are left out
# and their chains joined across them.
if {[info exists env(EQCHECK_NO_LOCKUPS)]} {
    foreach inst [$block getInsts] {
        if {![string match lockup_* [$inst getName]]} continue
        set source [[$inst findITerm D] getNet]
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[$load getInst] ne $inst} {
                $load disconnect
                $load connect $source
            }
        }
        odb::dbInst_destroy $inst
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        set name [string map {\\ ""} [[[$inst findITerm Q] getNet] getName]]
        $inst rename [string map {[ \\[ ] \\]} $name]\$_DFF_PP0_
        puts "write_netlist: [$inst getName] is a used spare flop"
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
