# nearby tied pins share one tie cell
# Repair gives every tied pin a tie cell of its own, about 4,000 of them, most along the SRAMs' test and mask
# pins and on the reset pins of flops without a reset. Each tie cell here takes the loads of the other tie cells
# of its kind whose loads lie within TIE_RADIUS of its own first load, up to TIE_FANOUT loads, and those cells go.
proc tie_share {block master radius fanout} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($radius * $dbu)}]
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 0 || [llength $loads] >= $fanout} continue
        lassign [[lindex $loads 0] getAvgXY] found x y
        lappend ties [list $inst $net $loads $x $y]
    }

    # bins of the reach's size, so that each tie looks at its own and the eight around it
    set bins [dict create]
    set index 0
    foreach tie $ties {
        lassign $tie inst net loads x y
        dict lappend bins [expr {$x / $reach}],[expr {$y / $reach}] $index
        incr index
    }
    set used [lrepeat [llength $ties] 0]
    set removed 0
    set index 0
    foreach tie $ties {
        if {[lindex $used $index]} {
            incr index
            continue
        }
        lset used $index 1
        lassign $tie keeper net loads x y
        set count [llength $loads]
        set column [expr {$x / $reach}]
        set row [expr {$y / $reach}]
        foreach dx {0 -1 1} {
            foreach dy {0 -1 1} {
                if {![dict exists $bins [expr {$column + $dx}],[expr {$row + $dy}]]} continue
                foreach other [dict get $bins [expr {$column + $dx}],[expr {$row + $dy}]] {
                    if {[lindex $used $other]} continue
                    lassign [lindex $ties $other] donor donor_net donor_loads ox oy
                    if {abs($ox - $x) + abs($oy - $y) > $reach} continue
                    if {$count + [llength $donor_loads] > $fanout} continue
                    lset used $other 1
                    foreach iterm $donor_loads {
                        $iterm disconnect
                        $iterm connect $net
                    }
                    incr count [llength $donor_loads]
                    odb::dbInst_destroy $donor
                    odb::dbNet_destroy $donor_net
                    incr removed
                }
            }
        }
        incr index
    }
    return $removed
}

# Later repair would give each pin its own tie cell again, so the shared nets are held.
set block [ord::get_db_block]
foreach master {sg13g2_tiehi sg13g2_tielo} {
    set before [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] $master]]
    set removed [tie_share $block $master $::env(TIE_RADIUS) $::env(TIE_FANOUT)]
    puts "tie cells $master: $before, $removed shared away"
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}
