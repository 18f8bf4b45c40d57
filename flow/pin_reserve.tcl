# Free data outputs of LINK
# The spare plan's read-data groups serve LINK's data outputs that the base leaves free, so a change in metal
# alone must be able to reach such a pin. The base's own Metal2 jogs along LINK's edge can cover the column
# above one (the metal-only revision's route met a spacing fault at A_DOUT[27], under the tie net of the
# bit mask beside it), so an obstruction on Metal2 holds each free output's column from global routing
# through the last routed repair, and is taken away before the routed layout is written.

# how far the column reaches out of the macro, in um
set pin_reserve_depth 1.6

proc free_link_outputs {} {
    set block [ord::get_db_block]
    set link [$block findInst u_linker.u_link.u_macro]
    if {$link eq "NULL"} {
        error "pin_reserve: no LINK macro"
    }
    set free {}
    foreach iterm [$link getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend free $iterm
        }
    }
    return $free
}

# the pin's width, from the macro's edge out to the reserve's depth
proc pin_column {iterm} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set depth [expr {round($::pin_reserve_depth * $dbu)}]
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    if {[$pin yMax] == [$macro yMax]} {
        return [list [$pin xMin] [$pin yMin] [$pin xMax] [expr {[$macro yMax] + $depth}]]
    }
    if {[$pin yMin] == [$macro yMin]} {
        return [list [$pin xMin] [expr {[$macro yMin] - $depth}] [$pin xMax] [$pin yMax]]
    }
    error "pin_reserve: [[$iterm getMTerm] getName] is on neither LINK's top nor its bottom edge"
}

proc reserve_link_outputs {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer Metal2]
    set count 0
    foreach iterm [free_link_outputs] {
        lassign [pin_column $iterm] x1 y1 x2 y2
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        incr count
    }
    puts "pin_reserve: $count free LINK outputs reserved on Metal2"
}

proc release_link_outputs {} {
    set block [ord::get_db_block]
    set columns {}
    foreach iterm [free_link_outputs] {
        dict set columns [pin_column $iterm] 1
    }
    set count 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$box getTechLayer] getName] eq "Metal2" && [dict exists $columns $key]} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    if {$count != [dict size $columns]} {
        error "pin_reserve: $count of [dict size $columns] reserved columns found to release"
    }
    puts "pin_reserve: $count reserved columns released"
}
