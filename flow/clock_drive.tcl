# clock buffers sized by the slew on their routed clock wires
# The tree is built on placement estimates, and a small driver at the end of a long wire round a macro read
# 0.26 ns at the slow corner once extracted, against the constraints' clock limit of 0.25 ns. Each pin of a
# clock net over the limit less the repair margin, at the global routes' estimate, has its buffer driver
# sized up one step, until it is under or at the largest buffer.
proc clock_drive {block limit} {
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized 0
    foreach round {1 2 3} {
        set drivers {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver ""
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set driver [$iterm getInst]
                    continue
                }
                set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set slew [get_property [get_pins $name] slew_max]
                if {$slew > $worst} {
                    set worst $slew
                }
            }
            if {$driver eq "" || $worst <= $limit} {
                continue
            }
            set step [lsearch $sizes [[$driver getMaster] getName]]
            if {$step < 0 || $step == [llength $sizes] - 1} {
                puts "clock net [$net getName]: [format %.3f $worst] ns, driver [[$driver getMaster] getName] left"
                continue
            }
            lappend drivers [list $driver [lindex $sizes [expr {$step + 1}]] [$net getName] $worst]
        }
        if {![llength $drivers]} {
            break
        }
        foreach entry $drivers {
            lassign $entry driver master net worst
            puts "clock net $net: [format %.3f $worst] ns, [$driver getName] to $master"
            replace_cell [$driver getName] $master
            incr resized
        }
        estimate_parasitics -global_routing
    }
    return $resized
}

# clock pins over the limit whose driver is already the largest buffer
# A leaf of the tree builder clusters sinks by straight distance, and on the 135 MHz grade one sink lay in the
# strip between an SRAM and the die edge, which the router reaches only round the SRAM's open end: 2 mm of
# wire read 0.32 ns behind a sg13g2_buf_16. Such a sink gets a sg13g2_buf_16 repeater beside the SRAM, at the
# point that splits the shortest path round the SRAM most evenly.
proc clock_clear {box ax ay bx by} {
    expr {max($ax, $bx) <= [$box xMin] || min($ax, $bx) >= [$box xMax] ||
        max($ay, $by) <= [$box yMin] || min($ay, $by) >= [$box yMax]}
}

# shortest rectilinear path from A to B round one macro, through the corners of its outline grown by a margin
proc clock_detour {box corners ax ay bx by} {
    set nodes [list [list $ax $ay] {*}$corners [list $bx $by]]
    set count [llength $nodes]
    set distance [lrepeat $count Inf]
    lset distance 0 0.0
    set done {}
    while {[llength $done] < $count} {
        set current -1
        for {set index 0} {$index < $count} {incr index} {
            if {$index in $done} continue
            if {$current < 0 || [lindex $distance $index] < [lindex $distance $current]} {
                set current $index
            }
        }
        lappend done $current
        lassign [lindex $nodes $current] cx cy
        for {set index 0} {$index < $count} {incr index} {
            if {$index in $done} continue
            lassign [lindex $nodes $index] nx ny
            if {![clock_clear $box $cx $cy $nx $ny]} continue
            set length [expr {[lindex $distance $current] + abs($nx - $cx) + abs($ny - $cy)}]
            if {$length < [lindex $distance $index]} {
                lset distance $index $length
            }
        }
    }
    lindex $distance end
}

proc clock_repeat {block limit} {
    set db [ord::get_db]
    set master [$db findMaster sg13g2_buf_16]
    set core [$block getCoreArea]
    set step [expr {10 * [$block getDbUnitsPerMicron]}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
                continue
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[get_property [get_pins $name] slew_max] > $limit} {
                lappend far $iterm
            }
        }
        if {$driver eq "" || ![llength $far] || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_16"} continue
        lassign [$driver getAvgXY] found dx dy
        foreach iterm $far {
            lassign [$iterm getAvgXY] found lx ly
            set best ""
            foreach box $macros {
                if {[clock_clear $box $dx $dy $lx $ly]} continue
                set x0 [expr {[$box xMin] - $step}]
                set x1 [expr {[$box xMax] + $step}]
                set y0 [expr {[$box yMin] - $step}]
                set y1 [expr {[$box yMax] + $step}]
                set corners {}
                foreach corner [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1] [list $x0 $y1]] {
                    lassign $corner x y
                    if {$x >= [$core xMin] && $x <= [$core xMax] && $y >= [$core yMin] && $y <= [$core yMax]} {
                        lappend corners $corner
                    }
                }
                set points {}
                for {set x $x0} {$x <= $x1} {incr x $step} {
                    lappend points [list $x $y0] [list $x $y1]
                }
                for {set y $y0} {$y <= $y1} {incr y $step} {
                    lappend points [list $x0 $y] [list $x1 $y]
                }
                foreach point $points {
                    lassign $point x y
                    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
                    set first [clock_detour $box $corners $dx $dy $x $y]
                    set second [clock_detour $box $corners $x $y $lx $ly]
                    if {$first == Inf || $second == Inf} continue
                    set score [list [expr {round(($first + $second) / $step)}] [expr {max($first, $second)}]]
                    if {$best eq "" || [lindex $score 0] < [lindex $best 0 0] ||
                        ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
                        set best [list $score $x $y]
                    }
                }
            }
            if {$best eq ""} {
                puts "clock net [$net getName]: [[$iterm getInst] getName] over the limit with no macro between"
                continue
            }
            lassign $best score x y
            set name "clock_repeater_$added"
            set repeater [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_out]
            $output setSigType CLOCK
            [$repeater findITerm A] connect $net
            $iterm disconnect
            $iterm connect $output
            [$repeater findITerm X] connect $output
            $repeater setLocation [expr {round($x)}] [expr {round($y)}]
            $repeater setPlacementStatus PLACED
            puts [format "clock net %s: repeater %s at %.1f %.1f um for %s, %.0f um of %.0f um round the macro" \
                [$net getName] $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [[$iterm getInst] getName] \
                [expr {[lindex $score 1] / 1000.0}] [expr {[lindex $score 0] * $step / 1000.0}]]
            incr added
        }
    }
    return $added
}

# whether any clock pin is over the limit
proc clock_over {block limit} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} continue
            if {[get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max] > $limit} {
                return 1
            }
        }
    }
    return 0
}
