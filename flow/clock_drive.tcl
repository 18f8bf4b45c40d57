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
