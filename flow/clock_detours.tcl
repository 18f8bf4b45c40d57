# Clock wires that the global router sends the long way round
# Over an SRAM only Metal5 is free, and it runs horizontally, so a clock wire between two channels of a macro
# column goes round the column's end. The tree builder sizes its wires by their straight length: one leaf's
# input wire, 647 um across its pins, took 4,030 um of global route and reached its load with 0.99 ns of slew
# at the slow corner (0.81 ns routed). After global routing, each clock pin whose slew is over the limit gets
# a buffer half way along its net's global route, at the nearest place there that no macro covers.

proc detour_box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc detour_touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc detour_inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1}
}

# index of the guide rectangle that holds a point, else the nearest one
proc detour_node {rects x y} {
    set best -1
    set best_distance inf
    set index 0
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
        set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
        if {$dx + $dy < $best_distance} {
            set best $index
            set best_distance [expr {$dx + $dy}]
        }
        incr index
    }
    return $best
}

# points along the shortest way through a net's guides from one point to another, each with its distance
proc detour_way {net x0 y0 x1 y1} {
    set rects {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[lsearch -exact $rects $rect] < 0} {
            lappend rects $rect
        }
    }
    set count [llength $rects]
    if {$count == 0} {
        return {}
    }
    set centres {}
    foreach rect $rects {
        lassign $rect a b c d
        lappend centres [list [expr {($a + $c) / 2.0}] [expr {($b + $d) / 2.0}]]
    }
    set start [detour_node $rects $x0 $y0]
    set end [detour_node $rects $x1 $y1]
    # Dijkstra over touching rectangles, by the distance between their centres
    set distance [lrepeat $count inf]
    set previous [lrepeat $count -1]
    set done [lrepeat $count 0]
    lset distance $start 0.0
    for {set round 0} {$round < $count} {incr round} {
        set current -1
        set least inf
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i] && [lindex $distance $i] < $least} {
                set current $i
                set least [lindex $distance $i]
            }
        }
        if {$current < 0 || $current == $end} {
            break
        }
        lset done $current 1
        lassign [lindex $centres $current] cx cy
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i] || ![detour_touch [lindex $rects $current] [lindex $rects $i]]} {
                continue
            }
            lassign [lindex $centres $i] nx ny
            set way [expr {$least + abs($nx - $cx) + abs($ny - $cy)}]
            if {$way < [lindex $distance $i]} {
                lset distance $i $way
                lset previous $i $current
            }
        }
    }
    if {[lindex $distance $end] == inf} {
        return {}
    }
    set path {}
    for {set node $end} {$node >= 0} {set node [lindex $previous $node]} {
        set path [linsert $path 0 [lindex $centres $node]]
    }
    set path [linsert $path 0 [list $x0 $y0]]
    lappend path [list $x1 $y1]
    # sample the way every step, with the distance from its start
    set step 5000.0
    set points {}
    set walked 0.0
    lassign [lindex $path 0] px py
    foreach point [lrange $path 1 end] {
        lassign $point qx qy
        # each leg goes across first, then upright, as the routes do
        foreach {ax ay bx by} [list $px $py $qx $py $qx $py $qx $qy] {
            set length [expr {abs($bx - $ax) + abs($by - $ay)}]
            for {set s 0.0} {$s < $length} {set s [expr {$s + $step}]} {
                set f [expr {$s / $length}]
                lappend points [list [expr {$ax + $f * ($bx - $ax)}] [expr {$ay + $f * ($by - $ay)}] [expr {$walked + $s}]]
            }
            set walked [expr {$walked + $length}]
        }
        set px $qx
        set py $qy
    }
    lappend points [list $x1 $y1 $walked]
    return $points
}

# buffers the clock pins over a slew limit at any corner; returns the number of buffers
set ::clock_detour_buffers 0
proc buffer_clock_detours {block limit buffer_cell halo} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set halo [expr {$halo * $dbu}]
    set core [$block getCoreArea]
    set inner [list [expr {[$core xMin] + $halo}] [expr {[$core yMin] + $halo}] \
        [expr {[$core xMax] - $halo}] [expr {[$core yMax] - $halo}]]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    # the pins over the limit, by net
    set over [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins $name]
            set slew [format %.3f [get_property $pin slew_max]]
            if {$slew > $limit} {
                dict lappend over [$net getName] [list $iterm $pin $slew]
            }
        }
    }
    set count 0
    dict for {net_name members} $over {
        set net [$block findNet $net_name]
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        lassign [detour_box_centre [$driver getBBox]] dx dy
        # the way to the farthest pin over the limit
        set far {}
        set far_distance -1
        foreach member $members {
            lassign [detour_box_centre [[lindex $member 0] getBBox]] lx ly
            if {abs($lx - $dx) + abs($ly - $dy) > $far_distance} {
                set far_distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
                set far [list $lx $ly]
            }
        }
        set points [detour_way $net $dx $dy {*}$far]
        if {$points eq {}} {
            puts "clock detour: $net_name has no global route; left as it is"
            continue
        }
        set half [expr {[lindex $points end 2] / 2.0}]
        # the free place nearest half way
        set best {}
        set best_offset inf
        foreach point $points {
            lassign $point px py walked
            set covered [expr {![detour_inside $px $py $inner]}]
            foreach macro $macros {
                if {[detour_inside $px $py $macro]} {
                    set covered 1
                    break
                }
            }
            if {!$covered && abs($walked - $half) < $best_offset} {
                set best_offset [expr {abs($walked - $half)}]
                set best [list $px $py]
            }
        }
        if {$best eq {}} {
            puts "clock detour: $net_name has no free place on its way; left as it is"
            continue
        }
        lassign $best bx by
        set pins {}
        set slews {}
        foreach member $members {
            lappend pins [lindex $member 1]
            lappend slews [lindex $member 2]
        }
        set name clock_detour_[incr ::clock_detour_buffers]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
            -location [list [expr {$bx / $dbu}] [expr {$by / $dbu}]] -buffer_name $name -net_name $name
        puts [format "clock detour: %s, %d pins (slew %s ns), %.0f um of global route, buffer at %.1f %.1f um" \
            $net_name [llength $pins] [join $slews ,] [expr {2 * $half / $dbu}] [expr {$bx / $dbu}] [expr {$by / $dbu}]]
        incr count
    }
    foreach net [$block getNets] {
        if {[string match clock_detour_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    return $count
}
