proc tree_is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc tree_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# loads behind earlier buffers come back onto the net, and those buffers go
proc tree_flatten {block net} {
    set removed 0
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [tree_loads $current] {
            set inst [$iterm getInst]
            if {![tree_is_buffer $inst]} {
                if {$current ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
                lappend pending $output
            } else {
                # a buffer in front of a port stays as a load
                if {$current ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
        }
        if {$current ne $net} {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    odb::dbInst_destroy [$iterm getInst]
                    incr removed
                    break
                }
            }
            odb::dbNet_destroy $current
        }
    }
    return $removed
}

# splits along the wider spread until each group fits one driver
# a group wider than span (in database units, 0 for no limit) is split too
proc tree_groups {items size {span 0} {macros {}}} {
    set count [llength $items]
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set xmin [tcl::mathfunc::min {*}$xs]
    set xmax [tcl::mathfunc::max {*}$xs]
    set ymin [tcl::mathfunc::min {*}$ys]
    set ymax [tcl::mathfunc::max {*}$ys]
    set xspread [expr {$xmax - $xmin}]
    set yspread [expr {$ymax - $ymin}]
    # a group whose loads lie on both sides of a macro is split, since its wire runs round the macro
    set across 0
    foreach box $macros {
        lassign $box bx0 by0 bx1 by1
        if {$xmin < $bx1 && $xmax > $bx0 && $ymin < $by1 && $ymax > $by0} {
            set across 1
            break
        }
    }
    if {$count <= $size && ($span == 0 || $count < 2 || max($xspread, $yspread) <= $span) && ($count < 2 || !$across)} {
        return [list $items]
    }
    set axis [expr {$xspread >= $yspread ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    concat [tree_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span $macros] \
        [tree_groups [lrange $sorted $cut end] $size $span $macros]
}

# bottom up, one level of buffers at a time, each placed at the centre of its loads
proc tree_build {block net prefix cells {fanout 8}} {
    set db [ord::get_db]
    set level 0
    set added 0
    while {[llength [tree_loads $net]] > 1} {
        set items {}
        foreach iterm [tree_loads $net] {
            lappend items [list {*}[tree_centre [$iterm getInst]] $iterm]
        }
        set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
        set master [$db findMaster $cell]
        set index 0
        foreach group [tree_groups $items $fanout] {
            set name "${prefix}_l${level}_$index"
            # a net and a cell of one name break the netlist's readers
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_out]
            set sx 0
            set sy 0
            foreach item $group {
                lassign $item x y iterm
                incr sx $x
                incr sy $y
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            set half [expr {[$master getWidth] / 2}]
            $buffer setLocation [expr {$sx / [llength $group] - $half}] [expr {$sy / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr index
            incr added
        }
        incr level
    }
    puts "tree $prefix: $added buffers in $level levels"
}

# nets that reach register resets through buffers, from a driver that is not a tie cell
proc tree_reset_roots {block} {
    set roots {}
    foreach inst [$block getInsts] {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || $reset eq ""} continue
        set net [$reset getNet]
        if {$net eq "NULL"} continue
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![tree_is_buffer $driver]} break
            set net [[$driver findITerm A] getNet]
        }
        if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
        dict incr roots [$net getName]
    }
    set names {}
    dict for {name count} $roots {
        if {$count > 8} {
            lappend names $name
        }
    }
    return $names
}

# a clock gate whose registers spread over a wide area gets copies, each gating the registers near it
proc tree_split_gate {block gate size {span 0} {macros {}}} {
    set db [ord::get_db]
    set output [[$gate findITerm GCLK] getNet]
    tree_flatten $block $output
    set items {}
    foreach iterm [tree_loads $output] {
        lappend items [list {*}[tree_centre [$iterm getInst]] $iterm]
    }
    set groups [tree_groups $items $size $span $macros]
    if {[llength $groups] < 2} {
        return 0
    }
    set inputs {}
    foreach pin {CLK GATE SCE} {
        dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    set master [$gate getMaster]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name "[$gate getName]_copy$index"
        set copy [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_gclk]
        dict for {pin input} $inputs {
            [$copy findITerm $pin] connect $input
        }
        [$copy findITerm GCLK] connect $net
        set sx 0
        set sy 0
        foreach item $group {
            lassign $item x y iterm
            incr sx $x
            incr sy $y
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
    return $index
}
