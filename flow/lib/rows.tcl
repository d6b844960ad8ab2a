# ============================================================================
# rows.tcl : macros, rows and keep-outs
# ============================================================================

proc place_macros {plan} {
    foreach item [dict get $plan placed] {
        lassign $item unit x y orient
        set inst [macro_of $unit]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
}

# Rows are cut where the keep-outs lie, and the keep-outs become placement
# blockages, so that neither the placer nor repair puts cells there.
proc keep_out {rects} {
    set block [block]
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            if {[dbu $y1] >= [$box yMax] || [dbu $y2] <= [$box yMin]} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece low high
                if {$low < [dbu $x1]} { lappend cut [list $low [expr {min($high, [dbu $x1])}]] }
                if {$high > [dbu $x2]} { lappend cut [list [expr {max($low, [dbu $x2])}] $high] }
            }
            set pieces $cut
        }
        if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set y [$box yMin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece low high
            set first [expr {int(ceil(double($low - [$box xMin]) / $step))}]
            set sites [expr {int(floor(double($high - [$box xMin]) / $step)) - $first}]
            if {$sites < 1} continue
            odb::dbRow_create $block ${name}_$index $site [expr {[$box xMin] + $first * $step}] $y $orient HORIZONTAL $sites $step
            incr index
        }
    }
}

# Area of the placement rows, in um2
proc row_area {} {
    set area 0.0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    return $area
}

# Instances whose names match any of the patterns
proc instances_named {patterns} {
    set found {}
    foreach inst [[block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Cells driven by the outputs of the given instances
proc loads_of {insts} {
    set found {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} { lappend found [$load getInst] }
            }
        }
    }
    return [lsort -unique $found]
}

# Instances held to a region of the die: the placer keeps them inside the
# box, and other cells may share it.
proc unit_region {name insts box} {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
        }
    }
    return [llength $insts]
}

# Regions guide global placement alone. The repairs put each new buffer in
# its driver's group, where legalization would then draw it back inside the
# box, far from the wire that it serves, so the groups are dissolved once the
# cells are spread.
proc release_regions {} {
    set count 0
    foreach group [[block] getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
            incr count
        }
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} {
            odb::dbRegion_destroy $region
        }
    }
    puts "regions: $count cells released"
}
